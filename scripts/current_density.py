#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS",
              "SPACING"}
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


class Unreadable(Exception):
    pass


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{where}: not a number: {word}")


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def place_box(box, orient, dx, dy):
    x0, y0 = transform(box[0], box[1], orient)
    x1, y1 = transform(box[2], box[3], orient)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


# LEF
class Technology:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        self.macros = {}

    def cut_layers(self, lower, upper):
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        return [name for name in self.order[low + 1:high] if self.kind[name] == "CUT"]


def lef_words(path):
    words = []
    for line in open(path):
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


def block_end(words, index, name, path):
    end = index
    while not (words[end] == "END" and end + 1 < len(words) and words[end + 1] == name):
        end += 1
        if end + 1 >= len(words):
            raise Unreadable(f"{path}: {name} has no END")
    return end


def read_layer(technology, name, body, path):
    technology.order.append(name)
    technology.kind[name] = body[body.index("TYPE") + 1] if "TYPE" in body else None
    for at in range(len(body) - 2):
        if body[at] == "DCCURRENTDENSITY" and body[at + 1] == "AVERAGE":
            if body[at + 3] != ";":
                raise Unreadable(f"{path}: layer {name} gives DCCURRENTDENSITY as a table, which this check does not read")
            technology.limit[name] = number(body[at + 2], f"{path}: layer {name}")


def rule_cuts(body, where):
    if "PATTERN" in body:
        raise Unreadable(f"{where}: cut PATTERN is not read by this check")
    if "ROWCOL" not in body:
        return 1
    at = body.index("ROWCOL")
    return int(number(body[at + 1], where)) * int(number(body[at + 2], where))


def read_lef_via(technology, name, body, path):
    where = f"{path}: via {name}"
    if "VIARULE" in body:
        layers = body[body.index("LAYERS") + 1:body.index("LAYERS") + 4]
        technology.vias[name] = (layers[0], layers[1], layers[2], rule_cuts(body, where))
        return
    cuts = {}
    metals = []
    layer = None
    for at, word in enumerate(body):
        if word == "LAYER":
            layer = body[at + 1]
            if technology.kind.get(layer) == "ROUTING":
                metals.append(layer)
        elif word in ("RECT", "POLYGON") and technology.kind.get(layer) == "CUT":
            cuts[layer] = cuts.get(layer, 0) + 1
    if len(cuts) != 1 or len(metals) != 2:
        raise Unreadable(f"{where}: not a via of one cut layer between two metals")
    (cut, count), = cuts.items()
    bottom, top = sorted(metals, key=technology.order.index)
    technology.vias[name] = (bottom, cut, top, count)


def read_macro(technology, name, body, path):
    where = f"{path}: macro {name}"
    size = (0.0, 0.0)
    origin = (0.0, 0.0)
    pins = {}
    index = 0
    while index < len(body):
        word = body[index]
        if word == "SIZE":
            size = (number(body[index + 1], where), number(body[index + 3], where))
        elif word == "ORIGIN":
            origin = (number(body[index + 1], where), number(body[index + 2], where))
        elif word == "OBS":
            index = body.index("END", index) + 1
            continue
        elif word == "PIN":
            pin = body[index + 1]
            end = index + 2
            while not (body[end] == "END" and body[end + 1] == pin):
                end += 1
            rects = []
            layer = None
            for at in range(index, end):
                if body[at] == "LAYER":
                    layer = body[at + 1]
                elif body[at] == "RECT":
                    values = [number(v, where) for v in body[at + 1:at + 5]]
                    rects.append((layer, (min(values[0], values[2]) + origin[0], min(values[1], values[3]) + origin[1],
                                          max(values[0], values[2]) + origin[0], max(values[1], values[3]) + origin[1])))
                elif body[at] in ("POLYGON", "ITERATE"):
                    rects.append((layer, None))
            pins[pin] = rects
            index = end + 2
            continue
        index += 1
    technology.macros[name] = (size, pins)


