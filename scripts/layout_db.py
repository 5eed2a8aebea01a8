import re

WORD = re.compile(r'"[^"]*"|[^\s;]+|;')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_LIMIT = 64


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\s*\n|(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;?'
                           r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*?)\s*;|\}|\s+', re.S)


def read_liberty(paths):
    """Returns, for each cell, its flop flag and each pin's direction, function and clock flag."""
    cells = {}
    for path in paths:
        text = open(path).read()
        stack = []
        position = 0
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise Unreadable(f"{path}: line {line} is not Liberty")
            position = match.end()
            if match.group(1):
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cells[name] = {"flop": False, "latch": False, "pins": {}}
                elif group in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                    cell = next(item for kind, item in reversed(stack) if kind == "cell")
                    cells[cell]["pins"].setdefault(name, {})
                elif group in ("ff", "ff_bank") and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["flop"] = True
                elif group in ("latch", "latch_bank") and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["latch"] = True
            elif match.group(0) == "}":
                if not stack:
                    raise Unreadable(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group(5) and len(stack) >= 2 and stack[-1][0] in ("pin", "bus") \
                    and stack[-2][0] in ("cell", "bus"):
                cell = next((item for kind, item in reversed(stack) if kind == "cell"), None)
                if cell is not None and match.group(5) in ("direction", "function", "clock"):
                    value = match.group(6).strip().strip('"')
                    cells[cell]["pins"][stack[-1][1]][match.group(5)] = value
        if stack:
            raise Unreadable(f"{path}: a group has no end")
    return cells


def normal(function):
    return re.sub(r"[\s()]", "", function)


def classify(cell):
    """Returns buffer, inverter, flop, tie or logic, with the input and output pin names."""
    if cell["flop"]:
        return "flop", None, None
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
    functions = [normal(cell["pins"][name].get("function", "")) for name in outputs]
    if not outputs:
        return "diode", None, None
    if all(function in ("0", "1") for function in functions):
        return "tie", None, None
    if cell["latch"] or len(inputs) != 1 or len(outputs) != 1:
        return "logic", None, None
    if functions[0] == inputs[0]:
        return "buffer", inputs[0], outputs[0]
    if functions[0] in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter", inputs[0], outputs[0]
    return "logic", None, None


# LEF
def read_lef(paths):
    """Returns each macro's size and class and each pin's direction and shape box."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = WORD.findall(re.sub(r"#.*", "", line))
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "box": None}
            elif words[0] == "DIRECTION" and pin:
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin:
                values = [float(v) for v in words[1:] if v not in ("MASK", ";")][-4:]
                box = macros[macro]["pins"][pin]["box"]
                merged = tuple(values) if box is None else \
                    (min(box[0], values[0]), min(box[1], values[1]), max(box[2], values[2]), max(box[3], values[3]))
                macros[macro]["pins"][pin]["box"] = merged
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def place_point(x, y, orient, width, height):
    """Moves a point of a master into its placed outline, whose lower left is the origin."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


# DEF
# Wiring after a net's first segment (its NEW lines, most of a routed DEF)
# is dropped unread, since no reader here uses it.
def statements(path):
    pending = []
    start = None
    for number, line in enumerate(open(path), 1):
        if pending and line.lstrip().startswith("NEW "):
            if ";" not in line:
                continue
            line = line[line.index(";"):]
        words = WORD.findall(line) if '"' in line else line.replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] == "END":
            yield number, words
            continue
        if start is None:
            start = number
        while ";" in words:
            cut = words.index(";")
            pending.extend(words[:cut])
            yield start, pending
            pending = []
            words = words[cut + 1:]
            start = number if words else None
        pending.extend(words)
    if pending:
        raise Unreadable(f"statement from line {start} has no end")


