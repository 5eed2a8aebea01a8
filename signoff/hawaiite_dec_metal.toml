include = ["signoff/hawaiite_dec.limits.toml", "signoff/hawaiite_dec.common.toml"]
name = "hawaiite_dec-metal"

# The metal revision adds the REVISION register. Its design description
# names the copies of the frozen RTL and of the locked testbench and ring
# node model that make metal-source writes into the build folder, with
# eco/revision.patch and eco/revision_bench.patch applied. Its netlist is
# the patched RTL, synthesized as the base is.
design = "designs/hawaiite_dec_metal.json"

# Build folder of the layout; -D layout=FOLDER judges another build
[vars]
layout = "build/flow"

[files]
synth = "$layout/metal/synth/hawaiite_dec.v"
def = "$layout/results/sky130hd/hawaiite_dec/metal/6_final.def"
gds = "$layout/results/sky130hd/hawaiite_dec/metal/6_final.gds"

# MODES
# The production revision's constraints, which the metal revision keeps.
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
# A metal-only change: every cell, fill cell and tap stays where it is, the
# clock trees keep every cell and sink, and only the wiring of the changed
# nets differs. The change adds no flop and no clock sink.
[frozen]
start = "$layout/results/sky130hd/hawaiite_dec/eco/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "The metal revision is made on the production revision's spare cells and wiring alone, as a change of the metal masks is: 18 spare cells of clusters 25 and 26, 16 gates and the two ties, are rewired into the ring node's read path, and the nets that they join are routed again."
