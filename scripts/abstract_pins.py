#!/usr/bin/env python3
"""Supply pins of the block's abstract LEF.

The abstract is written with each routing layer in use obstructed over the
whole outline, which also covers the supply pins at the die edge. Two
commands:

  cut   IN OUT --tlef TECH   writes OUT: IN with each supply pin that touches
                             the die edge cut out of its layer's obstruction,
                             from the die edge to the pin's inner end and the
                             layer's minimum spacing to each side; then checks
                             OUT as below.
  check LEF --tlef TECH      passes only if every supply net has pins at the
                             die edge and no obstruction of a pin's layer lies
                             over any of them, or within the layer's minimum
                             spacing of its sides along the edge.

Either command fails, with a line that says why, on a LEF that it cannot
read as expected: no macro size, no supply pin, or an obstruction layer that
is not one rectangle over the whole outline before the cut.
"""

import argparse
import re
import sys

EPS = 1e-6


def fail(message):
    print(f"ABSTRACT PINS FAIL: {message}")
    sys.exit(1)


def layer_spacing(tlef_path):
    """Minimum spacing of each routing layer in the technology LEF."""
    spacing = {}
    layer = None
    for raw in open(tlef_path):
        line = raw.split("#", 1)[0].strip()
        m = re.match(r"LAYER\s+(\S+)$", line)
        if m:
            layer = m.group(1)
            continue
        if layer is None:
            continue
        if re.match(rf"END\s+{re.escape(layer)}$", line):
            layer = None
            continue
        m = re.match(r"SPACING\s+([\d.]+)\s*;", line)
        if m and layer not in spacing:
            spacing[layer] = float(m.group(1))
        m = re.match(r"WIDTH\s+0\s+([\d.]+)", line)
        if m and layer not in spacing:
            spacing[layer] = float(m.group(1))
    return spacing


def read_lef(lines):
    """Size, supply pin rectangles by net and layer, and the obstruction
    section's line range and rectangles by layer."""
    size = None
    pins = {}
    obs = {}
    obs_range = None
    pin = None
    use = None
    port_layer = None
    in_obs = False
    obs_layer = None
    pin_rects = []
    for i, raw in enumerate(lines):
        line = raw.strip()
        m = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if m and size is None:
            size = (float(m.group(1)), float(m.group(2)))
            continue
        m = re.match(r"PIN\s+(\S+)$", line)
        if m and not in_obs:
            pin, use, pin_rects, port_layer = m.group(1), None, [], None
            continue
        if pin is not None:
            m = re.match(r"USE\s+(\S+)\s*;", line)
            if m:
                use = m.group(1)
            m = re.match(r"LAYER\s+(\S+)\s*;", line)
            if m:
                port_layer = m.group(1)
            m = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if m:
                pin_rects.append((port_layer, tuple(float(v) for v in m.groups())))
            if line == f"END {pin}":
                if use in ("POWER", "GROUND"):
                    pins[pin] = pin_rects
                pin = None
            continue
        if line == "OBS":
            in_obs = True
            obs_range = [i, None]
            continue
        if in_obs:
            m = re.match(r"LAYER\s+(\S+)\s*;", line)
            if m:
                obs_layer = m.group(1)
                obs.setdefault(obs_layer, [])
                continue
            m = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if m:
                obs[obs_layer].append(tuple(float(v) for v in m.groups()))
                continue
            if line == "END":
                obs_range[1] = i
                in_obs = False
                continue
            fail(f"line {i + 1} of the obstruction is not read: {line}")
    if size is None:
        fail("no SIZE in the LEF")
    if not pins:
        fail("no supply pin (USE POWER or GROUND) in the LEF")
    if obs_range is None or obs_range[1] is None:
        fail("no complete OBS section in the LEF")
    return size, pins, obs, obs_range


def edge_pins(size, rects):
    """Pin rectangles that touch the die edge."""
    width, height = size
    return [(layer, r) for layer, r in rects
            if r[0] <= EPS or r[1] <= EPS or r[2] >= width - EPS or r[3] >= height - EPS]


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


def opening(size, rect, s):
    """Room that a pin at the die edge needs free of obstruction: the pin,
    with the layer's spacing s to each side along the edge that it touches.
    Its inner end joins the block's own shape of the same net."""
    x0, y0, x1, y1 = rect
    if x0 <= EPS or x1 >= size[0] - EPS:
        return (x0 - (s if x0 <= EPS else 0), y0 - s, x1 + (s if x1 >= size[0] - EPS else 0), y1 + s)
    return (x0 - s, y0 - (s if y0 <= EPS else 0), x1 + s, y1 + (s if y1 >= size[1] - EPS else 0))


