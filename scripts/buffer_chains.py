#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout_db import Design, Unreadable, read_def, read_lef, read_liberty

STRENGTH = re.compile(r"_(\d+)$")


def single_load(design, instance, pin):
    """The one buffer or inverter behind an output pin, or None."""
    net = design.net_of.get((instance, pin))
    if net is None:
        return None
    loads = [c for c in design.nets[net] if c != (instance, pin) and design.direction(*c) == "INPUT"]
    if len(loads) != 1 or loads[0][0] == "PIN":
        return None
    kind, _, output = design.kind(loads[0][0])
    return (loads[0][0], output) if kind in ("buffer", "inverter") else None


parser = argparse.ArgumentParser(description=(
    "Count the chains of buffers and inverters in a DEF, where each cell drives only the next one, "
    "with the drive strengths of their cells. Clock nets are left out."))
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty")
parser.add_argument("--least", type=int, default=3, help="shortest chain counted")
args = parser.parse_args()

try:
    design = Design(*read_def(args.def_file), read_lef(args.lef), read_liberty(args.liberty))
    followers = set()
    starts = []
    for instance, (master, _) in design.components.items():
        if master not in design.cells:
            continue
        kind, _, output = design.kind(instance)
        if kind not in ("buffer", "inverter") or instance.startswith("clkbuf_") or instance.startswith("clkload"):
            continue
        starts.append((instance, output))
        after = single_load(design, instance, output)
        if after:
            followers.add(after[0])
    lengths = collections.Counter()
    strengths = collections.Counter()
    longest = []
    for instance, output in starts:
        if instance in followers:
            continue
        chain = [instance]
        step = single_load(design, instance, output)
        while step and step[0] not in chain:
            chain.append(step[0])
            step = single_load(design, *step)
        if len(chain) < args.least:
            continue
        lengths[len(chain)] += 1
        for cell in chain:
            match = STRENGTH.search(design.components[cell][0])
            strengths[int(match.group(1)) if match else 0] += 1
        if len(chain) > len(longest):
            longest = chain
    cells = sum(strengths.values())
    print(f"chains of {args.least} or more cells: {sum(lengths.values())}, {cells} cells")
    print("length: " + ", ".join(f"{length} x{count}" for length, count in sorted(lengths.items())))
    print("drive strength: " + ", ".join(f"{strength} x{count}" for strength, count in sorted(strengths.items())))
    small = sum(count for strength, count in strengths.items() if strength <= 2)
    print(f"cells of strength 1 or 2 in them: {small}")
    if longest:
        print("longest: " + " ".join(f"{cell} ({design.components[cell][0].split('__')[-1]})" for cell in longest))
except (Unreadable, OSError, KeyError, ValueError) as error:
    print(f"BUFFER CHAINS FAIL: {error}")
    sys.exit(1)
