include = ["signoff/hawaiite_dec.limits.toml", "signoff/hawaiite_dec.common.toml"]
design = "design.json"
name = "hawaiite_dec-eco"

# Build folder of the layout; -D layout=FOLDER judges another build
[vars]
layout = "build/flow"

# The production revision is the ECO's variant of the base layout
[files]
synth = "$layout/synth/hawaiite_dec.v"
def = "$layout/results/sky130hd/hawaiite_dec/eco/6_final.def"
gds = "$layout/results/sky130hd/hawaiite_dec/eco/6_final.gds"

# MODES
# Each mode's base constraints, then the production stepping's hold
# uncertainty and transition limit.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/production.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/production.sdc"]

# PRODUCTION CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.06, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 1.0]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 1.0]

# FROZEN BASE
# The ECO may add buffers and resize cells. The clock trees, the placement
# of every base cell, the pins and the outline stay as in the signed-off
# base layout.
[frozen]
start = "$layout/results/sky130hd/hawaiite_dec/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "logic", "pins", "pin_order", "outline"]
reason = "The production revision is an ECO on the routed base database: clock trees frozen, base cells moved only by legalization, at most 3% of instances added or resized."

# ECO BUDGET
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_resized) / placed_cells"
max = 3

# FAULTS
# The production check on its own fault, with the production database as it
# is built.
[[fault]]
patch = "tests/faults/production_clock_port_load.patch"
command = "make check-eco -o build/flow/results/sky130hd/hawaiite_dec/eco/6_final.gds"
says = "FAIL: clock-tree pin slew"
needs = ["build/flow/results/sky130hd/hawaiite_dec/eco/6_final.odb"]
