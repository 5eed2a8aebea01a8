#!/bin/sh
# Builds the register ring unit testbench in Verilator and runs every test.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ring
mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_tb -Mdir "$build/obj" -o ring_tb \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_node.sv rtl/ring_regs.sv \
  rtl/ring_link.sv rtl/ring_core_link.sv rtl/ring_counters.sv rtl/ring.sv \
  tb/unit/ring_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for run in "+test=registers" "+test=frames" "+test=edges" \
           "+test=core_reset" "+test=ring_reset" "+test=both_resets" \
           "+test=core_reset +ring_phase=17.5" "+test=ring_reset +ring_phase=17.5" \
           "+test=both_resets +ring_phase=30.2"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  "$build/obj/ring_tb" $run +period_ns=13.333 > "$build/$name.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -n 1)
  echo "$run: $result ($(grep -c '^ERROR' "$build/$name.log") errors)"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
