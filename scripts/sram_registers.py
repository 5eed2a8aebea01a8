#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

from layout_db import Design, Unreadable, read_def, read_lef, read_liberty

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
GROUPS = ["addr0", "din0", "csb0", "web0", "wmask0", "addr1", "csb1", "dout0", "dout1"]


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


parser = argparse.ArgumentParser(description="Measure how far each SRAM pin lies from the flop that drives or takes it.")
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty")
parser.add_argument("--limit", type=float, default=150.0, help="largest distance in um")
args = parser.parse_args()

try:
    macros = read_lef(args.lef)
    cells = read_liberty(args.liberty)
    design = Design(*read_def(args.def_file), macros, cells)
    srams = sorted(name for name, (master, _) in design.components.items() if master == SRAM)
    if not srams or SRAM not in macros or SRAM not in cells:
        raise Unreadable(f"no {SRAM} instance, LEF macro or Liberty cell")
    clocks = {name for name, pin in cells[SRAM]["pins"].items() if pin.get("clock") == "true"}
    if not clocks:
        raise Unreadable(f"no clock pin of {SRAM} in the Liberty")

    # MEASURE
    results = []
    failures = []
    for sram in srams:
        for pin, view in sorted(macros[SRAM]["pins"].items()):
            group = group_of(pin)
            if view["direction"] not in ("INPUT", "OUTPUT"):
                continue
            if pin in clocks:
                results.append((sram, group, pin, "skipped", "clock", None, None))
                continue
            if group not in GROUPS:
                raise Unreadable(f"{SRAM} pin {pin} is in no pin group of this check")
            pin_x, pin_y = design.pin_centre(sram, pin)
            if view["direction"] == "INPUT":
                ends = [design.back(sram, pin)]
            else:
                ends = design.forward(sram, pin)
                if not ends:
                    results.append((sram, group, pin, "skipped", "unused", None, None))
                    continue
            for end, flop, passed in ends:
                if end == "tie":
                    results.append((sram, group, pin, "skipped", "tied", None, None))
                elif end == "flop":
                    flop_x, flop_y = design.centre(flop)
                    distance = abs(flop_x - pin_x) + abs(flop_y - pin_y)
                    results.append((sram, group, pin, "measured", flop, distance, len(passed)))
                else:
                    results.append((sram, group, pin, "failed", end, None, None))
                    failures.append(f"{sram}/{pin}: no flop, the path ends at {end}"
                                    + (f" ({flop})" if flop else ""))
except (Unreadable, OSError, IndexError, ValueError, KeyError, StopIteration) as error:
    print(f"SRAM REGISTERS FAIL: cannot check {args.def_file}: {error or type(error).__name__}")
    sys.exit(1)

# REPORT
print(f"Distance from each SRAM pin centre to its flop's centre, Manhattan, in um (limit {args.limit:g})")
over = []
for sram in srams:
    rows = [row for row in results if row[0] == sram]
    master, (x, y, orient) = design.components[sram]
    print(f"\n{sram} ({orient} at {x:.2f}, {y:.2f})")
    print(f"  {'pins':<7}{'count':>6}{'median':>9}{'worst':>9}  worst pin, its flop and the cells between")
    for group in GROUPS:
        measured = [row for row in rows if row[1] == group and row[3] == "measured"]
        if not measured:
            continue
        worst = max(measured, key=lambda row: row[5])
        median = statistics.median(row[5] for row in measured)
        print(f"  {group:<7}{len(measured):>6}{median:>9.1f}{worst[5]:>9.1f}  {worst[2]} {worst[4]} {worst[6]}")
        over.extend(row for row in measured if row[5] > args.limit)
    skipped = collections.Counter((row[1], row[4]) for row in rows if row[3] == "skipped")
    if skipped:
        print("  skipped: " + ", ".join(f"{group} ({count}, {reason})" for (group, reason), count in sorted(skipped.items())))
    failed = [row for row in rows if row[3] == "failed"]
    if failed:
        print(f"  no flop found: {len(failed)} pins")

for failure in failures:
    print("FAIL:", failure)
for row in sorted(over, key=lambda row: -row[5])[:20]:
    print(f"FAIL: {row[0]}/{row[2]} to {row[4]}: {row[5]:.1f} um")
if len(over) > 20:
    print(f"FAIL: {len(over) - 20} more pins over {args.limit:g} um")
worst = max((row for row in results if row[3] == "measured"), key=lambda row: row[5], default=None)
if worst is None:
    print("SRAM REGISTERS FAIL: no pin measured")
    sys.exit(1)
verdict = "FAIL" if over or failures else "PASS"
print(f"SRAM REGISTERS {verdict}: {sum(row[3] == 'measured' for row in results)} pins measured, "
      f"{len(over)} over {args.limit:g} um, {len(failures)} without a flop, worst {worst[5]:.1f} um at "
      f"{worst[0]}/{worst[2]}")
sys.exit(1 if verdict == "FAIL" else 0)