def read_lef(paths):
    technology = Technology()
    for path in paths:
        words = lef_words(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
                break
            if word == "BEGINEXT":
                index = words.index("ENDEXT", index) + 1
                continue
            if word not in LEF_BLOCKS:
                index = words.index(";", index) + 1
                continue
            name = word if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else words[index + 1]
            end = block_end(words, index + 1, name, path)
            body = words[index + 2:end]
            if word == "LAYER":
                read_layer(technology, name, body, path)
            elif word == "VIA":
                read_lef_via(technology, name, body, path)
            elif word == "MACRO":
                read_macro(technology, name, body, path)
            index = end + 2
    if not technology.order:
        raise Unreadable("no LAYER in the LEF files")
    return technology


# DEF
class Grid:
    def __init__(self, net):
        self.net = net
        self.shapes = {}
        self.vias = {}
        self.pins = []

    def add_shape(self, layer, box, label):
        self.shapes.setdefault(layer, []).append((box, label))

    def add_via(self, name, x, y, definition):
        bottom, cut, top, cuts = definition
        self.vias.setdefault(cut, []).append((x, y, name, cuts, bottom, top))


def def_sections(path, wanted):
    sections = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    sections["UNITS"] = stripped
                head = stripped.split(" ", 1)[0]
                if head in wanted:
                    current = head
                    lines = []
                continue
            if stripped.startswith("END " + current):
                sections[current] = " ".join(lines)
                current = None
                if all(name in sections for name in wanted):
                    break
                continue
            if not stripped.startswith("#"):
                lines.append(stripped)
    if current is not None:
        raise Unreadable(f"{path}: section {current} has no end")
    for name in ["UNITS"] + list(wanted):
        if name not in sections:
            raise Unreadable(f"{path}: no {name} section")
    return sections


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def point(words, index, last, where):
    if words[index] != "(":
        raise Unreadable(f"{where}: point expected, found {words[index]}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3) or ("*" in values and last is None):
        raise Unreadable(f"{where}: unreadable point")
    x = last[0] if values[0] == "*" else int(number(values[0], where))
    y = last[1] if values[1] == "*" else int(number(values[1], where))
    extension = int(number(values[2], where)) if len(values) == 3 else 0
    return (x, y, extension), end + 1


def def_via(words, technology, where):
    name = words[1]
    body = words[2:]
    if "VIARULE" in body:
        at = body.index("LAYERS")
        return name, (body[at + 1], body[at + 2], body[at + 3], rule_cuts(body, where))
    cuts = {}
    metals = set()
    for at, word in enumerate(body):
        if word in ("RECT", "POLYGON") and at > 0 and body[at - 1] == "+":
            layer = body[at + 1]
            if technology.kind.get(layer) == "CUT":
                cuts[layer] = cuts.get(layer, 0) + 1
            elif technology.kind.get(layer) == "ROUTING":
                metals.add(layer)
            else:
                raise Unreadable(f"{where}: via {name} has a shape on {layer}, which the LEF does not define")
    if len(cuts) != 1 or len(metals) != 2:
        raise Unreadable(f"{where}: via {name} is not a via of one cut layer between two metals")
    (cut, count), = cuts.items()
    bottom, top = sorted(metals, key=technology.order.index)
    return name, (bottom, cut, top, count)


def read_path(grid, words, index, vias, where):
    layer = words[index]
    width = int(number(words[index + 1], where))
    index += 2
    label = "wire"
    while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
        if words[index + 1] == "STYLE":
            raise Unreadable(f"{where}: wire styles are not read by this check")
        if words[index + 1] == "SHAPE":
            label = words[index + 2].lower()
        index += 3
    last = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        word = words[index]
        if word == "(":
            here, index = point(words, index, last, where)
            if last is not None and here[:2] != last[:2]:
                if here[0] != last[0] and here[1] != last[1]:
                    raise Unreadable(f"{where}: diagonal wire on {layer}")
                low, high = sorted([last, here])
                half = width // 2
                if low[0] == high[0]:
                    box = (low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2])
                else:
                    box = (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half)
                grid.add_shape(layer, box, label)
            last = here
        elif word == "MASK":
            index += 2
        elif word == "RECT":
            raise Unreadable(f"{where}: a patch in a path is not read by this check")
        else:
            if last is None or word not in vias:
                raise Unreadable(f"{where}: via {word} is not defined, or has no point")
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index < len(words) and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    grid.add_via(word, last[0] + column * step_x, last[1] + row * step_y, vias[word])
            bottom, _, top, _ = vias[word]
            layer = top if layer == bottom else bottom
    return index


def read_special_net(grid, words, vias, where):
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(words[index + 1:end])
        index = end + 1
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"{where}: unexpected {words[index]}")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            while True:
                index = read_path(grid, words, index, vias, where)
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif key == "RECT":
            layer = words[index]
            values = [int(number(v, where)) for v in words[index + 1:index + 9] if v not in "()"]
            grid.add_shape(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3])), "rect")
            index = words.index(")", words.index(")", index) + 1) + 1
        elif key in ("POLYGON", "VIA"):
            raise Unreadable(f"{where}: special {key} is not read by this check")
        else:
            while index < len(words) and words[index] != "+":
                index += 1
    return connections


