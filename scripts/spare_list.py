#!/usr/bin/env python3
"""List a level's spare cells from its DEF: instance, cell, place, group and whether a change has used it, and for
every spare flop the nearest leaf net of each clock gate and ungated clock."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_g(\d+)_tie(lo|hi)$")
TIE_NET = re.compile(r"^spare_g(\d+)_(lo|hi)$")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV)")


class Unreadable(Exception):
    pass


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.pins_of = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their places, and the connections of every net, from a DEF."""
    layout = Layout()
    section = None
    declared = {}
    ended = set()
    tokens = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif words[0] == "UNITS" and len(words) > 3:
                    layout.dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                    tokens = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if tokens:
                    raise Unreadable(f"{path}:{number}: unfinished statement in {section}")
                ended.add(section)
                section = None
                continue
            for word in words:
                if word == ";":
                    statement(layout, section, tokens, path, number)
                    tokens = []
                else:
                    tokens.append(word)
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if name not in ended:
            raise Unreadable(f"{path}: the {name} section has no end, the file is cut short")
    if layout.design is None or layout.dbu is None:
        raise Unreadable(f"{path}: no DESIGN or UNITS statement")
    if len(layout.components) != declared["COMPONENTS"]:
        raise Unreadable(f"{path}: {len(layout.components)} components read, {declared['COMPONENTS']} declared")
    if len(layout.nets) != declared["NETS"]:
        raise Unreadable(f"{path}: {len(layout.nets)} nets read, {declared['NETS']} declared")
    return layout


def statement(layout, section, tokens, path, number):
    if not tokens or tokens[0] != "-" or len(tokens) < 2:
        raise Unreadable(f"{path}:{number}: cannot read {' '.join(tokens[:6])!r} in {section}")
    name = unescape(tokens[1])
    if section == "COMPONENTS":
        if len(tokens) < 3:
            raise Unreadable(f"{path}:{number}: component {name} has no cell")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index + 4 < len(tokens) and tokens[index + 1] == "(":
                place = (int(tokens[index + 2]), int(tokens[index + 3]))
        if name in layout.components:
            raise Unreadable(f"{path}:{number}: component {name} appears twice")
        layout.components[name] = (tokens[2], place)
        return
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unreadable(f"{path}:{number}: net {name}: cannot read its connections")
        instance, pin = unescape(tokens[index + 1]), tokens[index + 2]
        pins.append((instance, pin))
        layout.pins_of.setdefault((instance, pin), []).append(name)
        index += 4
    layout.nets[name] = pins


def read_lef_directions(paths):
    """Direction of every pin of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not directions:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return directions


def read_lef_sizes(paths):
    """Width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def centre(layout, sizes, instance):
    master, place = layout.components[instance]
    if place is None or master not in sizes:
        raise Unreadable(f"{instance} is not placed or has no LEF view")
    width, height = sizes[master]
    return (place[0] / layout.dbu + width / 2, place[1] / layout.dbu + height / 2)


def driver(layout, directions, net):
    """The output pin or top-level input that drives a net, or None."""
    for instance, pin in layout.nets[net]:
        if instance == "PIN":
            return instance, pin
        master = layout.components.get(instance, (None,))[0]
        if directions.get(master, {}).get(pin) == "OUTPUT":
            return instance, pin
    return None


def clock_leaves(layout, directions, sizes):
    """Leaf nets, those driven by a buffer, an inverter or a clock gate and loading register clock pins, grouped by
    the clock gate or clock input found through the buffers and inverters before them."""
    leaves = defaultdict(list)
    for net, pins in layout.nets.items():
        sinks = [instance for instance, pin in pins if pin == "CLK" and not instance.startswith("spare_")
                 and instance in layout.components and REGISTER.match(layout.components[instance][0])]
        source = driver(layout, directions, net) if sinks else None
        if source is None or source[0] == "PIN":
            continue
        root = source
        seen = set()
        while root[0] != "PIN" and CLOCK_BUFFER.match(layout.components[root[0]][0]) and root[0] not in seen:
            seen.add(root[0])
            master = layout.components[root[0]][0]
            inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
            nets = layout.pins_of.get((root[0], inputs[0]), []) if len(inputs) == 1 else []
            before = driver(layout, directions, nets[0]) if nets else None
            if before is None:
                break
            root = before
        if source != root or not CLOCK_BUFFER.match(layout.components[source[0]][0]):
            name = root[1] if root[0] == "PIN" else root[0]
            points = [centre(layout, sizes, instance) for instance in sinks + [source[0]]]
            leaves[name].append((net, numpy.array(points)))
    return leaves


