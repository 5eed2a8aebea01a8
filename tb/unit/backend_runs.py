#!/usr/bin/env python3
"""Write the command items and the plusargs of every back-end unit run, from the model's dump of the cases."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODEL = os.environ.get("MODEL_DUMP_DIR", os.path.join(ROOT, "build", "model"))
CASES = os.path.join(ROOT, "tests", "cases")

# Command orders:
#   trace    decision order of the model's decoder, one decision a cycle
#   hazard   every bit of a word back to back, sign last, then the next word
#   reverse  as hazard, from the last word down to word 0 of bank 0, whose last
#            bit goes out with dec_done, so the first word that the transform
#            reads is the last one written
#   shuffle  random order with random idle cycles of 0 to 3
# Runs: case, order, percentage of cycles with m_axis_tready high, and the
# cycle of a core reset in mid-traffic (0 for none).
RUNS = [
    ("workload", "trace", 100, 0),
    ("workload", "hazard", 60, 0),
    ("hazard", "trace", 100, 0),
    ("planes", "shuffle", 30, 0),
    ("small", "hazard", 100, 0),
    ("small", "reverse", 100, 0),
    ("faults", "trace", 85, 0),
    ("workload", "trace", 80, 14000),
]

SIGNIFICANCE = 5
SIGN = 6
REFINEMENT = 7


# COMMANDS

def tile_list(case):
    listing = os.path.join(MODEL, case, "tiles.txt")
    tiles = []
    with open(listing) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            tiles.append({"number": int(fields[0]), "stop": int(fields[2])})
    return tiles


def bank_bits(case, number):
    """(x, y, bit) of every set bit of the decoded tile, bit 15 being the sign."""
    bits = []
    with open(os.path.join(MODEL, case, "tile%d.banks.hex" % number)) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    for index, word in enumerate(words):
        quadrant, address = divmod(index, 512)
        row, column = divmod(address, 16)
        for half in range(2):
            x = 32 * (quadrant & 1) + 2 * column + half
            y = 32 * (quadrant >> 1) + row
            for bit in list(range(13)) + [15]:
                if (word >> (16 * half + bit)) & 1:
                    bits.append((x, y, bit))
    return bits


def trace_commands(case, number):
    """Commands in decision order, with the idle cycles between them."""
    commands = []
    idle = 0
    with open(os.path.join(MODEL, case, "tile%d.trace.txt" % number)) as handle:
        next(handle)
        for line in handle:
            fields = [int(field) for field in line.split()]
            kind, value, x, y, plane = fields[2], fields[4], fields[7], fields[8], fields[9]
            if value == 1 and kind in (SIGNIFICANCE, REFINEMENT):
                commands.append((idle, x, y, plane, 0))
                idle = 0
            elif value == 1 and kind == SIGN:
                commands.append((idle, x, y, 0, 1))
                idle = 0
            else:
                idle += 1
    return commands, idle


def order_commands(bits, order, generator):
    if order == "hazard":
        bits = sorted(bits, key=lambda item: (item[1], item[0] // 2, item[0] & 1, item[2] == 15, -item[2]))
    elif order == "reverse":
        bits = sorted(bits, key=lambda item: (-(2 * (item[1] >> 5) + (item[0] >> 5)), -item[1], -(item[0] // 2),
                                              item[0] & 1, item[2] == 15, -item[2]))
    if order in ("hazard", "reverse"):
        gaps = [0] * len(bits)
    else:
        generator.shuffle(bits)
        gaps = [generator.choice([0, 0, 0, 1, 2, 3]) for _ in bits]
    commands = []
    for gap, (x, y, bit) in zip(gaps, bits):
        if bit == 15:
            commands.append((gap, x, y, 0, 1))
        else:
            commands.append((gap, x, y, bit, 0))
    return commands


def check_commands(commands, bits):
    applied = set()
    for _, x, y, plane, sign in commands:
        applied.add((x, y, 15 if sign else plane))
    if applied != set(bits):
        raise SystemExit("commands do not rebuild the decoded tile")


def write_items(folder, case, order, seed):
    generator = random.Random(seed)
    items = []
    for tile in tile_list(case):
        bits = bank_bits(case, tile["number"])
        if order == "trace":
            commands, tail = trace_commands(case, tile["number"])
        else:
            commands = order_commands(list(bits), order, generator)
            tail = generator.choice([0, 2]) if order == "shuffle" else 0
        check_commands(commands, bits)
        for gap, x, y, plane, sign in commands:
            items.append((min(gap, 15) << 24) | (sign << 16) | (plane << 12) | (y << 6) | x)
        items.append((1 << 28) | (min(tail, 15) << 24) | tile["stop"])
    path = os.path.join(folder, "%s.%s.items.hex" % (case, order))
    with open(path, "w") as handle:
        handle.write("".join("%08x\n" % item for item in items))
    return path, len(items)


# RUN FILES

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder for the items and the plusargs files")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.folder)
    os.makedirs(folder, exist_ok=True)
    names = []
    for number, (case, order, ready, reset_at) in enumerate(RUNS):
        items_path, item_count = write_items(folder, case, order, 100 + number)
        expect_path = os.path.join(CASES, case + ".out.hex")
        with open(expect_path) as handle:
            beats = sum(1 for line in handle if line.strip())
        name = "run%d.%s.%s" % (number, case, order)
        with open(os.path.join(folder, name + ".args"), "w") as handle:
            handle.write("+commands=%s +expect=%s +items=%d +beats=%d +ready=%d +seed=%d +reset_at=%d\n"
                         % (items_path, expect_path, item_count, beats, ready, 7 + number, reset_at))
        names.append(name)
    with open(os.path.join(folder, "runs.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
