#!/usr/bin/env python3
import argparse
import collections
import re
import sys

WORD = re.compile(r'"[^"]*"|[^\s;]+|;')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS",
              "SPACING", "BEGINEXT"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW",
                      "TRACKS", "GCELLGRID"}
SIDES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def place_box(box, orient, dx, dy):
    x0, y0 = transform(box[0], box[1], orient)
    x1, y1 = transform(box[2], box[3], orient)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


# TECHNOLOGY LEF
def read_lef(paths):
    widths = {}
    pitches = {}
    routing = set()
    vias = {}
    for path in paths:
        words = []
        for line in open(path):
            words.extend(WORD.findall(re.sub(r"#.*", "", line)))
        index = 0
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == "LIBRARY":
                break
            if word not in LEF_BLOCKS:
                index = words.index(";", index) + 1
                continue
            name = word if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else words[index + 1]
            end = index + 1
            while not (words[end] == "END" and words[end + 1] == name):
                end += 1
                if end + 1 >= len(words):
                    raise Unreadable(f"{path}: {word} {name} has no end")
            body = words[index + 2:end]
            if word == "LAYER" and "ROUTING" in body:
                routing.add(name)
                for at in range(1, len(body) - 2):
                    if body[at] == "WIDTH" and body[at - 1] == ";" and body[at + 2] == ";":
                        widths[name] = float(body[at + 1])
                        break
                for at in range(1, len(body) - 2):
                    if body[at] == "PITCH" and body[at - 1] == ";":
                        values = body[at + 1:body.index(";", at)]
                        pitches[name] = (float(values[0]), float(values[-1]))
                        break
                if name not in widths or name not in pitches:
                    raise Unreadable(f"{path}: routing layer {name} has no width or pitch")
            elif word == "VIA":
                if "VIARULE" in body or "POLYGON" in body:
                    raise Unreadable(f"{path}: via {name} is given by a rule or a polygon, which this check does not read")
                shapes = []
                layer = None
                for at, item in enumerate(body):
                    if item == "LAYER":
                        layer = body[at + 1]
                    elif item == "RECT":
                        values = [v for v in body[at + 1:at + 7] if v not in "()"][:4]
                        shapes.append((layer, tuple(float(v) for v in values)))
                vias[name] = shapes
            index = end + 2
    if not routing:
        raise Unreadable("no routing layer in the LEF files")
    return widths, pitches, routing, vias


# DEF
class Layout:
    def __init__(self, lef):
        self.widths, self.pitches, self.routing, self.lef_vias = lef
        self.units = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.pins = collections.defaultdict(list)
        self.ring = None
        self.strips = None
        self.deferred = []
        self.offenders = []
        self.stubs = 0
        self.signal_shapes = 0

    def micron(self, word):
        if self.units is None:
            raise Unreadable("coordinates before the UNITS statement")
        try:
            return float(word) / self.units
        except ValueError:
            raise Unreadable(f"not a number: {word}")

    def via(self, name):
        shapes = self.vias.get(name, self.lef_vias.get(name))
        if shapes is None:
            raise Unreadable(f"via {name} is defined neither in the DEF nor in the LEF")
        return shapes

    def width(self, layer, rule):
        if layer in rule:
            return rule[layer]
        if layer not in self.widths:
            raise Unreadable(f"no width for layer {layer}")
        return self.widths[layer]

    def add(self, net, layer, box, kind, signal, shape=None):
        if not signal:
            if shape == "RING":
                ring = self.ring or box
                self.ring = (min(ring[0], box[0]), min(ring[1], box[1]), max(ring[2], box[2]), max(ring[3], box[3]))
            return
        self.signal_shapes += 1
        if self.strips is None:
            self.deferred.append((net, layer, box, kind))
        else:
            self.judge(net, layer, box, kind)

    def judge(self, net, layer, box, kind):
        for side, strip in zip(SIDES, self.strips):
            if not overlaps(box, strip):
                continue
            part = clip(box, strip)
            if any(inside(part, lane) for pin_side, lane in self.pins[net] if pin_side == side):
                self.stubs += 1
                continue
            self.offenders.append((net, side, layer, kind, part))

    # The strip on each side runs from the die edge to the ring's outer edge,
    # the bounding box of the supply nets' RING shapes. A pin's stub is any
    # wire or via of its own net whose part in the strip lies in the pin's
    # lane: the whole depth of the strip, and along the edge the pin shape
    # widened to each side by one track pitch and half the wire width of the
    # pin's layer. That holds a via stack on the pin and the router's jog of
    # up to one track off it, but no run along the edge.
    def close_ring(self):
        if self.ring is None:
            raise Unreadable("no RING shape on a supply net, so the ring's outer edge is unknown")
        die, ring = self.die, self.ring
        if not (die[0] < ring[0] < ring[2] < die[2] and die[1] < ring[1] < ring[3] < die[3]):
            raise Unreadable(f"ring {ring} does not lie inside the die {die}")
        self.strips = ((die[0], die[1], ring[0], die[3]), (ring[2], die[1], die[2], die[3]),
                       (die[0], die[1], die[2], ring[1]), (die[0], ring[3], die[2], die[3]))
        for (net, pin, layer, box) in self.pin_shapes:
            if layer not in self.pitches:
                raise Unreadable(f"pin {pin} lies on {layer}, which is no routing layer")
            pitch_x, pitch_y = self.pitches[layer]
            half_width = self.widths[layer] / 2
            for side, strip in zip(SIDES, self.strips):
                if overlaps(box, strip):
                    if side in ("west", "east"):
                        lane = (strip[0], box[1] - pitch_y - half_width, strip[2], box[3] + pitch_y + half_width)
                    else:
                        lane = (box[0] - pitch_x - half_width, strip[1], box[2] + pitch_x + half_width, strip[3])
                    self.pins[net].append((side, lane))
        for item in self.deferred:
            self.judge(*item)
        self.deferred = []


