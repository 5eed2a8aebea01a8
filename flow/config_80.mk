include $(dir $(DESIGN_CONFIG))config.mk

# 80 MHZ GRADE
# The production floorplan at a 12.5 ns core clock, with production's hold
# uncertainty and transition limit in its constraints from the start.
export SDC_FILE = $(PROJECT_DIR)/constraints/func_80.sdc
export FLOW_SDC := $(SDC_FILE)

# The grade takes production's place in the chip, so every signal pin is
# put where production has it before the main global placement. The pin
# placer, run on the grade's own first placement, had moved 109 of them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pins_production.tcl

# Every strap crossing of an SRAM supply bar gets three via4 cuts in place
# of one (see the floorplan document).
export POST_PDN_TCL = $(FLOW_DIR)/sram_vias.tcl
export SRAM_VIA_CUTS = 3

# A clock net whose driver is already at its largest size and still reads
# over the leaf aim after detailed routing is routed again (see the hook).
export ROUTE_CLOCK_REROUTE = 1
