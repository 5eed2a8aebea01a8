BUILD ?= build/flow
NUM_CORES ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME NUM_CORES

SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_RUN = $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF_RUN = $(BUILD)/kit/$(SRAM).lef

# REVISION OF THE LAYOUT
# GRADE=80 lays out the 80 MHz grade, in a build folder of its own (see
# grade-80 below), with its own constraints and flow settings.
GRADE ?=
ifeq ($(GRADE),80)
FUNC_SDC = constraints/func_80.sdc
SHIFT_SDC = constraints/shift_80.sdc
FLOW_CONFIG = flow/config_80.mk
FLOW_CONFIGS = flow/config.mk flow/config_80.mk flow/sram_vias.tcl flow/pins_production.tcl tools/grade_80.mk
DESIGN_KEY = designs/hawaiite_dec_80.json
else
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
FLOW_CONFIG = flow/config.mk
FLOW_CONFIGS = flow/config.mk
DESIGN_KEY = design.json
endif

include tools/tools.mk
ifeq ($(GRADE),80)
include tools/grade_80.mk
endif

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
DESIGN_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
CORE_PERIOD_NS = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(DESIGN_KEY)"))["clocks"] if c["port"] == "clk"][0])' 2>/dev/null)

RESULTS = $(BUILD)/results/sky130hd/hawaiite_dec/base
LOGS = $(BUILD)/logs/sky130hd/hawaiite_dec/base
NETLIST = $(BUILD)/synth/hawaiite_dec.v
FLOORPLAN_DB = $(RESULTS)/2_floorplan.odb
PLACED_DB = $(RESULTS)/3_3_place_gp.odb
PLACED_DEF = $(BUILD)/placed.def
STAMPS = $(BUILD)/stamps

# The layout steps always run on eight threads, since the router's and the
# placer's results depend on the thread count and must repeat exactly.
LAYOUT_THREADS = 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) PROJECT_DIR=$(CURDIR) FLOW_BUILD=$(abspath $(BUILD)) \
  WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(LAYOUT_THREADS) $(FLOW_TOOL_ARGS)

.PHONY: all synth floorplan place detail-place cts route gds eco check-eco check-route check-abstract routed-image edge-image views views-eco eco-room signoff release check-place check-floorplan early equivalence ci test model image clean FORCE
all: place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds a hash of the inputs and is rewritten only when it differs.
define stamp
@mkdir -p $(STAMPS)
@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# RUN-TIME SRAM VIEWS
# The Liberty copy drops the 0.04 ns slew limit of the address and mask
# pins, which no cell meets; the SDC's limit holds there instead. The LEF
# copy gives each input pin a gate area, so that antenna repair sees it.
# The kit's LEF has none. 0.06 um2 lies below the gate area that each input
# pin drives in the kit's SPICE netlist of the macro: 0.600 um2 behind every
# data, address, mask and control pin and 0.222 um2 behind each clock pin
# (scripts/sram_gate_area.py), and below the smallest input of any hd cell
# (0.126 um2). The antenna ratio is the metal area over the gate area, so
# the copy overstates each ratio into the macro by 3.7 to 10 times, and
# repair acts earlier than the layout needs.
$(STAMPS)/kit.sum: FORCE
	$(call stamp,$(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef Makefile)

$(SRAM_LIB_RUN) $(SRAM_LEF_RUN) &: $(STAMPS)/kit.sum
	mkdir -p $(BUILD)/kit
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib > $(SRAM_LIB_RUN)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_KIT)/lef/$(SRAM).lef > $(SRAM_LEF_RUN)

# SYNTHESIS
SYNTH_INPUTS = $(DESIGN_FILES) design.json $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SRAM_LIB_RUN)

$(STAMPS)/synth.sum: FORCE $(SRAM_LIB_RUN)
	$(call stamp,$(SYNTH_INPUTS),$(DESIGN_FILES) $(DESIGN_INCLUDES))

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/synth
	SYNTH_SOURCES='$(DESIGN_FILES)' SYNTH_INCLUDES='$(DESIGN_INCLUDES)' SYNTH_OUT_DIR=$(abspath $(BUILD)/synth) \
	  $(synth_command) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ > $(BUILD)/synth/units.rst
	cat $(BUILD)/synth/units.rst

synth: $(NETLIST)

# FLOORPLAN
# Outline, scan replacement, macros, taps and power grid.
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_CONFIGS) $(FUNC_SDC) flow/outline.tcl flow/scan_replace.tcl \
  flow/sram_slots.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_pins.tcl tools/tools.mk $(SRAM_LEF_RUN)