def read_pins(grid, text):
    for words in statements(text):
        if words[0] != "-" or "NET" not in words or words[words.index("NET") + 1] != grid.net:
            continue
        where = f"DEF pin {words[1]}"
        rects = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                first = words.index("(", index)
                second = words.index("(", first + 1)
                values = [int(number(v, where)) for v in words[first + 1:first + 3] + words[second + 1:second + 3]]
                rects.append((words[index + 1], (min(values[0], values[2]), min(values[1], values[3]),
                                                 max(values[0], values[2]), max(values[1], values[3]))))
                index = words.index(")", second) + 1
                continue
            if word in ("POLYGON", "VIA"):
                raise Unreadable(f"{where}: pin {word.lower()}s are not read by this check")
            if word in ("FIXED", "PLACED", "COVER", "FIRM") and words[index + 1] == "(":
                x, y = int(number(words[index + 2], where)), int(number(words[index + 3], where))
                orient = words[index + 5]
                for layer, box in rects:
                    placed = place_box(box, orient, x, y)
                    grid.add_shape(layer, placed, f"pin {words[1]}")
                    grid.pins.append((layer, placed))
                rects = []
                index += 6
                continue
            index += 1
        if rects:
            raise Unreadable(f"{where}: a port shape has no placement")


def read_macro_pins(grid, connections, components, technology, dbu):
    names = {pin for component, pin in connections if component == "*"}
    named = {(component, pin) for component, pin in connections if component not in ("*", "PIN")}
    for instance, master, x, y, orient in components:
        size, pins = technology.macros[master]
        width, height = round(size[0] * dbu), round(size[1] * dbu)
        for pin, rects in pins.items():
            if pin not in names and (instance, pin) not in named:
                continue
            for layer, box in rects:
                if box is None:
                    raise Unreadable(f"macro {master} pin {pin} has a polygon or an array, which this check does not read")
                scaled = tuple(round(v * dbu) for v in box)
                placed = place_box(scaled, orient, 0, 0)
                corner = place_box((0, 0, width, height), orient, 0, 0)
                placed = (placed[0] - corner[0] + x, placed[1] - corner[1] + y,
                          placed[2] - corner[0] + x, placed[3] - corner[1] + y)
                grid.add_shape(layer, placed, f"{pin} of {instance}")


