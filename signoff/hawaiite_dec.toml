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

# FAULTS
# The project's own checks, each on a fault of its own. The commands take the
# built netlist and routed database as they are, so that the copy is not
# synthesized or laid out again.
[[fault]]
patch = "tests/faults/tlast_without_reset.patch"
command = "make xsim -o build/flow/synth/hawaiite_dec.v"
says = "core outputs unknown after edge"
needs = ["build/flow/synth/hawaiite_dec.v"]

[[fault]]
patch = "tests/faults/clock_port_load.patch"
command = "make check-route -o build/flow/results/sky130hd/hawaiite_dec/base/5_route.odb"
says = "FAIL: clock-tree pin slew"
needs = ["build/flow/results/sky130hd/hawaiite_dec/base/5_route.odb"]
