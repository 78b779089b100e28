#!/usr/bin/env python3
"""Writes broken copies of the merged top GDS for make check-lane-gds-fails."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# asap7sc7p5t site width
SITE_UM = 0.054
NWELL = (1, 0)
CUT_LAYER = (20, 0)


def first_upright_lane(top, lane):
    instances = [inst for inst in top.each_inst() if inst.cell_index == lane.cell_index() and inst.trans.rot == 0
                 and not inst.trans.is_mirror()]
    if not instances:
        sys.exit("no unturned lane instance in the top")
    return min(instances, key=lambda inst: inst.trans.disp.x)


# a shape of the lane's own that other shapes cover by less than half
def visible_shape(lane, index):
    for shape in lane.shapes(index).each():
        if not (shape.is_box() or shape.is_path() or shape.is_polygon()):
            continue
        below = lane.begin_shapes_rec_overlapping(index, shape.bbox())
        below.min_depth = 1
        others = db.Region(below)
        for other in lane.shapes(index).each_overlapping(shape.bbox()):
            if other != shape and (other.is_box() or other.is_path() or other.is_polygon()):
                others.insert(other.polygon)
        alone = db.Region(shape.polygon)
        if 2 * (alone - others).area() > alone.area():
            return shape
    sys.exit(f"no shape of {lane.name} on {CUT_LAYER[0]}/{CUT_LAYER[1]} is mostly uncovered")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_gds", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--lane", default="qr_lane")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(str(args.top_gds))
    top = layout.top_cell()
    lane = layout.cell(args.lane)
    dbu = layout.dbu
    notes = []

    # one lane shifted by one site
    instance = first_upright_lane(top, lane)
    placed = instance.trans
    instance.trans = db.Trans(db.Vector(round(SITE_UM / dbu), 0)) * placed
    layout.write(str(args.out / "shifted.gds"))
    instance.trans = placed
    notes.append(f"shifted: the lane at {placed.to_dtype(dbu)} moved east by {SITE_UM} um")

    # a top-level n-well box at the centre of that lane
    centre = (placed * lane.bbox()).center()
    box = db.Box(centre.x - round(0.5 / dbu), centre.y - round(0.135 / dbu),
                 centre.x + round(0.5 / dbu), centre.y + round(0.135 / dbu))
    added = top.shapes(layout.layer(*NWELL)).insert(box)
    layout.write(str(args.out / "nwell.gds"))
    top.shapes(layout.layer(*NWELL)).erase(added)
    notes.append(f"nwell: {box.to_dtype(dbu)} on {NWELL[0]}/{NWELL[1]} in {top.name}")

    # a top-level n-well box across that lane's west edge
    west = (placed * lane.bbox()).left
    box = db.Box(west - round(0.5 / dbu), centre.y - round(0.135 / dbu),
                 west + round(0.5 / dbu), centre.y + round(0.135 / dbu))
    added = top.shapes(layout.layer(*NWELL)).insert(box)
    layout.write(str(args.out / "straddle.gds"))
    top.shapes(layout.layer(*NWELL)).erase(added)
    notes.append(f"straddle: {box.to_dtype(dbu)} on {NWELL[0]}/{NWELL[1]} in {top.name}")

    # one shape of the lane cell removed
    index = layout.find_layer(*CUT_LAYER)
    shape = visible_shape(lane, index)
    removed = shape.bbox().to_dtype(dbu)
    lane.shapes(index).erase(shape)
    layout.write(str(args.out / "cut.gds"))
    notes.append(f"cut: {removed} on {CUT_LAYER[0]}/{CUT_LAYER[1]} removed from {lane.name}")

    # a GDS cut off after its first 64 KiB
    with open(args.top_gds, "rb") as whole:
        (args.out / "truncated.gds").write_bytes(whole.read(65536))
    notes.append("truncated: the first 64 KiB of the top GDS")

    (args.out / "cases.txt").write_text("\n".join(notes) + "\n")
    print("\n".join(notes))


if __name__ == "__main__":
    main()
