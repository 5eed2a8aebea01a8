#!/usr/bin/env python3
import argparse
import re

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# Tracks per um of the layers that cross a cut. Runs across a horizontal cut
# are upright on met2 and met4; runs across an upright cut lie on met3, and
# on met1 at half its tracks, since cell pins and rails take the rest.
UPRIGHT_TRACKS = 1 / 0.46 + 1 / 0.92
LEVEL_TRACKS = 1 / 0.68 + 0.5 / 0.34
SHARE = 0.60

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--strap-width", type=float, default=1.6)
parser.add_argument("--strap-pitch", type=float, default=54.28)
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+)", text, re.M)
core_x0 = min(float(x) for x, y in rows) / units
core_y0 = min(float(y) for x, y in rows) / units
core_x1 = die[2] - core_x0
core_y1 = die[3] - core_y0

places = {}
macros = []
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
    if match:
        name, master, x, y = match.groups()
        places[name] = (float(x) / units, float(y) / units)
        if master == SRAM:
            macros.append((float(x) / units, float(y) / units))
pins = {}
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    name = re.search(r"-\s+(\S+)", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
    if name and place:
        pins[name.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units)

boxes = []
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    points = []
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
        point = pins.get(pin) if inst == "PIN" else places.get(inst)
        if point:
            points.append(point)
    if len(points) > 1:
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))

macro_width, macro_height = 683.10, 416.54
levels = sorted({round(y, 2) for x, y in macros}, reverse=True)
# Columns of each row, west and east; the list row may stand wider apart.
row_columns = {level: sorted(x for x, y in macros if round(y, 2) == level) for level in levels}
columns = [sorted(round(row_columns[level][side], 2) for level in levels)[len(levels) // 2] for side in (0, 1)]


def strap_tracks(width):
    return int(width / args.strap_pitch) * 2 * args.strap_width * (1 / 0.92)


cuts = []
# Horizontal cuts through each macro row: the west edge, the central
# channel and the east edge carry every upright run at that height. The
# edges reach from the die boundary to the macro, and outside the core the
# ring leaves them met2 only.
for number, y in enumerate(levels):
    middle = y + macro_height / 2
    west_x, east_x = row_columns[y]
    west_edge = west_x + macro_width
    east_edge = east_x
    for label, x0, x1 in (("west edge", die[0], west_x), ("central channel", west_edge, east_edge),
                          ("east edge", east_x + macro_width, die[2])):
        crossing = 0
        for bx0, by0, bx1, by1 in boxes:
            if by0 < middle < by1:
                if bx1 >= west_edge and bx0 <= east_edge:
                    side = "central channel"
                elif bx1 < west_edge:
                    side = "west edge"
                else:
                    side = "east edge"
                crossing += side == label
        width = x1 - x0
        if label == "central channel":
            tracks = width * UPRIGHT_TRACKS - strap_tracks(width)
        else:
            inside = max(0.0, min(x1, core_x1) - max(x0, core_x0))
            tracks = width / 0.46 + inside / 0.92
        cuts.append((f"{label} beside row {number}", width, crossing, tracks))

# Upright cuts through the middle of each column in the strips and channels
# between rows.
edges = [core_y1] + [edge for y in levels for edge in (y + macro_height, y)] + [core_y0]
gaps = [(edges[2 * i + 1], edges[2 * i]) for i in range(len(levels) + 1)]
for number, (y0, y1) in enumerate(gaps):
    label = "north strip" if number == 0 else "south strip" if number == len(gaps) - 1 else f"channel {number}"
    for side, x in (("west", columns[0] + macro_width / 2), ("east", columns[1] + macro_width / 2)):
        # A level run takes the channel nearest the middle of its net.
        crossing = sum(1 for bx0, by0, bx1, by1 in boxes
                       if bx0 < x < bx1 and y0 - macro_height / 2 <= (by0 + by1) / 2 < y1 + macro_height / 2)
        height = y1 - y0
        cuts.append((f"{label}, {side}", height, crossing, height * LEVEL_TRACKS))

print("Cut | Width (um) | Nets | Tracks | Share")
worst = 0.0
for label, width, crossing, tracks in cuts:
    share = crossing / tracks if tracks else 0.0
    worst = max(worst, share)
    mark = "  over" if share > SHARE else ""
    print(f"{label} | {width:.1f} | {crossing} | {tracks:.0f} | {100 * share:.0f}%{mark}")
print(f"worst {100 * worst:.0f}% of tracks, limit {100 * SHARE:.0f}%")
