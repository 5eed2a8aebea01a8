include = "signoff/hawaiite_dec.common.toml"

# Build folder of the layout; -D layout=FOLDER judges another build
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/hawaiite_dec.v"
def = "$layout/results/sky130hd/hawaiite_dec/base/6_final.def"
gds = "$layout/results/sky130hd/hawaiite_dec/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

