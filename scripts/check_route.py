#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold the routed design's own report to the targets that sign-off does not measure.")
parser.add_argument("report", help="log of flow/report_route.tcl")
parser.add_argument("--hold-area-pct", type=float, default=8.0)
parser.add_argument("--clock-slew-ns", type=float, default=0.9)
args = parser.parse_args()

text = open(args.report).read()
failures = []

parasitics = re.search(r"^Parasitics: (.+)$", text, re.M)
if not parasitics:
    failures.append("no parasitics line in the report")
elif parasitics.group(1) != "extracted":
    failures.append(f"parasitics {parasitics.group(1)}, not extracted from the routed wires")

hold = re.search(r"^cells (\d+), area (\d+) um2, hold buffers (\d+) um2 \(([\d.]+)%\)", text, re.M)
if not hold:
    failures.append("no cell and hold-buffer area line in the report")
else:
    share = float(hold.group(4))
    print(f"hold buffers {share:.2f}% of cell area (limit {args.hold_area_pct}%)")
    if share >= args.hold_area_pct:
        failures.append(f"hold buffers take {share:.2f}% of cell area")

slew = re.search(r"^clock pin slew max ([\d.]+) ns at (\S+) over (\d+) pins", text, re.M)
if not slew:
    failures.append("no clock-pin slew line in the report")
else:
    worst = float(slew.group(1))
    print(f"clock-tree pin slew {worst:.3f} ns at {slew.group(2)} over {slew.group(3)} pins (limit {args.clock_slew_ns} ns)")
    if worst >= args.clock_slew_ns:
        failures.append(f"clock-tree pin slew {worst:.3f} ns")

coverage = re.search(r"^register clock pins (\d+), (\d+) of them not measured", text, re.M)
if not coverage:
    failures.append("no register clock-pin line in the report")
elif int(coverage.group(1)) == 0:
    failures.append("no register clock pin found")
elif int(coverage.group(2)) > 0:
    failures.append(f"{coverage.group(2)} of {coverage.group(1)} register clock pins outside the measured clock network")

for failure in failures:
    print("FAIL:", failure)
print("ROUTE CHECK", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
