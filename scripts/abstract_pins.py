#!/usr/bin/env python3
import argparse
import re
import sys

EPS = 1e-6
SUPPLY = ("POWER", "GROUND")


def fail(message):
    print(f"ABSTRACT PINS FAIL: {message}")
    sys.exit(1)


def layer_spacing(tlef_path):
    """Spacing that a wire keeps from an obstruction, for each routing layer."""
    # The technology LEF sets USEMINSPACING OBS OFF, so a router spaces a wire
    # from an obstruction by the obstruction's own width. The obstruction over
    # the outline is far wider than the widest row of the spacing table, so
    # the table's largest figure holds: 0.28 um on met2, 0.40 on met3, 1.6 on
    # met5.
    spacing = {}
    layer = None
    routing = False
    in_table = False
    for raw in open(tlef_path):
        line = raw.split("#", 1)[0].strip()
        m = re.match(r"LAYER\s+(\S+)$", line)
        if m:
            layer, routing, in_table = m.group(1), False, False
            continue
        if layer is None:
            continue
        if re.match(rf"END\s+{re.escape(layer)}$", line):
            layer = None
            continue
        if re.match(r"TYPE\s+ROUTING\s*;", line):
            routing = True
        if line.startswith("SPACINGTABLE"):
            in_table = True
        values = []
        m = re.match(r"SPACING\s+([\d.]+)\s*;", line)
        if m:
            values.append(float(m.group(1)))
        m = re.match(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)\s*;?$", line)
        if m and in_table:
            values.extend(float(v) for v in m.group(1).split())
        if line.endswith(";"):
            in_table = False
        if routing and values:
            spacing[layer] = max(values + [spacing.get(layer, 0.0)])
    return spacing


