#!/usr/bin/env python3
"""Check a level's spare cells in its DEF: every group whole, in its cells and thresholds, inputs on the group's tie
nets, outputs open, and the tie nets holding their group's spares alone."""

import argparse
import re
import sys
from collections import defaultdict

from spare_list import SPARE, TIE, TIE_NET, Unreadable, read_def, read_lef_directions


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


def check(layout, directions, contents):
    misses = []
    expected = {}
    for kind, cell, count, tie in contents:
        for index in range(count):
            expected[(kind, index)] = (cell, tie)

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

    for group, members in sorted(groups.items()):
        prefix = f"spare_g{group}"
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
    return len(groups), misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells")
    parser.add_argument("--group", required=True, help="the group file of the layout flow")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        contents = read_group(args.group)
        layout = read_def(args.def_file)
        count, misses = check(layout, directions, contents)
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL spares: cannot check {args.def_file}: {error}")
        return 2

    design = layout.design
    for miss in misses:
        print(f"MISS spares: {design}: {miss}")
    if misses:
        print(f"FAIL spares: {design}: {count} group{'s' if count != 1 else ''}, {len(misses)} misses")
        return 1
    cells = sum(number for _, _, number, _ in contents) + 2
    print(f"PASS spares: {design}: {count} group{'s' if count != 1 else ''} of {cells} cells whole, inputs tied, "
          "outputs open, tie nets clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
