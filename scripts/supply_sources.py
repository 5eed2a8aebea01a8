#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"SUPPLY SOURCES FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Print the sources lines of sign-off's [power] section: one point on each supply pin "
                    "at the die edge, on the pin's centre line. Fails if a supply net has no such pin.",
        epilog="example: python3 scripts/supply_sources.py build/flow/results/sky130hd/hawaiite_dec/base/6_final.def")
    parser.add_argument("def_file", help="DEF of the final layout")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets, comma-separated")
    parser.add_argument("--inset", type=float, default=0.67,
                        help="distance of each point inside the die edge, where the chip's strap meets the pin (um)")
    args = parser.parse_args()

    text = open(args.def_file).read()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not m:
        fail("no UNITS in the DEF")
    dbu = int(m.group(1))
    m = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not m:
        fail("no rectangular DIEAREA in the DEF")
    die = [int(v) for v in m.groups()]
    m = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not m:
        fail("no PINS section in the DEF")
    pins = m.group(1).split("\n    - ")

    inset = round(args.inset * dbu)
    for net in args.nets.split(","):
        points = []
        for pin in pins:
            if not re.match(rf"{re.escape(net)} \+ NET {re.escape(net)}\b", pin.strip().lstrip("- ")):
                continue
            ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                               r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", pin)
            if not ports:
                fail(f"pin {net} has no port that is read")
            for layer, lx1, ly1, lx2, ly2, ox, oy, orient in ports:
                if orient != "N":
                    fail(f"pin {net} has a port in orientation {orient}, which is not read")
                x1, y1 = int(ox) + int(lx1), int(oy) + int(ly1)
                x2, y2 = int(ox) + int(lx2), int(oy) + int(ly2)
                if x1 == die[0]:
                    points.append((layer, x1 + inset, (y1 + y2) // 2))
                elif x2 == die[2]:
                    points.append((layer, x2 - inset, (y1 + y2) // 2))
                elif y1 == die[1]:
                    points.append((layer, (x1 + x2) // 2, y1 + inset))
                elif y2 == die[3]:
                    points.append((layer, (x1 + x2) // 2, y2 - inset))
        if not points:
            fail(f"net {net} has no pin at the die edge")
        points.sort(key=lambda p: (p[1], p[2]))
        body = ", ".join(f'["{layer}", {x / dbu:.2f}, {y / dbu:.2f}]' for layer, x, y in points)
        print(f"sources.{net} = [{body}]")
        print(f"# {net}: {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