def nearest_leaves(layout, sizes, flops, leaves):
    """(flop, clock, leaf net, distance in um) for every spare flop and clock, by Manhattan distance to the nearest
    cell on the leaf."""
    rows = []
    for flop in flops:
        x, y = centre(layout, sizes, flop)
        for clock in sorted(leaves):
            best = min(((numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)).min(), net)
                       for net, points in leaves[clock])
            rows.append([flop, clock, best[1], f"{best[0]:.1f}"])
    return rows


def spares(layout):
    """(instance, group, kind, index) of every spare gate and flop, in group order."""
    found = []
    for name in layout.components:
        match = SPARE.match(name)
        if match and not TIE.match(name):
            found.append((name, int(match.group(1)), match.group(2), int(match.group(3))))
    return sorted(found, key=lambda item: (item[1], item[2], item[3]))


def used(layout, directions, instance):
    """True when an output pin of the instance is on a net with a load."""
    master = layout.components[instance][0]
    if master not in directions:
        raise Unreadable(f"no LEF view of {master} (instance {instance})")
    for pin, direction in directions[master].items():
        if direction != "OUTPUT":
            continue
        for net in layout.pins_of.get((instance, pin), []):
            if any(other != (instance, pin) for other in layout.nets[net]):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a level's placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells")
    parser.add_argument("--output", help="CSV file of the list")
    parser.add_argument("--leaves", help="CSV file of every spare flop's nearest leaf net of each clock")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        layout = read_def(args.def_file)
        found = spares(layout)
        if not found:
            print(f"FAIL spare list: {args.def_file} ({layout.design}) has no spare cells")
            return 1
        rows = []
        for instance, group, kind, index in found:
            master, place = layout.components[instance]
            if place is None:
                raise Unreadable(f"spare {instance} is not placed")
            rows.append([instance, master, f"{place[0] / layout.dbu:.3f}", f"{place[1] / layout.dbu:.3f}", group,
                         "yes" if used(layout, directions, instance) else "no"])
        leaf_rows = []
        if args.leaves:
            sizes = read_lef_sizes(args.lef)
            flops = [instance for instance, group, kind, index in found if kind == "dff"]
            leaves = clock_leaves(layout, directions, sizes)
            if not leaves:
                raise Unreadable(f"{args.def_file} has no leaf net of a clock")
            leaf_rows = nearest_leaves(layout, sizes, flops, leaves)
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL spare list: cannot read: {error}")
        return 2

    if args.output:
        with open(args.output, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["instance", "cell", "x_um", "y_um", "group", "used"])
            writer.writerows(rows)
    if args.leaves:
        with open(args.leaves, "w", newline="") as out:
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["flop", "clock", "leaf_net", "distance_um"])
            writer.writerows(leaf_rows)
        clocks = len({row[1] for row in leaf_rows})
        farthest = max((float(row[3]) for row in leaf_rows), default=0.0)
        print(f"spare list: {layout.design}: the nearest leaf of each of {clocks} clock gates and ungated clocks for "
              f"every spare flop, the farthest {farthest:.1f} um away, written to {args.leaves}")
    groups = len({row[4] for row in rows})
    taken = sum(1 for row in rows if row[5] == "yes")
    print(f"spare list: {layout.design}: {len(rows)} spares in {groups} groups, {taken} used"
          + (f", written to {args.output}" if args.output else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
