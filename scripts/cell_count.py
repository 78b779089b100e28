#!/usr/bin/env python3
"""Count a flat netlist's standard cells by top-level unit and by cell class, as reStructuredText tables."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("flops", "clock gates", "buffers", "inverters", "other logic")
CLASS_OF = [
    (re.compile(r"^(DFF|SDF|DHL|DLL)"), "flops"),
    (re.compile(r"^ICG"), "clock gates"),
    (re.compile(r"^(BUF|HB)"), "buffers"),
    (re.compile(r"^(INV|CKINV)"), "inverters"),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Cells that carry no unit in their name and were made by synthesis; they are
# given the unit of the registers, macros or ports their outputs reach.
TRACED = re.compile(r"^(_\d+_|remap\d+)$")

# Spare cells, which the layout adds in groups and which do no work; they are
# listed apart from the units and from the cells that the flow adds.
SPARE = re.compile(r"^spare_g(\d+)_")

# Cells that the layout added, by the name the flow gives them.
KINDS = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^rebuffer\d+$"), "rebuffers (setup repair)"),
    (re.compile(r"^split\d+$"), "split buffers (setup repair)"),
    (re.compile(r"^load_slew\d+$"), "slew and load buffers"),
    (re.compile(r"^max_length\d+$"), "wire-length buffers"),
    (re.compile(r"^wire\d+$"), "wire buffers"),
    (re.compile(r"^input\d+$"), "input port buffers"),
    (re.compile(r"^output\d+$"), "output port buffers"),
    (re.compile(r"^clkbuf"), "clock tree buffers"),
    (re.compile(r"^(core_clk_trunk_buffer|sram_clock_buffer_\d+|u_lane\d+_clock_delay_\d+)$"),
     "clock buffers placed by the flow's scripts"),
    (re.compile(r"^scan_en_(leaf|trunk)_\d+$"), "scan enable tree"),
]


class Unreadable(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", unescape(pin))


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = base_pin(words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    if not directions:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return directions


# netlists

class Netlist:
    def __init__(self):
        self.masters = {}
        self.connections = defaultdict(list)
        self.ports = set()

    def add_instance(self, name, master):
        if name in self.masters:
            raise Unreadable(f"instance {name} appears twice")
        self.masters[name] = master

    def connect(self, net, instance, pin):
        self.connections[net].append((instance, pin))


VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(\s*$")
VERILOG_PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\)\s*,?\s*$")
VERILOG_PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Unreadable(f"open concatenation {text[:40]!r}")
        text = text[1:-1]
    return [unescape(part) for part in re.split(r"\s*,\s*", text.strip()) if part.strip()]


def read_verilog(path):
    netlist = Netlist()
    modules = 0
    instance = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("module "):
            modules += 1
            if modules > 1:
                raise Unreadable(f"{path}:{number}: a second module; the netlist must be flat")
            continue
        port = VERILOG_PORT.match(line)
        if port and instance is None:
            name = port.group(5)
            if port.group(2):
                high, low = int(port.group(3)), int(port.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports.add(f"{name}[{bit}]")
            else:
                netlist.ports.add(name)
            continue
        if instance is None:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instance = unescape(match.group(2))
                netlist.add_instance(instance, match.group(1))
                continue
            if stripped.startswith("assign "):
                raise Unreadable(f"{path}:{number}: assigns are not read")
            continue
        if stripped == ");":
            instance = None
            continue
        pin = VERILOG_PIN.match(line)
        if not pin:
            raise Unreadable(f"{path}:{number}: cannot read {stripped[:60]!r} in instance {instance}")
        for net in split_nets(pin.group(2)):
            if not re.match(r"^\d+'[bh]", net):
                netlist.connect(net, instance, pin.group(1))
    if modules != 1 or not netlist.masters:
        raise Unreadable(f"{path}: no module with instances")
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                netlist.add_instance(unescape(words[1]), words[2])
            elif section == "PINS" and words[0] == "-":
                netlist.ports.add(unescape(words[1]))
            elif section == "NETS":
                if words[0] == "-":
                    statement = [words]
                elif statement:
                    statement.append(words)
                if statement and (";" in words or "+" in words):
                    read_def_net(netlist, statement)
                    statement = []
    if not netlist.masters:
        raise Unreadable(f"{path}: no COMPONENTS")
    return netlist


def read_def_net(netlist, lines):
    words = [word for line in lines for word in line]
    net = unescape(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"net {net}: cannot read its connections")
        instance, pin = words[index + 1], words[index + 2]
        if instance == "PIN":
            netlist.connect(net, "PIN", unescape(pin))
        else:
            netlist.connect(net, unescape(instance), pin)
        index += 4


# units

def unit_of(name, depth):
    if "." not in name:
        return None
    parts = name.split(".")[:-1]
    return ".".join(re.sub(r"\[\d+\]", "", part) for part in parts[:depth])


def kind_of(name):
    for pattern, kind in KINDS:
        if pattern.match(name):
            return kind
    return None


def class_of(master):
    for pattern, name in CLASS_OF:
        if pattern.match(master):
            return name
    return "other logic"


def attribute(netlist, directions, depth):
    """Unit or kind of every cell. A cell that synthesis left without a path in its name gets the unit of the
    registers and macros its outputs reach, or failing those the unit that drives it."""
    label = {}
    endpoints = {}
    for name, master in netlist.masters.items():
        if master not in directions:
            raise Unreadable(f"no LEF view of {master} (instance {name})")
        if PHYSICAL.match(master):
            continue
        if "OUTPUT" not in directions[master].values():
            raise Unreadable(f"{master} has no output pin in its LEF view")
        named = unit_of(name, depth)
        if SPARE.match(name):
            label[name] = "spare cells"
        elif named is not None:
            endpoints[name] = named
        elif not re.search(r"_ASAP7_75t_", master):
            endpoints[name] = "macros"
        elif not TRACED.match(name):
            label[name] = kind_of(name) or "other added cells"

    drives = defaultdict(list)
    driver = {}
    pins_of = defaultdict(list)
    for net, pins in netlist.connections.items():
        for instance, pin in pins:
            if instance == "PIN":
                pins_of[net].append(pin)
                continue
            master = netlist.masters.get(instance)
            if master is None:
                raise Unreadable(f"net {net} reaches {instance}, which is no instance")
            if PHYSICAL.match(master):
                continue
            direction = directions[master].get(base_pin(pin))
            if direction is None:
                raise Unreadable(f"{master} has no pin {pin} (instance {instance})")
            if direction == "OUTPUT":
                if net in driver:
                    raise Unreadable(f"net {net} has two drivers, {driver[net]} and {instance}")
                driver[net] = instance
            else:
                drives[net].append(instance)
    for net in netlist.ports:
        pins_of[net].append(net)

    # A net that synthesis kept under its RTL name marks where its unit's logic ends, so the cell that drives it
    # belongs to that unit even when the net's loads lie in another.
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net in set(drives) | set(driver):
        source = driver.get(net, "ports" if pins_of.get(net) else None)
        for load in drives.get(net, []):
            if source is not None:
                fanin[load].append(source)
        if source is None or source == "ports":
            continue
        named = unit_of(net, depth)
        if named is not None and source not in endpoints:
            endpoints[f"net {net}"] = named
            fanout[source].append(f"net {net}")
            continue
        fanout[source].extend(drives.get(net, []))
        if pins_of.get(net):
            fanout[source].append("ports")

    def walk(start, neighbours, memo):
        # Units reached through cells that have none, weighted by the paths to them. Logic has no loops, but
        # a cell met again on the way is skipped, so that a loop cannot stop the walk.
        stack = [(start, False)]
        visiting = set()
        while stack:
            cell, expanded = stack.pop()
            if cell in memo:
                continue
            if not expanded:
                if cell in visiting:
                    continue
                visiting.add(cell)
                stack.append((cell, True))
                for other in neighbours[cell]:
                    if other != "ports" and other not in endpoints and other not in memo:
                        stack.append((other, False))
                continue
            found = Counter()
            for other in neighbours[cell]:
                if other == "ports":
                    found["ports"] += 1
                elif other in endpoints:
                    found[endpoints[other]] += 1
                else:
                    found.update(memo.get(other, Counter()))
            memo[cell] = Counter({key: min(count, 1 << 30) for key, count in found.items()})
            visiting.discard(cell)
        return memo[start]

    units = set(endpoints.values()) - {"macros"}
    forward = {}
    backward = {}
    result = {}
    shared = 0
    for name, master in netlist.masters.items():
        if PHYSICAL.match(master):
            continue
        if name in endpoints:
            result[name] = endpoints[name]
        elif name in label:
            result[name] = label[name]
        else:
            own = {key: count for key, count in walk(name, fanout, forward).items() if key in units}
            if not own:
                own = {key: count for key, count in walk(name, fanin, backward).items() if key in units}
            if not own:
                result[name] = "ports"
                continue
            if len(own) > 1:
                shared += 1
            result[name] = max(sorted(own), key=lambda key: own[key])
    return result, units, shared


# hold buffers by the path they serve

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
HOLD_CLASSES = ("channel-estimate inputs", "candidate inputs", "SRAM read data", "lane result buses",
                "lane load buses", "SRAM inputs", "scan hops", "other")


def hold_classes(netlist, directions):
    """Class of every hold buffer, by the start and end points of the logic it sits in. The walk goes backward
    and forward through combinational cells to registers, macros and ports; a hold buffer on a scan hop is
    counted there first, then by its start point (an input port, an SRAM, a lane), then by its end point."""
    driver = {}
    loads = defaultdict(list)
    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    port_nets = defaultdict(list)
    for net, pins in netlist.connections.items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[net].append(pin)
                continue
            master = netlist.masters[instance]
            if PHYSICAL.match(master):
                continue
            if directions[master].get(base_pin(pin)) == "OUTPUT":
                driver[net] = (instance, pin)
                outputs_of[instance].append(net)
            else:
                loads[net].append((instance, pin))
                inputs_of[instance].append(net)

    def kind(instance):
        master = netlist.masters[instance]
        if not re.search(r"_ASAP7_75t_", master):
            return "lane" if master == "qr_lane" else "sram"
        return "register" if SEQUENTIAL.match(master) else "logic"

    def starts(instance):
        found = set()
        seen = set()
        stack = list(inputs_of[instance])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in driver:
                for port in port_nets.get(net, []):
                    found.add(("port", port))
                continue
            source, pin = driver[net]
            what = kind(source)
            if what == "logic":
                stack.extend(inputs_of[source])
            else:
                found.add((what, base_pin(pin)))
        return found

    def ends(instance):
        found = set()
        seen = set()
        stack = list(outputs_of[instance])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in port_nets.get(net, []):
                found.add(("port", port))
            for sink, pin in loads[net]:
                what = kind(sink)
                if what == "logic":
                    stack.extend(outputs_of[sink])
                else:
                    found.add((what, base_pin(pin)))
        return found

    counts = Counter()
    for name in netlist.masters:
        if not re.match(r"^hold\d+$", name):
            continue
        start = starts(name)
        end = ends(name)
        start_ports = {unescape(pin).split("[")[0] for what, pin in start if what == "port"}
        if any(pin in ("SI", "scan_in") for what, pin in end) or any(what == "lane" and pin == "scan_out"
                                                                     for what, pin in start) \
                or any(port.startswith(("scan_in", "scan_out")) for port in start_ports) \
                or any(what == "port" and pin.startswith("scan_out") for what, pin in end):
            label = "scan hops"
        elif any(port.startswith("chest_") for port in start_ports):
            label = "channel-estimate inputs"
        elif any(port.startswith("cand_") for port in start_ports):
            label = "candidate inputs"
        elif any(what == "sram" for what, pin in start):
            label = "SRAM read data"
        elif any(what == "lane" for what, pin in start):
            label = "lane result buses"
        elif any(what == "lane" for what, pin in end):
            label = "lane load buses"
        elif any(what == "sram" for what, pin in end):
            label = "SRAM inputs"
        else:
            label = "other"
        counts[label] += 1
    return counts


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def number(value):
    return f"{value:,}" if value else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat structural Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and macro")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("--output", help="reStructuredText file for the tables")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        path = args.netlist or args.def_file
        netlist = read_verilog(path) if args.netlist else read_def(path)
        result, units, shared = attribute(netlist, directions, args.depth)
    except (Unreadable, OSError) as error:
        print(f"FAIL cell count: {error}", file=sys.stderr)
        return 1

    counts = defaultdict(Counter)
    kinds = Counter()
    physical = Counter()
    macros = Counter()
    spares = Counter()
    for name, master in netlist.masters.items():
        if PHYSICAL.match(master):
            physical[re.sub(r"(x\w+)?_ASAP7.*", "", master)] += 1
        elif not re.search(r"_ASAP7_75t_", master):
            macros[master] += 1
        elif result[name] == "spare cells":
            spares[SPARE.match(name).group(1)] += 1
        elif result[name] in units or result[name] == "ports":
            counts[result[name]][class_of(master)] += 1
        else:
            kinds[result[name]] += 1

    order = sorted(units) + ["ports"]
    rows = []
    total = Counter()
    for name in order:
        if not counts[name]:
            continue
        total.update(counts[name])
        rows.append([f"``{name}``" if name in units else "ports to ports"]
                    + [number(counts[name][c]) for c in CLASSES] + [number(sum(counts[name].values()))])
    rows.append(["all units"] + [number(total[c]) for c in CLASSES] + [number(sum(total.values()))])
    out = [f".. Generated by scripts/cell_count.py from {path}; rerun make cell-count rather than editing.", ""]
    out.append(table(["unit"] + list(CLASSES) + ["cells"], rows, [22] + [12] * 5 + [10]))
    if kinds:
        kind_rows = [[kind, number(count)] for kind, count in sorted(kinds.items(), key=lambda item: -item[1])]
        kind_rows.append(["all added cells", number(sum(kinds.values()))])
        out += ["", table(["cells added by the layout", "cells"], kind_rows, [60, 20])]
    spare_text = f", {number(sum(spares.values()))} spare cells in {len(spares)} groups" if spares else ""
    out += ["", f"Standard cells: {number(sum(total.values()) + sum(kinds.values()) + sum(spares.values()))}"
                f" ({number(sum(total.values()))} in units, {number(sum(kinds.values()))} added by the layout"
                f"{spare_text})."
                f" Cells named by no unit and driving several units: {number(shared)}, each counted with the unit"
                f" it reaches most. Macros: "
                + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) + "."]
    if args.def_file:
        holds = hold_classes(netlist, directions)
        hold_rows = [[label, number(holds[label])] for label in HOLD_CLASSES]
        hold_rows.append(["all hold buffers", number(sum(holds.values()))])
        out += ["", table(["hold buffers by the path they serve", "cells"], hold_rows, [60, 20])]
    if physical:
        out.append("Not counted: " + ", ".join(f"{count:,} {kind}" for kind, count in sorted(physical.items())) + ".")
    text = "\n".join(out) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