def placement(words, line, name):
    """Returns the placement status of a component and, unless unplaced, its point and orientation."""
    for index, word in enumerate(words):
        if words[index - 1] != "+":
            continue
        if word == "UNPLACED":
            return word, None
        if word in ("PLACED", "FIXED", "COVER"):
            if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")" \
                    or words[index + 5] not in ORIENTS:
                raise Unreadable(f"line {line}: {name}: unreadable placement")
            try:
                return word, (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            except ValueError:
                raise Unreadable(f"line {line}: {name}: unreadable placement") from None
    return None, None


def read_def_layout(path, last=None):
    """Returns units, components (master and placement), their placement status, ports, nets and pin places.
    With last, the name of a section, reading stops at the end of that section."""
    units = None
    components = {}
    statuses = {}
    ports = {}
    nets = {}
    pin_places = {}
    section = None
    declared = read = 0
    read_sections = set()
    ended = False
    for line, words in statements(path):
        if section:
            if words[0] == "END":
                if section in ("COMPONENTS", "PINS", "NETS") and read != declared:
                    raise Unreadable(f"{section} declares {declared} statements and holds {read}")
                read_sections.add(section)
                if section == last:
                    break
                section = None
                continue
            if section in ("COMPONENTS", "PINS", "NETS"):
                if words[0] != "-" or len(words) < (3 if section == "COMPONENTS" else 2):
                    raise Unreadable(f"line {line}: unreadable statement in {section}")
                read += 1
            if section == "COMPONENTS":
                name, master = plain(words[1]), words[2]
                status, place = placement(words, line, f"component {name}")
                if place:
                    place = (place[0] / units, place[1] / units, place[2])
                components[name] = (master, place)
                statuses[name] = status
            elif section == "PINS":
                name = plain(words[1])
                ports[name] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+" and words[index + 1] == "(":
                        pin_places[name] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            elif section == "NETS":
                connections = []
                index = 2
                while index < len(words) and words[index] == "(":
                    shape = words[index + 3:index + 6]
                    end = index + 3 if shape[:1] == [")"] else index + 5 if shape == ["+", "SYNTHESIZED", ")"] else None
                    if end is None:
                        raise Unreadable(f"line {line}: net {plain(words[1])}: unreadable connection")
                    connections.append((plain(words[index + 1]), plain(words[index + 2])))
                    index = end + 1
                if index < len(words) and words[index] != "+":
                    raise Unreadable(f"line {line}: net {plain(words[1])}: unreadable connection")
                nets[plain(words[1])] = connections
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            if units is None:
                raise Unreadable(f"line {line}: {words[0]} before UNITS")
            if len(words) < 2 or not words[1].isdigit():
                raise Unreadable(f"line {line}: {words[0]} has no count")
            section = words[0]
            declared = int(words[1])
            read = 0
        elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "PROPERTYDEFINITIONS",
                          "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"):
            section = words[0]
        elif words == ["END", "DESIGN"]:
            ended = True
    if last and last not in read_sections:
        raise Unreadable(f"no {last} in the DEF")
    if not last and (not components or not nets or not ended):
        raise Unreadable("no COMPONENTS, NETS or END DESIGN in the DEF")
    return units, components, statuses, ports, nets, pin_places


def read_def(path):
    _, components, _, ports, nets, pin_places = read_def_layout(path)
    return components, ports, nets, pin_places


# TRACING
class Design:
    def __init__(self, components, ports, nets, pin_places, macros, cells):
        self.components = components
        self.ports = ports
        self.pin_places = pin_places
        self.nets = nets
        self.macros = macros
        self.cells = cells
        self.net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        master = self.components[instance][0]
        if master not in self.macros or pin not in self.macros[master]["pins"]:
            raise Unreadable(f"no LEF pin {master}/{pin} (instance {instance})")
        return self.macros[master]["pins"][pin]["direction"]

    def kind(self, instance):
        master = self.components[instance][0]
        if master not in self.cells:
            raise Unreadable(f"no Liberty cell {master} (instance {instance})")
        return classify(self.cells[master])

    # Inputs are traced back through buffers and inverters (the wrapper's
    # chip selects are inverted enables), read data forward through both,
    # since repair buffers long nets with inverter pairs. Antenna diodes are
    # passed over. A path that meets other logic, a port or no driver fails.
    def back(self, instance, pin):
        """Returns (end, instance, cells passed) for an input pin."""
        passed = []
        for _ in range(PATH_LIMIT):
            net = self.net_of.get((instance, pin))
            if net is None:
                return "unconnected", None, passed
            drivers = [c for c in self.nets[net] if c != (instance, pin) and self.direction(*c) == "OUTPUT"]
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}", None, passed
            instance, output = drivers[0]
            if instance == "PIN":
                return f"port {output}", None, passed
            kind, input_pin, _ = self.kind(instance)
            if kind in ("flop", "tie"):
                return kind, instance, passed
            if kind == "logic":
                return f"logic {self.components[instance][0]}", instance, passed
            passed.append(instance)
            pin = input_pin
        return "path too long", None, passed

    def forward(self, instance, pin):
        """Returns (end, instance, cells passed) for every load behind an output pin."""
        ends = []
        pending = [(instance, pin, [])]
        while pending:
            instance, pin, passed = pending.pop()
            if len(passed) > PATH_LIMIT:
                return [("path too long", None, passed)]
            net = self.net_of.get((instance, pin))
            if net is None:
                continue
            for load in self.nets[net]:
                if load == (instance, pin) or self.direction(*load) != "INPUT":
                    continue
                if load[0] == "PIN":
                    ends.append((f"port {load[1]}", None, passed))
                    continue
                kind, _, output = self.kind(load[0])
                if kind == "diode":
                    continue
                if kind in ("buffer", "inverter"):
                    pending.append((load[0], output, passed + [load[0]]))
                elif kind == "flop":
                    ends.append(("flop", load[0], passed))
                else:
                    ends.append((f"logic {self.components[load[0]][0]}", load[0], passed))
        return ends

    # Distances are Manhattan, from the centre of the pin shape to the centre
    # of the flop's placed outline.
    def centre(self, instance):
        master, placement = self.components[instance]
        if placement is None:
            raise Unreadable(f"instance {instance} is not placed")
        width, height = self.macros[master]["size"]
        x, y, orient = placement
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def pin_centre(self, instance, pin):
        master, (x, y, orient) = self.components[instance]
        width, height = self.macros[master]["size"]
        box = self.macros[master]["pins"][pin]["box"]
        if box is None:
            raise Unreadable(f"{master}/{pin} has no shape")
        px, py = place_point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, orient, width, height)
        return x + px, y + py
