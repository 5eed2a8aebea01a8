#!/usr/bin/env python3
import argparse
import collections
import re

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_HEIGHT = 416.54
# Cells that placement and repair add at the top level, named by kind and number
REPAIR = re.compile(r"(rebuffer|load_slew|max_cap|input|output|split|wire|hold)\d+$")
DECODER = {"u_setpart", "u_arith", "u_stream_in", "u_lists", "top"}
LANES = {"u_lane0", "u_lane1"}
BANKS = {"u_bank0", "u_bank1", "u_bank2", "u_bank3"}
KINDS = ["decoder inside", "bank or list to its own SRAMs", "bank buses", "lanes inside", "ring and other"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

places, masters, macros = {}, {}, []
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
    if match:
        name, master, x, y = match.groups()
        places[name] = (float(x) / units, float(y) / units)
        masters[name] = master
        if master == SRAM:
            macros.append((name, float(y) / units))
pins = {}
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    name = re.search(r"-\s+(\S+)", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
    if name and place:
        pins[name.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units)

levels = sorted({round(y, 2) for name, y in macros}, reverse=True)
row_unit = {round(y, 2): re.match(r"\\?(u_\w+?)\.", name).group(1) for name, y in macros}


def unit(inst, pin):
    if inst == "PIN":
        return "port"
    match = re.match(r"\\?(u_[a-z0-9_]+?)(\.|$)", inst)
    name = match.group(1) if match else "top"
    return name + ".SRAM" if masters.get(inst) == SRAM else name


# LOGICAL NETS
# Nets joined through the repair cells count as one net, as the RTL has it.
nets = {}
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    name = re.search(r"-\s+(\S+)", entry)
    if name and name.group(1) not in ("clk", "ring_clk", "scan_en"):
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
parent = {}


def find(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


through = collections.defaultdict(list)
for net, terms in nets.items():
    for inst, pin in terms:
        if REPAIR.match(inst):
            through[inst].append(net)
for inst, joined in through.items():
    for net in joined[1:]:
        first, other = find(joined[0]), find(net)
        if first != other:
            parent[other] = first
groups = collections.defaultdict(list)
for net in nets:
    groups[find(net)].append(net)


def kind(names):
    plain = {name.replace(".SRAM", "") for name in names}
    if any(name.endswith(".SRAM") for name in names) and len(plain - {"top"}) == 1:
        return KINDS[1]
    if names <= DECODER:
        return KINDS[0]
    if names <= LANES:
        return KINDS[3]
    if plain & BANKS:
        return KINDS[2]
    return KINDS[4]


# ROWS
# A net crosses a macro row where its pins lie both above and below the
# middle of the row, in the central channel or a strip.
table = collections.defaultdict(collections.Counter)
for members in groups.values():
    points, names = [], set()
    for net in members:
        for inst, pin in nets[net]:
            point = pins.get(pin) if inst == "PIN" else places.get(inst)
            if point:
                points.append(point)
            if not REPAIR.match(inst):
                names.add(unit(inst, pin))
    if len(points) < 2:
        continue
    low, high = min(y for x, y in points), max(y for x, y in points)
    for level in levels:
        if low < level + MACRO_HEIGHT / 2 < high:
            table[level][kind(names)] += 1

print("Row | " + " | ".join(KINDS) + " | total")
for number, level in enumerate(levels):
    counts = table[level]
    print(f"{number} {row_unit[level]} | " + " | ".join(str(counts[k]) for k in KINDS) + f" | {sum(counts.values())}")
