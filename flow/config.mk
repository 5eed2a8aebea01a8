PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_DIR = $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = hawaiite_dec
export DESIGN_NICKNAME = hawaiite_dec
export PLATFORM = sky130hd
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/hawaiite_dec.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# The flow times one mode with the test pins free, so that repair covers
# the shift paths too. Sign-off holds them in each mode by case analysis.
export FLOW_TEST_PINS_FREE = 1

# CORNERS
# Run-time copies of the SRAM views are made by the Makefile (see the
# floorplan document for why).
export SRAM_LEF = $(FLOW_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export SRAM_LIB = $(FLOW_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# FLOORPLAN
# The outline was sized from the synthesized area of the frozen RTL by
# flow/outline.tcl (48% with taps, core 1.6:1) and is now fixed here. The
# hook keeps these figures and reports the utilization that they give.
export DIE_AREA = 0 0 1572.28 2502.40
export CORE_AREA = 13.34 13.60 1558.94 2488.80
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TARGET_UTILIZATION = 0.48
export CORE_ASPECT = 1.6
export RING_SPACE = 13
export MACRO_STRIP = 30
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 4 4
# Halos are kept by cutting the rows. A halo for the macro placer makes it
# lay soft blockages over the channels between rows, where the logic goes.
export MACRO_PLACE_HALO = 0 0
# The square where the channels cross and the last 150 um of each channel
# before it hold at most 90% cell density, below the target that the
# placer's routability pass raises to 0.99 elsewhere.
export MOUTH_DENSITY = 90
export MOUTH_REACH = 150
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export TAP_DISTANCE = 14
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Each met4 strap and the via stacks under it take met2 to met4 tracks from
# the channels, so the straps stand at twice the met5 pitch.
export MET4_STRAP_PITCH = 54.28
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl

# Signals stay on met1 to met4, so nothing routes over a macro.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
# The placer's own routability pass spreads whatever global routing finds
# crowded. Above that, a high target keeps each unit compact: the decoder's
# state array and its read multiplexer stay in one block, and the wires
# that cross the macro rows are shorter (see the floorplan document).
export PLACE_DENSITY = 0.80
# Each SRAM's read-capture registers stand at its read-data pins before
# global placement, and are legalized with the rest after it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/read_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
# Spare clusters go in after global placement, so that every standard cell
# of the final layout lies within 200 um of a whole cluster. Every bin of
# 10 um with rows is planned to lie within 170 um of a cluster's centre. A
# cell lies within 10 um of its bin's centre, and a cluster's farthest cell
# within about 14 um of its centre, which leaves 6 um (see the floorplan
# document).
export SPARE_REACH = 170
# A cluster in the north region, or where its 100 um window holds over 60% of
# cell area at placement, is the small one (see the floorplan document).
export SPARE_CROWDED = 0.6
export SCAN_CORE_CHAINS = 7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# REPAIR
# Repair aims 30% below the transition limit, so that the extraction of
# sign-off, which reads longer wires into the SRAM inputs than the flow's,
# still finds every pin under the limit, and so that few nets lie between
# the production revision's 1.0 ns and the base 1.5 ns.
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# CLOCK TREE
# The tree aims at 0.17 ns of slew at the register clock pins at the slow
# corner, which keeps them under sign-off's 150 ps at the typical corner
# once routed (typical slew is about three quarters of slow). The hook
# before it bounds the tree's other nets. Repair waits for the hook after
# it, which reads the constraints again once the tree stands (FLOW_SDC).
# The tree's own options (CTS_ARGS) stand in the tools include.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FLOW_SDC := $(SDC_FILE)

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export ROUTE_ADJUST_MET1 = 0.45
export ROUTE_ADJUST_MET2 = 0.35
export ROUTE_ADJUST_MET3 = 0.1
export ROUTE_ADJUST_MET4 = 0.1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose -allow_congestion
# Antennas are repaired by the hook, with a margin, in place of the stock step.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# DETAILED ROUTE
# New starts of the router while violations remain, then repair of timing
# on the routed wires.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_finish.tcl
# Repair on the routed wires extracts with the kit's rules for the slow
# corner and the kit's via resistance, as sign-off does. It holds
# transitions to 0.9 ns, a tenth under the production revision's 1.0 ns,
# since sign-off read 3 to 8% more than this repair on most nets, and the
# production ECO, which may only add cells round a frozen placement, could
# not bring the base's pins from 0.9 to 1.0 ns under its aim. Held to
# 1.25 ns, the base left 852 pins between 1.0 and 1.5 ns and the ECO 475
# over 1.0 ns; held to 1.0 ns, the ECO left 21 at 1.00 to 1.05 ns, on ten
# nets. Held to 0.8 ns, the repair never came under it and sign-off read
# 146 pins over 1.5 ns on the nets that it had rebuffered. The 0.9 ns hold
# costs setup slack in buffer chains on long nets (run read-registers).
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The routed repair also works every path under 0.35 ns of setup slack, on
# the extracted wires: the estimates before routing read long nets at about
# half their routed capacitance, so that paths through them, met by the
# earlier repairs, come out of routing with little slack.
export ROUTE_SETUP_MARGIN = 0.35
# Clock-tree drivers are sized up once routed where their loads read over
# these at the slow corner: 0.24 ns at register clock pins, since on the
# worst leaf sign-off read 183 ps at the typical corner against 0.325 ns
# here, so 0.24 ns keeps such pins near 135 ps, under sign-off's 150 ps;
# and 0.56 ns elsewhere in the tree, under release 1.3's 0.583 ns. A lower
# aim of 0.5 ns sized 27 drivers of the state array's row clocks, whose
# registers then lost the late clock that their row-select paths had used,
# and the routed repair buffered those paths over the north (run spares).
export ROUTE_LEAF_SLEW = 0.24
export ROUTE_CLOCK_SLEW = 0.56
export ROUTE_MAX_TRANSITION = 0.9
export CUT_RESISTANCE_TCL = $(FLOW_DIR)/cut_resistance.tcl
export ROUTE_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# FILL
# No metal fill: the stock stream-out writes the fill shapes to layers that
# are not the fill layers, which breaks the GDS against the database, and no
# density rule is asked for.
export USE_FILL = 0
