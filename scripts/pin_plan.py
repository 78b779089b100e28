#!/usr/bin/env python3
"""Pin plan of the QR lane and the top from their final DEFs, as reStructuredText."""

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

# DEF orientations as maps of a point inside a w x h outline to the placed outline
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                     "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
ORIENTATION_WORDS = {"S": "turned by 180 degrees", "W": "turned by 90 degrees", "E": "turned by 270 degrees",
                     "FN": "mirrored about the vertical axis", "FS": "mirrored about the horizontal axis",
                     "FW": "mirrored and turned by 90 degrees", "FE": "mirrored and turned by 270 degrees"}
EDGES = ["west", "south", "east", "north"]
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA",
                "PLACED", "FIXED", "COVER", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                "ANTENNAPINMAXCUTCAR"}


class Unreadable(Exception):
    pass


# DEF reading

def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    statements = [s.split() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} announces {match.group(1)} entries and holds {len(statements)}")
    return statements


def number(token, path, what):
    if not re.fullmatch(r"-?\d+", token):
        raise Unreadable(f"{path}: {what}: '{token}' is not a whole number")
    return int(token)


def point(tokens, i, path, what):
    if tokens[i:i + 1] != ["("] or len(tokens) < i + 4 or tokens[i + 3] != ")":
        raise Unreadable(f"{path}: {what}: malformed point near '{' '.join(tokens[i:i + 4])}'")
    return number(tokens[i + 1], path, what), number(tokens[i + 2], path, what)


def pin_entry(tokens, path):
    if tokens[0] != "-" or len(tokens) < 2:
        raise Unreadable(f"{path}: pin entry '{' '.join(tokens[:4])}'")
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "direction": "INPUT", "use": "SIGNAL", "ports": []}
    port = None
    i = 2
    while i < len(tokens):
        if tokens[i] != "+":
            raise Unreadable(f"{path}: pin {name}: unexpected '{tokens[i]}'")
        keyword = tokens[i + 1] if i + 1 < len(tokens) else ""
        if keyword not in PIN_KEYWORDS:
            raise Unreadable(f"{path}: pin {name}: unknown keyword '{keyword}'")
        i += 2
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[i]
            i += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[i]
            i += 1
            while i < len(tokens) and tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            points = []
            while i < len(tokens) and tokens[i] == "(":
                points.append(point(tokens, i, path, f"pin {name}"))
                i += 4
            if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
                raise Unreadable(f"{path}: pin {name}: shape on {layer} without its corners")
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y = point(tokens, i, path, f"pin {name}")
            orientation = tokens[i + 4] if i + 4 < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name}: orientation '{orientation}'")
            port["place"] = (x, y, orientation)
            i += 5
        elif keyword == "VIA":
            i += 1
            while i < len(tokens) and tokens[i] == "MASK":
                i += 2
            point(tokens, i, path, f"pin {name}")
            i += 4
        elif keyword == "SPECIAL":
            pass
        else:
            i += 1
            while i < len(tokens) and tokens[i] != "+":
                i += 1
    return pin


def read_def(path, with_nets=False):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not design or not units or not die:
        raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    result = {
        "path": str(path),
        "design": design.group(1),
        "dbu": int(units.group(1)),
        "die": tuple(int(v) for v in die.groups()),
        "components": {},
        "pins": [],
        "wires": {},
    }

    for tokens in section(text, "COMPONENTS", path):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unreadable(f"{path}: component entry '{' '.join(tokens[:4])}'")
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                i = tokens.index(status) + 1
                x, y = point(tokens, i, path, f"component {tokens[1]}")
                orientation = tokens[i + 4] if i + 4 < len(tokens) else ""
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{path}: component {tokens[1]}: orientation '{orientation}'")
                place = (x, y, orientation)
        result["components"][tokens[1].replace("\\", "")] = {"master": tokens[2], "place": place}

    for tokens in section(text, "PINS", path):
        pin = pin_entry(tokens, path)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"] or any(not port["shapes"] for port in pin["ports"]):
            raise Unreadable(f"{path}: pin {pin['name']} has no shape")
        if any(port["place"] is None for port in pin["ports"]):
            raise Unreadable(f"{path}: pin {pin['name']} has no placement")
        result["pins"].append(pin)
    if not result["pins"]:
        raise Unreadable(f"{path}: no signal pins")

    if with_nets:
        for tokens in section(text, "NETS", path):
            read_net(tokens, path, result["wires"])
    return result