def read_def(path, technology, nets):
    sections = def_sections(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    dbu = int(sections["UNITS"].split()[3])
    vias = dict(technology.vias)
    for words in statements(sections["VIAS"]):
        if words[0] == "-":
            name, definition = def_via(words, technology, f"{path}: VIAS")
            vias[name] = definition
    components = []
    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-" or words[2] not in technology.macros:
            continue
        for at in range(3, len(words) - 5):
            if words[at] in ("PLACED", "FIXED", "COVER", "FIRM") and words[at + 1] == "(":
                components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                break
    grids = {}
    for words in statements(sections["SPECIALNETS"]):
        if words[0] == "-" and words[1] in nets:
            grid = Grid(words[1])
            connections = read_special_net(grid, words, vias, f"{path}: special net {words[1]}")
            read_pins(grid, sections["PINS"])
            read_macro_pins(grid, connections, components, technology, dbu)
            grids[words[1]] = grid
    for net in nets:
        if net not in grids:
            raise Unreadable(f"{path}: no special net {net}")
    return dbu, grids


# DROP ANALYSIS OUTPUT
def read_currents(path, dbu):
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise Unreadable(f"{path}: header is not the drop analysis' current table: {header[:80]}")
        lines = handle.read().splitlines()
    if not lines:
        raise Unreadable(f"{path}: no segment")
    fields = ",".join(lines).split(",")
    if len(fields) != 7 * len(lines):
        for line, text in enumerate(lines, 2):
            if text.count(",") != 6:
                raise Unreadable(f"{path}:{line}: {text.count(',') + 1} fields, not 7")
    try:
        values = numpy.array([fields[column::7] for column in (1, 2, 4, 5, 6)], dtype=float).T
    except ValueError:
        for line, text in enumerate(lines, 2):
            try:
                [float(text.split(",")[column]) for column in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Unreadable(f"{path}:{line}: unreadable number")
    if not numpy.isfinite(values).all() or (values[:, 4] < 0).any():
        raise Unreadable(f"{path}: a current is not a finite magnitude")
    points = numpy.rint(values[:, :4] * dbu).astype(numpy.int64)
    return numpy.array(fields[0::7]), numpy.array(fields[3::7]), points, values[:, 4]


def read_log(path):
    text = open(path).read()
    power = re.search(r"Total power\s*:\s*(\S+) W", text)
    resistors = re.search(r"Number of resistors\s*:\s*(\d+)", text)
    if not power or not resistors:
        raise Unreadable(f"{path}: no total power or resistor count of the drop analysis")
    return number(power.group(1), path), int(resistors.group(1))


# MAPPING
def map_wires(grid, layer, points):
    """Returns for each segment the width of the narrowest shape that holds it, and that shape."""
    width = numpy.zeros(len(points), dtype=numpy.int64)
    found = numpy.full(len(points), -1)
    shapes = grid.shapes.get(layer, [])
    if not shapes:
        return width, found
    boxes = numpy.array([box for box, _ in shapes])
    vertical = (points[:, 0] == points[:, 2]) & (points[:, 1] != points[:, 3])
    for along, across in ((0, 1), (1, 0)):
        rows = numpy.nonzero(vertical == (along == 1))[0]
        if not len(rows):
            continue
        low = numpy.minimum(points[rows, along], points[rows, along + 2])
        high = numpy.maximum(points[rows, along], points[rows, along + 2])
        lines, group = numpy.unique(points[rows, across], return_inverse=True)
        order = numpy.argsort(group, kind="stable")
        starts = numpy.searchsorted(group[order], numpy.arange(len(lines) + 1))
        extent = boxes[:, across + 2] - boxes[:, across]
        for index, line in enumerate(lines):
            members = order[starts[index]:starts[index + 1]]
            candidates = numpy.nonzero((boxes[:, across] <= line) & (line <= boxes[:, across + 2]))[0]
            if not len(candidates):
                continue
            holds = (boxes[candidates, along][None, :] <= low[members, None]) & \
                    (high[members, None] <= boxes[candidates, along + 2][None, :])
            sizes = numpy.where(holds, extent[candidates][None, :], numpy.iinfo(numpy.int64).max)
            best = sizes.argmin(axis=1)
            held = holds.any(axis=1)
            width[rows[members[held]]] = sizes[held, best[held]]
            found[rows[members[held]]] = candidates[best[held]]
    return width, found


def map_vias(grid, cut, points, dbu, tolerance):
    """Returns for each segment the index of the nearest via of the cut layer and its distance."""
    vias = grid.vias.get(cut, [])
    nearest = numpy.full(len(points), -1)
    distance = numpy.full(len(points), numpy.inf)
    if not vias:
        return nearest, distance
    centres = numpy.array([(x, y) for x, y, *_ in vias], dtype=float)
    start_points = points[:, :2].astype(float)
    spans = (points[:, 2:] - points[:, :2]).astype(float)
    lengths = numpy.maximum((spans ** 2).sum(axis=1), 1)

    def gaps(rows, candidates):
        offset = centres[candidates] - start_points[rows, None, :]
        along = numpy.clip((offset * spans[rows, None, :]).sum(axis=2) / lengths[rows, None], 0, 1)
        return numpy.hypot(*numpy.moveaxis(offset - along[:, :, None] * spans[rows, None, :], 2, 0))

    # The via mostly sits on one node, or where the x of one node meets the y of the other.
    index = {(int(x), int(y)): number for number, (x, y) in enumerate(centres)}
    corners = numpy.full((len(points), 4), -1)
    for column, (x_column, y_column) in enumerate(((0, 1), (2, 3), (0, 3), (2, 1))):
        corners[:, column] = [index.get(key, -1) for key in zip(points[:, x_column].tolist(), points[:, y_column].tolist())]
    rows = numpy.nonzero((corners >= 0).any(axis=1))[0]
    gap = numpy.where(corners[rows] >= 0, gaps(rows, numpy.maximum(corners[rows], 0)), numpy.inf)
    best = gap.argmin(axis=1)
    nearest[rows] = corners[rows, best]
    distance[rows] = gap[numpy.arange(len(rows)), best]

    rest = numpy.nonzero(nearest < 0)[0]
    if len(rest):
        order = numpy.argsort(centres[:, 0], kind="stable")
        sorted_x = centres[order, 0]
        reach = tolerance * dbu
        low = numpy.searchsorted(sorted_x, numpy.minimum(points[rest, 0], points[rest, 2]) - reach, side="left")
        high = numpy.searchsorted(sorted_x, numpy.maximum(points[rest, 0], points[rest, 2]) + reach, side="right")
        window = max(1, int((high - low).max()))
        step = max(1, 4000000 // window)
        for start in range(0, len(rest), step):
            part = slice(start, start + step)
            slots = low[part, None] + numpy.arange(window)[None, :]
            candidates = order[numpy.minimum(slots, len(order) - 1)]
            gap = numpy.where(slots < high[part, None], gaps(rest[part], candidates), numpy.inf)
            best = gap.argmin(axis=1)
            nearest[rest[part]] = candidates[numpy.arange(len(best)), best]
            distance[rest[part]] = gap[numpy.arange(len(best)), best]
    distance /= dbu
    nearest[distance > tolerance] = -1
    return nearest, distance


def segment_text(point, dbu):
    x0, y0, x1, y1 = (float(value) / dbu for value in point)
    return f"({x0:.2f}, {y0:.2f})" + ("" if (x0, y0) == (x1, y1) else f" to ({x1:.2f}, {y1:.2f})")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def shape_at(grid, layer, x, y):
    labels = [label for box, label in grid.shapes.get(layer, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    return labels[0] if labels else "no shape"


def at_pin(grid, layers, points):
    near = numpy.zeros(len(points), dtype=bool)
    for layer in {layer for layer, _ in grid.pins}:
        boxes = numpy.array([box for name, box in grid.pins if name == layer])
        for column, layer_column in ((0, 0), (2, 1)):
            rows = numpy.nonzero(layers[layer_column] == layer)[0]
            x = points[rows, column, None]
            y = points[rows, column + 1, None]
            inside = (boxes[None, :, 0] <= x) & (x <= boxes[None, :, 2]) & (boxes[None, :, 1] <= y) & (y <= boxes[None, :, 3])
            near[rows] |= inside.any(axis=1)
    return near


# CHECK ONE RAIL
def check_net(net, folder, grid, technology, dbu, tolerance):
    csv = os.path.join(folder, f"{net}.current.csv")
    power, resistors = read_log(os.path.join(folder, f"{net}.log"))
    layer0, layer1, points, amperes = read_currents(csv, dbu)
    if resistors != len(amperes):
        raise Unreadable(f"{csv}: {len(amperes)} segments, but the drop analysis log counts {resistors}")
    print(f"{net}: {len(amperes)} segments from {csv}, {power * 1000:.0f} mW in the drop analysis, "
          f"{len(grid.pins)} supply pin shapes in the DEF")
    milliamperes = amperes * 1000
    for name in set(layer0) | set(layer1):
        if name not in technology.kind:
            raise Unreadable(f"{csv}: layer {name} is not in the LEF")
    checks = {}
    faults = []

    # WIRE PIECES
    same = layer0 == layer1
    for layer in sorted(set(layer0[same]), key=technology.order.index):
        rows = numpy.nonzero(same & (layer0 == layer))[0]
        part = points[rows]
        if ((part[:, 0] != part[:, 2]) & (part[:, 1] != part[:, 3])).any():
            raise Unreadable(f"{csv}: a segment on {layer} is not along x or y")
        width, found = map_wires(grid, layer, part)
        missing = rows[found < 0]
        if len(missing):
            faults.append(f"{net}: {plural(len(missing), 'segment')} on {layer} on no shape of the grid, first at "
                          f"{segment_text(points[missing[0]], dbu)}")
            continue
        if layer not in technology.limit:
            faults.append(f"{net}: layer {layer} has no DCCURRENTDENSITY AVERAGE in the LEF")
            continue
        limit = technology.limit[layer]
        density = milliamperes[rows] / (width / dbu)
        checks.setdefault((layer, "mA/um", limit), []).append((rows, width / dbu, density, found))

    # VIAS AND VIA STACKS
    used = {}
    for pair in sorted({(a, b) for a, b in zip(layer0[~same], layer1[~same])}):
        rows = numpy.nonzero((layer0 == pair[0]) & (layer1 == pair[1]))[0]
        cuts_layers = technology.cut_layers(*pair)
        if not cuts_layers:
            raise Unreadable(f"{csv}: no cut layer between {pair[0]} and {pair[1]} in the LEF")
        for cut in cuts_layers:
            nearest, distance = map_vias(grid, cut, points[rows], dbu, tolerance)
            missing = rows[nearest < 0]
            if len(missing):
                faults.append(f"{net}: {plural(len(missing), 'segment')} from {pair[0]} to {pair[1]} with no {cut} "
                              f"via within {tolerance:g} um, first at {segment_text(points[missing[0]], dbu)}")
                continue
            for row, index in zip(rows, nearest):
                if (cut, index) in used:
                    x, y = grid.vias[cut][index][:2]
                    faults.append(f"{net}: the {cut} via at ({x / dbu:.2f}, {y / dbu:.2f}) stands for two segments, "
                                  f"rows {used[cut, index] + 2} and {row + 2} of {csv}")
                    break
                used[cut, index] = row
            if cut not in technology.limit:
                faults.append(f"{net}: layer {cut} has no DCCURRENTDENSITY AVERAGE in the LEF")
                continue
            limit = technology.limit[cut]
            cuts = numpy.array([grid.vias[cut][index][3] for index in nearest], dtype=float)
            density = milliamperes[rows] / cuts
            checks.setdefault((cut, "mA per cut", limit), []).append((rows, cuts, density, nearest))
    unused = sum(len(vias) for vias in grid.vias.values()) - len(used)

    # REPORT
    pin_rows = at_pin(grid, (layer0, layer1), points)
    worst = None
    for title, selection in (("at the supply pins", pin_rows), ("anywhere", None)):
        print(f"  {title}:" if selection is None or selection.any() else f"  {title}: no segment")
        for (layer, unit, limit), parts in sorted(checks.items(), key=lambda item: technology.order.index(item[0][0])):
            rows, size, density, found = (numpy.concatenate(column) for column in zip(*parts))
            chosen = numpy.arange(len(rows)) if selection is None else numpy.nonzero(selection[rows])[0]
            if not len(chosen):
                continue
            top = chosen[numpy.argmax(density[chosen])]
            ratio = density[top] / limit
            where = segment_text(points[rows[top]], dbu)
            if unit == "mA/um":
                size_text = f"{size[top]:.3f} um"
                label = grid.shapes[layer][found[top]][1]
            else:
                size_text = plural(int(size[top]), "cut")
                x, y, name, _, bottom, _ = grid.vias[layer][found[top]]
                label = f"{name} at ({x / dbu:.2f}, {y / dbu:.2f}) on {shape_at(grid, bottom, x, y)}"
            print(f"    {layer:5} {milliamperes[rows[top]]:.4f} mA in {size_text}: {density[top]:.4f} {unit} of {limit:.4g} "
                  f"(ratio {ratio:.3f}) at {where}, {label}")
            if selection is None:
                over = numpy.count_nonzero(density > limit)
                if over:
                    faults.append(f"{net}: {plural(over, 'segment')} over the {layer} limit of {limit:.4g} {unit}, worst "
                                  f"{density[top]:.4f} {unit} at {where}")
                if worst is None or ratio > worst[0]:
                    worst = (ratio, f"{net} {layer} at {where}")
    if unused:
        print(f"  {unused} vias of the DEF stand for no segment of the drop analysis and are not checked")
    return faults, worst


def main():
    parser = argparse.ArgumentParser(
        description="Holds the supply grid's segment currents, as sign-off's static drop analysis writes them "
                    "(NET.current.csv in its ir folder, with NET.log beside it), against the DC current-density "
                    "limits of the technology LEF (DCCURRENTDENSITY AVERAGE), on every rail. It prints the worst "
                    "segment of each layer, first among the segments with a node on a supply pin of the DEF, then "
                    "among all. Each row of the table is one resistor of the analysis between two nodes, with the "
                    "magnitude of its current. A row between two nodes on one layer is a wire piece. It is held, "
                    "in mA per um, to the width across the narrowest shape of the net that holds both nodes: a "
                    "special wire or a supply pin of the DEF, or a supply pin of a macro from its LEF. A row "
                    "between two layers is a via, or a stack whose every cut layer carries the whole current. "
                    "The analysis puts a via's two nodes on the nearest node of each layer, not always on the via. "
                    "So each row is mapped to the via of each cut layer that stands on one of its nodes, or where "
                    "the x of one node meets the y of the other, and else to the nearest via within --tolerance "
                    "of the line between its nodes. No via may stand for two rows. A via is held to the cut "
                    "layer's value times its cut count, since the kit's LEF comments give that value in mA per "
                    "via, not per um2 of cut. The limits are the LEF's, for 90 C junction temperature. The currents "
                    "are the analysis' own: static, at the power that sign-off used, with each macro's whole "
                    "current drawn at the one node that the analysis gives it. Fails on any segment over its "
                    "limit, a segment on no shape or via, a layer without a limit, or an input that is missing "
                    "or unreadable.",
        epilog="example: python3 scripts/current_density.py --ir build/signoff/hawaiite_dec/ir "
               "--def build/flow/results/sky130hd/hawaiite_dec/base/6_final.def "
               "--lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef "
               "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef")
    parser.add_argument("--ir", required=True, help="sign-off's drop analysis folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF, with the limits and vias, then the LEF of each macro on the grid")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets, comma-separated")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest distance from a via to the line between its nodes (um); the analysis "
                             "spaces the top layer's nodes about 10 um apart")
    args = parser.parse_args()

    try:
        nets = args.nets.split(",")
        technology = read_lef(args.lef)
        dbu, grids = read_def(args.def_file, technology, nets)
        faults = []
        worst = None
        for net in nets:
            net_faults, net_worst = check_net(net, args.ir, grids[net], technology, dbu, args.tolerance)
            faults.extend(net_faults)
            if net_worst and (worst is None or net_worst[0] > worst[0]):
                worst = net_worst
    except Unreadable as error:
        print(f"FAIL: current density not checked: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL: current density not checked: {type(error).__name__}: {error}")
        sys.exit(1)
    if worst is None:
        faults.append("no segment was held to a limit")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS: current density within the LEF's DC limits on {', '.join(nets)}, worst ratio {worst[0]:.3f} "
          f"({worst[1]})")


if __name__ == "__main__":
    main()