def statements(path):
    """Yields (line, words) for every statement; an END line is one."""
    pending = []
    start = None
    for number, line in enumerate(open(path), 1):
        if "#" in line:
            line = re.sub(r'(^|\s)#.*', '', line)
        words = WORD.findall(line)
        if not words:
            continue
        if not pending and words[0] == "END":
            yield number, words
            continue
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield start, pending
                pending = []
                start = None
            else:
                pending.append(word)
    if pending:
        raise Unreadable(f"statement from line {start} has no end")


def read_point(layout, words, index, last, line):
    if words[index] != "(":
        raise Unreadable(f"line {line}: point expected, found {words[index]}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"line {line}: unreadable point")
    if "*" in values[:2] and last is None:
        raise Unreadable(f"line {line}: '*' in a first point")
    x = last[0] if values[0] == "*" else layout.micron(values[0])
    y = last[1] if values[1] == "*" else layout.micron(values[1])
    extension = layout.micron(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def segment_box(start, end, width, default_extension, line):
    if start[0] != end[0] and start[1] != end[1]:
        raise Unreadable(f"line {line}: diagonal wire")
    low, high = sorted([start, end])
    low_extension = default_extension if low[2] is None else low[2]
    high_extension = default_extension if high[2] is None else high[2]
    if start[0] == end[0]:
        return (low[0] - width / 2, low[1] - low_extension, low[0] + width / 2, high[1] + high_extension)
    return (low[0] - low_extension, low[1] - width / 2, high[0] + high_extension, low[1] + width / 2)


def read_routing(layout, net, words, index, line, special, signal, rule):
    """Reads the wiring from its first layer up to the next '+' or the end."""
    while True:
        layer = words[index]
        index += 1
        shape = None
        if special:
            width = layout.micron(words[index])
            index += 1
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "STYLE":
                    raise Unreadable(f"line {line}: net {net}: wire styles are not read by this check")
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            # Special wiring ends square at its points, as the database writes it.
            extension = 0.0
        else:
            width = layout.width(layer, rule)
            while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "STYLE":
                    raise Unreadable(f"line {line}: net {net}: wire styles are not read by this check")
                if words[index] == "TAPER":
                    width = layout.width(layer, {})
                    index += 1
                elif words[index] == "TAPERRULE":
                    width = layout.width(layer, layout.rules.get(words[index + 1], {}))
                    index += 2
                else:
                    index += 2
            extension = width / 2
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                point, index = read_point(layout, words, index, last, line)
                if last is not None and point[:2] != last[:2]:
                    layout.add(net, layer, segment_box(last, point, width, extension, line), "wire", signal, shape)
                last = point
            elif word == "VIRTUAL":
                last, index = read_point(layout, words, index + 1, last, line)
            elif word == "RECT":
                if last is None:
                    raise Unreadable(f"line {line}: net {net}: patch without a point")
                values = [layout.micron(v) for v in words[index + 2:index + 6]]
                layout.add(net, layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                        last[1] + values[3]), "patch", signal, shape)
                index += 7
            elif word == "MASK":
                index += 2
            else:
                if last is None:
                    raise Unreadable(f"line {line}: net {net}: via {word} without a point")
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                if index < len(words) and words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise Unreadable(f"line {line}: net {net}: unreadable via array")
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = layout.micron(words[index + 5]), layout.micron(words[index + 6])
                    index += 7
                via_shapes = layout.via(word)
                via_layers = [name for name, _ in via_shapes if name in layout.routing]
                cut = [name for name, _ in via_shapes if name not in layout.routing]
                for column in range(columns):
                    for row in range(rows):
                        boxes = [place_box(box, orient, last[0] + column * step_x, last[1] + row * step_y)
                                 for _, box in via_shapes]
                        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                   max(b[2] for b in boxes), max(b[3] for b in boxes))
                        layout.add(net, cut[0] if cut else "via", outline, f"via {word}", signal, shape)
                # The wiring goes on from the via's other metal layer.
                via_layers = sorted(set(via_layers))
                if layer in via_layers and len(via_layers) == 2:
                    layer = via_layers[1 - via_layers.index(layer)]
                    if not special:
                        width = layout.width(layer, rule)
                        extension = width / 2
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def read_net(layout, words, line, special):
    net = words[1]
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    use = "SIGNAL"
    rule = {}
    routings = []
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"line {line}: net {net}: unexpected {words[index]}")
        key = words[index + 1]
        index += 2
        if key == "USE":
            use = words[index]
            index += 1
        elif key == "NONDEFAULTRULE":
            if words[index] not in layout.rules:
                raise Unreadable(f"line {line}: net {net}: rule {words[index]} is not defined")
            rule = layout.rules[words[index]]
            index += 1
        elif key in ("SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "XTALK", "SHIELDNET",
                     "VOLTAGE", "FIXEDBUMP"):
            index += 1
        elif key == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                index += 1
            routings.append(index)
            while index < len(words) and not (words[index] == "+" and words[index + 1] not in ("SHAPE", "MASK", "STYLE")):
                index += 1
        elif special and key == "RECT":
            routings.append(("RECT", index))
            index += 9
        elif special and key in ("POLYGON", "VIA"):
            raise Unreadable(f"line {line}: net {net}: special {key} is not read by this check")
        else:
            raise Unreadable(f"line {line}: net {net}: {key} is not read by this check")
    signal = use not in ("POWER", "GROUND")
    for start in routings:
        if isinstance(start, tuple):
            index = start[1]
            values = [layout.micron(v) for v in words[index + 1:index + 9] if v not in "()"]
            layout.add(net, words[index], (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3])), "rect", signal)
        else:
            read_routing(layout, net, words, start, line, special, signal, rule)


