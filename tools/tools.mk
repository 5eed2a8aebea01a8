# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# SYNTHESIS
# Slow-corner cells, and the SRAM's run-time view without its pin slew limit.
export SYNTH_TOP = hawaiite_dec
export SYNTH_SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SYNTH_MACRO_LIB = $(abspath $(SRAM_LIB_RUN))
export SYNTH_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export SYNTH_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF_RUN))
export SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
export SYNTH_SDC = $(abspath $(FUNC_SDC))
export SYNTH_SDC_DIR = $(abspath constraints)
export SYNTH_THREADS = $(NUM_CORES)

synth_command = $(SYNTH_EXE) tools/synth.tcl

# LAYOUT
# The stock flow runs on the place-and-route tool through its OpenROAD interface.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)
pnr_command = $(PNR_EXE) -exit

# CLOCK TREE
# The tree builder's options: the leaves aim at 0.17 ns at the register
# pins, and only the root nets get the non-default rule.
export CTS_ARGS = -max_slew 0.17 -apply_ndr root_only

# PRODUCTION ECO
# The repair on the routed wires is the place-and-route tool's own command.
eco_command = $(PNR_EXE) -exit -threads $(LAYOUT_THREADS) tools/eco.tcl

# PLACED-DESIGN CHECK
# One mode's constraints against the placed design. Besides the script's own
# faults, a warning of the timer that a name in the constraints matched
# nothing fails the check.
UNMATCHED_NAME_CODES = STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471
CHECK_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIB_RUN))

define check_placed
PLACED_DB=$(abspath $(PLACED_DB)) CHECK_SDC=constraints/$(1).sdc CHECK_REPORT=$(BUILD)/check_$(1).rpt \
  SLOW_LIB_FILES='$(CHECK_LIBS)' $(2) $(pnr_command) flow/check_place.tcl > $(BUILD)/check_$(1).log 2>&1 \
  || { grep -E 'FAULT|ERROR' $(BUILD)/check_$(1).log; exit 1; }
@if grep -E '$(UNMATCHED_NAME_CODES)' $(BUILD)/check_$(1).log; then echo "$(1): constraints name what the design lacks"; exit 1; fi
endef

# EQUIVALENCE
# Only a proof passes: no difference found, no answer and a refused input
# all fail the target.
LEC_DIR = $(BUILD)/lec
LEC_BUDGET_S = 1200

define equivalence_check
LEC_DIR=$(LEC_DIR) PLACED_DB=$(abspath $(PLACED_DB)) SYNTH_STAGES=$(abspath $(BUILD)/synth/stages) \
  SYNTH_SOURCES='$(DESIGN_FILES)' SYNTH_INCLUDE_FLAGS='$(addprefix -I ,$(DESIGN_INCLUDES))' \
  LEC_BUDGET_S=$(LEC_BUDGET_S) PNR_EXE=$(PNR_EXE) tools/equivalence.sh
endef

# SURVIVING MUTANT OF THE LANE
# Mutant name and feed (rules or ports). Only a proof passes, as above.
LANE_BUDGET_S = 1200

define lane_mutant_check
LANE_DIR=$(BUILD)/lane_mutant LANE_MUTANT=$(1) LANE_FEED=$(2) LANE_THREADS=$(NUM_CORES) \
  LANE_BUDGET_S=$(LANE_BUDGET_S) tools/lane_mutant.sh
endef

# NETLIST OF A DATABASE
# Only the place-and-route tool reads its own databases, so it writes the
# Verilog for the simulations. Tap cells are left out.
define write_db_netlist
rm -f $(2)
echo 'write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $(abspath $(2))' \
  | $(PNR_EXE) -no_splash -db $(abspath $(1)) -exit /dev/stdin > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
@test -s $(2) || { echo "no netlist written from $(1)"; exit 1; }
endef

# FOUR-STATE SIMULATION
# Top, sources, a file of plusargs (may be empty) and the log. The kit's cell
# models run without timing, and every register starts unknown. An $error
# ends the run with status 1. SIM_WALL_S, where a target sets it, ends a run
# that takes longer, and that run fails.
SIM_THREADS = $(NUM_CORES)
SIM_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

define simulate
$(if $(SIM_WALL_S),timeout $(SIM_WALL_S)) $(SIM_EXE) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --top $(1) $(if $(3),-f $(3)) $(SIM_CELL_MODELS) $(2) > $(4) 2>&1 \
  || { grep -E '^ERROR|: error:' $(4) | head -20; echo "$(1): failed, see $(4)"; exit 1; }
endef

# A run that may fail, with the same settings: the recipe line takes the
# simulator's exit status, and the log holds what it printed.
define simulate_status
$(SIM_EXE) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --top $(1) $(if $(3),-f $(3)) $(SIM_CELL_MODELS) $(2) > $(4) 2>&1
endef