def read_lef(lines):
    """Size, the use and rectangles of each pin, and the obstruction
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
            pin, use, pin_rects, port_layer = m.group(1), "SIGNAL", [], None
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
                pins[pin] = (use, pin_rects)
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
    if not any(use in SUPPLY for use, _ in pins.values()):
        fail("no supply pin (USE POWER or GROUND) in the LEF")
    if all(use in SUPPLY for use, _ in pins.values()):
        fail("no signal pin in the LEF")
    if obs_range is None or obs_range[1] is None:
        fail("no complete OBS section in the LEF")
    return size, pins, obs, obs_range


def at_edge(size, rect):
    width, height = size
    return rect[0] <= EPS or rect[1] <= EPS or rect[2] >= width - EPS or rect[3] >= height - EPS


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


def opening(size, rect, s, use):
    """Room that a pin at the die edge needs free of obstruction: the pin,
    with the layer's spacing s to each side along the edge that it touches."""
    # A supply pin's inner end meets its own strap at the core edge. A signal
    # pin is short (0.485 um for most met2 pins), so its opening runs on by s
    # past the inner end as well, and a wire can land anywhere on it.
    inner = use not in SUPPLY
    x0, y0, x1, y1 = rect
    west, east = x0 <= EPS, x1 >= size[0] - EPS
    south, north = y0 <= EPS, y1 >= size[1] - EPS
    if west or east:
        return (x0 - (s if west or inner else 0), y0 - s, x1 + (s if east or inner else 0), y1 + s)
    return (x0 - s, y0 - (s if south or inner else 0), x1 + s, y1 + (s if north or inner else 0))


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

    # SUPPLY NETS
    for net in sorted(name for name, (use, _) in pins.items() if use in SUPPLY):
        use, rects = pins[net]
        edge = [(layer, r) for layer, r in rects if at_edge(size, r)]
        blocked = 0
        for layer, rect in edge:
            if layer not in spacing:
                lines.append(f"{net}: no spacing of layer {layer} in the technology LEF")
                ok = False
                continue
            if any(overlaps(opening(size, rect, spacing[layer], use), o) for o in obs.get(layer, [])):
                blocked += 1
        layers = ",".join(sorted({layer for layer, _ in edge}))
        lines.append(f"{net}: {len(rects)} pins, {len(edge)} at the die edge ({layers or 'none'}), "
                     f"{blocked} within spacing of an obstruction")
        if not edge or blocked:
            ok = False

    # SIGNAL PINS, BY LAYER
    counts = {}
    faults = []
    for name in sorted(name for name, (use, _) in pins.items() if use not in SUPPLY):
        use, rects = pins[name]
        if not rects:
            faults.append(f"{name}: no rectangle")
        for layer, rect in rects:
            count = counts.setdefault(layer, [0, 0, 0])
            count[0] += 1
            if not at_edge(size, rect):
                faults.append(f"{name}: {layer} pin not at the die edge")
                continue
            count[1] += 1
            if layer not in spacing:
                faults.append(f"{name}: no spacing of layer {layer} in the technology LEF")
                continue
            if any(overlaps(opening(size, rect, spacing[layer], use), o) for o in obs.get(layer, [])):
                count[2] += 1
                faults.append(f"{name}: {layer} pin within {fmt(spacing[layer])} um of an obstruction")
    for layer in sorted(counts):
        total, edge, blocked = counts[layer]
        lines.append(f"signal pins on {layer}: {total} pins, {edge} at the die edge, "
                     f"{blocked} within spacing of an obstruction")
    lines.extend(faults)
    if faults:
        ok = False
    return lines, ok


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(
        description="Cut every pin at the die edge out of its layer's obstruction in the block's abstract LEF, "
                    "or check that every pin is open. Fails on a LEF that is not read as expected.")
    parser.add_argument("command", choices=["cut", "check", "same"],
                        help="cut: write OUT, the abstract with each pin's opening cut out, then check OUT; "
                             "check: pass only if every supply net has pins at the die edge, every signal pin "
                             "lies at the die edge, and no obstruction of a pin's layer lies over the pin or "
                             "within the layer's spacing of its sides (and of a signal pin's inner end); "
                             "same: pass only if the abstract OUT has the size of LEF and the same pins, each "
                             "with the same use and the same rectangles on the same layers")
    parser.add_argument("lef", help="abstract LEF as written with every layer obstructed over the outline (cut), "
                                    "the abstract to check (check), or the abstract to compare with (same)")
    parser.add_argument("out", nargs="?", help="abstract LEF to write (cut) or to compare (same)")
    parser.add_argument("--tlef", help="technology LEF, for each layer's spacing (cut and check)")
    args = parser.parse_args()

    if args.command == "same":
        if not args.out:
            fail("same needs a second abstract")
        texts = []
        for path in (args.lef, args.out):
            try:
                texts.append(open(path).read().splitlines())
            except OSError as error:
                fail(f"cannot read {path}: {error}")
        size, pins, _, _ = read_lef(texts[0])
        other_size, other_pins, _, _ = read_lef(texts[1])
        faults = []
        if any(abs(a - b) > EPS for a, b in zip(size, other_size)):
            faults.append(f"size {fmt(other_size[0])} x {fmt(other_size[1])}, not {fmt(size[0])} x {fmt(size[1])}")
        for name in sorted(set(pins) - set(other_pins)):
            faults.append(f"pin {name} is missing")
        for name in sorted(set(other_pins) - set(pins)):
            faults.append(f"pin {name} is new")
        for name in sorted(set(pins) & set(other_pins)):
            use, rects = pins[name]
            other_use, other_rects = other_pins[name]
            if use != other_use:
                faults.append(f"pin {name} is {other_use}, not {use}")

            def shapes(items):
                return sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in items)

            if shapes(rects) != shapes(other_rects):
                faults.append(f"pin {name} has other shapes")
        for fault in faults[:20]:
            print(f"differs: {fault}")
        if faults:
            fail(f"{args.out} differs from {args.lef} in {len(faults)} pins or its size")
        print(f"same: {len(pins)} pins, each with its use and shapes, and the size of {args.lef}")
        print("ABSTRACT PINS PASS")
        sys.exit(0)

    if not args.tlef:
        fail(f"{args.command} needs --tlef")
    spacing = layer_spacing(args.tlef)
    lines = open(args.lef).read().splitlines()
    size, pins, obs, obs_range = read_lef(lines)

    if args.command == "cut":
        if not args.out:
            fail("cut needs an output file")
        outline = (0.0, 0.0, size[0], size[1])
        holes = {}
        for name, (use, rects) in pins.items():
            for layer, rect in rects:
                if not at_edge(size, rect):
                    continue
                if layer not in spacing:
                    fail(f"no spacing of layer {layer} in the technology LEF")
                holes.setdefault(layer, []).append(opening(size, rect, spacing[layer], use))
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
                  f"spacing {fmt(spacing[layer])} um, {len(subtract(outline, holes[layer]))} obstruction rectangles")
        size, pins, obs, obs_range = read_lef(new_lines)

    verdict, ok = check(size, pins, obs, spacing)
    for line in verdict:
        print(line)
    print("ABSTRACT PINS PASS" if ok else "ABSTRACT PINS FAIL: a supply net has no pin at the die edge, or a pin is not open from it")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
