#!/usr/bin/env python3
"""Setup endpoints of one level below a slack limit, by unit and path class, with the worst path of each class."""

import argparse
import re
import sys
from pathlib import Path

# SS delay of an SLVT cell against the same cell in RVT and LVT: cell_rise at
# the middle of the kit's tables for NAND2x1, INVx1, BUFx2, FAx1, AO22x1,
# XNOR2x1 and OA21x2 gives 0.62 to 0.69 and 0.81 to 0.85.
SLVT_FACTOR = {"R": 0.65, "L": 0.83, "SL": 1.0}

TEST_PORT = re.compile(r"^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)$")
RESET_PORT = re.compile(r"^(core_rst_n|ring_rst_n)$")
TOP_PORT = re.compile(r"^(chest|cand|rate)_\w+(\[\d+\])?$")
LANE_INSTANCE = re.compile(r"^(u_lane\d)/(.*)$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")

# Unit and class of each path, first match wins. Each rule looks at the
# launching pin and the capturing pin, or the ports, within its level.
LANE_RULES = [
    ("scan", "scan and test controls", lambda s, e: TEST_PORT.match(s) or TEST_PORT.match(e)),
    ("reset_sync", "raw reset and its synchronizer",
     lambda s, e: RESET_PORT.match(s) or s.startswith("u_reset.") or e.startswith("u_reset.")),
    ("lane_mem", "register-file reads", lambda s, e: re.match(r"u_mem\.gen_bank\[\d\]\.u_bank\.", s)),
    ("lane_mem", "register-file writes", lambda s, e: re.match(r"u_mem\.gen_bank\[\d\]\.u_bank\.", e)),
    ("lane_load", "load port", lambda s, e: re.match(r"ld_", s) or e == "ld_ready" or e.startswith("u_load.")),
    ("lane_result", "result port",
     lambda s, e: s == "res_ready" or re.match(r"res_", e) or e.startswith("u_result.")),
    ("lane_norm", "norm and reciprocal square root", lambda s, e: e.startswith("u_norm.")),
    ("lane_mac", "complex MACs", lambda s, e: re.match(r"gen_mac\[\d\]\.u_mac\.", e)),
    ("lane_refl_buf", "reflector buffer", lambda s, e: e.startswith("u_buffer.")),
    ("lane_mem", "register-file addresses and control", lambda s, e: e.startswith("u_mem.")),
    ("lane_seq", "sequencer", lambda s, e: e.startswith("u_seq.")),
    ("qr_lane", "port gate", lambda s, e: e.startswith("u_port_gate.")),
]

TOP_RULES = [
    ("scan", "scan and test controls", lambda s, e: TEST_PORT.match(s) or TEST_PORT.match(e)),
    ("reset_sync", "raw resets and their synchronizers",
     lambda s, e: RESET_PORT.match(s) or re.match(r"u_(core|ring)_reset\.", s) or re.match(r"u_(core|ring)_reset\.", e)),
    ("lane_stage", "load bus across the strip",
     lambda s, e: re.match(r"u_lane\d/ld_", e) or re.match(r"g_stage\[\d\]\.u_stage\.(lane_ld_|centre_ld_ready)", e)
     or re.match(r"g_stage\[\d\]\.u_stage\.lane_ld_", s) or re.match(r"u_lane\d/ld_ready", s)),
    ("lane_stage", "result bus across the strip",
     lambda s, e: re.match(r"u_lane\d/res_", s) or re.match(r"g_stage\[\d\]\.u_stage\.(centre_res_|lane_res_ready)", e)
     or re.match(r"g_stage\[\d\]\.u_stage\.centre_res_", s) or re.match(r"u_lane\d/res_ready", e)),
    ("lane_stage", "bus stage control", lambda s, e: e.startswith("g_stage[")),
    ("chan_store", "store SRAM reads", lambda s, e: re.match(r"u_store\..*u_sram\.", s)),
    ("chan_store", "store SRAM writes", lambda s, e: re.match(r"u_store\..*u_sram\.", e)),
    ("dispatch", "candidate queue SRAM",
     lambda s, e: re.match(r"u_dispatch\.u_queue\.u_sram\.", s) or re.match(r"u_dispatch\.u_queue\.u_sram\.", e)),
    ("ports", "top ports chest_, cand_, rate_", lambda s, e: TOP_PORT.match(s) or TOP_PORT.match(e)),
    ("dispatch", "load pipelines (store beat to ld_data)", lambda s, e: re.match(r"u_dispatch\.g_load\[\d\]\.", e)),
    ("dispatch", "candidate queue", lambda s, e: e.startswith("u_dispatch.u_queue.")),
    ("dispatch", "lane scheduler", lambda s, e: e.startswith("u_dispatch.u_sched.")),
    ("dispatch", "dispatcher", lambda s, e: e.startswith("u_dispatch.")),
    ("chan_store", "channel store", lambda s, e: e.startswith("u_store.")),
    ("rate_unit", "rate unit", lambda s, e: e.startswith("u_rate.")),
    ("ring_node", "register ring", lambda s, e: e.startswith("u_ring.") or s.startswith("u_ring.")),
]

