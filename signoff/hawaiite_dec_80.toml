include = ["signoff/hawaiite_dec_80.limits.toml", "signoff/hawaiite_dec.common.toml"]
name = "hawaiite_dec-80"

# The grade's bench, workload and power run at its own 12.5 ns core clock.
design = "designs/hawaiite_dec_80.json"

# Build folders of the grade's layout and of the production revision;
# -D layout=FOLDER judges another build
[vars]
layout = "build/flow-80"
production = "build/flow"

[files]
synth = "$layout/synth/hawaiite_dec.v"
def = "$layout/results/sky130hd/hawaiite_dec/base/6_final.def"
gds = "$layout/results/sky130hd/hawaiite_dec/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_80.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_80.sdc"]

# SAME SLOT AS PRODUCTION
# The grade is laid out again from synthesis, so only what the chip sees
# is held to the production revision's final layout.
[frozen]
start = "$production/results/sky130hd/hawaiite_dec/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The 80 MHz grade drops into the production revision's slot in the chip: its ports, signal and supply pins, their order and the outline must equal production's, while cells, trees and wiring are its own."
