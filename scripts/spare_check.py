#!/usr/bin/env python3
"""Check a level's spare cells in its DEF: every group whole, in its cells and thresholds, inputs on the group's tie
nets, outputs open, the tie nets holding their group's spares alone, and every cell and control register within its
reach of an ordinary group's AND3 and AO21, and the bill of a field change within reach of every listed field."""

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

import numpy

from spare_list import SPARE, TIE, TIE_NET, Unreadable, read_def, read_lef_directions, read_lef_sizes, used


# Tie cells never switch, and the layout step makes them RVT.
TIE_CELLS = {"lo": ("TIELOx1_ASAP7_75t_R", "L"), "hi": ("TIEHIx1_ASAP7_75t_R", "H")}


def read_group(path):
    """(kind, cell, count, tie) of each line of the group file, the cell with its threshold."""
    contents = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[3].isdigit() or fields[4] not in ("lo", "hi"):
                raise Unreadable(f"{path}:{number}: cannot read {line!r}")
            contents.append((fields[0], f"{fields[1]}_ASAP7_75t_{fields[2]}", int(fields[3]), fields[4]))
    if not contents:
        raise Unreadable(f"{path}: no spare kinds")
    return contents


SETTINGS = ("SPARE_REACH", "SPARE_CONTROL_REACH", "SPARE_CONTROL", "SPARE_CONTROL_EXCEPT", "SPARE_FIELDS",
            "SPARE_FIELD_BITS")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")


def read_settings(path):
    """The SPARE_* settings that the reach depends on, from a level's layout configuration."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(SPARE_[A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if match and match.group(1) in SETTINGS:
            if "$" in match.group(2):
                raise Unreadable(f"{path}: {match.group(1)} is not a plain value")
            settings[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    try:
        reach = float(settings["SPARE_REACH"])
        control_reach = float(settings["SPARE_CONTROL_REACH"])
        bits = int(settings["SPARE_FIELD_BITS"])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if bits < 1:
        raise Unreadable(f"{path}: SPARE_FIELD_BITS is {bits}")
    return (reach, control_reach, settings["SPARE_CONTROL"].split(), settings["SPARE_CONTROL_EXCEPT"].split(),
            [field.split("|") for field in settings["SPARE_FIELDS"].split()], bits)


def read_bill(words, kinds):
    """The gates of a field change by kind, from words such as and2=31."""
    bill = {}
    for word in words:
        kind, _, count = word.partition("=")
        if not count.isdigit() or kind not in kinds:
            raise Unreadable(f"cannot read the bill's {word!r} (a kind of the group files and a count)")
        bill[kind] = int(count)
    return bill


def expected_members(contents):
    expected = {}
    for kind, cell, count, tie in contents:
        for index in range(count):
            expected[(kind, index)] = (cell, tie)
    return expected


def matched(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns)


def field_registers(layout, fields):
    """The registers of each listed field, spares apart."""
    registers = [name for name, (master, _) in layout.components.items()
                 if REGISTER.match(master) and not name.startswith("spare_")]
    return [[name for name in registers if matched(name, patterns)] for patterns in fields]


def check(layout, directions, kinds, field_groups):
    """Every group against its group file. The flow numbers the ordinary groups first and the field groups after
    them, one for every SPARE_FIELD_BITS registers of a field, so a group's number tells its kind."""
    misses = []

    groups = defaultdict(dict)
    for name, (master, place) in layout.components.items():
        tie = TIE.match(name)
        spare = SPARE.match(name)
        if tie:
            groups[int(tie.group(1))][("tie", tie.group(2))] = name
        elif spare:
            groups[int(spare.group(1))][(spare.group(2), int(spare.group(3)))] = name
        elif name.startswith("spare_"):
            misses.append(f"{name} is no spare of the group file")
    if not groups:
        raise Unreadable("no spare cells")
    if sorted(groups) != list(range(len(groups))):
        misses.append(f"groups are not numbered 0 to {len(groups) - 1}")

    ordinary = len(groups) - field_groups
    if ordinary < 1:
        raise Unreadable(f"{len(groups)} groups, no room for the ordinary groups before {field_groups} field groups")
    kind_of = {group: "group" if group < ordinary else "field group" for group in groups}
    for group, members in sorted(groups.items()):
        prefix = f"spare_g{group}"
        expected = kinds[kind_of[group]]
        loads = {"lo": set(), "hi": set()}
        for value, (cell, _) in TIE_CELLS.items():
            name = members.get(("tie", value))
            if name is None:
                misses.append(f"{prefix}_tie{value} is missing")
            elif layout.components[name][0] != cell:
                misses.append(f"{name} is {layout.components[name][0]}, not {cell}")
        for key, (master, tie) in expected.items():
            name = members.get(key)
            if name is None:
                misses.append(f"{prefix}_{key[0]}_{key[1]} is missing")
                continue
            actual = layout.components[name][0]
            if actual != master:
                misses.append(f"{name} is {actual}, not {master}")
            if actual not in directions:
                raise Unreadable(f"no LEF view of {actual} (instance {name})")
            for pin, direction in directions[actual].items():
                if pin in ("VDD", "VSS"):
                    continue
                nets = layout.pins_of.get((name, pin), [])
                if direction == "INPUT":
                    if nets != [f"{prefix}_{tie}"]:
                        misses.append(f"{name}/{pin} is on {', '.join(nets) or 'no net'}, not {prefix}_{tie}")
                    loads[tie].add((name, pin))
                elif nets:
                    misses.append(f"{name}/{pin} is an output on {', '.join(nets)}, not open")
        for key, name in members.items():
            if key[0] != "tie" and key not in expected:
                misses.append(f"{name} is no spare of the group file")

        for value, (_, pin) in TIE_CELLS.items():
            net = f"{prefix}_{value}"
            if net not in layout.nets:
                misses.append(f"tie net {net} is missing")
                continue
            held = set(layout.nets[net])
            driver = (f"{prefix}_tie{value}", pin)
            if driver not in held:
                misses.append(f"tie net {net} is not driven by {driver[0]}/{pin}")
            for instance, other in sorted(held - loads[value] - {driver}):
                misses.append(f"tie net {net} also reaches {instance}/{other}")

    for net in layout.nets:
        match = TIE_NET.match(net)
        if match and int(match.group(1)) not in groups:
            misses.append(f"tie net {net} has no group")
    return groups, kind_of, misses