# Classes that are always listed, so that a table shows them at zero too.
LISTED = {
    "qr_lane": [(unit, name) for unit, name, _ in LANE_RULES],
    "bd_eval": [(unit, name) for unit, name, _ in TOP_RULES] + [("ring_node", "ring crossing")],
}


class Unreadable(Exception):
    pass


class TimingPath:
    def __init__(self):
        self.start = None
        self.end = None
        self.start_clock = None
        self.end_clock = None
        self.group = None
        self.points = []
        self.latencies = []
        self.pessimism = 0.0
        self.slack = None
        self.arrived = False


def read_endpoints(path):
    """{(group, endpoint pin): slack} of a report_checks -format end report."""
    endpoints = {}
    group = None
    row = re.compile(r"^(\S+) \(([^)]+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.rstrip()
        heading = re.match(r"^max_delay/setup group (.+)$", text)
        if heading:
            group = heading.group(1)
            continue
        if text == "" or re.match(r"^-+$", text) or re.match(r"^\s+Required\s+Actual$", text) \
                or re.match(r"^Endpoint\s+Delay\s+Delay\s+Slack$", text):
            continue
        match = row.match(text)
        if not match or group is None:
            raise Unreadable(f"{path}:{number}: cannot read {text[:80]!r}")
        endpoints[(group, match.group(1))] = float(match.group(5))
    if not endpoints:
        raise Unreadable(f"{path}: no endpoint")
    return endpoints


def read_paths(path):
    """Full setup paths of a report_checks report with input pins."""
    paths = []
    current = None
    pending = None
    point = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+) \((\S+)\)$")
    value = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+)$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.rstrip()
        where = f"{path}:{number}"
        label = re.match(r"^(Startpoint|Endpoint): (\S+)( \((.+)\))?$", text)
        if label:
            if label.group(1) == "Startpoint":
                current = TimingPath()
                paths.append(current)
                current.start = label.group(2)
            elif current is None:
                raise Unreadable(f"{where}: endpoint before a startpoint")
            else:
                current.end = label.group(2)
            pending = label.group(1)
            if label.group(4):
                describe(current, pending, label.group(4), where)
                pending = None
            continue
        note = re.match(r"^\s+\((.+)\)$", text)
        if note and pending:
            describe(current, pending, note.group(1), where)
            pending = None
            continue
        pending = None
        if text == "" or re.match(r"^-+$", text) or re.match(r"^\s+Delay\s+Time\s+Description$", text):
            continue
        if current is None:
            raise Unreadable(f"{where}: cannot read {text[:80]!r}")
        match = re.match(r"^Path Group: (.+)$", text)
        if match:
            current.group = match.group(1)
            continue
        if re.match(r"^Path Type: max$", text):
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$", text)
        if match:
            current.arrived = True
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", text)
        if match:
            current.slack = float(match.group(1))
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+([\^v])\s+(\S+) \((\S+)\)$", text)
        if match and current.arrived:
            continue
        match = point.match(text)
        if match:
            if not current.arrived:
                current.points.append((match.group(4), match.group(5), float(match.group(1))))
            continue
        match = value.match(text)
        if match:
            increment, description = float(match.group(1)), match.group(3)
            if re.match(r"^clock network delay \((propagated|ideal)\)$", description):
                current.latencies.append(increment)
            elif description == "clock reconvergence pessimism":
                current.pessimism = increment
            elif re.match(r"^clock \S+ \((rise|fall) edge\)$", description) or description in (
                    "input external delay", "output external delay", "clock uncertainty", "library setup time",
                    "max_delay", "data check setup time"):
                pass
            else:
                raise Unreadable(f"{where}: cannot read {text[:80]!r}")
            continue
        raise Unreadable(f"{where}: cannot read {text[:80]!r}")
    for entry in paths:
        if entry.end is None or entry.slack is None or len(entry.points) < 2:
            raise Unreadable(f"{path}: path from {entry.start} is incomplete")
    return paths


