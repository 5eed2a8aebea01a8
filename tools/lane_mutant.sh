#!/bin/bash
set -euo pipefail

root=$(pwd)
work=$(realpath -m "$LANE_DIR")/$LANE_MUTANT.$LANE_FEED
rm -rf "$work"
mkdir -p "$work/in"

# MUTANT
# Each edit must match exactly once, or the check stops.
python3 - "$LANE_MUTANT" rtl/lane.sv "$work/lane_mutant.sv" <<'EDIT'
import sys

name, source, target = sys.argv[1:]
text = open(source).read()
load = "      pair_b_first <= word_first & column;\n"
block = "  always_ff @(posedge lane_clk) begin\n    if (word_valid & ~word_high) begin\n"
edits = {
    # the surviving mutant: the flag loads on every edge, not only with the high word
    "pair_b_first": [(load, ""), (block, block.replace("begin\n", "begin\n    pair_b_first <= word_first & column;\n", 1))],
    # a real fault for the check to find: pair B opens a line in a row pass too
    "pair_b_first_row": [(load, "      pair_b_first <= word_first;\n")],
    "none": [],
}
if name not in edits:
    raise SystemExit("unknown mutant %s" % name)
for old, new in edits[name]:
    if text.count(old) != 1:
        raise SystemExit("mutant %s: the text to edit is found %d times" % (name, text.count(old)))
    text = text.replace(old, new)
open(target, "w").write(text)
EDIT

# FEED
# The transform control's input rules, or the lane alone with free inputs.
case "$LANE_FEED" in
  rules) top=lane_rules; feed=tb/lane_rules.sv ;;
  ports) top=lane; feed= ;;
  *) echo "unknown feed $LANE_FEED"; exit 1 ;;
esac

# REFERENCE AND CANDIDATE
# The reference is the frozen lane. The candidate is the mutant, synthesized
# with its registers kept under their own names.
gatesyn ref --top $top --lib "$SYNTH_SLOW_LIB" --findings "$work/findings.txt" -o "$work/in/ref.v" \
  $feed rtl/lane.sv rtl/clock_gate.sv > "$work/ref.log" 2>&1
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
  echo "the reference holds open values:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"
  exit 1
fi

cat > "$work/synth.tcl" <<SYNTH
read_liberty $SYNTH_SLOW_LIB
set_thread_count $LANE_THREADS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top $(for file in $feed; do echo "$root/$file"; done) $work/lane_mutant.sv $root/rtl/clock_gate.sv
synthesize -stages $work/in/stages
write_netlist -flat $work/in/net.v
SYNTH
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; exit 1; }

# JOB
# Both designs start from a core reset of two edges. The lane has a single
# clock, so the glitch rule stays on. The search runs more threads than the
# job asks for, so it is held to as many cores.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$SYNTH_SLOW_LIB']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: chosen_after_reset
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $LANE_THREADS
budget_wall_s: $LANE_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB

cd "$work"
status=0
taskset -c 0-$((LANE_THREADS - 1)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Found difference for|Verdict' run.log || tail -5 run.log
echo "lane mutant $LANE_MUTANT, feed $LANE_FEED: exit $status"
exit $status
