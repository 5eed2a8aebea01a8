#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

from layout_db import Design, Unreadable, read_def_layout, read_lef

# Master and cells of each kind in a cluster, for the full cluster and for
# the small one that stands where the logic is crowded. The tie cell drives
# the cluster's low net and is not one of the logic kinds that make it
# complete.
PLANS = {
    "full": {
        "inv": ("sky130_fd_sc_hd__inv_2", 2),
        "nand2": ("sky130_fd_sc_hd__nand2_2", 2),
        "nor2": ("sky130_fd_sc_hd__nor2_2", 2),
        "aoi": ("sky130_fd_sc_hd__a22oi_2", 1),
        "oai": ("sky130_fd_sc_hd__o21ai_2", 1),
        "mux": ("sky130_fd_sc_hd__mux2_2", 1),
        "xor": ("sky130_fd_sc_hd__xor2_2", 1),
        "buf": ("sky130_fd_sc_hd__buf_4", 1),
        "dff": ("sky130_fd_sc_hd__sdfrtp_1", 1),
        "tie": ("sky130_fd_sc_hd__conb_1", 1),
    },
    "small": {
        "inv": ("sky130_fd_sc_hd__inv_1", 1),
        "nand2": ("sky130_fd_sc_hd__nand2_1", 1),
        "nor2": ("sky130_fd_sc_hd__nor2_1", 1),
        "aoi": ("sky130_fd_sc_hd__a22oi_1", 1),
        "oai": ("sky130_fd_sc_hd__o21ai_1", 1),
        "mux": ("sky130_fd_sc_hd__mux2_1", 1),
        "xor": ("sky130_fd_sc_hd__xor2_1", 1),
        "buf": ("sky130_fd_sc_hd__buf_4", 1),
        "dff": ("sky130_fd_sc_hd__sdfrtp_1", 1),
        "tie": ("sky130_fd_sc_hd__conb_1", 1),
    },
}
KINDS = {kind: {plan[kind][0] for plan in PLANS.values()} for kind in PLANS["full"]}
TIE = "tie"
TIE_PIN = "LO"
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
SHOWN_FAULTS = 40
SIGNS = numpy.array([(1, 1), (1, -1), (-1, 1), (-1, -1)], dtype=float)


def low_net(cluster):
    return f"spare_{cluster}_low"


def spare_names(components):
    return {name for name in components if name.startswith("spare_")}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def where(point):
    return f"({point[0]:.2f}, {point[1]:.2f})"


def area(macros, components, names):
    return sum(macros[components[name][0]]["size"][0] * macros[components[name][0]]["size"][1] for name in names)


def lacking(members):
    """What a cluster's logic kinds miss against the plan that it comes nearest, from its cells by (kind, j)."""
    best = None
    for plan in PLANS.values():
        notes = []
        for kind, (master, count) in plan.items():
            if kind == TIE:
                continue
            for j in range(count):
                cell = members.get((kind, j))
                if cell is None:
                    notes.append(f"no {kind}_{j}")
                elif cell[0] != master:
                    notes.append(f"{kind}_{j} is not {master}")
                elif cell[1] is None:
                    notes.append(f"{kind}_{j} is not placed")
            notes.extend(f"extra {kind}_{j}" for other, j in sorted(members) if other == kind and j >= count)
        if best is None or len(notes) < len(best):
            best = notes
    return best


parser = argparse.ArgumentParser(description=(
    "Check the spare cells of a routed DEF. Spares are found by name (spare_<cluster>_<kind>_<j>) and grouped "
    "by cluster. A cluster is complete when it holds each logic kind of the full or the small plan in that plan's count and "
    "master. Every other standard cell is measured to its nearest complete cluster, where the distance to a "
    "cluster is the largest Manhattan distance from the cell's centre to the centre of any spare in it. Taps, "
    "fill, decap cells and macros are not measured and are left out of the standard-cell area that the spare "
    "area is compared with. The check fails when a cell lies farther than --limit from every complete "
    "cluster, when a spare is not FIXED or not of its kind's master, when a spare input is not on its "
    "cluster's net spare_<cluster>_low or a spare output is connected, and when a low net has any driver but "
    "the LO pin of its cluster's tie cell. With --start it also fails when a spare of START is missing, "
    "moved, turned or of another master, or when a spare is not in START. With --change, for a metal revision, "
    "the spares that the change file names are used: they may be rewired (a tie cell's HI output may drive a "
    "net), must differ from a free spare, and count no more for reach; every other spare must be free. A "
    "cluster is then complete when each logic kind has a free cell in it, and the distance to it is taken "
    "over its free cells."))
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
parser.add_argument("--start", help="earlier DEF of the same layout, whose spares must stand unchanged")
parser.add_argument("--limit", type=float, default=200.0, help="largest distance in um to a complete cluster")
parser.add_argument("--map", help="also write the clusters as a reStructuredText table to this file")
parser.add_argument("--change", help="change file of a metal revision, whose spares are used")
parser.add_argument("--plan-limit", type=float, default=200.0,
                    help="the plan's reach in um, against which cells are also counted (reported only)")
