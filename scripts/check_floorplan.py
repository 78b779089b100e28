#!/usr/bin/env python3
"""Hold a placed bd_eval DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Lane utilization is measured on the lane's own layout. The target is 52% on
# the routed lane. A placed lane still lacks its clock tree and repair cells,
# which the lane's floorplan allows for as 12% more standard-cell area (taps
# and macros do not grow), so a placed lane aims at 52% of
# (cells + taps + macros) / (1.12 cells + taps + macros). We accept 2 points
# either way: a routed lane's repair varies by about that much between runs,
# and the outline moves in steps of one site column.
LANE_UTILIZATION = 52.0
LANE_GROWTH = 1.12
UTILIZATION_TOLERANCE = 2.0

# The die is a 5:1 strip. Its width is four lane outlines, two channels and
# the centre, its height the lane's plus the margins, and both move in whole
# sites and rows (0.27 um, 0.2% of the height), so the aspect is held to 1%:
# that takes the rounding and refuses any outline that is a channel's width
# (about 1.4%) or more off.
STRIP_ASPECT = 5.0
ASPECT_TOLERANCE = 0.01

CHANNEL_LIMIT = 10.0
# Spare cells take area, so they count towards utilization, and may stand in a
# channel, since they do no work.
SPARE = re.compile(r"^spare_g\d+_")
ACCESS_GAP_LEAST = 2.0
LANE_ORIENTATIONS = ["FN", "FN", "N", "N"]
STORE_ORIENTATIONS = ["FN", "N", "FN", "N"]
QUEUE_ORIENTATIONS = ["N", "FN"]

PIN_SIDES = [
    (r"chest_.*", "north"),
    (r"cand_.*", "south"),
    (r"rate_.*", "south"),
    (r"(core_clk|ring_clk|core_rst_n|ring_rst_n|test_mode|scan_en)", "west"),
    (r"scan_in\[\d+\]", "west"),
    (r"ring_in_.*", "west"),
    (r"ring_out_.*", "east"),
    (r"scan_out\[\d+\]", "east"),
]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LANE_TOP_LAYER = "M5"
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]

CORE_CHAINS = 8
RING_CHAIN = 8

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = []

    def miss(self, check, text):
        self.misses.append((check, text))
        print(f"MISS {check}: {text}")

    def ok(self, check, text):
        print(f"ok   {check}: {text}")


def layer_index(name):
    if name not in LAYERS:
        raise Unreadable(f"unknown layer {name}")
    return LAYERS.index(name)


def plain(name):
    return name.replace("\\", "")


# settings

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+|override\s+export\s+)?([A-Z_][A-Z0-9_]*)\s*(?::=|\?=|\+=|=)\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting_number(settings, name):
    if name not in settings:
        raise Unreadable(f"setting {name} is missing")
    try:
        return float(settings[name])
    except ValueError:
        raise Unreadable(f"setting {name} is not a number: {settings[name]}")


# LEF: sizes, pin directions and layers

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "layers": set(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))),
                }
            obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "pins": pins,
                "obs": set(re.findall(r"LAYER\s+(\S+)\s*;", obs.group(1))) if obs else set(),
            }
    return masters


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.M | re.S):
        found[match.group(1)] = [s.split() for s in match.group(2).split(";") if s.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {
        "dbu": dbu,
        "die": [int(v) / dbu for v in die.groups()],
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "pin_net": {},
        "specials": {},
        "regions": {},
        "groups": {},
        "blockages": [],
        "routed_layers": set(),
    }
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise Unreadable(f"{path}: no {name} section")

    for tokens in parts["COMPONENTS"]:
        if tokens[0] != "-":
            raise Unreadable(f"{path}: component entry {' '.join(tokens[:4])}")
        name, master = plain(tokens[1]), tokens[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in tokens:
                i = tokens.index(status)
                place = (int(tokens[i + 2]) / dbu, int(tokens[i + 3]) / dbu, tokens[i + 5])
        if place is None:
            raise Unreadable(f"{path}: component {name} is not placed")
        design["components"][name] = {"master": master, "x": place[0], "y": place[1], "orient": place[2]}

    for tokens in parts["PINS"]:
        name = plain(tokens[1])
        pin = {"net": None, "layers": set(), "place": None, "direction": None, "use": "SIGNAL"}
        for i, token in enumerate(tokens):
            if token == "NET":
                pin["net"] = plain(tokens[i + 1])
            elif token == "LAYER":
                pin["layers"].add(tokens[i + 1])
            elif token in ("PLACED", "FIXED", "FIRM"):
                pin["place"] = (int(tokens[i + 2]) / dbu, int(tokens[i + 3]) / dbu)
            elif token == "DIRECTION":
                pin["direction"] = tokens[i + 1]
            elif token == "USE":
                pin["use"] = tokens[i + 1]
        design["pins"][name] = pin

    for tokens in parts["NETS"]:
        name = plain(tokens[1])
        members = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            if tokens[i + 3] != ")":
                raise Unreadable(f"{path}: net {name} has a malformed connection")
            members.append((plain(tokens[i + 1]), tokens[i + 2]))
            i += 4
        for j, token in enumerate(tokens):
            if token in ("ROUTED", "NEW") and j + 1 < len(tokens):
                design["routed_layers"].add(tokens[j + 1])
        design["nets"][name] = members
        for member in members:
            design["pin_net"][member] = name

    for tokens in parts.get("SPECIALNETS", []):
        name = plain(tokens[1])
        layers = set()
        stripes = []
        # each ROUTED or NEW piece is a wire (two points or more) or a via (one point and its name)
        starts = [j for j, token in enumerate(tokens) if token in ("ROUTED", "NEW", "FIXED", "COVER")]
        for j, end in zip(starts, starts[1:] + [len(tokens)]):
            piece = tokens[j:end]
            if len(piece) < 3 or piece[1] not in LAYERS:
                continue
            layer, width = piece[1], int(piece[2])
            layers.add(layer)
            shape = piece[piece.index("SHAPE") + 1] if "SHAPE" in piece else None
            points = [piece[k + 1:k + 3] for k, token in enumerate(piece) if token == "("]
            if shape in ("STRIPE", "RING", "FOLLOWPIN") and len(points) >= 2 and width > 0:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = width / 2
                box = [min(int(x0), int(x1)) - half, min(int(y0), int(y1)) - half,
                       max(int(x0), int(x1)) + half, max(int(y0), int(y1)) + half]
                stripes.append((layer, [v / dbu for v in box]))
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        design["specials"][name] = {"layers": layers, "stripes": stripes, "use": use}

    for tokens in parts.get("REGIONS", []):
        numbers = [int(t) / dbu for t in tokens if re.fullmatch(r"-?\d+", t)]
        boxes = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
        design["regions"][plain(tokens[1])] = boxes
    for tokens in parts.get("GROUPS", []):
        end = tokens.index("+") if "+" in tokens else len(tokens)
        region = tokens[tokens.index("REGION") + 1] if "REGION" in tokens else None
        design["groups"][plain(tokens[1])] = {"members": [plain(t) for t in tokens[2:end]], "region": region}
    for tokens in parts.get("BLOCKAGES", []):
        if tokens[1] == "PLACEMENT" and "SOFT" not in tokens and "PARTIAL" not in tokens:
            numbers = [int(t) / dbu for t in tokens if re.fullmatch(r"-?\d+", t)]
            design["blockages"].append(numbers[:4])
    return design


def box_of(design, masters, name):
    component = design["components"][name]
    master = masters.get(component["master"])
    if master is None:
        raise Unreadable(f"no LEF for {component['master']} ({name})")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def instances_of(design, master_name):
    return sorted((n for n, c in design["components"].items() if c["master"] == master_name),
                  key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])


def is_register(master):
    return re.match(r"(SDF|DFF)", master) is not None


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


# checks

def check_lane_utilization(report, lane_def, masters):
    lane = read_def(lane_def)
    routed = bool(lane["routed_layers"])
    cells = 0.0
    taps = 0.0
    macros = 0.0
    spares = 0.0
    for name, component in lane["components"].items():
        master = component["master"]
        if re.match(r"(FILLER|DECAP)", master):
            continue
        if master not in masters:
            raise Unreadable(f"no LEF for {master} in the lane")
        width, height = masters[master]["size"]
        if master.startswith("fake"):
            macros += width * height
        elif master.startswith("TAPCELL"):
            taps += width * height
        else:
            cells += width * height
            if SPARE.match(name):
                spares += width * height
    if not lane["rows"]:
        raise Unreadable(f"{lane_def}: no rows")
    # the core is the span of the rows, within the die
    die = lane["die"]
    x0 = max(die[0], min(r[0] for r in lane["rows"]))
    y0 = max(die[1], min(r[1] for r in lane["rows"]))
    x1 = min(die[2], max(r[2] for r in lane["rows"]))
    y1 = min(die[3], max(r[1] for r in lane["rows"]) + 0.27)
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * (cells + taps + macros) / core
    target = LANE_UTILIZATION
    if not routed:
        target *= (cells + taps + macros) / (LANE_GROWTH * cells + taps + macros)
    stage = "routed" if routed else "placed"
    spare_text = f" with {spares:.0f} of spare cells" if spares else ""
    text = (f"{utilization:.1f}% on the {stage} lane ({cells:.0f} um2 of cells{spare_text}, {taps:.0f} of taps, "
            f"{macros:.0f} of macros, core {x1 - x0:.2f} x {y1 - y0:.2f} um), "
            f"target {target:.1f}% +- {UTILIZATION_TOLERANCE:.0f}")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        report.miss("lane utilization", text)
    else:
        report.ok("lane utilization", text)


def check_outline(report, design):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    text = f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.3f} (5:1 within {ASPECT_TOLERANCE:.0%})"
    if abs(aspect / STRIP_ASPECT - 1.0) > ASPECT_TOLERANCE:
        report.miss("outline", text)
    else:
        report.ok("outline", text)


def check_macros(report, design, masters):
    lanes = instances_of(design, "qr_lane")
    stores = instances_of(design, "fakeram7_256x256")
    queues = instances_of(design, "fakeram7_256x32")
    if len(lanes) != 4 or len(stores) != 4 or len(queues) != 1:
        report.miss("macros", f"{len(lanes)} lanes, {len(stores)} stores, {len(queues)} queues; expected 4, 4, 1")
        return None
    lanes = sorted(lanes, key=lambda n: design["components"][n]["x"])
    stores = sorted(stores, key=lambda n: design["components"][n]["x"])
    if lanes != instances_of(design, "qr_lane"):
        report.miss("macro orientation", f"lanes stand west to east as {lanes}, not in the order of their names")
    for group, expected, kind in ((lanes, LANE_ORIENTATIONS, "lane"), (stores, STORE_ORIENTATIONS, "store")):
        for name, orient in zip(group, expected):
            actual = design["components"][name]["orient"]
            if actual != orient:
                report.miss("macro orientation", f"{kind} {name} is {actual}, planned {orient}")
    queue = queues[0]
    box = box_of(design, masters, queue)
    if design["components"][queue]["orient"] not in QUEUE_ORIENTATIONS or box[3] - box[1] < box[2] - box[0]:
        report.miss("macro orientation", f"queue {queue} is {design['components'][queue]['orient']}, not upright")
    if not any(m[0] == "macro orientation" for m in report.misses):
        report.ok("macro orientation", "lanes FN FN N N (MY MY R0 R0), stores FN N FN N, queue upright")
    return {"lanes": lanes, "stores": stores, "queue": queue}


def check_channels(report, design, masters, settings, macros):
    width = setting_number(settings, "BD_CHANNEL_WIDTH")
    if width > CHANNEL_LIMIT:
        report.miss("channel width", f"the settings ask for {width:.2f} um, limit {CHANNEL_LIMIT:.0f}")
    boxes = [box_of(design, masters, n) for n in macros["lanes"]]
    channels = []
    for west, east in ((0, 1), (2, 3)):
        gap = boxes[east][0] - boxes[west][2]
        channels.append([boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3]])
        text = f"lane {west} to lane {east}: {gap:.2f} um"
        if gap > CHANNEL_LIMIT + 1e-6 or gap <= 0:
            report.miss("channel width", text + f", limit {CHANNEL_LIMIT:.0f}")
        else:
            report.ok("channel width", text)
    return channels


def check_pin_sides(report, design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        side = {abs(x - x0): "west", abs(x1 - x): "east", abs(y - y0): "south", abs(y1 - y): "north"}
        actual = side[min(side)]
        expected = next((s for p, s in PIN_SIDES if re.fullmatch(p, name)), None)
        if expected is None:
            wrong.append(f"{name} has no planned side")
        elif actual != expected:
            wrong.append(f"{name} on the {actual} edge, planned {expected}")
    for text in unplaced:
        report.miss("pin sides", f"{text} is not placed")
    for text in wrong:
        report.miss("pin sides", text)
    if not wrong and not unplaced:
        report.ok("pin sides", f"{len(design['pins'])} ports on their planned edges")


def inside(point, box):
    return box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_keepouts(report, design, masters, settings, macros, channels):
    halo = setting_number(settings, "MACRO_ROWS_HALO_X")
    cells = {n: c for n, c in design["components"].items()
             if not masters.get(c["master"], {}).get("size") or not c["master"].startswith(("qr_lane", "fake"))}
    cell_boxes = {n: box_of(design, masters, n) for n in cells}

    # access gaps beside the outer stores
    lanes = [box_of(design, masters, n) for n in macros["lanes"]]
    stores = [box_of(design, masters, n) for n in macros["stores"]]
    gaps = [[lanes[1][2], stores[0][1], stores[0][0], stores[0][3]],
            [stores[3][2], stores[3][1], lanes[2][0], stores[3][3]]]
    for side, gap in zip(("west", "east"), gaps):
        width = gap[2] - gap[0]
        if width < ACCESS_GAP_LEAST - 1e-6:
            report.miss("keep-outs", f"{side} access gap is {width:.2f} um, least {ACCESS_GAP_LEAST:.0f}")
        if not any(b[0] <= gap[0] + 1e-6 and b[2] >= gap[2] - 1e-6 and b[1] <= gap[1] + 1e-6 and b[3] >= gap[3] - 1e-6
                   for b in design["blockages"]):
            report.miss("keep-outs", f"{side} access gap has no placement blockage")
        intruders = [n for n, b in cell_boxes.items() if overlaps(b, gap)]
        if intruders:
            report.miss("keep-outs", f"{len(intruders)} cells in the {side} access gap, such as {intruders[0]}")

    # macro halos
    for name in macros["lanes"] + macros["stores"] + [macros["queue"]]:
        box = box_of(design, masters, name)
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        intruders = [n for n, b in cell_boxes.items() if overlaps(b, grown)]
        if intruders:
            report.miss("keep-outs", f"{len(intruders)} cells within {halo} um of {name}, such as {intruders[0]}")

    # channels hold their lane's bus stage and its buffers, nothing else
    for index, (channel, lane) in enumerate(zip(channels, (macros["lanes"][0], macros["lanes"][3]))):
        stage = lane_stage_registers(design, masters, lane)
        if not stage:
            report.miss("keep-outs", f"no bus stage registers found at {lane}")
            continue
        outside = [n for n in stage if not overlaps(cell_boxes[n], channel)]
        if outside:
            report.miss("keep-outs", f"{len(outside)} of {len(stage)} stage registers of {lane} outside its channel, "
                        f"such as {outside[0]}")
        neighbours = stage_neighbours(design, lane, stage)
        strangers = []
        spares = 0
        for name, box in cell_boxes.items():
            if not overlaps(box, channel) or name in neighbours:
                continue
            if SPARE.match(name):
                spares += 1
                continue
            master = cells[name]["master"]
            if is_repeater(master) or master.startswith(("TAPCELL", "FILLER", "DECAP", "ICG")) \
                    or name.startswith("scan_en_"):
                continue
            strangers.append(name)
        text = f"channel {index}: {len(stage)} stage registers of {lane}, {len(strangers)} other logic cells"
        if spares:
            text += f", {spares} spare cells"
        if strangers:
            report.miss("keep-outs", text + f", such as {strangers[0]}")
        elif not outside:
            report.ok("keep-outs", text)


def stage_neighbours(design, lane, stage):
    """The stage registers, their clock gates, and the cells up to two gates away
    from them or from the lane's pins (the stage's reset and enable logic);
    buffers and inverters count as no gate."""
    seeds = set(stage)
    for name in stage:
        net = design["pin_net"].get((name, "CLK"))
        seeds |= {i for i, _ in design["nets"].get(net, [])
                  if i != "PIN" and design["components"][i]["master"].startswith("ICG")}
    pins_of = {}
    for (instance, pin), net in design["pin_net"].items():
        pins_of.setdefault(instance, []).append(net)
    # a 0-1 breadth-first search: buffers cost nothing, gates one step
    found = dict.fromkeys(seeds, 0)
    front = collections.deque((net, 0) for _, net in lane_nets(design, lane))
    front.extend((net, 0) for name in seeds for net in pins_of.get(name, []))
    best = {}
    while front:
        net, depth = front.popleft()
        if best.get(net, 99) <= depth or len(design["nets"].get(net, [])) > 32:
            continue
        best[net] = depth
        for instance, _ in design["nets"][net]:
            if instance in ("PIN", lane):
                continue
            master = design["components"][instance]["master"]
            if master.startswith(("qr_", "fake")) or is_register(master):
                continue
            step = depth if is_repeater(master) else depth + 1
            if step > 2 or found.get(instance, 99) <= step:
                continue
            found[instance] = step
            for other in pins_of.get(instance, []):
                if step == depth:
                    front.appendleft((other, step))
                else:
                    front.append((other, step))
    return set(found)


def lane_nets(design, lane):
    return [(pin, net) for (instance, pin), net in design["pin_net"].items()
            if instance == lane and re.match(r"(ld|res)_", pin)]


def lane_stage_registers(design, masters, lane):
    """Registers behind a lane's ld_ and res_ pins: back through buffers and
    inverters from its inputs, forward through up to two gates from its outputs."""
    found = set()
    for pin, net in lane_nets(design, lane):
        inward = not output_pin(design, masters, lane, pin)
        front = [(net, 0)]
        while front:
            net, depth = front.pop()
            for instance, other in design["nets"].get(net, []):
                if instance in ("PIN", lane) or design["components"][instance]["master"].startswith(("qr_", "fake")):
                    continue
                master = design["components"][instance]["master"]
                driving = output_pin(design, masters, instance, other)
                if inward and driving:
                    if is_register(master):
                        found.add(instance)
                    elif is_repeater(master) and depth < 4:
                        front.append((design["pin_net"].get((instance, "A")), depth + 1))
                elif not inward and not driving:
                    if is_register(master):
                        if other == "D":
                            found.add(instance)
                    elif depth < 2:
                        for out in ("Y", "CON", "SN"):
                            if (instance, out) in design["pin_net"]:
                                front.append((design["pin_net"][(instance, out)], depth + 1))
    return sorted(found)


def check_layers(report, design, masters, settings, macros):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        raise Unreadable("MIN_ROUTING_LAYER or MAX_ROUTING_LAYER is missing from the settings")
    if layer_index(high) > layer_index(TOP_SIGNAL_LAYER):
        report.miss("routing layers", f"top signals may route up to {high}, limit {TOP_SIGNAL_LAYER}")
    lane = masters["qr_lane"]
    lane_layers = set(lane["obs"])
    for pin in lane["pins"].values():
        lane_layers |= pin["layers"]
    metal = {layer for layer in lane_layers if layer in LAYERS}
    if any(layer_index(layer) > layer_index(LANE_TOP_LAYER) for layer in metal):
        report.miss("routing layers", f"the lane abstract uses {sorted(metal)}, limit {LANE_TOP_LAYER}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if layer_index(layer) > layer_index(TOP_SIGNAL_LAYER):
                report.miss("routing layers", f"port {name} on {layer}, limit {TOP_SIGNAL_LAYER}")
    routed = {layer for layer in design["routed_layers"] if layer in LAYERS}
    if any(layer_index(layer) > layer_index(TOP_SIGNAL_LAYER) for layer in routed):
        report.miss("routing layers", f"signal wires on {sorted(routed)}, limit {TOP_SIGNAL_LAYER}")
    for name, special in design["specials"].items():
        if special["use"] not in ("POWER", "GROUND"):
            high_layers = [l for l in special["layers"] if l in SUPPLY_LAYERS]
            if high_layers:
                report.miss("routing layers", f"net {name} uses {high_layers}, kept for the supply")
    supplies = [s for s in design["specials"].values() if s["use"] in ("POWER", "GROUND")]
    if len(supplies) < 2:
        report.miss("routing layers", "no supply grid in the DEF")
    lane_boxes = [box_of(design, masters, n) for n in macros["lanes"]]
    for name, special in design["specials"].items():
        if special["use"] not in ("POWER", "GROUND"):
            continue
        for layer in SUPPLY_LAYERS:
            if not any(s[0] == layer for s in special["stripes"]):
                report.miss("routing layers", f"{name} has no straps on {layer}")
        crossing = [s for s in special["stripes"] if s[0] in ("M6", "M7") and any(overlaps(s[1], b) for b in lane_boxes)]
        if crossing:
            report.miss("routing layers", f"{name} has {len(crossing)} straps on M6 or M7 over the lanes, where the buses run")
    if not any(m[0] == "routing layers" for m in report.misses):
        report.ok("routing layers", f"lane up to {LANE_TOP_LAYER}, top signals {low} to {high}, supply straps on "
                  f"{' and '.join(SUPPLY_LAYERS)}")


# scan chains

def output_pin(design, masters, instance, pin):
    master = design["components"][instance]["master"]
    if master in masters and pin in masters[master]["pins"]:
        return masters[master]["pins"][pin]["direction"] == "OUTPUT"
    return pin in OUTPUT_PINS


def loads(design, masters, net):
    return [(i, p) for i, p in design["nets"].get(net, []) if i != "PIN" and not output_pin(design, masters, i, p)]


def follow(design, masters, net, seen_buffers):
    """Scan loads of a net, through buffers and inverters."""
    found = []
    for instance, pin in loads(design, masters, net):
        master = design["components"][instance]["master"]
        if is_repeater(master) and pin == "A":
            if instance in seen_buffers:
                continue
            seen_buffers.add(instance)
            found += follow(design, masters, design["pin_net"].get((instance, "Y")), seen_buffers)
        elif pin == "SI" or (master == "qr_lane" and pin.startswith("scan_in")):
            found.append((instance, pin))
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN" and pin.startswith("scan_out"):
            found.append(("PIN", pin))
    return found


def clock_port(design, masters, instance):
    net = design["pin_net"].get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for member_instance, member_pin in design["nets"][net]:
            if member_instance == "PIN":
                return member_pin
        drivers = [(i, p) for i, p in design["nets"][net] if i != "PIN" and output_pin(design, masters, i, p)]
        if len(drivers) != 1:
            return None
        driver, _ = drivers[0]
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            net = design["pin_net"].get((driver, "CLK"))
        elif is_repeater(master):
            net = design["pin_net"].get((driver, "A"))
        else:
            return None
    return None


def second_stage(name):
    match = re.match(r"^(.*\.)meta(\[\d+\])?(\$.*)$", name)
    return f"{match.group(1)}q{match.group(2) or ''}{match.group(3)}" if match else None


def check_scan(report, design, masters, macros):
    flops = sorted(n for n, c in design["components"].items() if c["master"].startswith("SDFH") and not SPARE.match(n))
    spare_flops = [n for n, c in design["components"].items() if c["master"].startswith("SDFH") and SPARE.match(n)]
    if spare_flops:
        report.ok("scan chains", f"{len(spare_flops)} spare flops outside the chains, not counted")
    plain_flops = [n for n, c in design["components"].items()
                   if re.match(r"(DFF|DHL|DLL)", c["master"])]
    if plain_flops:
        report.miss("scan chains", f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if not flops:
        report.miss("scan chains", "no scan flops")
        return
    if not any(design["pin_net"].get((f, "SI")) for f in flops):
        report.miss("scan chains", "the chains are not stitched")
        return
    lanes = macros["lanes"]
    visited = {}
    for k in range(CORE_CHAINS + 1):
        chain_flops = []
        if k < CORE_CHAINS:
            hops = [("PIN", f"scan_in[{k}]", lanes[0]), (lanes[0], f"scan_out[{k}]", lanes[1]),
                    (lanes[1], f"scan_out[{k}]", lanes[2]), (lanes[2], f"scan_out[{k}]", lanes[3]),
                    (lanes[3], f"scan_out[{k}]", "PIN")]
        else:
            hops = [("PIN", f"scan_in[{k}]", "PIN")]
        broken = None
        for start_instance, start_pin, goal in hops:
            if start_instance == "PIN":
                net = design["pins"].get(start_pin, {}).get("net")
            else:
                net = design["pin_net"].get((start_instance, start_pin))
            goal_pin = f"scan_in[{k}]" if goal != "PIN" else f"scan_out[{k}]"
            for _ in range(len(flops) + 2):
                found = follow(design, masters, net, set())
                if len(found) != 1:
                    broken = f"{len(found)} scan loads after {start_instance} {start_pin}"
                    break
                instance, pin = found[0]
                if (instance, pin) == (goal, goal_pin):
                    break
                if pin != "SI" or instance in visited or instance in chain_flops:
                    broken = f"reaches {instance} {pin} on its way to {goal} {goal_pin}"
                    break
                chain_flops.append(instance)
                net = design["pin_net"].get((instance, "QN"))
            else:
                broken = f"does not reach {goal} {goal_pin}"
            if broken:
                break
        if broken:
            report.miss("scan chains", f"chain {k} {broken}")
            continue
        domain = "ring_clk" if k == RING_CHAIN else "core_clk"
        foreign = [f for f in chain_flops if clock_port(design, masters, f) != domain]
        if foreign:
            report.miss("scan chains", f"chain {k} holds {len(foreign)} flops not on {domain}, such as {foreign[0]}")
        for position, name in enumerate(chain_flops):
            second = second_stage(name)
            if second is None:
                continue
            following = chain_flops[position + 1] if position + 1 < len(chain_flops) else None
            if following != second:
                report.miss("scan chains", f"chain {k}: synchronizer stage {name} is followed by {following}")
        for name in chain_flops:
            visited[name] = k
        report.ok("scan chains", f"chain {k}: {len(chain_flops)} top flops"
                  + (" behind the lanes" if k < CORE_CHAINS else " of the ring domain"))
    missing = [f for f in flops if f not in visited]
    if missing:
        report.miss("scan chains", f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # scan_en reaches every scan flop and clock gate through buffers and pairs of inverters
    enabled = set()
    inverted = set()
    front = [(design["pins"].get("scan_en", {}).get("net"), False)]
    seen = set()
    while front:
        net, odd = front.pop()
        if net is None or (net, odd) in seen:
            continue
        seen.add((net, odd))
        for instance, pin in loads(design, masters, net):
            master = design["components"][instance]["master"]
            if master.startswith("BUF") and pin == "A":
                front.append((design["pin_net"].get((instance, "Y")), odd))
            elif master.startswith(("INV", "CKINV")) and pin == "A":
                front.append((design["pin_net"].get((instance, "Y")), not odd))
            elif odd:
                inverted.add((instance, pin))
            else:
                enabled.add((instance, pin))
    # Logic that reads scan_en may take it either way round; scan enables may not.
    inverted = [(i, p) for i, p in inverted if p == "SE" or p.startswith("scan_en")]
    if inverted:
        report.miss("scan chains", f"{len(inverted)} scan enables take scan_en inverted, such as {sorted(inverted)[0]}")
    unreached = [f for f in flops if (f, "SE") not in enabled]
    gates = [n for n, c in design["components"].items() if c["master"].startswith("ICG")]
    unreached += [g for g in gates if (g, "SE") not in enabled]
    if unreached:
        report.miss("scan chains", f"{len(unreached)} scan enables not on the scan_en tree, such as {unreached[0]}")
    else:
        report.ok("scan chains", f"scan_en reaches {len(flops)} scan flops and {len(gates)} clock gates")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of bd_eval")
    parser.add_argument("--config", required=True, help="the top's flow settings (config.mk)")
    parser.add_argument("--lane-def", help="placed or routed DEF of qr_lane, for its utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF files: the lane abstract, SRAMs and cells")
    parser.add_argument("--floorplan", action="store_true", help="the DEF is from before the chains are stitched")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(args.lef)
        for needed in ("qr_lane", "fakeram7_256x256", "fakeram7_256x32"):
            if needed not in masters:
                raise Unreadable(f"no LEF for {needed}")
        settings = read_settings(args.config)
        design = read_def(args.def_file)
        x0, y0, x1, y1 = design["die"]
        print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {(x1 - x0) / (y1 - y0):.2f}, "
              f"{len(design['components'])} components")
        if args.lane_def:
            check_lane_utilization(report, args.lane_def, masters)
        else:
            report.miss("lane utilization", "no lane DEF given")
        check_outline(report, design)
        macros = check_macros(report, design, masters)
        if macros:
            channels = check_channels(report, design, masters, settings, macros)
            check_keepouts(report, design, masters, settings, macros, channels)
            check_layers(report, design, masters, settings, macros)
            if not args.floorplan:
                check_scan(report, design, masters, macros)
        check_pin_sides(report, design)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cannot read: {error}")
        return 2
    if report.misses:
        print(f"FAIL {len(report.misses)} misses")
        return 1
    print("PASS floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