$(STAMPS)/floorplan.sum: FORCE $(NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

floorplan: $(FLOORPLAN_DB)

# PLACEMENT
# A first global placement, the scan stitch by location, pins by edge and the
# global placement that CI judges.
PLACE_INPUTS = $(STAMPS)/floorplan.sum $(FLOW_CONFIGS) flow/scan_stitch.tcl flow/sram_slots.tcl flow/pins.tcl \
  flow/read_registers.tcl flow/read_registers_release.tcl flow/after_global_place.tcl flow/spares.tcl

$(STAMPS)/place.sum: FORCE $(FLOORPLAN_DB)
	$(call stamp,$(PLACE_INPUTS))

$(PLACED_DB): $(STAMPS)/place.sum
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(PLACED_DB)

# DETAILED PLACEMENT
# Repair of slew and load, legalization, and the timing and congestion of
# the result at the slow corner with ideal clocks.
DETAILED_DB = $(RESULTS)/3_5_place_dp.odb

$(DETAILED_DB): $(PLACED_DB) flow/detail_place.tcl
	$(FLOW) do-3_4_place_resized do-3_5_place_dp

detail-place: $(DETAILED_DB)
	PLACED_DB=$(abspath $(DETAILED_DB)) CHECK_SDC=$(FUNC_SDC) CONGESTION_REPORT=$(abspath $(BUILD))/congestion_dp.rpt \
	  SLOW_LIB_FILES='$(CHECK_LIBS)' $(pnr_command) flow/report_place.tcl > $(BUILD)/report_place.log 2>&1
	grep -E '^worst slack|^tns|Total wirelength|die asks|GRT-0096' -A0 $(BUILD)/report_place.log

# CLOCK TREE
# Both clock trees, then repair of setup and hold at both corners against
# the port budgets that the built tree gives.
CTS_DB = $(RESULTS)/4_cts.odb
CTS_INPUTS = $(DETAILED_DB) $(FLOW_CONFIGS) $(FUNC_SDC) flow/cts_setup.tcl flow/cts_repair.tcl tools/tools.mk

$(STAMPS)/cts.sum: FORCE $(DETAILED_DB)
	$(call stamp,$(CTS_INPUTS))

$(CTS_DB): $(STAMPS)/cts.sum
	$(FLOW) do-3_place do-3_place.sdc do-cts

cts: $(CTS_DB)

# ROUTING
# Global routing with its repair, antenna diodes, detailed routing and
# filler cells.
ROUTE_DB = $(RESULTS)/5_route.odb
# The kit's extraction rules for each corner, as sign-off reads them.
KIT_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CHECK_FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(abspath $(SRAM_LIB_RUN))
ROUTE_INPUTS = $(CTS_DB) $(FLOW_CONFIGS) flow/route_setup.tcl flow/edge_keepout.tcl flow/antennas.tcl tools/route_finish.tcl \
  flow/cut_resistance.tcl

$(STAMPS)/route.sum: FORCE $(CTS_DB)
	$(call stamp,$(ROUTE_INPUTS))

$(ROUTE_DB): $(STAMPS)/route.sum
	$(FLOW) do-route

route: $(ROUTE_DB)
	ROUTED_DB=$(abspath $(ROUTE_DB)) CHECK_SDC=$(FUNC_SDC) SLOW_LIB_FILES='$(CHECK_LIBS)' FAST_LIB_FILES='$(CHECK_FAST_LIBS)' \
	  RCX_RULES_FILE=$(KIT_RCX).max.calibre $(pnr_command) flow/report_route.tcl > $(BUILD)/report_route.log 2>&1
	grep -E '^worst slack|^tns|^clock pin slew|^register clock pins|^cells|^Parasitics' $(BUILD)/report_route.log

# SUPPLY PINS AND GDS
# A metal-only stage on the routed database (flow/supply_pins.tcl): the met5
# straps run on to the west and east die edges, and their ends become the
# supply pins. It writes the database that the flow's fill step would write
# (the flow uses no fill), and the flow's last steps give the final
# database, its reports and the merged GDS. The routed database before the
# stage is kept as DEF, the start of sign-off's check that only met5 and
# the supply pins changed.
GDS = $(RESULTS)/6_final.gds
START_DEF = $(RESULTS)/5_route.def
PINS_LOG = $(LOGS)/6_0_supply_pins.log

$(STAMPS)/gds.sum: FORCE $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB) $(FLOW_CONFIGS) flow/supply_pins.tcl)

$(GDS): $(STAMPS)/gds.sum
	ROUTED_DB=$(abspath $(ROUTE_DB)) START_DEF=$(abspath $(START_DEF)) PINS_DB=$(abspath $(RESULTS))/6_1_fill.odb \
	  $(pnr_command) flow/supply_pins.tcl > $(PINS_LOG) 2>&1 || { tail -20 $(PINS_LOG); exit 1; }
	grep '^SUPPLY PINS' $(PINS_LOG)
	grep -q '^SUPPLY PINS DONE' $(PINS_LOG)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(FLOW) do-6_final.sdc do-6_report do-gds

gds: $(GDS)

# PRODUCTION ECO
# The production revision, by a script on the routed base database: hold
# buffers for 60 ps of hold uncertainty and repair of every net over 1.0 ns,
# with the clock trees and the base cells left in place. Its layout is a
# variant of the flow's results, finished by the flow's last steps.
ECO_RESULTS = $(BUILD)/results/sky130hd/hawaiite_dec/eco
ECO_DB = $(ECO_RESULTS)/6_1_fill.odb
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_INPUTS = $(GDS) Makefile constraints/func.sdc constraints/production.sdc tools/eco.tcl flow/cut_resistance.tcl

$(STAMPS)/eco.sum: FORCE $(GDS)
	$(call stamp,$(ECO_INPUTS))

$(ECO_DB): $(STAMPS)/eco.sum
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	ECO_START_DB=$(abspath $(RESULTS))/6_final.odb ECO_OUT_DB=$(abspath $@) \
	  ECO_SDC="$(abspath constraints/func.sdc constraints/production.sdc)" \
	  ECO_MAX_TRANSITION=0.9 ECO_HOLD_MARGIN=0.03 ECO_RCX_RULES=$(KIT_RCX).max.calibre \
	  ECO_LEFS="$(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF_RUN))" \
	  ECO_DRC_REPORT=$(abspath $(BUILD))/eco_drc.rpt CUT_RESISTANCE_TCL=$(abspath flow/cut_resistance.tcl) \
	  SLOW_LIB_FILES='$(CHECK_LIBS)' FAST_LIB_FILES='$(CHECK_FAST_LIBS)' \
	  FILL_CELLS='sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8' \
	  $(eco_command) > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	grep '^ECO:' $(BUILD)/eco.log