def describe(path, which, text, where):
    clock = re.search(r"clocked by (\S+)\)?$", text)
    if not clock:
        raise Unreadable(f"{where}: cannot read {text[:80]!r}")
    if which == "Startpoint":
        path.start_clock = clock.group(1)
    else:
        path.end_clock = clock.group(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def cells(path):
    """(instance, cell, delay) of each cell in order, launch and capture included."""
    found = []
    for pin, cell, increment in path.points:
        name = pin if cell in ("in", "out") else instance(pin)
        if found and found[-1][0] == name:
            found[-1][2] += increment
        else:
            # The first line of a cell carries the wire into it, not the cell.
            found.append([name, cell, 0.0])
    return found


def wire_delay(path):
    """Delay of the nets along a path, on the first line of each cell."""
    total, previous = 0.0, None
    for pin, cell, increment in path.points:
        name = pin if cell in ("in", "out") else instance(pin)
        if name != previous and previous is not None:
            total += increment
        previous = name
    return total


def start_pin(path):
    """The launching port, or the output pin of the launching cell."""
    first = instance(path.points[0][0])
    pins = [pin for pin, _, _ in path.points if instance(pin) == first]
    return pins[-1]


def classify(path, level):
    """(unit, class) of a path, or None."""
    start, end = start_pin(path), path.points[-1][0]
    if path.start_clock and path.end_clock and path.start_clock != path.end_clock:
        return ("ring_node", "ring crossing")
    if level != "flat":
        return classify_in(LANE_RULES if level == "qr_lane" else TOP_RULES, start, end)
    start_lane, end_lane = LANE_INSTANCE.match(start), LANE_INSTANCE.match(end)
    if start_lane and end_lane and start_lane.group(1) == end_lane.group(1):
        return classify_in(LANE_RULES, start_lane.group(2), end_lane.group(2))
    if end_lane:
        return ("lane_stage", "into a lane (ld_, res_ready)")
    if start_lane:
        return ("lane_stage", "out of a lane (res_, ld_ready)")
    return classify_in(TOP_RULES, start, end)


def classify_in(rules, start, end):
    for unit, name, rule in rules:
        if rule(start, end):
            return (unit, name)
    return None


def short(cell):
    match = KIT_CELL.match(cell)
    return (match.group(1), match.group(2)) if match else (cell, "")


def chain(path_cells):
    """Cell types of the data path, repeats folded, with the flavour mix."""
    kinds = []
    mix = {"SL": 0, "L": 0, "R": 0}
    for _, cell, _ in path_cells:
        kind, flavour = short(cell)
        if flavour:
            mix[flavour] += 1
        if kinds and kinds[-1][0] == kind:
            kinds[-1][1] += 1
        else:
            kinds.append([kind, 1])
    text = ", ".join(kind if count == 1 else f"{kind} x{count}" for kind, count in kinds)
    flavours = ", ".join(f"{mix[flavour]} {flavour}VT" for flavour in ("SL", "L", "R") if mix[flavour])
    return text, flavours


def swappable(path_cells):
    """Non-SLVT cells of a data path that a swap may speed up."""
    # Hold buffers stay as they are, since a faster one gives back the hold
    # margin that it was placed for.
    return [(name, cell, delay) for name, cell, delay in path_cells
            if short(cell)[1] in ("L", "R") and not HOLD_BUFFER.search(name)]


def swap_gain(path_cells):
    """Delay that swapping every swappable cell of the data path to SLVT would save."""
    return sum(delay * (1.0 - SLVT_FACTOR[short(cell)[1]]) for _, cell, delay in swappable(path_cells))


def flavours_of(netlist):
    """Count of kit cells by threshold flavour in a routed Verilog netlist."""
    counts = {"SL": 0, "L": 0, "R": 0}
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"^\s*(\w+)\s+\S+\s+\(", line)
        if not match:
            continue
        kit = KIT_CELL.match(match.group(1))
        if kit:
            counts[kit.group(2)] += 1
    if sum(counts.values()) == 0:
        raise Unreadable(f"{netlist}: no kit cell")
    return counts