def read_net(tokens, path, wires):
    """Wire pieces of every net that reaches a component pin, keyed by that pin."""
    name = tokens[1] if len(tokens) > 1 else ""
    members = []
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        if i + 3 >= len(tokens) or tokens[i + 3] != ")":
            raise Unreadable(f"{path}: net {name}: malformed connection")
        if tokens[i + 1] != "PIN":
            members.append((tokens[i + 1].replace("\\", ""), tokens[i + 2]))
        i += 4
    pieces = []
    starts = [j for j, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")]
    for j, end in zip(starts, starts[1:] + [len(tokens)]):
        piece = tokens[j + 1:end]
        if not piece:
            continue
        layer = piece[0]
        points = []
        via = None
        last = None
        k = 1
        while k < len(piece):
            token = piece[k]
            if token == "(":
                x = piece[k + 1]
                y = piece[k + 2]
                if last is None and "*" in (x, y):
                    raise Unreadable(f"{path}: net {name}: '*' without a point before it")
                x = last[0] if x == "*" else number(x, path, f"net {name}")
                y = last[1] if y == "*" else number(y, path, f"net {name}")
                k += 3
                if piece[k] != ")":
                    k += 1
                if piece[k] != ")":
                    raise Unreadable(f"{path}: net {name}: malformed point")
                last = (x, y)
                points.append(last)
                k += 1
            elif token == "RECT":
                k += 7
            elif token == "VIRTUAL":
                k += 5
            elif token == "TAPER":
                k += 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                k += 2
            elif token == "+":
                break
            else:
                via = token
                k += 1
        pieces.append((layer, points, via))
    for member in members:
        wires[member] = pieces


# geometry

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_box(port):
    """Absolute box of a placed pin port, from its shapes and orientation."""
    x, y, orientation = port["place"]
    corners = []
    for _, xl, yl, xh, yh in port["shapes"]:
        for cx, cy in ((xl, yl), (xh, yh)):
            # the shape turns about the pin's own point, with no shift
            tx, ty = ORIENTATIONS[orientation](cx, cy, 0, 0)
            corners.append((x + tx, y + ty))
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def edge_of(box, outline):
    xl, yl, xh, yh = outline
    if box[0] <= xl:
        return "west"
    if box[2] >= xh:
        return "east"
    if box[1] <= yl:
        return "south"
    if box[3] >= yh:
        return "north"
    return "inside"


def along(edge, position):
    return position[1] if edge in ("west", "east") else position[0]


def place_box(box, outline, place):
    """Box of a block's pin, given in the block's die, once the block is placed."""
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    x, y, orientation = place
    corners = []
    for cx, cy in ((box[0], box[1]), (box[2], box[3])):
        tx, ty = ORIENTATIONS[orientation](cx - outline[0], cy - outline[1], width, height)
        corners.append((x + tx, y + ty))
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_outline(outline, place):
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    if place[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def touches(box, pieces, layer):
    """True if a wire on the pin's layer, or a via to it, lands on the box."""
    level = re.sub(r"\D", "", layer)
    for piece_layer, points, via in pieces:
        if via is not None and points and level and re.fullmatch(rf"VIA(?:{level}\d|\d{level})\D*.*", via):
            x, y = points[-1]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return True
        if piece_layer != layer or not points:
            continue
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[-1:]):
            if min(x0, x1) <= box[2] and max(x0, x1) >= box[0] and min(y0, y1) <= box[3] and max(y0, y1) >= box[1]:
                return True
    return False


# pin tables

def pins_of(design):
    rows = []
    for pin in design["pins"]:
        port = pin["ports"][0]
        box = pin_box(port)
        rows.append({
            "name": pin["name"],
            "direction": pin["direction"].lower(),
            "layer": port["shapes"][0][0],
            "box": box,
            "edge": edge_of(box, design["die"]),
        })
    return rows


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group(pins):
    """Runs of one bus that share edge, layer and direction at a steady pitch."""
    buses = {}
    for pin in pins:
        base, index = split_name(pin["name"])
        buses.setdefault(base, []).append((index, pin))
    runs = []
    for base, bits in buses.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        run = [bits[0]]
        for bit in bits[1:]:
            first, previous = run[0][1], run[-1][1]
            same = (bit[0] is not None and run[-1][0] is not None and bit[0] == run[-1][0] + 1
                    and (bit[1]["edge"], bit[1]["layer"], bit[1]["direction"])
                    == (first["edge"], first["layer"], first["direction"]))
            if same:
                step = along(first["edge"], centre(bit[1]["box"])) - along(first["edge"], centre(previous["box"]))
                if len(run) > 1:
                    pitch = along(first["edge"], centre(run[1][1]["box"])) - along(first["edge"], centre(first["box"]))
                    same = step == pitch
                else:
                    same = step != 0
            if same:
                run.append(bit)
            else:
                runs.append((base, run))
                run = [bit]
        runs.append((base, run))
    return runs


def paragraph(text):
    return textwrap.fill(text, width=100) + "\n"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def position(box, dbu):
    x, y = centre(box)
    return f"{um(x, dbu)}, {um(y, dbu)}"


def run_name(base, run):
    if run[0][0] is None:
        return base
    if len(run) == 1:
        return f"{base}[{run[0][0]}]"
    return f"{base}[{run[0][0]}..{run[-1][0]}]"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def plan_rows(pins, dbu):
    runs = group(pins)
    runs.sort(key=lambda item: (EDGES.index(item[1][0][1]["edge"]) if item[1][0][1]["edge"] in EDGES else 4,
                                min(along(item[1][0][1]["edge"], centre(bit[1]["box"])) for bit in item[1])))
    rows = []
    for base, run in runs:
        first, last = run[0][1], run[-1][1]
        pitch = "" if len(run) == 1 else um(abs(along(first["edge"], centre(run[1][1]["box"]))
                                                 - along(first["edge"], centre(first["box"]))), dbu)
        rows.append([f"``{run_name(base, run)}``", first["direction"], first["edge"], first["layer"],
                     position(first["box"], dbu), "" if len(run) == 1 else position(last["box"], dbu), pitch])
    return rows


PLAN_HEADER = ["Pins", "Direction", "Edge", "Layer", "First (x, y)", "Last (x, y)", "Pitch"]


def summary(pins):
    edges = sorted({pin["edge"] for pin in pins}, key=lambda edge: EDGES.index(edge) if edge in EDGES else 4)
    layers = sorted({pin["layer"] for pin in pins})
    return edges, layers


def words(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


# the document

def sha(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def offsets(pins, outline):
    """Each pin's distance along its edge from the outline's lower or left corner."""
    found = {}
    for pin in pins:
        x, y = centre(pin["box"])
        found[pin["name"]] = y - outline[1] if pin["edge"] in ("west", "east") else x - outline[0]
    return found


def count_word(count):
    return ["no", "one", "two", "three", "four", "five", "six", "seven", "eight"][count] if count < 9 else str(count)


def lane_placements(lane, top):
    placements = []
    for name, component in sorted(top["components"].items()):
        if component["master"] != lane["design"]:
            continue
        if component["place"] is None:
            raise Unreadable(f"{top['path']}: lane {name} is not placed")
        pins = []
        for pin in pins_of(lane):
            box = place_box(pin["box"], lane["die"], component["place"])
            pins.append(dict(pin, box=box, edge=edge_of(box, placed_outline(lane["die"], component["place"]))))
        wired = [pin for pin in pins if (name, pin["name"]) in top["wires"]]
        missed = [pin["name"] for pin in wired
                  if not touches(pin["box"], top["wires"][(name, pin["name"])], pin["layer"])]
        if missed:
            raise Unreadable(f"{top['path']}: the top's wiring misses the computed pins of {name} at "
                             f"{len(missed)} of {len(wired)} pins, such as {', '.join(missed[:4])}")
        reached = len(wired) - len(missed)
        wired = len(wired)
        placements.append({"name": name, "place": component["place"], "pins": pins,
                           "reached": reached, "wired": wired})
    if not placements:
        raise Unreadable(f"{top['path']}: no instance of {lane['design']}")
    return placements


def document(lane, top, lane_path, top_path):
    dbu_lane, dbu_top = lane["dbu"], top["dbu"]
    lane_pins = pins_of(lane)
    top_pins = pins_of(top)
    placements = lane_placements(lane, top)
    out = []

    out.append(f".. Generated by scripts/pin_plan.py (make pin-plan) at commit {commit()} from\n"
               f"   {lane_path} (sha256 {sha(lane_path)}) and {top_path} (sha256 {sha(top_path)}).\n"
               f"   Edit the generator, not this file.\n")
    out.append("========\nPin plan\n========\n")
    out.append(paragraph(
        f"The ``{top['design']}`` top holds {count_word(len(placements))} instances of the ``{lane['design']}`` "
        f"lane. "
        f"This plan lists every signal pin of both levels with its edge, layer and position, read from "
        f"their final layouts. Positions are the centre of the pin shape in micrometres, measured "
        f"from the lower left corner of the level's own die. A bus whose bits follow each other along one "
        f"edge at a steady pitch is shown as one row, with the positions of its first and last bit."))

    edges, layers = summary(lane_pins)
    width, height = lane["die"][2] - lane["die"][0], lane["die"][3] - lane["die"][1]
    out.append("Lane pins\n=========\n")
    out.append(paragraph(f"The lane's die is {um(width, dbu_lane)} x {um(height, dbu_lane)} um. Its "
                         f"{len(lane_pins)} signal pins sit on the {words(edges)} "
                         f"edge{'s' if len(edges) > 1 else ''}, on {words(layers)}."))
    out.append(table(PLAN_HEADER, plan_rows(lane_pins, dbu_lane)) + "\n")

    out.append("Lane placements in the top\n==========================\n")
    out.append(paragraph(
        "Each lane instance's pins are computed from the lane's plan above and the instance's placement and "
        "orientation in the top's layout. The last column counts the pins at which the top's routed wiring "
        "lands on the computed pin shape, on the pin's layer or by a via to it, out of the pins that the "
        "top wires."))
    rows = []
    for p in placements:
        edges_here = sorted({pin["edge"] for pin in p["pins"]})
        x_values = sorted({um(centre(pin["box"])[0], dbu_top) for pin in p["pins"]})
        rows.append([f"``{p['name']}``", f"{p['place'][2]} ({ORIENTATION_NAMES[p['place'][2]]})",
                     f"{um(p['place'][0], dbu_top)}, {um(p['place'][1], dbu_top)}", words(edges_here),
                     words(x_values), f"{p['reached']} of {p['wired']}"])
    out.append(table(["Instance", "Orientation", "Origin (x, y)", "Port edge", "Pin x", "Wires landing"], rows) + "\n")

    sentences = []
    for orientation in sorted({p["place"][2] for p in placements},
                              key=lambda o: min(p["name"] for p in placements if p["place"][2] == o)):
        group_here = [p for p in placements if p["place"][2] == orientation]
        names = words([f"``{p['name']}``" for p in group_here])
        faces = words(sorted({pin["edge"] for p in group_here for pin in p["pins"]}))
        if orientation == "N":
            sentences.append(f"{names} {'keep' if len(group_here) > 1 else 'keeps'} the lane's own "
                             f"orientation, with the pins on the {faces} edge.")
        else:
            sentences.append(f"{names} {'are' if len(group_here) > 1 else 'is'} "
                             f"{ORIENTATION_WORDS[orientation]} ({ORIENTATION_NAMES[orientation]}), so the "
                             f"lane's {words(edges)} edge faces {faces} there.")
    out.append(paragraph(" ".join(sentences)))

    lane_offsets = offsets(lane_pins, lane["die"])
    same = all(offsets(p["pins"], placed_outline(lane["die"], p["place"])) == lane_offsets for p in placements)
    out.append(paragraph(
        "The table below gives the first and last bit of each row of the lane's plan in the top's "
        "coordinates, at each instance. "
        + ("The offset of every pin along its edge, from the corner of the instance's outline, is the "
           f"lane's own at all {count_word(len(placements))} instances." if same else
           "The offsets of the pins along their edge differ between instances.")))
    rows = []
    runs = group(lane_pins)
    runs.sort(key=lambda item: min(along(item[1][0][1]["edge"], centre(bit[1]["box"])) for bit in item[1]))
    for base, run in runs:
        row = [f"``{run_name(base, run)}``"]
        for p in placements:
            placed = {pin["name"]: pin for pin in p["pins"]}
            first, last = placed[run[0][1]["name"]], placed[run[-1][1]["name"]]
            text = position(first["box"], dbu_top)
            if len(run) > 1:
                text += f" to {um(along(last['edge'], centre(last['box'])), dbu_top)}"
            row.append(text)
        rows.append(row)
    out.append(table(["Pins"] + [f"``{p['name']}``" for p in placements], rows) + "\n")

    edges, layers = summary(top_pins)
    width, height = top["die"][2] - top["die"][0], top["die"][3] - top["die"][1]
    out.append("Top pins\n========\n")
    out.append(paragraph(f"The top's die is {um(width, dbu_top)} x {um(height, dbu_top)} um. Its "
                         f"{len(top_pins)} signal pins sit on the {words(edges)} "
                         f"edge{'s' if len(edges) > 1 else ''}, on {words(layers)}."))
    out.append(table(PLAN_HEADER, plan_rows(top_pins, dbu_top)) + "\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lane = read_def(args.lane_def)
        top = read_def(args.top_def, with_nets=True)
        text = document(lane, top, args.lane_def, args.top_def)
    except Unreadable as error:
        print(f"pin plan: {error}", file=sys.stderr)
        return 1
    except (IndexError, KeyError, ValueError) as error:
        print(f"pin plan: a DEF cannot be read ({type(error).__name__}: {error})", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"pin plan: {len(lane['pins'])} lane pins and {len(top['pins'])} top pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
