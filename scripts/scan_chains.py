#!/usr/bin/env python3
import argparse
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(words, start):
    """One net of a connection (a name with an optional bit select) and the index after it."""
    name = words[start].lstrip("\\")
    index = start + 1
    if index + 2 < len(words) and words[index] == "[" and words[index + 2] == "]":
        name = f"{name}[{words[index + 1]}]"
        index += 3
    return name, index


def read_netlist(path):
    """Instances with their cell and pin nets, and the nets joined by assign."""
    with open(path) as handle:
        words = tokens_of(handle.read())
    instances = {}
    aliases = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("module", "input", "output", "inout", "wire", "endmodule"):
            while word != "endmodule" and index < len(words) and words[index] != ";":
                index += 1
            index += 1
            continue
        if word == "assign":
            left, index = net_name(words, index + 1)
            right, index = net_name(words, index + 1)
            aliases.append((left, right))
            while words[index] != ";":
                index += 1
            index += 1
            continue

        # INSTANCE
        cell = word
        name = words[index + 1].lstrip("\\")
        index += 3
        pins = {}
        while words[index] != ";":
            if words[index] == ".":
                pin = words[index + 1]
                index += 3
                if words[index] == ")":
                    continue
                if words[index] == "{" or re.match(r"\d", words[index]):
                    depth = 0
                    while depth or words[index] != ")":
                        depth += {"{": 1, "}": -1}.get(words[index], 0)
                        index += 1
                    continue
                pins[pin], index = net_name(words, index)
            else:
                index += 1
        instances[name] = (cell, pins)
        index += 1
    return instances, aliases


def passes(cell):
    """Output pin and inversion of a buffer or inverter, None for any other cell."""
    if re.search(r"__(clk)?inv(lp)?_|__bufinv_", cell):
        return "Y", 1
    if re.search(r"__(clk)?buf_|__bufbuf_|__dlygate|__dlymetal|__clkdlybuf", cell):
        return "X", 0
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift testbench's plusargs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, comma-separated")
    parser.add_argument("--stitch-log", help="log holding the stitch's 'Scan: chain N has M flops' lines")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    faults = []

    # NETS
    canonical = {}

    def root(net):
        while net in canonical:
            net = canonical[net]
        return net

    for left, right in aliases:
        if root(left) != root(right):
            canonical[root(left)] = root(right)
    sinks = {}
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = root(net)
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))

    scan_flops = {name for name, (cell, _) in instances.items() if re.search(r"__s(e?)df", cell)}
    # Spare flops stay out of the chains until a metal-only change uses them:
    # their clock, scan data and scan enable are on their cluster's low net.
    spare_flops = {name for name in scan_flops if re.fullmatch(r"spare_\d+_dff_\d+", name)
                   and all(root(instances[name][1].get(pin, "")) == root(f"spare_{name.split('_')[1]}_low")
                           for pin in ("CLK", "SCD", "SCE"))}
    scan_flops -= spare_flops
    plain_flops = [name for name, (cell, _) in instances.items() if re.search(r"__(e?)df|__dl[xr]", cell)]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops or latches are not scan flops, such as {plain_flops[0]}")

    def next_stage(net):
        """Scan flops and scan_out ports that a net reaches through buffers, with the inversions."""
        found = []
        pending = [(root(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, inversions))
            for name, pin in sinks.get(net, []):
                cell, pins = instances[name]
                if pin == "SCD" and name in scan_flops:
                    found.append((name, inversions))
                elif pin == "A" and passes(cell) and passes(cell)[0] in pins:
                    output, inverted = passes(cell)
                    pending.append((root(pins[output]), inversions + inverted))
        return found

    def clock_root(flop):
        """Clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = root(instances[flop][1].get("CLK", ""))
        inversions = 0
        for _ in range(32):
            if net not in driver:
                return net, inversions
            name, pin = driver[net]
            cell, pins = instances[name]
            if "clkp" in cell:
                net = root(pins.get("CLK", ""))
            elif passes(cell):
                inversions += passes(cell)[1]
                net = root(pins.get("A", ""))
            else:
                return f"{cell} {name}", inversions
        return None, inversions

    # CHAINS
    clocks = args.clocks.split(",")
    chained = set()
    plusargs = []
    print("chain  clock     length  inverted  first / last flop")
    lengths = []
    for index, clock in enumerate(clocks):
        chain = []
        inversions = 0
        step = f"scan_in[{index}]"
        net = step
        while True:
            found = next_stage(net)
            if len(found) != 1:
                places = ", ".join(name for name, _ in found) or "nothing"
                faults.append(f"chain {index}: after {step} the chain reaches {places}")
                chain = []
                break
            step, hop_inversions = found[0]
            inversions += hop_inversions
            if step.startswith("scan_out"):
                break
            if step in chained:
                faults.append(f"chain {index}: {step} is reached twice")
                chain = []
                break
            chain.append(step)
            chained.add(step)
            net = instances[step][1].get("Q", "")
        lengths.append(len(chain))
        if not chain:
            faults.append(f"chain {index} holds no flop")
            continue
        if step != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {step}")
        off_clock = []
        for flop in chain:
            flop_clock, clock_inversions = clock_root(flop)
            if flop_clock != clock or clock_inversions % 2:
                off_clock.append((flop, flop_clock, clock_inversions))
        if off_clock:
            flop, flop_clock, clock_inversions = off_clock[0]
            edge = "falling" if clock_inversions % 2 else "rising"
            faults.append(f"chain {index} on {clock} holds {len(off_clock)} flops on another clock or edge,"
                          f" such as {flop} ({edge} edge of {flop_clock})")
        print(f"{index:5}  {clock:8}  {len(chain):6}  {inversions % 2:8}  {chain[0]} / {chain[-1]}")
        plusargs.append(f"+length{index}={len(chain)} +inverted{index}={inversions % 2}")
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flops are on no chain, such as {sorted(scan_flops - chained)[0]}")

    # STITCH RECORD
    if args.stitch_log:
        with open(args.stitch_log) as handle:
            recorded = {int(m[0]): int(m[1]) for m in re.findall(r"Scan: chain (\d+) has (\d+) flops", handle.read())}
        if recorded != dict(enumerate(lengths)):
            faults.append(f"the stitch recorded lengths {recorded}, the netlist has {lengths}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        if os.path.exists(args.plusargs):
            os.remove(args.plusargs)
        return 1
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"{len(chained)} scan flops on {len(clocks)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
