#!/usr/bin/env python3
"""Counts the n-wells of a merged GDS that touch no well tap, by lane.

A diagnosis, not a sign-off check: it shows where the n-wells lie that reach
none of the named tap cells, counted in each placement of the lane cell and
outside them. The n-wells are the merged shapes of the well layer (1/0) over
the whole hierarchy; a tap is the outline of any instance, at any depth, of a
cell whose name matches one of the patterns.

Exit status: 0 with every n-well tapped, 1 with some untapped, 2 when the GDS
cannot be read or holds no n-well, no tap cell or no lane.
"""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"FAIL well taps: no KLayout module ({error})")
    sys.exit(2)

WELL = (1, 0)


def fail(text):
    print(f"FAIL well taps: {text}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="bd_eval")
    parser.add_argument("--lane", default="qr_lane")
    parser.add_argument("--taps", nargs="+", required=True, help="regular expressions of tap cell names")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds}: no cell {args.top}")
    well_layer = layout.find_layer(*WELL)
    if well_layer is None:
        fail(f"{args.gds}: no layer {WELL[0]}/{WELL[1]}")

    wells = kdb.Region(top.begin_shapes_rec(well_layer)).merged()
    if wells.is_empty():
        fail(f"{args.gds}: no n-well under {args.top}")

    patterns = [re.compile(p) for p in args.taps]
    tap_cells = [c for c in layout.each_cell() if any(p.fullmatch(c.name) for p in patterns)]
    if not tap_cells:
        fail(f"{args.gds}: no cell matches {' '.join(args.taps)}")
    taps = kdb.Region()
    counts = {}
    for cell in tap_cells:
        iterator = top.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        n = 0
        while not iterator.at_end():
            box = cell.bbox().transformed(iterator.trans() * iterator.inst_trans())
            taps.insert(box)
            n += 1
            iterator.next()
        counts[cell.name] = n
    if not taps.count():
        fail(f"no placed instance of {' '.join(sorted(counts))}")

    lane = layout.cell(args.lane)
    if lane is None:
        fail(f"{args.gds}: no cell {args.lane}")
    lanes = []
    for inst in top.each_inst():
        if inst.cell_index == lane.cell_index():
            lanes.append(lane.bbox().transformed(inst.trans))
    if not lanes:
        fail(f"{args.lane} is not placed in {args.top}")
    lanes.sort(key=lambda box: box.left)

    untapped = wells.not_interacting(taps)
    by_lane = [0] * len(lanes)
    outside = 0
    for polygon in untapped.each():
        centre = polygon.bbox().center()
        for i, box in enumerate(lanes):
            if box.contains(centre):
                by_lane[i] += 1
                break
        else:
            outside += 1

    dbu = layout.dbu
    print("tap cells: " + ", ".join(f"{name} {n}" for name, n in sorted(counts.items())))
    print(f"n-wells: {wells.count()}, untapped: {untapped.count()}")
    for i, box in enumerate(lanes):
        print(f"lane at x {box.left * dbu:.3f} to {box.right * dbu:.3f} um (from the west, {i}): {by_lane[i]} untapped")
    print(f"outside the lanes: {outside} untapped")
    sys.exit(1 if untapped.count() else 0)


if __name__ == "__main__":
    main()
