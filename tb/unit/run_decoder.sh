#!/bin/bash
# Builds the decoder unit testbench in Verilator and runs it on the model's cases.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/decoder/unit
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CASES=${*:-"small hazard faults planes workload"}

mkdir -p "$BUILD"
cd "$ROOT"
for name in $CASES; do
  if [ ! -f "build/model/$name/tiles.txt" ] || [ "tests/cases/$name.in.hex" -nt "build/model/$name/tiles.txt" ]; then
    python3 model/dump.py "$name" > /dev/null
  fi
done

verilator --binary --timing -j 4 --output-split 5000 -CFLAGS -O1 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module decoder_tb -Mdir "$BUILD/obj" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  rtl/arith_tables.sv rtl/clock_gate.sv rtl/sram_512x32.sv \
  rtl/stream_in.sv rtl/arith.sv rtl/state_array.sv rtl/group_finder.sv \
  rtl/list_reader.sv rtl/list_writer.sv rtl/lists.sv rtl/setpart.sv \
  tb/unit/decoder_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

status=0
for name in $CASES; do
  "$BUILD/obj/Vdecoder_tb" +case="$name" +verilator+rand+reset+2 +verilator+seed+7 $PLUSARGS | tee "$BUILD/$name.log" | grep -E "^(decoder|tile|  )" || true
  grep -q "decoder $name: PASS" "$BUILD/$name.log" || status=1
done
exit $status
