#!/bin/bash
set -euo pipefail

work=$(realpath -m "$LEC_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# scan_out is tied low in the RTL and comes off the reference; the netlist
# copy loses it too.
gatesyn ref --top "$SYNTH_TOP" --lib "$SYNTH_SLOW_LIB" --lib "$SYNTH_MACRO_LIB" \
  --remove-port scan_out --findings "$work/findings.txt" -o "$work/in/ref.v" \
  $SYNTH_INCLUDE_FLAGS $SYNTH_SOURCES > "$work/ref.log" 2>&1

# Where the RTL leaves a value open (an x, such as a read past the end of an
# array), the reference holds an x there, and any value of the netlist must
# pass, as gatesyn's own help prescribes. The findings are printed so that
# each such place stays visible.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
  golden_x=dont_care
  echo "open values in the RTL, compared as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"
fi

PLACED_DB=$PLACED_DB LEC_NETLIST=$work/in/net.v TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
  $PNR_EXE -exit flow/lec_netlist.tcl > "$work/netlist.log" 2>&1
cp -r "$SYNTH_STAGES" "$work/in/stages"

# JOB
# Two clocks, so the glitch rule is off and crossings are not judged here.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$SYNTH_TOP'
verilog_design2_top: '$SYNTH_TOP'
liberty_files: ['$SYNTH_SLOW_LIB', '$SYNTH_MACRO_LIB']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $SYNTH_THREADS
budget_wall_s: $LEC_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || tail -5 run.log
exit $status