def list_table(headings, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [headings] + rows:
        for column, cell in enumerate(row):
            print(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["qr_lane", "bd_eval", "flat"])
    parser.add_argument("--endpoints", required=True, help="report_checks -format end of every setup endpoint")
    parser.add_argument("--paths", required=True, help="full paths of the endpoints below the limit")
    parser.add_argument("--limit", type=float, default=91.0, help="slack limit (ps)")
    parser.add_argument("--netlist", help="routed netlist, for the count of cells by flavour")
    parser.add_argument("--title", default="", help="heading of the tables")
    args = parser.parse_args()

    try:
        endpoints = read_endpoints(args.endpoints)
        paths = read_paths(args.paths)
        below = {key: slack for key, slack in endpoints.items() if slack < args.limit}
        by_key = {}
        for path in paths:
            key = (path.group, path.points[-1][0])
            if key in by_key:
                raise Unreadable(f"{args.paths}: two paths to {key[1]} in group {key[0]}")
            if path.slack < args.limit:
                by_key[key] = path
        missing = sorted(set(below) - set(by_key))
        extra = sorted(set(by_key) - set(below))
        if missing:
            raise Unreadable(f"{args.paths}: no path to {missing[0][1]} ({len(missing)} endpoints without a path)")
        if extra:
            raise Unreadable(f"{args.endpoints}: {extra[0][1]} is not below {args.limit:g} ps")

        classes = {key: [] for key in LISTED.get(args.level, [])}
        unclassified = []
        for key, path in by_key.items():
            found = classify(path, args.level)
            if found is None:
                unclassified.append(key[1])
            else:
                classes.setdefault(found, []).append(path)
        if unclassified:
            raise Unreadable(f"cannot classify {unclassified[0]} ({len(unclassified)} endpoints)")
        counts = flavours_of(args.netlist) if args.netlist else None
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL slack classes: {error}")
        return 2

    worst = min(endpoints.values())
    title = args.title or args.level
    print(f"{title}: {len(below)} of {len(endpoints)} setup endpoints below {args.limit:g} ps, worst {worst:.1f} ps")
    ordered = sorted(classes.items(), key=lambda item: (-len(item[1]), item[0]))
    rows, means = [], []
    for (unit, name), members in ordered:
        if not members:
            rows.append([f"``{unit}``", name, "0", "", "", ""])
            continue
        members.sort(key=lambda member: member.slack)
        path = members[0]
        data = cells(path)[1:-1]
        text, flavours = chain(data)
        rows.append([f"``{unit}``", name, str(len(members)), f"{path.slack:.1f}", str(len(data)), f"{text} ({flavours})"])
        skew = ""
        if len(path.latencies) == 2:
            skew = f"{path.latencies[1] + path.pessimism - path.latencies[0]:+.1f}"
        closed = sum(1 for member in members if swap_gain(cells(member)[1:-1]) >= args.limit - member.slack)
        swaps = {cell_name for member in members for cell_name, _, _ in swappable(cells(member)[1:-1])}
        holds = {cell_name for member in members for cell_name, _, _ in cells(member)[1:-1]
                 if HOLD_BUFFER.search(cell_name)}
        means.append([f"``{unit}``", name, f"``{start_pin(path)}`` to ``{path.points[-1][0]}``",
                      f"{args.limit - path.slack:.1f}", f"{wire_delay(path):.1f}", skew,
                      f"{closed} of {len(members)}", str(len(swaps)), str(len(holds))])
    print()
    list_table(["unit", "class", "endpoints", "worst slack (ps)", "depth", "cells of the worst path"], rows)
    print()
    list_table(["unit", "class", "worst path", "needs (ps)", "in wires (ps)", "capture clock later (ps)",
                "closed by SLVT swaps alone", "cells to swap", "hold buffers on its paths"], means)
    print()

    on_paths = {cell_name for members in classes.values() for member in members
                for cell_name, _, _ in swappable(cells(member)[1:-1])}
    holds = {cell_name for members in classes.values() for member in members
             for cell_name, _, _ in cells(member)[1:-1] if HOLD_BUFFER.search(cell_name)}
    print(f"{title}: {len(on_paths)} cells to swap and {len(holds)} hold buffers on the paths below {args.limit:g} ps")
    if counts:
        total = sum(counts.values())
        print(f"{title}: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {total} cells, "
              f"SLVT {100.0 * counts['SL'] / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
