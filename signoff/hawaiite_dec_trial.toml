include = "signoff/hawaiite_dec.common.toml"
name = "hawaiite_dec-trial"

# Build folder of the layout; -D layout=FOLDER judges another build
[vars]
layout = "build/flow"

# The trial is a metal-only change of the production revision. Its netlist
# is the patched RTL, synthesized as the base is.
[files]
synth = "$layout/trial/synth/hawaiite_dec.v"
def = "$layout/results/sky130hd/hawaiite_dec/trial/6_final.def"
gds = "$layout/results/sky130hd/hawaiite_dec/trial/6_final.gds"

# MODES
# The production revision's constraints, which the trial keeps.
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

# FROZEN PRODUCTION REVISION
# A metal-only change: every cell, fill cell and tap stays where it is, and
# only the wiring of the changed nets differs. The spare flop that becomes
# the third stage of the core reset synchronizer is a new sink of the clk
# tree, on the leaf net nearest to it.
[frozen]
start = "$layout/results/sky130hd/hawaiite_dec/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_26_dff_0"]
reason = "The trial change is made on the production revision's spare cells and wiring alone, as a change of the metal masks would be. The spare flop spare_26_dff_0 is the new third stage of the core reset synchronizer, so it joins the clk tree as a sink of the leaf net clknet_leaf_163_clk, whose driver stands 16 um from it; no tree cell is added, moved or resized."
