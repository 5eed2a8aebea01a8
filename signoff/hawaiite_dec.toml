include = ["signoff/hawaiite_dec.limits.toml", "signoff/hawaiite_dec.common.toml"]
design = "design.json"

# Build folder of the layout; -D layout=FOLDER judges another build
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/hawaiite_dec.v"
def = "$layout/results/sky130hd/hawaiite_dec/base/6_final.def"
gds = "$layout/results/sky130hd/hawaiite_dec/base/6_final.gds"

# METAL-ONLY STAGE
# The supply-pin stage after detailed routing changes met5 and the supply
# pins alone. Its start is the routed database before it, as the flow
# writes it. Every cell, connection, clock tree, signal pin, the outline,
# and all wires and vias from li1 to via4 stay as routed.
[frozen]
start = "$layout/results/sky130hd/hawaiite_dec/base/5_route.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4"]
reason = "The supply pins at the die edge are added by a metal-only stage on the routed database: the met5 straps are drawn on to the die edges and their ends become the supply pins, in place of the core ring's shapes."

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