$(ECO_GDS): $(ECO_DB)
	$(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

eco: $(ECO_GDS)

# The routed-design checks again on the production revision, against its
# own constraints: hold-buffer area and the slew at every clock-tree pin.
# Its spare cells must stand exactly as in the base revision.
check-eco: eco
	ROUTED_DB=$(abspath $(ECO_RESULTS))/6_final.odb CHECK_SDC="$(abspath constraints/func.sdc constraints/production.sdc)" \
	  SLOW_LIB_FILES='$(CHECK_LIBS)' FAST_LIB_FILES='$(CHECK_FAST_LIBS)' RCX_RULES_FILE=$(KIT_RCX).max.calibre \
	  $(pnr_command) flow/report_route.tcl > $(BUILD)/report_eco.log 2>&1
	grep -E '^worst slack|^tns|^clock pin slew|^register clock pins|^cells|^Parasitics' $(BUILD)/report_eco.log
	python3 scripts/check_route.py $(BUILD)/report_eco.log
	python3 scripts/edge_wires.py $(ECO_RESULTS)/6_final.def --lef $(TECH_LEF)
	$(call scan_geometry,$(ECO_RESULTS)/6_final.def,$(BUILD)/scan_geometry_eco.log)
	python3 scripts/spare_cover.py $(ECO_RESULTS)/6_final.def --lef $(CELL_LEF) $(SRAM_LEF_RUN) --start $(RESULTS)/6_final.def

# SCAN CHAINS BY LOCATION
# Each chain traced in a DEF, with its length, its scan-data wire and the
# distance from its scan pins to its first and last flops. The chains of clk
# must start and end within SCAN_END_LIMIT of their pins; the ring_clk chain
# serves the ring node, about 1,000 um from the scan ports, and is measured
# only. Chains of one clock differ by one flop at most.
SCAN_END_LIMIT = 300
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

define scan_geometry
python3 scripts/scan_geometry.py $(1) --lef $(CELL_LEF) $(SRAM_LEF_RUN) --liberty $(CHECK_LIBS) \
  --clocks $(SCAN_CLOCKS) --limit $(SCAN_END_LIMIT) --limit-clock clk > $(2) || { cat $(2); exit 1; }
cat $(2)
endef

# CHECKS OF THE ROUTED DESIGN
# The project's own checks of what sign-off does not measure: hold-buffer
# area and the slew at every clock-tree pin, from the routed report, no
# signal wire between the ring and the die edge but the pins' stubs, the
# scan chains' ends at their pins, and the spare cells' reach, ties and
# placement, which must not change after global placement.
check-route: route gds $(PLACED_DEF)
	python3 scripts/check_route.py $(BUILD)/report_route.log
	python3 scripts/edge_wires.py $(RESULTS)/6_final.def --lef $(TECH_LEF)
	$(call scan_geometry,$(RESULTS)/6_final.def,$(BUILD)/scan_geometry.log)
	python3 scripts/spare_cover.py $(RESULTS)/6_final.def --lef $(CELL_LEF) $(SRAM_LEF_RUN) --start $(PLACED_DEF)

# SPARE MAP
# The spare clusters, and which spares each revision uses, as the table that
# the integration notes include: from the metal revision's check, since the
# base and production revisions' checks fail on any spare that is not free.
.PHONY: spare-map
spare-map: metal-change
	python3 scripts/spare_cover.py $(METAL_RESULTS)/6_final.def --lef $(CELL_LEF) $(SRAM_LEF_RUN) \
	  --start $(ECO_RESULTS)/6_final.def --change $(METAL_CHANGE) --limit $(METAL_REACH_LIMIT) --map doc/spare_map.rst

# BUFFER CHAINS
# Chains of three or more buffers and inverters, each driving only the next,
# with their drive strengths, on the final layout of each revision.
.PHONY: buffer-chains
buffer-chains: gds eco
	python3 scripts/buffer_chains.py $(RESULTS)/6_final.def --lef $(CELL_LEF) $(SRAM_LEF_RUN) --liberty $(CHECK_LIBS)
	python3 scripts/buffer_chains.py $(ECO_RESULTS)/6_final.def --lef $(CELL_LEF) $(SRAM_LEF_RUN) --liberty $(CHECK_LIBS)

# SRAM PIN REGISTERS
# Distance from every SRAM pin to the flop that drives or takes it, on the
# final layout.
.PHONY: check-sram-registers
check-sram-registers: gds
	python3 scripts/sram_registers.py $(RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_RUN) --liberty $(CHECK_LIBS)

# PICTURE OF THE ROUTED DESIGN
routed-image: gds
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(abspath $(RESULTS))/6_final.def IMAGE=$(abspath $(BUILD))/routed.png \
	  SRAM_LEF=$(abspath $(SRAM_LEF_RUN)) openroad -no_init -exit scripts/routed_image.tcl
	convert $(BUILD)/routed.png -colors 32 doc/routed.png

# PICTURE OF THE SUPPLY PINS
# The north-west corner of the final layout, 90 um wide: met5 straps (light
# blue) run over the met4 ring sides (dark red) to the die edge at the left.
edge-image: gds
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(abspath $(RESULTS))/6_final.def IMAGE=$(abspath $(BUILD))/supply_pins.png \
	  IMAGE_AREA="0 2380 90 2502.4" SRAM_LEF=$(abspath $(SRAM_LEF_RUN)) openroad -no_init -exit scripts/edge_image.tcl
	convert $(BUILD)/supply_pins.png -colors 32 doc/supply_pins.png

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty and SPEF for each corner, netlist and
# constraints, of each revision. The constraints lose their driving cells
# first.
VIEWS = $(BUILD)/views
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Results folder, constraints and views folder of one revision. The
# abstract is written with every layer in use obstructed over the outline.
# scripts/abstract_pins.py then cuts each pin at the die edge, supply and
# signal, out of its own layer's obstruction, and fails unless every pin is
# then open.
define write_views
mkdir -p $(3)
cat $(2) | grep -v set_driving_cell > $(3)/constraints_no_drivers.sdc
for view in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
  corner=$${view%:*}; \
  VIEW_CORNER=$$corner VIEW_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(abspath $(SRAM_LIB_RUN))" \
    RCX_RULES_FILE=$(KIT_RCX).$${view#*:}.calibre \
    ROUTED_DB=$(abspath $(1))/6_final.odb VIEW_SDC=$(abspath $(3))/constraints_no_drivers.sdc VIEW_DIR=$(abspath $(3)) \
    $(pnr_command) flow/write_views.tcl > $(3)/$$corner.log 2>&1 || { tail -20 $(3)/$$corner.log; exit 1; }; \
done
python3 scripts/abstract_pins.py cut $(3)/uncut/hawaiite_dec.lef $(3)/hawaiite_dec.lef --tlef $(TECH_LEF) \
  > $(3)/abstract_pins.log || { cat $(3)/abstract_pins.log; exit 1; }
cat $(3)/abstract_pins.log
cp $(1)/6_final.gds $(3)/hawaiite_dec.gds
ls -l $(3)
endef

views: gds
	$(call write_views,$(RESULTS),$(FUNC_SDC),$(VIEWS))

views-eco: eco
	$(call write_views,$(ECO_RESULTS),constraints/func.sdc constraints/production.sdc,$(VIEWS)-eco)

# The four revisions' views, whose abstracts must leave every pin open
# from the die edge; those of the metal revision and the 80 MHz grade must
# also give the production revision's pins exactly.
check-abstract: views views-eco views-metal views-80

# CLOCK ARRIVALS
# Insertion delay and skew of both trees at register and SRAM clock pins, at
# the slow and the fast corner, one corner to a session. CLOCK_DB names
# another revision's final database. The constraints lose their driving
# cells, as for the views, so that arrivals count from a sharp edge at the
# clock pin.
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_OUT ?= $(BUILD)/clocks/$(notdir $(patsubst %/,%,$(dir $(CLOCK_DB))))

.PHONY: clock-report
clock-report: $(SRAM_LIB_RUN)
	mkdir -p $(CLOCK_OUT)
	grep -v set_driving_cell $(FUNC_SDC) > $(CLOCK_OUT)/constraints_no_drivers.sdc
	for view in ss_100C_1v60:max ff_n40C_1v95:min; do \
	  corner=$${view%:*}; \
	  CLOCK_CORNER=$$corner CLOCK_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(abspath $(SRAM_LIB_RUN))" \
	    RCX_RULES_FILE=$(KIT_RCX).$${view#*:}.calibre ROUTED_DB=$(abspath $(CLOCK_DB)) CHECK_SDC=$(abspath $(CLOCK_OUT))/constraints_no_drivers.sdc \
	    $(pnr_command) flow/report_clocks.tcl > $(CLOCK_OUT)/$$corner.log 2>&1 || { tail -5 $(CLOCK_OUT)/$$corner.log; exit 1; }; \
	  grep -E '^clock|^CLOCKS' $(CLOCK_OUT)/$$corner.log; \
	  grep -q '^CLOCKS DONE' $(CLOCK_OUT)/$$corner.log || exit 1; \
	done

# WORST PATHS BY CLASS
# Setup at the slow corner by path class, on the detailed placement with
# ideal clocks (PATHS_STAGE=placed), on the global routes after the clock
# tree (grt) or on the routed wires (routed).
PATHS_STAGE ?= placed
PATHS_DB = $(RESULTS)/$(PATHS_DB_$(PATHS_STAGE))
PATHS_DB_placed = 3_5_place_dp.odb
PATHS_DB_grt = 5_1_grt.odb
PATHS_DB_routed = 5_route.odb
PATHS_PARASITICS_placed = placement
PATHS_PARASITICS_grt = global_routing
PATHS_PARASITICS_routed = extracted
PATHS_OUT = $(BUILD)/path_classes_$(PATHS_STAGE).log

.PHONY: path-classes
path-classes:
	PATHS_DB=$(abspath $(PATHS_DB)) PATHS_PARASITICS=$(PATHS_PARASITICS_$(PATHS_STAGE)) CHECK_SDC=$(abspath $(FUNC_SDC)) \
	  SLOW_LIB_FILES='$(CHECK_LIBS)' RCX_RULES_FILE=$(KIT_RCX).max.calibre \
	  $(pnr_command) flow/report_path_classes.tcl > $(PATHS_OUT) 2>&1 || { tail -5 $(PATHS_OUT); exit 1; }
	grep -E '^class|^Parasitics' $(PATHS_OUT)
	grep -q '^PATH CLASSES DONE' $(PATHS_OUT)

# ROOM FOR THE PRODUCTION ECO
# Nets between 1.0 and 1.5 ns of transition, hold endpoints within 20 ps and
# the cell density of each planned region, on the routed layout.
eco-room: route
	ROUTED_DB=$(abspath $(ROUTE_DB)) CHECK_SDC=$(FUNC_SDC) SLOW_LIB_FILES='$(CHECK_LIBS)' FAST_LIB_FILES='$(CHECK_FAST_LIBS)' \
	  RCX_RULES_FILE=$(KIT_RCX).max.calibre $(pnr_command) flow/report_eco_room.tcl > $(BUILD)/eco_room.log 2>&1
	grep -E '^pins|^hold|^region|^worst' $(BUILD)/eco_room.log

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on the
# final layout of each revision, and the project's own checks.
SIGNOFF_OUT ?= build/signoff/hawaiite_dec
SIGNOFF_FLAGS ?=

# Each segment of the supply grid in a sign-off run's drop analysis, against
# the technology LEF's DC current-density limits. The SRAM's LEF gives the
# supply bars that the grid's vias land on.
define current_density
python3 scripts/current_density.py --ir $(1) --def $(2) --lef $(TECH_LEF) $(SRAM_KIT)/lef/$(SRAM).lef
endef

signoff: gds check-route check-floorplan check-eco check-metal check-80 check-abstract metal-synth metal-bench xsim-metal
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(abspath $(RESULTS))/6_final.odb
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(abspath $(ECO_RESULTS))/6_final.odb
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(abspath $(METAL_RESULTS))/6_final.odb
	$(MAKE) --no-print-directory xsim
	signoff run signoff/hawaiite_dec.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(call current_density,$(SIGNOFF_OUT)/ir,$(RESULTS)/6_final.def)
	signoff run signoff/hawaiite_dec_eco.toml --out $(SIGNOFF_OUT)-eco $(SIGNOFF_FLAGS)
	$(call current_density,$(SIGNOFF_OUT)-eco/ir,$(ECO_RESULTS)/6_final.def)
	$(metal_signoff)
	$(call current_density,$(SIGNOFF_OUT)-metal/ir,$(METAL_RESULTS)/6_final.def)
	signoff run signoff/hawaiite_dec_80.toml --out $(SIGNOFF_OUT)-80 $(SIGNOFF_FLAGS)
	$(call current_density,$(SIGNOFF_OUT)-80/ir,$(GRADE_RESULTS)/6_final.def)

# SUPPLY CURRENT DENSITY
# The same check on the last sign-off outputs of the four revisions,
# without running sign-off.
.PHONY: current-density
current-density:
	$(call current_density,$(SIGNOFF_OUT)/ir,$(RESULTS)/6_final.def)
	$(call current_density,$(SIGNOFF_OUT)-eco/ir,$(ECO_RESULTS)/6_final.def)
	$(call current_density,$(SIGNOFF_OUT)-metal/ir,$(METAL_RESULTS)/6_final.def)
	$(call current_density,$(SIGNOFF_OUT)-80/ir,$(GRADE_RESULTS)/6_final.def)

# RELEASE
# The same as sign-off, under the release bars, so that any open item fails
# it and every figure is compared with runs/signoff.csv. The record is
# written before, by make signoff SIGNOFF_FLAGS=--record.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# CHECKS OF THE PLACED DESIGN
# Both modes' sign-off constraints against the placed netlist, the macros and
# the supplies; the placed DEF is written for the other checks.
$(PLACED_DEF): $(PLACED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/check_place.tcl
	$(call check_placed,$(basename $(notdir $(FUNC_SDC))),PLACED_DEF=$(abspath $@))
	$(call check_placed,$(basename $(notdir $(SHIFT_SDC))))

check-place: $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_RUN) --netlist $(NETLIST)

early: $(PLACED_DEF)
	signoff run signoff/hawaiite_dec.toml --early $(PLACED_DEF)

image: doc/placed.png

# The picture is drawn from the placed DEF and cut to 32 colours.
doc/placed.png: $(PLACED_DEF) scripts/placed_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(abspath $(PLACED_DEF)) IMAGE=$(abspath $(BUILD)/placed.png) \
	  SRAM_LEF=$(abspath $(SRAM_LEF_RUN)) openroad -no_init -exit scripts/placed_image.tcl
	convert $(BUILD)/placed.png -colors 32 $@

# SCAN SHIFT AND UNKNOWN OUTPUTS
# The shift simulation runs on the netlist of the global placement, or of a
# later stage given as SCAN_DB, with each chain traced from scan_in to
# scan_out. The unknown-output run starts the RTL and its synthesized netlist
# from an unknown state, at the revision's core clock period.
.PHONY: scan-sim xsim
CHECKS ?= $(BUILD)/checks
SCAN_DB ?= $(PLACED_DB)
SCAN_NETLIST = $(CHECKS)/scan/$(notdir $(patsubst %/,%,$(dir $(SCAN_DB))))_$(basename $(notdir $(SCAN_DB))).v
SCAN_CLOCKS = clk,clk,clk,clk,clk,clk,clk,ring_clk
SIM_SRAM_MODEL = tb/models/$(SRAM).v

$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(dir $@)
	$(call write_db_netlist,$(SCAN_DB),$@)

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --clocks $(SCAN_CLOCKS) \
	  --stitch-log $(LOGS)/3_1_place_gp_skip_io.log --plusargs $(CHECKS)/scan/chains.args
	$(call simulate,scan_shift_tb,$(SIM_SRAM_MODEL) $(SCAN_NETLIST) tb/scan_shift_tb.sv,$(CHECKS)/scan/chains.args,$(CHECKS)/scan/shift.log)
	grep -E '^(chain|SCAN)' $(CHECKS)/scan/shift.log
	grep -q '^SCAN PASS' $(CHECKS)/scan/shift.log

XSIM_SOURCES ?= $(DESIGN_FILES)
XSIM_NETLIST ?= $(NETLIST)

xsim: $(XSIM_NETLIST)
	mkdir -p $(CHECKS)/xsim
	test -n "$(CORE_PERIOD_NS)"
	echo "+period_ns=$(CORE_PERIOD_NS)" > $(CHECKS)/xsim/xsim.args
	$(call simulate,reset_x_tb,$(SIM_SRAM_MODEL) $(XSIM_SOURCES) tb/reset_x_tb.sv,$(CHECKS)/xsim/xsim.args,$(CHECKS)/xsim/rtl.log)
	$(call simulate,reset_x_tb,$(SIM_SRAM_MODEL) $(XSIM_NETLIST) tb/reset_x_tb.sv,$(CHECKS)/xsim/xsim.args,$(CHECKS)/xsim/netlist.log)
	grep -E '^(core|ring|XSIM)' $(CHECKS)/xsim/rtl.log $(CHECKS)/xsim/netlist.log
	grep -q '^XSIM PASS' $(CHECKS)/xsim/rtl.log
	grep -q '^XSIM PASS' $(CHECKS)/xsim/netlist.log

# UNIT TESTBENCHES
# The decoder, back-end and ring testbenches in the four-state simulator,
# with every register starting unknown. A run passes only on its own pass
# line and with no failure line, so a failed check, a crash, a watchdog, a
# wall-clock time-out or a missing line fails the target.
.PHONY: unit unit-decoder unit-backend unit-ring
UNIT = $(BUILD)/unit
UNIT_MODEL = $(abspath $(UNIT)/model)
UNIT_CASES = small hazard faults planes workload
UNIT_DECODER_PLUSARGS ?=
UNIT_DECODER_SOURCES = $(SIM_SRAM_MODEL) rtl/arith_tables.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/stream_in.sv \
  rtl/arith.sv rtl/state_array.sv rtl/group_finder.sv rtl/list_reader.sv rtl/list_writer.sv rtl/lists.sv \
  rtl/setpart.sv tb/unit/decoder_tb.sv
UNIT_BACKEND_SOURCES = $(SIM_SRAM_MODEL) rtl/clock_gate.sv rtl/sram_512x32.sv rtl/bank.sv rtl/lane.sv \
  rtl/lift_addr.sv rtl/lift_ctrl.sv rtl/pixel_out.sv tb/unit/backend_tb.sv
UNIT_RING_SOURCES = rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_node.sv rtl/ring_regs.sv rtl/ring_link.sv \
  rtl/ring_core_link.sv rtl/ring_counters.sv rtl/ring.sv tb/unit/ring_tb.sv
# Test and phase of ring_clk in ns
UNIT_RING_RUNS = registers:7.0 frames:7.0 edges:7.0 core_reset:7.0 ring_reset:7.0 both_resets:7.0 \
  core_reset:17.5 ring_reset:17.5 both_resets:30.2
UNIT_DUMP = $(UNIT)/model/dump.log

unit-decoder unit-backend unit-ring: SIM_WALL_S = 300

# Log of a run and its pass line
define unit_check
grep -qx "$(2)" $(1) && ! grep -q FAIL $(1) || { tail -5 $(1); echo "$(1): no line '$(2)', or a failure"; exit 1; }
endef

$(UNIT_DUMP): $(wildcard model/*.py) $(wildcard tests/cases/*)
	mkdir -p $(UNIT)/model
	MODEL_DUMP_DIR=$(UNIT_MODEL) python3 model/dump.py $(UNIT_CASES) > $@.new
	mv $@.new $@

unit-decoder: $(UNIT_DUMP)
	mkdir -p $(UNIT)/decoder
	@for name in $(UNIT_CASES); do \
	  echo "+case=$$name +dump=$(UNIT_MODEL) $(UNIT_DECODER_PLUSARGS)" > $(UNIT)/decoder/$$name.args; \
	  $(call simulate,decoder_tb,$(UNIT_DECODER_SOURCES),$(UNIT)/decoder/$$name.args,$(UNIT)/decoder/$$name.log); \
	  $(call unit_check,$(UNIT)/decoder/$$name.log,decoder $$name: PASS); \
	  grep -E '^decoder .*(rate|PASS)' $(UNIT)/decoder/$$name.log; \
	done

unit-backend: $(UNIT_DUMP)
	MODEL_DUMP_DIR=$(UNIT_MODEL) python3 tb/unit/backend_runs.py $(UNIT)/backend
	@for name in $$(cat $(UNIT)/backend/runs.txt); do \
	  $(call simulate,backend_tb,$(UNIT_BACKEND_SOURCES),$(UNIT)/backend/$$name.args,$(UNIT)/backend/$$name.log); \
	  $(call unit_check,$(UNIT)/backend/$$name.log,BENCH PASS); \
	  echo "$$name: $$(grep -E '^FIGURE' $(UNIT)/backend/$$name.log), pass"; \
	done

unit-ring:
	mkdir -p $(UNIT)/ring
	@for run in $(UNIT_RING_RUNS); do \
	  name=$${run%:*}_$${run#*:}; \
	  echo "+test=$${run%:*} +ring_phase=$${run#*:} +period_ns=13.333" > $(UNIT)/ring/$$name.args; \
	  $(call simulate,ring_tb,$(UNIT_RING_SOURCES),$(UNIT)/ring/$$name.args,$(UNIT)/ring/$$name.log); \
	  $(call unit_check,$(UNIT)/ring/$$name.log,BENCH PASS); \
	  echo "$$name: $$(grep -E '^test ' $(UNIT)/ring/$$name.log), pass"; \
	done

unit: unit-decoder unit-backend unit-ring

# EQUIVALENCE
equivalence: $(PLACED_DB) $(NETLIST)
	$(equivalence_check)

# SURVIVING MUTANT OF THE LANE
# The mutant that sign-off's mutant check leaves alive, against the frozen
# lane, with the lane fed by the transform control's input rules
# (tb/lane_rules.sv) or, with LANE_FEED=ports, with free inputs.
.PHONY: lane-mutant
LANE_MUTANT ?= pair_b_first
LANE_FEED ?= rules

lane-mutant:
	$(call lane_mutant_check,$(LANE_MUTANT),$(LANE_FEED))

# METAL REVISION
# The third revision: the production revision's routed database with only
# spare cells and metal changed, which adds the REVISION register (run
# revision). The RTL change (eco/revision.patch) and
# the test change (eco/revision_bench.patch) are applied to copies of the
# frozen RTL and of the locked testbench and ring node model, and the copy
# of the RTL is synthesized as the base is. The change file
# (eco/revision_change.tcl) rewires spare cells on a copy of the routed
# production database, and only the nets that it changes are routed again
# (flow/metal_change.tcl). The layout is a variant of the flow's results,
# finished by the flow's last steps.
.PHONY: metal-source metal-synth metal-change check-metal views-metal signoff-metal
METAL = $(BUILD)/metal
METAL_PATCH = eco/revision.patch
METAL_BENCH_PATCH = eco/revision_bench.patch
METAL_CHANGE = eco/revision_change.tcl
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
METAL_SOURCES = $(addprefix $(METAL)/source/,$(DESIGN_FILES))
METAL_DESIGN = $(METAL)/source/patched
METAL_NETLIST = $(METAL)/synth/hawaiite_dec.v
METAL_RESULTS = $(BUILD)/results/sky130hd/hawaiite_dec/metal
METAL_DB = $(METAL_RESULTS)/6_1_fill.odb
METAL_GDS = $(METAL_RESULTS)/6_final.gds
METAL_LOG = $(BUILD)/logs/sky130hd/hawaiite_dec/metal/6_0_metal_change.log

$(STAMPS)/metal_source.sum: FORCE
	$(call stamp,$(DESIGN_FILES) $(BENCH_FILES) design.json $(METAL_PATCH) $(METAL_BENCH_PATCH),$(DESIGN_FILES) $(BENCH_FILES))

$(METAL_DESIGN): $(STAMPS)/metal_source.sum
	rm -rf $(METAL)/source
	mkdir -p $(METAL)/source
	cp --parents $(DESIGN_FILES) $(BENCH_FILES) $(METAL)/source
	patch -p1 -d $(METAL)/source < $(METAL_PATCH)
	patch -p1 -d $(METAL)/source < $(METAL_BENCH_PATCH)
	touch $@

metal-source: $(METAL_DESIGN)

$(STAMPS)/metal_synth.sum: FORCE $(SRAM_LIB_RUN)
	$(call stamp,$(SYNTH_INPUTS) $(METAL_PATCH),$(DESIGN_FILES) $(DESIGN_INCLUDES))

$(METAL_NETLIST): $(STAMPS)/metal_synth.sum $(METAL_DESIGN)
	mkdir -p $(METAL)/synth
	SYNTH_SOURCES='$(METAL_SOURCES)' SYNTH_INCLUDES='$(addprefix $(METAL)/source/,$(DESIGN_INCLUDES))' \
	  SYNTH_OUT_DIR=$(abspath $(METAL)/synth) $(synth_command) > $(METAL)/synth/synth.log 2>&1 \
	  || { tail -20 $(METAL)/synth/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ > $(METAL)/synth/units.rst

metal-synth: $(METAL_NETLIST)

# The patched testbench's ring run in the four-state simulator, on the
# patched RTL, where it must pass, and on the frozen RTL, where it must fail
# at the first read of REVISION.
METAL_BENCH = $(METAL)/bench
METAL_BENCH_FAILS = REVISION of the metal revision: register 09 reads 00000000, expected 00000001
.PHONY: metal-bench
metal-bench: $(METAL_DESIGN)
	mkdir -p $(METAL_BENCH)
	echo "+test=ring +period_ns=13.333" > $(METAL_BENCH)/ring.args
	$(call simulate,hawaiite_dec_tb,$(SIM_SRAM_MODEL) $(METAL_SOURCES) $(addprefix $(METAL)/source/,$(BENCH_FILES)),$(METAL_BENCH)/ring.args,$(METAL_BENCH)/metal.log)
	$(call unit_check,$(METAL_BENCH)/metal.log,BENCH PASS)
	echo "metal revision RTL: BENCH PASS"
	if $(call simulate_status,hawaiite_dec_tb,$(SIM_SRAM_MODEL) $(DESIGN_FILES) \
	  $(addprefix $(METAL)/source/,$(BENCH_FILES)),$(METAL_BENCH)/ring.args,$(METAL_BENCH)/production.log); then \
	  echo "the patched testbench passed on the frozen RTL"; exit 1; fi
	grep -m1 -F '$(METAL_BENCH_FAILS)' $(METAL_BENCH)/production.log \
	  || { tail -5 $(METAL_BENCH)/production.log; echo "no failure at the REVISION read"; exit 1; }
	echo "frozen RTL: fails at the REVISION read, as it must"

# The unknown-output run on the patched RTL and on its synthesized netlist.
.PHONY: xsim-metal
xsim-metal: $(METAL_NETLIST)
	$(MAKE) --no-print-directory xsim XSIM_SOURCES='$(METAL_SOURCES)' XSIM_NETLIST=$(METAL_NETLIST) CHECKS=$(METAL)/checks

# The routing layers and their adjustments are the flow's own.
config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

$(STAMPS)/metal.sum: FORCE $(ECO_GDS)
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(METAL_CHANGE) flow/metal_change.tcl flow/config.mk tools/tools.mk)

$(METAL_DB): $(STAMPS)/metal.sum
	mkdir -p $(METAL_RESULTS) $(dir $(METAL_LOG))
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/
	METAL_START_DB=$(abspath $(ECO_RESULTS))/6_final.odb METAL_CHANGE=$(abspath $(METAL_CHANGE)) METAL_OUT_DB=$(abspath $@) \
	  METAL_DRC_REPORT=$(abspath $(METAL_RESULTS))/6_0_metal_change_drc.rpt METAL_THREADS=$(LAYOUT_THREADS) \
	  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) \
	  ROUTE_ADJUST_MET1=$(call config_value,ROUTE_ADJUST_MET1) ROUTE_ADJUST_MET2=$(call config_value,ROUTE_ADJUST_MET2) \
	  ROUTE_ADJUST_MET3=$(call config_value,ROUTE_ADJUST_MET3) ROUTE_ADJUST_MET4=$(call config_value,ROUTE_ADJUST_MET4) \
	  $(pnr_command) flow/metal_change.tcl > $(METAL_LOG) 2>&1 || { tail -20 $(METAL_LOG); exit 1; }
	grep '^METAL CHANGE' $(METAL_LOG)
	grep -q '^METAL CHANGE DONE' $(METAL_LOG)

$(METAL_GDS): $(METAL_DB)
	$(FLOW) FLOW_VARIANT=metal do-6_final.sdc do-6_report do-gds

metal-change: $(METAL_GDS)

# The routed-design checks on the metal revision, against the production
# constraints, as for the production revision. Its spares are held to the
# production revision's: those that the change file names may be rewired,
# every other spare stands as it was, and the reach counts free spares only
# (floorplan notes, Spare cells), against twice the plan's reach.
METAL_REACH_LIMIT = 400

check-metal: metal-change
	ROUTED_DB=$(abspath $(METAL_RESULTS))/6_final.odb CHECK_SDC="$(abspath constraints/func.sdc constraints/production.sdc)" \
	  SLOW_LIB_FILES='$(CHECK_LIBS)' FAST_LIB_FILES='$(CHECK_FAST_LIBS)' RCX_RULES_FILE=$(KIT_RCX).max.calibre \
	  $(pnr_command) flow/report_route.tcl > $(BUILD)/report_metal.log 2>&1
	grep -E '^worst slack|^tns|^clock pin slew|^register clock pins|^cells|^Parasitics' $(BUILD)/report_metal.log
	python3 scripts/check_route.py $(BUILD)/report_metal.log
	python3 scripts/edge_wires.py $(METAL_RESULTS)/6_final.def --lef $(TECH_LEF)
	$(call scan_geometry,$(METAL_RESULTS)/6_final.def,$(BUILD)/scan_geometry_metal.log)
	python3 scripts/spare_cover.py $(METAL_RESULTS)/6_final.def --lef $(CELL_LEF) $(SRAM_LEF_RUN) \
	  --start $(ECO_RESULTS)/6_final.def --change $(METAL_CHANGE) --limit $(METAL_REACH_LIMIT)

# Its views, whose abstract must give the production revision's pins
# exactly, since a metal stepping must not move a pin.
views-metal: metal-change views-eco
	$(call write_views,$(METAL_RESULTS),constraints/func.sdc constraints/production.sdc,$(VIEWS)-metal)
	python3 scripts/abstract_pins.py same $(VIEWS)-eco/hawaiite_dec.lef $(VIEWS)-metal/hawaiite_dec.lef

# The metal revision's sign-off: every check, with its own configuration,
# whose design description names the patched RTL and testbench.
define metal_signoff
signoff run signoff/hawaiite_dec_metal.toml --out $(SIGNOFF_OUT)-metal $(SIGNOFF_FLAGS)
endef

signoff-metal: metal-source metal-synth metal-change
	$(metal_signoff)

# 80 MHZ GRADE
# The fourth revision: the frozen RTL laid out again at a 12.5 ns core clock
# from synthesis on, in its own build folder, with production's floorplan,
# pins, spares and scan chains, and a column of via4 cuts at each strap
# crossing of an SRAM supply bar. Its checks are the base layout's, against
# its own constraints, and its abstract must give production's pins.
GRADE_BUILD = $(BUILD)-80
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=80 BUILD=$(GRADE_BUILD)
GRADE_RESULTS = $(GRADE_BUILD)/results/sky130hd/hawaiite_dec/base

.PHONY: grade-80 check-80 views-80 signoff-80 xsim-80
grade-80:
	$(GRADE_MAKE) gds

# The unknown-output run on the RTL and the grade's own netlist at 12.5 ns.
xsim-80:
	$(GRADE_MAKE) xsim

check-80: grade-80
	$(GRADE_MAKE) check-route check-floorplan
	$(GRADE_MAKE) scan-sim SCAN_DB=$(abspath $(GRADE_RESULTS))/6_final.odb
	$(GRADE_MAKE) xsim

# The grade's signal pins, written from the production revision's final
# layout into a committed file, which the grade's flow reads.
.PHONY: pins-production
pins-production: eco
	python3 scripts/pin_places.py $(ECO_RESULTS)/6_final.def flow/pins_production.tcl

views-80: grade-80 views-eco
	$(GRADE_MAKE) views
	python3 scripts/abstract_pins.py same $(VIEWS)-eco/hawaiite_dec.lef $(GRADE_BUILD)/views/hawaiite_dec.lef

# CI AND TESTS
ci: check-place check-floorplan early equivalence scan-sim xsim

test:
	for config in signoff/hawaiite_dec.toml signoff/hawaiite_dec_eco.toml signoff/hawaiite_dec_metal.toml \
	  signoff/hawaiite_dec_80.toml; do signoff validate $$config || exit 1; done
	signoff run signoff/hawaiite_dec.toml --only lock,design,bench,coverage,mutants -j 8
	signoff run signoff/hawaiite_dec_80.toml --only lock,design,bench -j 8 --out build/signoff/hawaiite_dec-80-bench
	$(MAKE) unit
	$(MAKE) metal-bench
	$(MAKE) ci

model:
	python3 model/make_cases.py

clean:
	rm -rf $(BUILD)/*