args = parser.parse_args()

# SPARES THAT A CHANGE FILE NAMES
# A change file holds one operation a line ("disconnect INSTANCE PIN",
# "connect INSTANCE PIN NET" or "reroute NET"), and a hash starts a comment.
used = set()
if args.change:
    try:
        for number, line in enumerate(open(args.change), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            sizes = {"connect": 4, "disconnect": 3, "reroute": 2}
            if words[0] not in sizes or len(words) != sizes[words[0]]:
                print(f"FAIL: cannot check {args.def_file}: {args.change} line {number} is not read: {line.strip()}")
                print("SPARE COVER FAIL: input unreadable")
                sys.exit(1)
            if words[0] != "reroute" and SPARE.fullmatch(words[1]):
                used.add(words[1])
    except OSError as error:
        print(f"FAIL: cannot check {args.def_file}: {error}")
        print("SPARE COVER FAIL: input unreadable")
        sys.exit(1)
    if not used:
        print(f"FAIL: cannot check {args.def_file}: {args.change} names no spare")
        print("SPARE COVER FAIL: input unreadable")
        sys.exit(1)

try:
    macros = read_lef(args.lef)
    _, components, statuses, ports, nets, pin_places = read_def_layout(args.def_file)
    design = Design(components, ports, nets, pin_places, macros, {})
    unknown = sorted({master for master, _ in components.values() if master not in macros})
    if unknown:
        raise Unreadable(f"no LEF macro {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
    faults = []

    # SPARES BY CLUSTER
    named = spare_names(components)
    if not named:
        raise Unreadable(f"no spare cell (spare_<cluster>_<kind>_<j>) in {args.def_file}")
    clusters = collections.defaultdict(dict)
    spares = {}
    for name in sorted(named):
        match = SPARE.fullmatch(name)
        if not match or match.group(2) not in KINDS:
            faults.append(f"{name} is named as a spare but is of no kind of the plan")
            continue
        cluster, kind, j = int(match.group(1)), match.group(2), int(match.group(3))
        clusters[cluster][(kind, j)] = (components[name][0], components[name][1], name)
        spares[name] = (cluster, kind)

    # SPARE CELLS
    pins_of = collections.defaultdict(set)
    for instance, pin in design.net_of:
        if instance in spares:
            pins_of[instance].add(pin)
    for name in sorted(used - set(spares)):
        faults.append(f"{name} is named in {args.change} but is no spare of {args.def_file}")
    for name, (cluster, kind) in sorted(spares.items()):
        master = components[name][0]
        if name in used:
            if statuses[name] != "FIXED":
                faults.append(f"{name} is {statuses[name] or 'UNPLACED'}, not FIXED")
            if master not in KINDS[kind]:
                faults.append(f"{name} is {master}, not {' or '.join(sorted(KINDS[kind]))}")
            views = macros[master]["pins"]
            free = all(design.net_of.get((name, pin)) == low_net(cluster) if view["direction"] == "INPUT"
                       else design.net_of.get((name, pin)) == (low_net(cluster) if kind == TIE and pin == TIE_PIN
                                                               else None)
                       for pin, view in views.items() if view["direction"] in ("INPUT", "OUTPUT"))
            if free:
                faults.append(f"{name} is named in {args.change} but is still tied as a free spare")
            continue
        if statuses[name] != "FIXED":
            faults.append(f"{name} is {statuses[name] or 'UNPLACED'}, not FIXED")
        if master not in KINDS[kind]:
            faults.append(f"{name} is {master}, not {' or '.join(sorted(KINDS[kind]))}")
        views = macros[master]["pins"]
        for pin in sorted(pins_of[name] - set(views)):
            faults.append(f"{name}/{pin} is connected but {master} has no such pin")
        for pin, view in sorted(views.items()):
            net = design.net_of.get((name, pin))
            if view["direction"] == "INPUT" and net != low_net(cluster):
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not {low_net(cluster)}")
            elif view["direction"] == "OUTPUT" and kind == TIE and pin == TIE_PIN:
                if net != low_net(cluster):
                    faults.append(f"{name}/{pin} drives {net or 'no net'}, not {low_net(cluster)}")
            elif view["direction"] == "OUTPUT" and net is not None:
                faults.append(f"{name}/{pin} is on net {net}, but the outputs of a spare stay open")

    # LOW NETS
    for cluster, members in sorted(clusters.items()):
        net = low_net(cluster)
        if net not in nets:
            faults.append(f"cluster {cluster} has no net {net}")
            continue
        drivers = [c for c in nets[net] if design.direction(*c) in ("OUTPUT", "INOUT")]
        ties = {cell[2] for (kind, _), cell in members.items() if kind == TIE}
        if len(drivers) != 1 or drivers[0][0] not in ties or drivers[0][1] != TIE_PIN:
            named_drivers = " and ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
            faults.append(f"{net} is driven by {named_drivers}, not by its cluster's tie cell (LO) alone")

    # COMPLETE CLUSTERS
    complete = []
    for cluster, members in sorted(clusters.items()):
        notes = lacking(members)
        if notes:
            print(f"cluster {cluster} is incomplete: {', '.join(notes)}")
            continue
        taken = sorted(cell[2] for cell in members.values() if cell[2] in used)
        if taken:
            free_kinds = {kind for (kind, _), cell in members.items() if cell[2] not in used}
            short = sorted(kind for kind in KINDS if kind != TIE and kind not in free_kinds)
            print(f"cluster {cluster} uses {', '.join(taken)}" +
                  (f"; no free {', '.join(short)}" if short else "; a free cell of every kind remains"))
            if short:
                continue
        complete.append(cluster)

    # CELLS MEASURED
    left_out = collections.Counter()
    measured = []
    for name, (master, _) in components.items():
        if name in named:
            continue
        cell_class = macros[master]["class"]
        if cell_class is None:
            raise Unreadable(f"LEF macro {master} has no CLASS")
        if cell_class == "BLOCK":
            left_out["macros"] += 1
        elif cell_class == "CORE WELLTAP" or cell_class.startswith("ENDCAP"):
            left_out["taps"] += 1
        elif cell_class == "CORE SPACER":
            left_out["fill"] += 1
        elif cell_class.startswith("CORE") and "decap" in master:
            left_out["decap"] += 1
        elif cell_class.startswith("CORE"):
            measured.append(name)
        else:
            raise Unreadable(f"LEF class {cell_class} of {master} is not handled")
    if not measured:
        raise Unreadable(f"no standard cell to measure in {args.def_file}")

    # AREA
    spare_area = area(macros, components, spares)
    cell_area = area(macros, components, measured)

    # DISTANCE TO THE NEAREST COMPLETE CLUSTER
    # The largest Manhattan distance from a point to a set of points is the
    # largest, over the four diagonal directions, of the point's projection
    # less the set's smallest projection, so each cluster is kept as four
    # numbers.
    worst = None
    if complete:
        least = numpy.array([[min(SIGNS[s] @ design.centre(cell[2]) for cell in clusters[c].values()
                                  if cell[1] is not None and cell[2] not in used) for s in range(4)]
                             for c in complete])
        points = numpy.array([design.centre(name) for name in measured])
        projections = points @ SIGNS.T
        distance = numpy.empty(len(measured))
        closest = numpy.empty(len(measured), dtype=int)
        for first in range(0, len(measured), 4096):
            block = projections[first:first + 4096]
            reach = (block[:, None, :] - least[None, :, :]).max(axis=2)
            closest[first:first + 4096] = reach.argmin(axis=1)
            distance[first:first + 4096] = reach.min(axis=1)
        index = int(distance.argmax())
        worst = (distance[index], measured[index], points[index], complete[closest[index]])
        over = int((distance > args.limit).sum())
        if over:
            faults.append(f"{plural(over, 'cell')} over {args.limit:g} um from every complete cluster, the worst "
                          f"{worst[1]} at {where(worst[2])}, {worst[0]:.1f} um")
    else:
        faults.append("no cluster is complete, so no cell has a spare of every kind nearby")

    # SPARES SINCE START
    if args.start:
        _, start_components, _, _, _, _ = read_def_layout(args.start, last="COMPONENTS")
        start_named = spare_names(start_components)
        if not start_named:
            raise Unreadable(f"no spare cell in {args.start}")
        for name in sorted(start_named):
            master, place = start_components[name]
            if name not in named:
                faults.append(f"{name} of {args.start} is missing")
                continue
            now_master, now_place = components[name]
            if now_master != master:
                faults.append(f"{name} was {master} and is {now_master}")
            if (place is None) != (now_place is None):
                faults.append(f"{name} was {where(place) if place else 'not placed'} and is "
                              f"{where(now_place) if now_place else 'not placed'}")
            elif place:
                if abs(place[0] - now_place[0]) > 0.0005 or abs(place[1] - now_place[1]) > 0.0005:
                    faults.append(f"{name} moved from {where(place)} to {where(now_place)}")
                if place[2] != now_place[2]:
                    faults.append(f"{name} turned from {place[2]} to {now_place[2]}")
        for name in sorted(named - start_named):
            faults.append(f"{name} is not in {args.start}")
except (Unreadable, OSError, ValueError, KeyError, IndexError, TypeError) as error:
    reason = error if isinstance(error, (Unreadable, OSError)) else f"{type(error).__name__} {error}"
    print(f"FAIL: cannot check {args.def_file}: {reason}")
    print("SPARE COVER FAIL: input unreadable")
    sys.exit(1)

# REPORT
print(f"clusters: {len(clusters)}, complete: {len(complete)}")
print(f"spare cells: {len(spares)}, {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of the "
      f"{cell_area:.1f} um2 of the {len(measured)} other standard cells")
print("left out of the area and the distances: "
      + ", ".join(f"{left_out[group]} {group}" for group in ("taps", "fill", "decap", "macros")))
if used:
    print(f"spares used by {args.change}: {len(used)} of {len(spares)}, in clusters "
          f"{', '.join(str(c) for c in sorted({spares[n][0] for n in used if n in spares}))}; free: "
          f"{len(spares) - len(used & set(spares))}")
if worst:
    if used:
        print(f"cells over the plan's {args.plan_limit:g} um from every complete cluster of free spares: "
              f"{int((distance > args.plan_limit).sum())}")
    print(f"distance to the nearest complete cluster: median {numpy.median(distance):.1f} um, worst "
          f"{worst[0]:.1f} um (limit {args.limit:g}) at {worst[1]} ({components[worst[1]][0]}) centred at "
          f"{where(worst[2])}, nearest cluster {worst[3]}")
if args.start:
    print(f"spares against {args.start}: {len(start_named)} there, {len(named)} here")
for fault in faults[:SHOWN_FAULTS]:
    print(f"FAIL: {fault}")
if len(faults) > SHOWN_FAULTS:
    print(f"FAIL: {len(faults) - SHOWN_FAULTS} more faults")

# SPARE MAP
# The clusters, and with --change the spares that the metal revision uses.
# The base and production revisions use none: make check-route and make
# check-eco fail on any spare that is not free.
if args.map:
    with open(args.map, "w") as table:
        columns = ["Cluster", "Plan", "Centre x", "Centre y", "Cells"]
        if args.change:
            columns += ["Base and production", "Metal revision"]
        table.write(f".. Written by make spare-map (scripts/spare_cover.py --map) from {args.def_file}"
                    + (f" and {args.change}" if args.change else "") + ".\n\n"
                    f".. list-table:: Spare clusters{' and their use in each revision' if args.change else ' of the base layout'}"
                    " (um from the die origin)\n   :header-rows: 1\n\n")
        table.write("".join(("   * - " if i == 0 else "     - ") + column + "\n" for i, column in enumerate(columns)))
        for cluster, members in sorted(clusters.items()):
            centres = [design.centre(cell[2]) for cell in members.values() if cell[1] is not None]
            plan = "full" if members.get(("inv", 0), ("",))[0] == PLANS["full"]["inv"][0] else "small"
            x = sum(point[0] for point in centres) / len(centres)
            y = sum(point[1] for point in centres) / len(centres)
            cells = [f"{x:.1f}", f"{y:.1f}", str(len(members))]
            table.write(f"   * - {cluster}\n     - {plan}\n" + "".join(f"     - {cell}\n" for cell in cells))
            if args.change:
                taken = sorted(cell[2] for cell in members.values() if cell[2] in used)
                table.write("     - all free\n     - "
                            + (f"used: {', '.join(name.split('_', 2)[2] for name in taken)}; the rest free"
                               if taken else "all free") + "\n")

verdict = "FAIL" if faults else "PASS"
print(f"SPARE COVER {verdict}: {plural(len(faults), 'fault')}, {len(complete)} of {len(clusters)} clusters complete")
sys.exit(1 if faults else 0)