def subtract(outline, holes):
    """Outline minus the holes, as rectangles: a grid on every hole edge,
    cells merged along x in each row and rows with equal spans merged."""
    x0, y0, x1, y1 = outline
    xs = sorted({x0, x1} | {min(max(v, x0), x1) for h in holes for v in (h[0], h[2])})
    ys = sorted({y0, y1} | {min(max(v, y0), y1) for h in holes for v in (h[1], h[3])})
    rows = []
    for j in range(len(ys) - 1):
        ya, yb = ys[j], ys[j + 1]
        if yb - ya <= EPS:
            continue
        spans = []
        start = None
        for i in range(len(xs) - 1):
            xa, xb = xs[i], xs[i + 1]
            if xb - xa <= EPS:
                continue
            cell = (xa, ya, xb, yb)
            free = not any(overlaps(cell, h) for h in holes)
            if free and start is None:
                start = xa
            if not free and start is not None:
                spans.append((start, xa))
                start = None
        if start is not None:
            spans.append((start, xs[-1]))
        rows.append((ya, yb, tuple(spans)))
    rects = []
    open_spans = {}
    previous = None
    for ya, yb, spans in rows:
        if previous is not None and spans == previous[2] and abs(previous[1] - ya) <= EPS:
            for span in spans:
                open_spans[span][3] = yb
        else:
            rects.extend(tuple(r) for r in open_spans.values())
            open_spans = {span: [span[0], ya, span[1], yb] for span in spans}
        previous = (ya, yb, spans)
    rects.extend(tuple(r) for r in open_spans.values())
    return sorted(rects, key=lambda r: (r[1], r[0]))


def check(size, pins, obs, spacing):
    """Lines of the verdict, and whether it passed."""
    lines = []
    ok = True
    for net in sorted(pins):
        at_edge = edge_pins(size, pins[net])
        blocked = 0
        for layer, rect in at_edge:
            if layer not in spacing:
                lines.append(f"{net}: no minimum spacing of layer {layer} in the technology LEF")
                ok = False
                continue
            if any(overlaps(opening(size, rect, spacing[layer]), o) for o in obs.get(layer, [])):
                blocked += 1
        layers = ",".join(sorted({layer for layer, _ in at_edge}))
        lines.append(f"{net}: {len(pins[net])} pins, {len(at_edge)} at the die edge ({layers or 'none'}), "
                     f"{blocked} within spacing of an obstruction")
        if not at_edge or blocked:
            ok = False
    return lines, ok


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["cut", "check"])
    parser.add_argument("lef")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--tlef", required=True)
    args = parser.parse_args()

    spacing = layer_spacing(args.tlef)
    lines = open(args.lef).read().splitlines()
    size, pins, obs, obs_range = read_lef(lines)

    if args.command == "cut":
        if not args.out:
            fail("cut needs an output file")
        outline = (0.0, 0.0, size[0], size[1])
        holes = {}
        for net, rects in pins.items():
            for layer, rect in edge_pins(size, rects):
                if layer not in spacing:
                    fail(f"no minimum spacing of layer {layer} in the technology LEF")
                holes.setdefault(layer, []).append(opening(size, rect, spacing[layer]))
        out_obs = []
        for layer, rects in obs.items():
            if layer in holes:
                if len(rects) != 1 or any(abs(a - b) > EPS for a, b in zip(rects[0], outline)):
                    fail(f"obstruction of {layer} is not one rectangle over the outline")
                rects = subtract(outline, holes[layer])
            out_obs.append(f"    LAYER {layer} ;")
            out_obs.extend(f"     RECT  {' '.join(fmt(v) for v in r)} ;" for r in rects)
        start, end = obs_range
        new_lines = lines[:start + 1] + out_obs + lines[end:]
        open(args.out, "w").write("\n".join(new_lines) + "\n")
        for layer in sorted(holes):
            print(f"cut: {layer}: {len(holes[layer])} openings at the die edge, "
                  f"{len(subtract(outline, holes[layer]))} obstruction rectangles")
        size, pins, obs, obs_range = read_lef(new_lines)

    verdict, ok = check(size, pins, obs, spacing)
    for line in verdict:
        print(line)
    print("ABSTRACT PINS PASS" if ok else "ABSTRACT PINS FAIL: a supply net has no pin at the die edge, or an obstruction covers one")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
