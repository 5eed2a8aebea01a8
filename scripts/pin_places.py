#!/usr/bin/env python3
import argparse
import re
import sys

PROC = """proc pin_box {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

"""

parser = argparse.ArgumentParser(description="Write a Tcl file that gives every signal pin the shape that a DEF gives it.")
parser.add_argument("def_file")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not pins:
    sys.exit(f"{args.def_file}: no UNITS or PINS section")
dbu = float(units.group(1))

lines = []
for statement in pins.group(1).split(";"):
    statement = " ".join(statement.split())
    if not statement.startswith("- ") or "+ SPECIAL" in statement:
        continue
    name = statement.split()[1]
    ports = statement.count("+ PORT")
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if ports > 1 or not shape:
        sys.exit(f"{args.def_file}: pin {name} is not one placed shape")
    layer = shape.group(1)
    x0, y0, x1, y1, x, y = (int(value) for value in shape.groups()[1:7])
    if shape.group(8) != "N":
        sys.exit(f"{args.def_file}: pin {name} is turned {shape.group(8)}")
    lines.append(f"pin_box {{{name}}} {layer} {x + x0} {y + y0} {x + x1} {y + y1}")

if not lines:
    sys.exit(f"{args.def_file}: no signal pin")
with open(args.output, "w") as stream:
    stream.write("# Written by scripts/pin_places.py from the production revision's final DEF\n"
                 "# (make pins-production): every signal pin of the 80 MHz grade where\n"
                 "# production has it, shape for shape, in database units. Not to be\n"
                 "# edited by hand.\n")
    stream.write(PROC)
    stream.write("\n".join(sorted(lines)) + "\n")
print(f"{len(lines)} signal pins written to {args.output}")