def read_via(layout, words, line):
    name = words[1]
    shapes = []
    rule = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"line {line}: via {name}: unexpected {words[index]}")
        key = words[index + 1]
        index += 2
        if key == "RECT":
            layer = words[index]
            index += 1
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            values = [layout.micron(v) for v in words[index:index + 8] if v not in "()"]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
            index += 8
        elif key == "VIARULE":
            rule[key] = words[index]
            index += 1
        elif key == "LAYERS":
            rule[key] = words[index:index + 3]
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[key] = [float(v) for v in words[index:index + 2]]
            index += 2
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = [float(v) for v in words[index:index + 4]]
            index += 4
        else:
            raise Unreadable(f"line {line}: via {name}: {key} is not read by this check")
    if rule:
        for key in ("LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE"):
            if key not in rule:
                raise Unreadable(f"line {line}: via {name} has no {key}")
        bottom, cut, top = rule["LAYERS"]
        rows, columns = rule.get("ROWCOL", [1, 1])
        cut_width, cut_height = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        enclosure = rule["ENCLOSURE"]
        offset = rule.get("OFFSET", [0, 0, 0, 0])
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[:2], offset[:2]), (cut, (0, 0), (0, 0)), (top, enclosure[2:], offset[2:])):
            box = (-half_x - enclose_x + shift_x + origin_x, -half_y - enclose_y + shift_y + origin_y,
                   half_x + enclose_x + shift_x + origin_x, half_y + enclose_y + shift_y + origin_y)
            shapes.append((layer, tuple(v / layout.units for v in box)))
    if not shapes:
        raise Unreadable(f"line {line}: via {name} has no shapes")
    layout.vias[name] = shapes


def read_rule(layout, words, line):
    widths = {}
    for index, word in enumerate(words[:-3]):
        if word == "LAYER" and words[index + 2] == "WIDTH":
            widths[words[index + 1]] = layout.micron(words[index + 3])
    layout.rules[words[1]] = widths


