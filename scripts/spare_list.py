#!/usr/bin/env python3
"""List a level's spare cells from its DEF: instance, cell, place, group and whether a change has used it."""

import argparse
import csv
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_g(\d+)_tie(lo|hi)$")
TIE_NET = re.compile(r"^spare_g(\d+)_(lo|hi)$")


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
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL spare list: cannot read: {error}")
        return 2

    if args.output:
        with open(args.output, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["instance", "cell", "x_um", "y_um", "group", "used"])
            writer.writerows(rows)
    groups = len({row[4] for row in rows})
    taken = sum(1 for row in rows if row[5] == "yes")
    print(f"spare list: {layout.design}: {len(rows)} spares in {groups} groups, {taken} used"
          + (f", written to {args.output}" if args.output else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
