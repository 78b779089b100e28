#!/usr/bin/env python3
"""Hardened lane in the merged top GDS: placements, content and the top's own front end around it."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# ASAP7 front-end layers, as the platform's KLayout/asap7.lyp names them
BASE_LAYERS = {
    "well": (1, 0),
    "fin": (2, 0),
    "Gate": (7, 0),
    "Dummy": (8, 0),
    "GCut": (10, 0),
    "Active": (11, 0),
    "Nselect": (12, 0),
    "Pselect": (13, 0),
    "SLVT": (97, 0),
    "LVT": (98, 0),
    "SRAMVT": (110, 0),
}
NWELL = BASE_LAYERS["well"]

# DEF orientations as KLayout's fixed transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

SHOWN = 4


class Unreadable(Exception):
    pass


misses = 0


def report(passed, text):
    global misses
    if not passed:
        misses += 1
    print(("PASS " if passed else "MISS ") + text, flush=True)


def um(value, dbu):
    return f"{value * dbu:.3f}"


def at(box, dbu):
    return f"({um(box.center().x, dbu)}, {um(box.center().y, dbu)})"


# DEF and LEF reading

def read_def_placements(path, model):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    units = design = None
    placements = {}
    statement = []
    in_components = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-" and statement[2] == model:
                placements[statement[1]] = component_place(statement, path)
            statement = []
        else:
            raise Unreadable(f"{path}: no END COMPONENTS")
    if units is None or design is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS or DESIGN line")
    return design, units, placements


def component_place(words, path):
    for status in ("FIXED", "PLACED", "COVER"):
        if status in words:
            i = words.index(status)
            try:
                if words[i + 1] != "(" or words[i + 4] != ")":
                    raise ValueError
                x, y = int(words[i + 2]), int(words[i + 3])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}: component {words[1]}: unreadable placement {' '.join(words[i:i + 6])}")
            orientation = words[i + 5]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}: component {words[1]}: unknown orientation {orientation}")
            return x, y, orientation
    return None


def lef_size(path, model):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{model}\b(.*?)^END\s+{model}\b", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {model}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {model} has no SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise Unreadable(f"{path}: MACRO {model} has its ORIGIN off 0 0")
    return float(size.group(1)), float(size.group(2))


def def_size(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    units = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if units is None or len(numbers) != 4 or numbers[:2] != [0, 0]:
                    raise Unreadable(f"{path}: DIEAREA is not one box from 0 0: {line.strip()}")
                return numbers[2] / units, numbers[3] / units
    raise Unreadable(f"{path}: no DIEAREA")


def read_gds(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {str(error).splitlines()[0]}")
    return layout


def check_layer_names(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    entries = re.findall(r"<name>(.*?)</name>\s*<source>(\d+)/(\d+)@1</source>", path.read_text())
    named = {(int(layer), int(datatype)): " ".join(text.split()[3:]) for text, layer, datatype in entries}
    for name, key in BASE_LAYERS.items():
        if named.get(key) != f"{name} drawing":
            raise Unreadable(f"{path}: {key[0]}/{key[1]} is '{named.get(key)}', not '{name} drawing'")


def to_dbu(value_um, dbu):
    value = value_um / dbu
    if abs(value - round(value)) > 1e-6:
        raise Unreadable(f"{value_um} um is not on the GDS grid of {dbu} um")
    return round(value)


# lane instances in the top

def lane_instances(layout, lane):
    found = []
    for parent in lane.each_parent_inst():
        instance = parent.child_inst()
        if instance.is_complex():
            found.append((parent.parent_cell_index(), None, instance))
            continue
        for ia in range(max(instance.na, 1)):
            for ib in range(max(instance.nb, 1)):
                shift = instance.a * ia + instance.b * ib if instance.is_regular_array() else db.Vector()
                found.append((parent.parent_cell_index(), db.Trans(shift) * instance.trans, instance))
    return found


def expected_trans(x, y, orientation, outline):
    turned = db.Trans(ORIENTATIONS[orientation]) * outline
    return db.Trans(db.Vector(x - turned.left, y - turned.bottom)) * db.Trans(ORIENTATIONS[orientation])


def check_placements(layout, top, lane_name, placements, scale, outline, count):
    dbu = layout.dbu
    variant = re.compile(rf"{re.escape(lane_name)}([$_.#].*)?$")
    lane_cells = [layout.cell(i).name for i in range(layout.cells()) if variant.match(layout.cell(i).name)]
    report(lane_cells == [lane_name], f"lane cells: {', '.join(lane_cells) or 'none'} in {top.name}")
    lane = layout.cell(lane_name)
    if lane is None:
        return None, {}

    instances = lane_instances(layout, lane)
    free = []
    for parent, trans, instance in instances:
        if parent != top.cell_index():
            report(False, f"lane placement: {lane_name} is placed inside {layout.cell(parent).name}, not in {top.name}")
        elif trans is None:
            report(False, f"lane placement: {lane_name} is placed scaled or at an odd angle ({instance.cplx_trans})")
        else:
            free.append(trans)
    report(len(instances) == count and len(placements) == count,
           f"lane count: {len(instances)} {lane_name} instances in the GDS, {len(placements)} in the DEF, {count} wanted")

    lanes = {}
    for name, place in sorted(placements.items()):
        if place is None:
            report(False, f"placement {name}: unplaced in the DEF")
            continue
        x, y, orientation = place
        wanted = expected_trans(x * scale, y * scale, orientation, outline)
        shown = f"{orientation} at ({um(x * scale, dbu)}, {um(y * scale, dbu)})"
        if wanted in free:
            free.remove(wanted)
            report(True, f"placement {name}: DEF {shown} is GDS {wanted.to_dtype(dbu)}")
            lanes[name] = wanted
        else:
            near = min(free, key=lambda t: (t.disp - wanted.disp).length(), default=None)
            seen = f", nearest lane instance {near.to_dtype(dbu)}" if near else ""
            report(False, f"placement {name}: DEF {shown} wants GDS {wanted.to_dtype(dbu)}, not in {top.name}{seen}")
    for trans in free:
        report(False, f"placement: {lane_name} at GDS {trans.to_dtype(dbu)} matches no DEF component")
    return lane, lanes


# lane content against the lane's own GDS

def layer_list(layout, cell):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes()) if not cell.bbox(index).empty()}


# Labels are compared as sets, like the shapes, because a merge may repeat them.
def texts_of(cell, index):
    return {(t.string, t.x, t.y) for t in db.Texts(cell.begin_shapes_rec(index)).each()}


def check_content(top_layout, lane, own_layout, threads):
    own = own_layout.top_cells()
    if len(own) != 1:
        raise Unreadable(f"the lane GDS has {len(own)} top cells")
    own = own[0]
    if own.name != lane.name:
        report(False, f"lane content: the lane GDS's top cell is {own.name}, not {lane.name}")
    if abs(top_layout.dbu - own_layout.dbu) > 1e-12:
        report(False, f"lane content: the lane GDS is drawn at {own_layout.dbu} um, the top at {top_layout.dbu} um")
        return
    dbu = top_layout.dbu

    store = db.DeepShapeStore()
    store.threads = threads
    top_layers = layer_list(top_layout, lane)
    own_layers = layer_list(own_layout, own)
    differing = 0
    for key in sorted(set(top_layers) | set(own_layers)):
        ours = db.Region(lane.begin_shapes_rec(top_layers[key]), store) if key in top_layers else db.Region()
        theirs = db.Region(own.begin_shapes_rec(own_layers[key]), store) if key in own_layers else db.Region()
        difference = (ours ^ theirs).merged()
        texts_equal = (texts_of(lane, top_layers[key]) if key in top_layers else set()) == \
                      (texts_of(own, own_layers[key]) if key in own_layers else set())
        if not difference.is_empty() or not texts_equal:
            differing += 1
            where = ""
            if not difference.is_empty():
                flat = difference.dup().flatten()
                where = f" over {flat.area() * dbu * dbu:.4f} um2, first at {at(next(flat.each()).bbox(), dbu)}"
            labels = "" if texts_equal else ", labels differ"
            report(False, f"lane content: layer {key[0]}/{key[1]} of {lane.name} differs from the lane GDS{where}{labels}")
    if not differing:
        report(True, f"lane content: {len(own_layers)} layers of {lane.name} equal the lane GDS (XOR empty, labels equal)")

    check_subcells(top_layout, lane, own_layout, own)


def check_subcells(top_layout, lane, own_layout, own):
    ours = {top_layout.cell(i).name: top_layout.cell(i) for i in lane.called_cells()}
    theirs = {own_layout.cell(i).name: own_layout.cell(i) for i in own.called_cells()}
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    if only_ours or only_theirs:
        report(False, f"lane subcells: only in the top: {', '.join(only_ours[:SHOWN]) or 'none'}; "
                      f"only in the lane GDS: {', '.join(only_theirs[:SHOWN]) or 'none'}")
    unequal = []
    doubled = []
    for name in sorted(set(ours) & set(theirs)):
        top_layers = layer_list(top_layout, ours[name])
        own_layers = layer_list(own_layout, theirs[name])
        equal = set(top_layers) == set(own_layers)
        more = False
        for key in sorted(set(top_layers) & set(own_layers)):
            a = db.Region(ours[name].begin_shapes_rec(top_layers[key]))
            b = db.Region(theirs[name].begin_shapes_rec(own_layers[key]))
            if not (a ^ b).is_empty() or texts_of(ours[name], top_layers[key]) != texts_of(theirs[name], own_layers[key]):
                equal = False
            more |= ours[name].shapes(top_layers[key]).size() != theirs[name].shapes(own_layers[key]).size()
        if not equal:
            unequal.append(name)
        elif more:
            doubled.append(name)
    for name in unequal:
        report(False, f"lane subcell {name}: its shapes in the top differ from the lane GDS")
    if not unequal and not only_ours and not only_theirs:
        report(True, f"lane subcells: {len(ours)} cells equal by name and content")
    # Repeated shapes leave the geometry unchanged, so they are shown and not judged.
    if doubled:
        print(f"NOTE lane subcells: {len(doubled)} of {len(ours)} cells hold a different number of shapes "
              f"over the same geometry in the top (for example {', '.join(doubled[:3])})")


# the top's own front end inside the lane outlines

def own_shapes(top, index, box, lane):
    shapes = top.begin_shapes_rec_overlapping(index, box)
    shapes.unselect_cells([lane.cell_index()])
    return db.Region(shapes)


def check_own_front_end(layout, top, lane, boxes):
    dbu = layout.dbu
    found = 0
    for name, box in sorted(boxes.items()):
        for layer_name, key in BASE_LAYERS.items():
            index = layout.find_layer(*key)
            if index is None:
                continue
            inside = own_shapes(top, index, box, lane) & db.Region(box)
            if not inside.is_empty():
                found += 1
                polygons = list(inside.each())
                report(False, f"top front end {name}: {len(polygons)} shapes of the top's own on {layer_name} "
                              f"{key[0]}/{key[1]} inside the lane outline, first at {at(polygons[0].bbox(), dbu)}")
    if not found:
        report(True, f"top front end: no shape of {top.name}'s own on {len(BASE_LAYERS)} front-end layers "
                     f"inside the {len(boxes)} lane outlines")


# n-wells at the lane outlines

def merged_nwell(layout, top):
    index = layout.find_layer(*NWELL)
    if index is None:
        raise Unreadable("the top GDS has no n-well layer")
    return db.Region(top.begin_shapes_rec(index)).merged()


def check_nwell_edges(layout, nwell, boxes):
    dbu = layout.dbu
    for name, box in sorted(boxes.items()):
        outline = db.Region(box)
        crossing, outside, inside = [], [], []
        for polygon in nwell.interacting(outline).each():
            shape = db.Region(polygon)
            area_in = (shape & outline).area()
            area_out = (shape - outline).area()
            if area_in and area_out:
                crossing.append(polygon)
            elif area_out:
                outside.append(polygon)
            elif not polygon.bbox().inside(box.enlarged(-1, -1)):
                inside.append(polygon)
        touching = outside + inside
        listed = "; ".join(f"{at(p.bbox(), dbu)} {um(p.bbox().width(), dbu)} x {um(p.bbox().height(), dbu)}"
                           for p in (crossing or touching)[:SHOWN])
        text = (f"lane n-well edge {name}: {len(crossing)} n-well polygons cross the outline, "
                f"{len(outside)} touch it from outside, {len(inside)} from inside")
        report(not crossing, text + (f": {listed}" if listed else ""))


# what lies along each lane's centre line

def centre_profile(layout, top, lane, nwell, name, trans, outline, tap_pattern):
    dbu = layout.dbu
    box = trans * outline
    centre = box.center().x
    line = db.Edges(db.Edge(centre, box.bottom, centre, box.top))
    strip = db.Box(centre - 1, box.bottom, centre + 1, box.top)
    back = trans.inverted()
    left = db.Region(db.Box(box.left, box.bottom, centre, box.top))
    right = db.Region(db.Box(centre, box.bottom, box.right, box.top))

    # tap cells of this lane, as placed boxes
    taps = db.Region()
    targets = [i for i in range(layout.cells()) if re.match(tap_pattern, layout.cell(i).name)]
    if targets:
        walk = db.RecursiveInstanceIterator(layout, top, box, True)
        walk.targets = targets
        for _ in walk.each():
            placed = walk.trans() * walk.inst_trans() * walk.inst_cell().bbox()
            if box.contains(placed.center()):
                taps.insert(placed)
    taps_on_line = sum(1 for _ in taps.interacting(line).each())

    crossing, ending = [], []
    for polygon in nwell.interacting(line).each():
        shape = db.Region(polygon)
        local = (back * polygon).bbox()
        held = sum(1 for _ in taps.interacting(shape).each())
        entry = (local.bottom, local.top, local.left, local.right, held)
        if not (shape & left).is_empty() and not (shape & right).is_empty():
            crossing.append(entry)
        else:
            ending.append(entry)

    # drawn n-well shapes, before merging, with a side on the line
    index = layout.find_layer(*NWELL)
    sides = sum(1 for polygon in db.Region(top.begin_shapes_rec_touching(index, strip)).each()
                if centre in (polygon.bbox().left, polygon.bbox().right))

    top_layers = {}
    for index in layout.layer_indexes():
        count = sum(1 for _ in own_shapes(top, index, strip, lane).each())
        if count:
            info = layout.get_info(index)
            top_layers[f"{info.layer}/{info.datatype}"] = count

    held = [entry[4] for entry in crossing]
    print(f"CENTRE {name} x = {um(centre, dbu)} um (lane x {um((back * db.Point(centre, box.bottom)).x, dbu)}): "
          f"{len(crossing)} merged n-wells cross the line, {len(ending)} end on it, "
          f"{sides} drawn n-well shapes have a side on it; {taps_on_line} of the lane's {len(list(taps.each()))} "
          f"tap cells touch it")
    if crossing:
        widths = sorted({round((entry[3] - entry[2]) * dbu, 3) for entry in crossing})
        print(f"CENTRE {name} crossing n-wells: {', '.join(f'{w:.3f}' for w in widths)} um wide, "
              f"each overlapping {min(held)} to {max(held)} tap cells, {held.count(0)} with none")
    if ending:
        print(f"CENTRE {name} n-wells ending on the line, lane y: "
              + ", ".join(f"{um(e[0], dbu)}..{um(e[1], dbu)}" for e in sorted(ending)[:8]))
    print(f"CENTRE {name} top's own shapes on the line, by layer: "
          f"{', '.join(f'{k} {v}' for k, v in sorted(top_layers.items())) or 'none'}")
    return sorted(crossing), sorted(ending), sides, taps_on_line


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--lane-gds", type=Path, required=True)
    parser.add_argument("--lane-lef", type=Path, help="the lane abstract that the top was placed with")
    parser.add_argument("--lane-def", type=Path, help="the lane's own DEF, whose die area must equal the LEF size")
    parser.add_argument("--lane", default="qr_lane")
    parser.add_argument("--count", type=int, default=4, help="lane instances wanted")
    parser.add_argument("--layer-props", type=Path, help="the platform's .lyp, to confirm the front-end layer numbers")
    parser.add_argument("--tap-cells", default=r"^TAPCELL")
    parser.add_argument("--centre-lines", action="store_true", help="show what lies along each lane's centre line")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        if args.layer_props:
            check_layer_names(args.layer_props)
        sizes = []
        if args.lane_lef:
            sizes.append((args.lane_lef, lef_size(args.lane_lef, args.lane)))
        if args.lane_def:
            sizes.append((args.lane_def, def_size(args.lane_def)))
        if not sizes:
            raise Unreadable("no lane size: give --lane-lef or --lane-def")
        design, units, placements = read_def_placements(args.top_def, args.lane)
        layout = read_gds(args.top_gds)
        own_layout = read_gds(args.lane_gds)

        width, height = sizes[0][1]
        for path, size in sizes[1:]:
            report(size == (width, height),
                   f"lane size: {sizes[0][0]} gives {width} x {height} um, {path} {size[0]} x {size[1]} um")
        dbu = layout.dbu
        scale = round(1 / (dbu * units))
        if abs(scale * dbu * units - 1) > 1e-9:
            raise Unreadable(f"DEF units of {units} per um do not fall on the GDS grid of {dbu} um")
        outline = db.Box(0, 0, to_dbu(width, dbu), to_dbu(height, dbu))

        top = layout.cell(design)
        if top is None or not top.is_top():
            tops = ", ".join(cell.name for cell in layout.top_cells())
            raise Unreadable(f"{args.top_gds}: no top cell {design} (top cells: {tops})")
        print(f"lane GDS check of {args.top_gds} ({design}) against {args.top_def} and {args.lane_gds}, "
              f"lane outline {width} x {height} um", flush=True)

        lane, lanes = check_placements(layout, top, args.lane, placements, scale, outline, args.count)
        if lane is None:
            print(f"MISS lane GDS check: no cell {args.lane} in {args.top_gds}")
            return 1
        boxes = {name: trans * outline for name, trans in lanes.items()}
        check_content(layout, lane, own_layout, args.threads)
        check_own_front_end(layout, top, lane, boxes)
        nwell = merged_nwell(layout, top)
        check_nwell_edges(layout, nwell, boxes)

        if args.centre_lines:
            profiles = {name: centre_profile(layout, top, lane, nwell, name, trans, outline, args.tap_cells)
                        for name, trans in sorted(lanes.items())}
            names = sorted(profiles)
            for name in names[1:]:
                same = profiles[name] == profiles[names[0]]
                print(f"CENTRE {name} {'sees the same as' if same else 'differs from'} {names[0]} along the centre line "
                      f"(n-wells and their taps in lane coordinates)")
    except Unreadable as error:
        print(f"FAIL lane GDS check: {error}")
        return 2
    except Exception as error:
        print(f"FAIL lane GDS check: {type(error).__name__}: {error}")
        return 2

    print(f"{'MISS' if misses else 'PASS'} lane GDS check: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