def read_pin(layout, words, line):
    name = words[1]
    net = name
    use = "SIGNAL"
    special = False
    ports = [[[], None]]
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"line {line}: pin {name}: unexpected {words[index]}")
        key = words[index + 1]
        index += 2
        if key == "NET":
            net = words[index]
            index += 1
        elif key == "SPECIAL":
            special = True
        elif key in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif key == "USE":
            use = words[index]
            index += 1
        elif key == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values = [layout.micron(v) for v in words[index:index + 8] if v not in "()"]
            if len(values) != 4:
                raise Unreadable(f"line {line}: pin {name}: unreadable shape")
            ports[-1][0].append((layer, tuple(values)))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTS:
                raise Unreadable(f"line {line}: pin {name}: unreadable placement")
            ports[-1][1] = (layout.micron(words[index + 1]), layout.micron(words[index + 2]), words[index + 4])
            index += 5
        else:
            raise Unreadable(f"line {line}: pin {name}: {key} is not read by this check")
    if special or use in ("POWER", "GROUND"):
        return
    for shapes, placement in ports:
        if shapes and placement is None:
            raise Unreadable(f"line {line}: pin {name} has a shape but no placement")
        for layer, box in shapes:
            layout.pin_shapes.append((net, name, layer, place_box(box, placement[2], placement[0], placement[1])))


def read_def(path, layout):
    layout.pin_shapes = []
    section = None
    seen = set()
    for line, words in statements(path):
        head = words[0]
        if section is not None:
            if head == "END":
                if words[1:] != [section]:
                    raise Unreadable(f"line {line}: {' '.join(words)} inside {section}")
                if section == "SPECIALNETS":
                    layout.close_ring()
                section = None
                continue
            if section in SKIPPED_SECTIONS:
                continue
            if head != "-":
                raise Unreadable(f"line {line}: unexpected {head} in {section}")
            if section == "VIAS":
                read_via(layout, words, line)
            elif section == "NONDEFAULTRULES":
                read_rule(layout, words, line)
            elif section == "PINS":
                read_pin(layout, words, line)
            elif section == "SPECIALNETS":
                read_net(layout, words, line, special=True)
            elif section == "NETS":
                if layout.strips is None:
                    raise Unreadable(f"line {line}: NETS before SPECIALNETS")
                read_net(layout, words, line, special=False)
            continue
        if head == "UNITS":
            layout.units = float(words[3])
        elif head == "DIEAREA":
            values = [layout.micron(v) for v in words[1:] if v not in "()"]
            if len(values) != 4:
                raise Unreadable(f"line {line}: the die is not a rectangle")
            layout.die = (min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3]))
        elif head in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS") or head in SKIPPED_SECTIONS:
            section = head
            seen.add(head)
        elif head == "END" and words[1:] == ["DESIGN"]:
            seen.add("END DESIGN")
        elif head not in SKIPPED_STATEMENTS:
            raise Unreadable(f"line {line}: {head} is not read by this check")
    for needed in ("PINS", "SPECIALNETS", "NETS", "END DESIGN"):
        if needed not in seen:
            raise Unreadable(f"no {needed} in the DEF")
    if layout.die is None:
        raise Unreadable("no DIEAREA in the DEF")
    if layout.signal_shapes == 0:
        raise Unreadable("no routed signal wire in the DEF")


parser = argparse.ArgumentParser(description="Fail where a signal wire or via lies between the core ring and the die edge.")
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for layer widths and vias")
args = parser.parse_args()

try:
    layout = Layout(read_lef(args.lef))
    read_def(args.def_file, layout)
except (Unreadable, OSError, IndexError, ValueError, KeyError) as error:
    print(f"EDGE WIRES FAIL: cannot check {args.def_file}: {error or type(error).__name__}")
    sys.exit(1)

die, ring = layout.die, layout.ring
print(f"die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}), "
      f"ring outer edge ({ring[0]:.3f}, {ring[1]:.3f}) to ({ring[2]:.3f}, {ring[3]:.3f})")
print("strip depth west {:.3f}, east {:.3f}, south {:.3f}, north {:.3f} um".format(
    ring[0] - die[0], die[2] - ring[2], ring[1] - die[1], die[3] - ring[3]))
pin_count = sum(len(lanes) for lanes in layout.pins.values())
print(f"{layout.signal_shapes} signal shapes read, {pin_count} pin shapes at the edges, "
      f"{layout.stubs} stub shapes in their lanes")

# OFFENDERS
for net, side, layer, kind, part in sorted(layout.offenders):
    pinned = any(lane_side == side for lane_side, _ in layout.pins[net])
    print(f"FAIL: net {net} {kind} on {layer} in the {side} strip, ({part[0]:.3f}, {part[1]:.3f}) to "
          f"({part[2]:.3f}, {part[3]:.3f}), {'outside its pin lane' if pinned else 'no pin on this side'}")
nets = {offender[0] for offender in layout.offenders}
pinned = {net for net, side, *_ in layout.offenders if any(lane_side == side for lane_side, _ in layout.pins[net])}
print(f"EDGE WIRES {'FAIL' if nets else 'PASS'}: {len(nets)} nets in the strip "
      f"({len(nets - pinned)} with no pin there, {len(pinned)} leaving their pin lane)")
sys.exit(1 if nets else 0)
