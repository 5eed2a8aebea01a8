#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ROWS = ["u_bank0", "u_lists", "u_bank1", "u_bank2", "u_bank3"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}
TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
STRIP = 30.0
# Macros move onto the global router's grid by up to one gcell and a row
GCELL = 6.9
TAP_REACH = 15.0
TAPPED_ROW = 14.0


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count))
            for x, y, count in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (float(place.group(1)) / units, float(place.group(2)) / units,
                                                     layer.group(1) if layer else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    # Straps, rings and rails; via stacks and their fill patches are left out.
    supply_layers = {layer for layer, shape in re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)\s+[1-9]\d*\s+\+\s+SHAPE\s+(\w+)", special)
                     if shape != "DRCFILL"}
    return die, rows, components, pins, nets, supply_layers


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

config = read_config(args.config)
sizes = read_lef_sizes(args.lef)
die, rows, components, pins, nets, supply_layers = read_def(args.def_file)
faults = []


def fault(text):
    faults.append(text)
    print("FAIL", text)


# OUTLINE AND UTILIZATION
# Utilization is the area of the synthesized cells, as scan flops and in
# their placed sizes, and of the taps, over the core area that the macros
# leave. Buffers that placement adds for timing are repair and are reported
# apart.
row_height = sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"][1]
macro_width, macro_height = sizes[SRAM]
core_x0 = min(x for x, y, sites in rows)
core_y0 = min(y for x, y, sites in rows)
core_y1 = max(y for x, y, sites in rows) + row_height
core_x1 = max(x + sites * sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"][0] for x, y, sites in rows)
if "CORE_AREA" in config:
    core_x0, core_y0, core_x1, core_y1 = (float(v) for v in config["CORE_AREA"].split())
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0
macros = {name: c for name, c in components.items() if c[0] == SRAM}
synthesized = {name.lstrip("\\") for name in
               re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+(\\\S+|\w+)\s*\(", open(args.netlist).read(), re.M)}
cell_area = repair_area = 0.0
for name, (master, status, x, y, orient) in components.items():
    if master == SRAM or master not in sizes:
        continue
    area = sizes[master][0] * sizes[master][1]
    if name in synthesized or "tapvpwrvgnd" in master:
        cell_area += area
    else:
        repair_area += area
free_area = core_width * core_height - len(macros) * macro_width * macro_height
utilization = 100 * cell_area / free_area
print(f"core {core_width:.2f} x {core_height:.2f} um, cells and taps {cell_area:.0f} um2, free {free_area:.0f} um2, "
      f"utilization {utilization:.1f}%")
print(f"buffers of placement {repair_area:.0f} um2, utilization with them {100 * (cell_area + repair_area) / free_area:.1f}%")
if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
    fault(f"utilization {utilization:.1f}% is not {TARGET_UTILIZATION}% within {UTILIZATION_TOLERANCE} points")
if abs(core_height / core_width - ASPECT) > 0.01 * ASPECT:
    fault(f"core aspect {core_height / core_width:.3f} is not {ASPECT}")
if float(config.get("TARGET_UTILIZATION", 0)) * 100 != TARGET_UTILIZATION:
    fault("TARGET_UTILIZATION differs from the plan")

# MACROS
# Two columns of five, in the plan's row order, with the west column mirrored
# and the south row flipped; the columns stand within their halo of the west
# and east core edges and the outer rows keep their strips.
if len(macros) != 10:
    fault(f"{len(macros)} SRAMs placed, 10 expected")


def slot(name):
    """Unit and side of an SRAM: buffer A and list memory 0 west, buffer B and list memory 1 east."""
    match = re.match(r"(u_bank[0-3])\.u_sram_([ab])\.", name)
    if match:
        return match.group(1), "west" if match.group(2) == "a" else "east"
    match = re.match(r"(u_lists)\.(?:u_sram|g_memory\[)([01])", name)
    if match:
        return match.group(1), "west" if match.group(2) == "0" else "east"
    return None


slots = {slot(name): name for name in macros}
if None in slots:
    fault(f"SRAM {slots[None]} belongs to no planned row")
halo_x, halo_y = (float(v) for v in config["MACRO_HALO"].split())
row_tops = {}
for row, unit in enumerate(ROWS):
    for side in ("west", "east"):
        south = row == len(ROWS) - 1
        orient = {"west": "S" if south else "FN", "east": "FS" if south else "N"}[side]
        name = slots.get((unit, side))
        if name is None:
            fault(f"no SRAM for {unit}, {side}")
            continue
        master, status, x, y, placed_orient = macros[name]
        if status not in ("FIXED", "FIRM"):
            fault(f"{name} is not fixed")
        if placed_orient != orient:
            fault(f"{name} stands {placed_orient}, expected {orient}")
        space = x - core_x0 if side == "west" else core_x1 - x - macro_width
        # Every column stands within its halo of the core edge
        if not 0.0 <= space <= halo_x:
            fault(f"{name} is {space:.2f} um off the {side} core edge, expected 0 to {halo_x}")
        row_tops.setdefault(row, []).append(y + macro_height)
for row, tops in row_tops.items():
    if max(tops) - min(tops) > 0.01:
        fault(f"row {row} is not level")
if len(row_tops) == len(ROWS):
    strips = {"north": core_y1 - max(row_tops[0]),
              "south": min(row_tops[len(ROWS) - 1]) - macro_height - core_y0}
    for side, width in strips.items():
        if abs(width - STRIP) > GCELL + row_height:
            fault(f"{side} strip is {width:.2f} um, expected {STRIP} within {GCELL + row_height:.2f}")
    for row in range(len(ROWS) - 1):
        print(f"channel below row {row}: {min(row_tops[row]) - macro_height - max(row_tops[row + 1]):.2f} um")

# KEEP-OUTS
# Rows are cut under every macro and its halo, so no cell can be legalized
# there; row segments beside the macros stay long enough for taps. Cells of
# the global placement may still overlap a macro, which is only reported.
site_width = sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"][0]
boxes = [(c[2] - halo_x, c[3] - halo_y, c[2] + macro_width + halo_x, c[3] + macro_height + halo_y)
         for c in macros.values()]
blocked_rows = 0
for x, y, sites in rows:
    for x0, y0, x1, y1 in boxes:
        if x < x1 - 0.001 and x + sites * site_width > x0 + 0.001 and y < y1 - 0.001 and y + row_height > y0 + 0.001:
            blocked_rows += 1
            break
if blocked_rows:
    fault(f"{blocked_rows} rows run under a macro or its halo")
short_rows = sum(1 for x, y, sites in rows if sites * site_width < TAPPED_ROW)
if short_rows:
    fault(f"{short_rows} rows are shorter than {TAPPED_ROW} um and get no tap")
overlaps = 0
for name, (master, status, x, y, orient) in components.items():
    if master == SRAM or master not in sizes:
        continue
    width, height = sizes[master]
    centre_x, centre_y = x + width / 2, y + height / 2
    if any(x0 + halo_x < centre_x < x1 - halo_x and y0 + halo_y < centre_y < y1 - halo_y for x0, y0, x1, y1 in boxes):
        overlaps += 1
print(f"{overlaps} cells of the global placement lie over macros, for legalization to move")
if float(config["TAP_DISTANCE"]) >= TAP_REACH:
    fault(f"TAP_DISTANCE {config['TAP_DISTANCE']} leaves cells beyond {TAP_REACH} um of a tap")

# PINS
# Streams at their channel mouths, the ring north and clock, reset and test
# south at the central channel, clk at the middle of the south edge.
def box(unit, side):
    master, status, x, y, orient = macros[slots[(unit, side)]]
    return x, y, x + macro_width, y + macro_height


def pin_side(x, y):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


channel_x = (box("u_bank0", "west")[2], box("u_bank0", "east")[0])
groups = [
    ("s_axis_", "west", (box("u_bank1", "west")[3], box("u_lists", "west")[1])),
    ("m_axis_", "east", (box("u_bank2", "east")[3], box("u_bank1", "east")[1])),
    ("ring_", "north", channel_x),
    ("clk", "south", channel_x), ("rst_n", "south", channel_x), ("scan_", "south", channel_x),
    ("test_mode", "south", channel_x),
]
for name, (x, y, layer) in pins.items():
    if name in ("VDD", "VSS"):
        continue
    if layer not in ("met2", "met3"):
        fault(f"pin {name} on {layer}")
    for prefix, side, (low, high) in groups:
        if name.startswith(prefix):
            along = y if side in ("west", "east") else x
            if pin_side(x, y) != side or not low <= along <= high:
                fault(f"pin {name} at ({x:.1f}, {y:.1f}) is not on the {side} edge between {low:.1f} and {high:.1f}")
            break
    else:
        fault(f"pin {name} belongs to no group")
if "clk" in pins and abs(pins["clk"][0] - (die[0] + die[2]) / 2) > 1.0:
    fault("clk is not at the middle of the south edge")

# SCAN CHAINS
# Eight chains from scan_in to scan_out through every scan flop, chains 0 to
# 6 on clk and balanced, chain 7 on ring_clk, none ending on the first stage
# of a synchronizer.
pin_net = {}
for net, members in nets.items():
    for inst, pin in members:
        pin_net[(inst, pin)] = net
driver = {}
for net, members in nets.items():
    for inst, pin in members:
        if inst == "PIN" or pin in OUTPUT_PINS:
            driver[net] = (inst, pin)


def clock_root(inst):
    net = pin_net.get((inst, "CLK"))
    for _ in range(16):
        if net is None or net not in driver:
            return net
        source, pin = driver[net]
        if source == "PIN":
            return pin
        master = components[source][0]
        if not re.search(r"clkp|buf|inv", master):
            return None
        net = pin_net.get((source, "CLK" if "clkp" in master else "A"))
    return None


scan_flops = {name for name, c in components.items() if re.search(r"__s(e?)df", c[0])}
# Spare flops stay out of the chains until a metal-only change uses them:
# their clock, scan data and scan enable are tied to their cluster's low net.
spare_flops = {name for name in scan_flops if re.fullmatch(r"spare_\d+_dff_\d+", name)
               and all(pin_net.get((name, pin)) == f"spare_{name.split('_')[1]}_low" for pin in ("CLK", "SCD", "SCE"))}
scan_flops -= spare_flops
print(f"spare flops out of the chains: {len(spare_flops)}")
plain_flops = [name for name, c in components.items() if re.search(r"__(e?)df", c[0])]
if plain_flops:
    fault(f"{len(plain_flops)} flops were not replaced by scan flops")


def source_of(net):
    """The flop or port behind a net, through buffers and inverters, and the inversions."""
    inversions = 0
    for _ in range(64):
        if net not in driver:
            return None, inversions
        inst, pin = driver[net]
        if inst == "PIN":
            return pin, inversions
        master = components[inst][0]
        if pin == "Q" and inst in scan_flops:
            return inst, inversions
        if not re.search(r"__(clk)?(buf|inv)", master):
            return None, inversions
        inversions += "inv" in master
        net = pin_net.get((inst, "A"))
    return None, inversions


follower = {}
for flop in scan_flops:
    source, inversions = source_of(pin_net.get((flop, "SCD")))
    if source is not None:
        follower[source] = flop
chained = set()
lengths = []
for index in range(8):
    chain = []
    step = follower.get(f"scan_in[{index}]")
    while step is not None and step not in chained and len(chain) <= len(scan_flops):
        chain.append(step)
        chained.add(step)
        step = follower.get(step)
    lengths.append(len(chain))
    if not chain:
        fault(f"chain {index} is not stitched")
        continue
    last, inversions = source_of(pin_net.get(("PIN", f"scan_out[{index}]")))
    if last != chain[-1]:
        fault(f"chain {index} does not end at scan_out[{index}]")
    if re.search(r"\.stage1\$", chain[-1]):
        fault(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
    clock = "ring_clk" if index == 7 else "clk"
    others = [flop for flop in chain if clock_root(flop) != clock]
    if others:
        fault(f"chain {index} holds {len(others)} flops not on {clock}, such as {others[0]}")
print("chains", " ".join(str(n) for n in lengths))
if max(lengths[:7]) - min(lengths[:7]) > 1:
    fault(f"chains 0 to 6 are not balanced: {lengths[:7]}")
if scan_flops - chained:
    fault(f"{len(scan_flops - chained)} scan flops are in no chain")

# LAYERS
# Signals on met1 to met4, supplies on met4 and met5 above the met1 rails.
if config.get("MIN_ROUTING_LAYER") != "met1" or config.get("MAX_ROUTING_LAYER") != "met4":
    fault("signal routing is not met1 to met4")
if config.get("MIN_CLK_ROUTING_LAYER") not in ("met1", "met2", "met3", "met4"):
    fault("clock routing leaves met1 to met4")
if supply_layers - {"met1", "met4", "met5"}:
    fault(f"supply shapes on {sorted(supply_layers - {'met1', 'met4', 'met5'})}")
if not {"met4", "met5"} <= supply_layers:
    fault("no supply straps on met4 and met5")

print("FLOORPLAN CHECK", "FAIL" if faults else "PASS")
sys.exit(1 if faults else 0)