def centres(layout, sizes, names):
    """Centres in um of the named components, which must be placed."""
    points = []
    for name in names:
        master, place = layout.components[name]
        if place is None:
            raise Unreadable(f"{name} is not placed")
        width, height = sizes[master]
        points.append((place[0] / layout.dbu + width / 2, place[1] / layout.dbu + height / 2))
    return numpy.array(points, dtype=float).reshape(-1, 2)


def measure(layout, sizes, directions, groups, kind_of, settings, bill):
    """Misses and figures of the reach: every cell's and control register's least distance, over the ordinary
    groups, to the farther of the group's AND3 and AO21, and the unused spares of every group within reach of each
    field's nearest register against the bill."""
    reach, control_reach, control, control_except, fields, _ = settings
    pairs = sorted(group for group, members in groups.items()
                   if kind_of[group] == "group" and ("and3", 0) in members and ("ao21", 0) in members)
    if not pairs:
        return ["no ordinary group holds an AND3 and an AO21"], []
    and3 = centres(layout, sizes, [groups[group][("and3", 0)] for group in pairs])
    ao21 = centres(layout, sizes, [groups[group][("ao21", 0)] for group in pairs])

    cells = [name for name, (master, _) in layout.components.items()
             if master in sizes and not name.startswith("spare_") and not PHYSICAL.match(master)]
    points = centres(layout, sizes, cells)
    distance = numpy.maximum(numpy.abs(points[:, None, :] - and3[None, :, :]).sum(axis=2),
                             numpy.abs(points[:, None, :] - ao21[None, :, :]).sum(axis=2))
    nearest = distance.argmin(axis=1)
    far = distance[numpy.arange(len(cells)), nearest]

    misses = []
    figures = []
    for index in numpy.flatnonzero(far > reach + 1e-6):
        misses.append(f"{cells[index]} stands {far[index]:.1f} um from the AND3 and AO21 of group "
                      f"{pairs[nearest[index]]}, beyond the reach of {reach:g} um")
    figures.append(f"{len(cells)} cells within {far.max():.1f} um of an AND3 and AO21 (reach {reach:g} um)")

    registers = [index for index, name in enumerate(cells) if REGISTER.match(layout.components[name][0])]
    controls = [index for index in registers if matched(cells[index], control) and not matched(cells[index], control_except)]
    if control and not controls:
        misses.append(f"no control register matches {' '.join(control)}")
    for index in controls:
        if far[index] > control_reach + 1e-6:
            misses.append(f"control register {cells[index]} stands {far[index]:.1f} um from the AND3 and AO21 of group "
                          f"{pairs[nearest[index]]}, beyond the control reach of {control_reach:g} um")
    if controls:
        figures.append(f"{len(controls)} control register{'s' if len(controls) != 1 else ''} within {far[controls].max():.1f} um "
                       f"(reach {control_reach:g} um)")

    # unused spares of every group, by kind
    spares = defaultdict(list)
    for group, members in groups.items():
        for key, name in members.items():
            if key[0] in bill and not used(layout, directions, name):
                spares[key[0]].append(name)
    for patterns, names in zip(fields, field_registers(layout, fields)):
        label = "|".join(patterns)
        if not names:
            continue
        bits = centres(layout, sizes, names)
        found = {}
        for kind in bill:
            places = centres(layout, sizes, spares[kind])
            if not len(places):
                found[kind] = 0
                continue
            apart = numpy.abs(places[:, None, :] - bits[None, :, :]).sum(axis=2).min(axis=1)
            found[kind] = int((apart <= reach + 1e-6).sum())
        short = [f"{bill[kind] - found[kind]} {kind}" for kind in bill if found[kind] < bill[kind]]
        if short:
            misses.append(f"field {label} is short of {', '.join(short)} within {reach:g} um of its nearest register")
        figures.append(f"field {label}: {len(names)} registers, unused spares within {reach:g} um: "
                       + ", ".join(f"{found[kind]} {kind} (bill {bill[kind]})" for kind in bill))
    return misses, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells")
    parser.add_argument("--group", required=True, help="the group file of the layout flow")
    parser.add_argument("--field-group", required=True, help="the field group file of the layout flow")
    parser.add_argument("--settings", required=True, help="the level's layout configuration, for its SPARE_* settings")
    parser.add_argument("--bill", required=True,
                        help="gates of a field change by kind (and2=31,ao222=5,...), to be found within reach of every "
                             "field")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        sizes = read_lef_sizes(args.lef)
        kinds = {"group": expected_members(read_group(args.group)),
                 "field group": expected_members(read_group(args.field_group))}
        bill = read_bill(args.bill.split(","), {kind for members in kinds.values() for kind, _ in members})
        settings = read_settings(args.settings)
        layout = read_def(args.def_file)
        bits = settings[5]
        registers = field_registers(layout, settings[4])
        misses = [f"no register of the field {'|'.join(patterns)}"
                  for patterns, names in zip(settings[4], registers) if not names]
        field_groups = sum(-(-len(names) // bits) for names in registers)
        groups, kind_of, group_misses = check(layout, directions, kinds, field_groups)
        misses += group_misses
        reach_misses, figures = measure(layout, sizes, directions, groups, kind_of, settings, bill)
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL spares: cannot check {args.def_file}: {error}")
        return 2

    design = layout.design
    misses += reach_misses
    fields = sum(1 for kind in kind_of.values() if kind == "field group")
    count = f"{len(groups)} group{'s' if len(groups) != 1 else ''}, {fields} of them field groups"
    for figure in figures:
        print(f"spares: {design}: {figure}")
    for miss in misses:
        print(f"MISS spares: {design}: {miss}")
    if misses:
        print(f"FAIL spares: {design}: {count}, {len(misses)} misses")
        return 1
    cells = sum(len(kinds[kind]) + 2 for kind in kind_of.values())
    print(f"PASS spares: {design}: {count}, {cells} cells, whole, inputs tied, outputs open, tie nets clean, "
          "every cell and control register within reach, every field's bill within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
