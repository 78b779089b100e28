#!/usr/bin/env python3
"""Share of SLVT, LVT and RVT cells in each level's DEF and over the whole hierarchy."""

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 32.0

# Taps, fill and decaps carry a threshold suffix too, but they switch nothing
# and the sign-off counts no such cell, so they stay out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*$")
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
# Spare cells do no work, so they are counted apart from the function's cells,
# and the share with them is judged as well.
SPARE = re.compile(r"^spare_g\d+_")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Unreadable(Exception):
    pass


def components(path):
    """(design name, list of (instance, master)) of a DEF's COMPONENTS section."""
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not design:
        raise Unreadable(f"{path}: no DESIGN statement")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable(f"{path}: cannot read component {statement[:60]!r}")
        masters.append((fields[1], fields[2]))
    if len(masters) != declared:
        raise Unreadable(f"{path}: {len(masters)} components read, {declared} declared")
    return design.group(1), masters


def count(masters):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    spares = {"SLVT": 0, "LVT": 0, "RVT": 0}
    blocks = {}
    for name, master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.match(master)
        if match:
            (spares if SPARE.match(name) else counts)[FLAVOURS[match.group(1)]] += 1
        elif KIT_CELL.match(master):
            raise Unreadable(f"cell {master} has no known threshold flavour")
        else:
            blocks[master] = blocks.get(master, 0) + 1
    return counts, blocks, spares


def with_spares(counts, spares):
    return {flavour: counts[flavour] + spares[flavour] for flavour in counts}


def share(counts):
    total = sum(counts.values())
    if total == 0:
        raise Unreadable("no standard cells")
    return 100.0 * counts["SLVT"] / total, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF of each level, hardened blocks first or last")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    misses = []
    try:
        levels = {}
        for path in args.defs:
            design, masters = components(path)
            if design in levels:
                raise Unreadable(f"{path}: level {design} is given twice")
            levels[design] = count(masters)

        # whole hierarchy: each level's own cells plus those of the levels it places
        def flat(design, spared, depth=0):
            if depth > 8:
                raise Unreadable(f"{design} places itself")
            own, blocks, spares = levels[design]
            total = with_spares(own, spares) if spared else dict(own)
            for block, copies in blocks.items():
                if block in levels:
                    inner = flat(block, spared, depth + 1)
                    for flavour in total:
                        total[flavour] += copies * inner[flavour]
            return total

        def judge(line, percent):
            if percent > args.limit:
                misses.append(f"{line} (limit {args.limit:g}%)")
            else:
                print(f"ok   {line}")

        placed = {block for _, blocks, _ in levels.values() for block in blocks}
        for design, (counts, blocks, spares) in levels.items():
            percent, total = share(counts)
            judge(f"{design}: {counts['SLVT']} SLVT, {counts['LVT']} LVT, {counts['RVT']} RVT "
                  f"of {total} cells, SLVT {percent:.1f}%", percent)
            if sum(spares.values()):
                percent, total = share(with_spares(counts, spares))
                judge(f"{design} with its {sum(spares.values())} spare cells ({spares['SLVT']} SLVT): "
                      f"SLVT {percent:.1f}% of {total} cells", percent)
            macros = [f"{copies} {block}" for block, copies in sorted(blocks.items())]
            if macros:
                print(f"     {design} places {', '.join(macros)}")

        for design in levels:
            if design in placed or not any(block in levels for block in levels[design][1]):
                continue
            counts = flat(design, False)
            percent, total = share(counts)
            judge(f"{design} with its blocks: {counts['SLVT']} SLVT of {total} cells, SLVT {percent:.1f}%", percent)
            if flat(design, True) != counts:
                counts = flat(design, True)
                percent, total = share(counts)
                judge(f"{design} with its blocks and spare cells: {counts['SLVT']} SLVT of {total} cells, "
                      f"SLVT {percent:.1f}%", percent)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL SLVT share: cannot check: {error}")
        return 2

    for miss in misses:
        print(f"MISS SLVT share: {miss}")
    print(f"{'FAIL' if misses else 'PASS'} SLVT share: {len(levels)} levels, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
