#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="*", default=None)
args = parser.parse_args()

lefs = args.lef
if lefs is None:
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
size = {}
for lef in lefs:
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match and name:
            size[name] = float(match.group(1)) * float(match.group(2))

cells = collections.Counter()
flops = collections.Counter()
area = collections.Counter()
gates = collections.Counter()
macros = collections.Counter()
instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
for line in open(args.netlist):
    match = instance.match(line)
    if not match:
        continue
    master, name = match.groups()
    name = name.lstrip("\\")
    unit = name.split(".")[0] if name.startswith("u_") and "." in name else "top level"
    if master.startswith("sky130_sram"):
        macros[unit] += 1
        continue
    cells[unit] += 1
    area[unit] += size.get(master, 0.0)
    kind = master.split("__")[-1]
    if re.match(r"s?e?df", kind):
        flops[unit] += 1
    if "clkp" in kind:
        gates[unit] += 1

rows = [(unit, cells[unit], flops[unit], gates[unit], macros[unit], area[unit]) for unit in sorted(cells)]
rows.append(("total", sum(cells.values()), sum(flops.values()), sum(gates.values()),
             sum(macros.values()), sum(area.values())))
header = ("Unit", "Cells", "Flops", "Clock gates", "SRAMs", "Area (um2)")
table = [header] + [(r[0], f"{r[1]:,}", f"{r[2]:,}", f"{r[3]:,}", f"{r[4]}", f"{r[5]:,.0f}") for r in rows]
widths = [max(len(row[i]) for row in table) for i in range(len(header))]
rule = "  ".join("=" * w for w in widths)
print(rule)
for index, row in enumerate(table):
    print("  ".join(cell.ljust(w) if i == 0 else cell.rjust(w) for i, (cell, w) in enumerate(zip(row, widths))))
    if index == 0 or index == len(table) - 2:
        print(rule)
print(rule)
