#!/usr/bin/env python3
import argparse
import sys

from layout_db import Design, Unreadable, read_def, read_lef, read_liberty

SCAN_PIN = "SCD"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def scan_step(design, instance, pin):
    """From an output pin, the next scan flop or the scan_out port, through
    buffers and inverters. Returns (end, points passed)."""
    ends = []
    pending = [(instance, pin, [])]
    while pending:
        instance, pin, passed = pending.pop()
        if len(passed) > 64:
            raise Unreadable(f"a scan path from {instance}/{pin} passes over 64 cells")
        net = design.net_of.get((instance, pin))
        if net is None:
            continue
        for load in design.nets[net]:
            if load == (instance, pin) or design.direction(*load) != "INPUT":
                continue
            if load[0] == "PIN":
                if load[1].startswith("scan_out["):
                    ends.append((load, passed))
                continue
            kind, _, output = design.kind(load[0])
            if kind in ("buffer", "inverter"):
                pending.append((load[0], output, passed + [load[0]]))
            elif kind == "flop" and load[1] == SCAN_PIN:
                ends.append((load, passed))
    if len(ends) != 1:
        raise Unreadable(f"{len(ends)} scan loads behind {instance}/{pin}")
    return ends[0]


def trace(design, index):
    port = f"scan_in[{index}]"
    if port not in design.pin_places or f"scan_out[{index}]" not in design.pin_places:
        raise Unreadable(f"no placed pin {port} or scan_out[{index}]")
    flops = []
    wire = 0.0
    point = design.pin_places[port]
    driver = ("PIN", port)
    for _ in range(100000):
        (instance, pin), passed = scan_step(design, *driver)
        for cell in passed:
            centre = design.centre(cell)
            wire += distance(point, centre)
            point = centre
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                raise Unreadable(f"chain {index} ends at {pin}")
            end = design.pin_places[pin]
            wire += distance(point, end)
            return flops, wire
        centre = design.centre(instance)
        wire += distance(point, centre)
        point = centre
        flops.append(instance)
        driver = (instance, "Q")
    raise Unreadable(f"chain {index} does not end")


parser = argparse.ArgumentParser(description=(
    "Measure each scan chain of a placed or routed DEF: its flops, its scan-data wire (the half-perimeters "
    "of the two-point connections from each pin or cell to the next scan cell, buffers included) and the "
    "distance from its scan_in and scan_out pins to its first and last flops. Fails when a chain cannot be "
    "traced, when chains of one clock differ by more than one flop, or when an end lies beyond --limit."))
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty")
parser.add_argument("--clocks", required=True,
                    help="clock of each chain, comma-separated, from chain 0 on")
parser.add_argument("--limit", type=float, default=None,
                    help="largest distance in um from a scan pin to its chain's first or last flop")
parser.add_argument("--limit-clock", default=None,
                    help="clock whose chains the limit holds for; default every chain")
args = parser.parse_args()

try:
    design = Design(*read_def(args.def_file), read_lef(args.lef), read_liberty(args.liberty))
    clocks = args.clocks.split(",")
    faults = 0
    counts = {}
    print("chain clock    flops  scan wire um  scan_in to first um  last to scan_out um")
    for index, clock in enumerate(clocks):
        flops, wire = trace(design, index)
        if not flops:
            raise Unreadable(f"chain {index} holds no flop")
        first = distance(design.pin_places[f"scan_in[{index}]"], design.centre(flops[0]))
        last = distance(design.centre(flops[-1]), design.pin_places[f"scan_out[{index}]"])
        counts.setdefault(clock, []).append(len(flops))
        note = ""
        limited = args.limit is not None and args.limit_clock in (None, clock)
        if limited and max(first, last) > args.limit:
            note = f"  over {args.limit:.0f} um"
            faults += 1
        print(f"{index:5d} {clock:8s} {len(flops):6d} {wire:13.1f} {first:20.1f} {last:20.1f}{note}")
    for clock, values in counts.items():
        if max(values) - min(values) > 1:
            print(f"chains of {clock} differ by {max(values) - min(values)} flops")
            faults += 1
    print(f"SCAN GEOMETRY {'FAIL' if faults else 'PASS'}: {faults} faults")
    sys.exit(1 if faults else 0)
except (Unreadable, OSError, KeyError, ValueError) as error:
    print(f"SCAN GEOMETRY FAIL: {error}")
    sys.exit(1)
