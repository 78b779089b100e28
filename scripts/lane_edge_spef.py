#!/usr/bin/env python3
"""Parasitics of the nets that cross a lane's edge, each joined from the top's part and the lane's part into one net."""

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Refusal(Exception):
    pass


def read_spef(path):
    """Header lines, name map and every net's connections, grounded capacitance per node and resistors."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error.strerror}")
    header, names, ports, nets = {}, {}, {}, {}
    section = "header"
    net = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith("//"):
            continue
        where = f"{path}:{number}"
        if words[0] == "*NAME_MAP":
            section = "names"
        elif words[0] == "*PORTS":
            section = "ports"
        elif words[0] == "*D_NET":
            if len(words) != 3:
                raise Refusal(f"{where}: unparsed line: {line}")
            net = {"name": words[1], "conn": [], "cap": {}, "coupling": [], "res": [], "line": number}
            nets[words[1]] = net
            section = "net"
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            if net is None:
                raise Refusal(f"{where}: {words[0]} outside a net")
            section = words[0]
        elif words[0] == "*END":
            net = None
            section = "between"
        elif section == "header":
            if words[0].startswith("*"):
                header[words[0]] = line
            else:
                raise Refusal(f"{where}: unparsed line: {line}")
        elif section == "names":
            if len(words) != 2 or not words[0].startswith("*"):
                raise Refusal(f"{where}: unparsed line: {line}")
            names[words[0]] = words[1]
        elif section == "ports":
            if len(words) != 2:
                raise Refusal(f"{where}: unparsed line: {line}")
            ports[words[0]] = words[1]
        elif section == "*CONN":
            if words[0] not in ("*P", "*I") or len(words) < 3:
                raise Refusal(f"{where}: unparsed line: {line}")
            net["conn"].append(words)
        elif section == "*CAP":
            if len(words) == 3:
                net["cap"][words[1]] = net["cap"].get(words[1], 0.0) + float(words[2])
            elif len(words) == 4:
                net["coupling"].append((words[1], words[2], float(words[3])))
            else:
                raise Refusal(f"{where}: unparsed line: {line}")
        elif section == "*RES":
            if len(words) != 4:
                raise Refusal(f"{where}: unparsed line: {line}")
            net["res"].append((words[1], words[2], float(words[3])))
        else:
            raise Refusal(f"{where}: unparsed line: {line}")
    if not nets:
        raise Refusal(f"{path}: no nets")
    return header, names, ports, nets


def expand(names, word):
    """A node or pin name with its name map reference replaced: *12:Y and *12:5 both keep their suffix."""
    match = re.fullmatch(r"(\*\d+)((?::.*)?)", word)
    if match:
        if match.group(1) not in names:
            raise Refusal(f"name {match.group(1)} is not in the name map")
        return names[match.group(1)] + match.group(2)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--lane", required=True, help="the lane's SPEF")
    parser.add_argument("--lanes", required=True, nargs="+", help="the lane instances")
    parser.add_argument("--out", required=True, help="SPEF of the nets that cross a lane's edge")
    parser.add_argument("--lanes-out", required=True, help="SPEF of every lane's own nets, by their flat names")
    parser.add_argument("--pins-out", help="table of each lane pin with its direction and the top's net at it")
    args = parser.parse_args()

    top_header, top_names, _, top_nets = read_spef(args.top)
    lane_header, lane_names, lane_ports, lane_nets = read_spef(args.lane)
    for unit in UNITS:
        if top_header.get(unit) != lane_header.get(unit) or unit not in top_header:
            raise Refusal(f"the two SPEFs differ in {unit} or lack it")
    divider = top_header["*DIVIDER"].split()[1]
    delimiter = top_header["*DELIMITER"].split()[1]

    # the lane's net at each of its ports
    port_nets = {}
    for key, net in lane_nets.items():
        for words in net["conn"]:
            if words[0] == "*P":
                port_nets[expand(lane_names, words[1])] = net
    port_directions = {expand(lane_names, port): direction for port, direction in lane_ports.items()}
    for port in lane_ports:
        if expand(lane_names, port) not in port_nets:
            raise Refusal(f"lane port {expand(lane_names, port)} has no net in {args.lane}")

    out = [top_header[key] for key in top_header]
    edge_pins = []
    joined = 0
    lanes_seen = set()
    for key, net in top_nets.items():
        name = expand(top_names, key)
        edges = []
        for words in net["conn"]:
            pin = expand(top_names, words[1])
            instance, _, port = pin.rpartition(delimiter)
            if instance in args.lanes:
                if port not in port_nets:
                    raise Refusal(f"{name}: lane pin {pin} is no port of the lane's SPEF")
                edges.append((instance, port))
        if not edges:
            continue

        # The lane pins become inner nodes, where the top's and the lane's parts meet.
        edge_nodes = {f"{instance}{delimiter}{port}": f"{name}{delimiter}{9000000 + index}"
                      for index, (instance, port) in enumerate(edges)}
        top_pins = {expand(top_names, words[1]) for words in net["conn"]}

        def top_member(word):
            node = expand(top_names, word)
            return node in top_pins or node.startswith(name + delimiter)

        def top_node(word):
            node = expand(top_names, word)
            if node in edge_nodes:
                return edge_nodes[node]
            if top_member(word):
                return node
            raise Refusal(f"{name}: node {node} belongs to no pin or inner node of the net")

        conn = [w for w in net["conn"] if expand(top_names, w[1]) not in edge_nodes]
        conn = [[w[0], expand(top_names, w[1])] + w[2:] for w in conn]
        cap = {}
        for node, value in net["cap"].items():
            node = top_node(node)
            cap[node] = cap.get(node, 0.0) + value
        # Coupling goes to ground, as the timer takes it by default.
        for a, b, value in net["coupling"]:
            node = top_node(a if top_member(a) else b)
            cap[node] = cap.get(node, 0.0) + value
        res = [(top_node(a), top_node(b), value) for a, b, value in net["res"]]

        for index, (instance, port) in enumerate(edges):
            lanes_seen.add(instance)
            direction = {"I": "input", "O": "output"}.get(port_directions.get(port))
            if direction is None:
                raise Refusal(f"{name}: lane port {port} is neither an input nor an output")
            edge_pins.append(f"{instance}\t{port.replace(chr(92), '')}\t{direction}\t{name.replace(chr(92), '')}")
            lane_net = port_nets[port]
            lane_net_name = expand(lane_names, lane_net["name"])
            joint = edge_nodes[f"{instance}{delimiter}{port}"]

            lane_pins = {expand(lane_names, words[1]) for words in lane_net["conn"]}
            offset = 1000000 * (args.lanes.index(instance) + 1)

            def lane_member(word):
                node = expand(lane_names, word)
                return node in lane_pins or node.startswith(lane_net_name + delimiter)

            def lane_node(word):
                node = expand(lane_names, word)
                if node == port:
                    return joint
                if node.startswith(lane_net_name + delimiter):
                    return f"{name}{delimiter}{offset + int(node[len(lane_net_name) + 1:])}"
                if node in lane_pins:
                    return f"{instance}{divider}{node}"
                raise Refusal(f"{name}: lane node {node} belongs to no pin or inner node of {lane_net_name}")

            for words in lane_net["conn"]:
                if words[0] == "*P":
                    if expand(lane_names, words[1]) != port:
                        raise Refusal(f"{name}: the lane's net at {port} reaches port {words[1]} as well")
                    continue
                conn.append([words[0], f"{instance}{divider}{expand(lane_names, words[1])}"] + words[2:])
            for node, value in lane_net["cap"].items():
                node = lane_node(node)
                cap[node] = cap.get(node, 0.0) + value
            for a, b, value in lane_net["coupling"]:
                node = lane_node(a if lane_member(a) else b)
                cap[node] = cap.get(node, 0.0) + value
            res += [(lane_node(a), lane_node(b), value) for a, b, value in lane_net["res"]]

        out.append("")
        out.append(f"*D_NET {name} {sum(cap.values()):.6g}")
        out.append("*CONN")
        out += [" ".join(words) for words in conn]
        out.append("*CAP")
        out += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(cap.items(), 1)]
        out.append("*RES")
        out += [f"{number} {a} {b} {value:.6g}" for number, (a, b, value) in enumerate(res, 1)]
        out.append("*END")
        joined += 1

    # every other net of the lane, once for each placement
    lanes_out = [top_header[key] for key in top_header]
    edge_net_keys = {id(net) for net in port_nets.values()}
    for instance in args.lanes:
        for key, net in lane_nets.items():
            if id(net) in edge_net_keys:
                continue
            name = expand(lane_names, key)
            pins = {expand(lane_names, words[1]) for words in net["conn"]}

            def member(word):
                node = expand(lane_names, word)
                return node in pins or node.startswith(name + delimiter)

            def flat(word):
                if not member(word):
                    raise Refusal(f"{args.lane}: node {expand(lane_names, word)} belongs to no pin or inner node of {name}")
                return f"{instance}{divider}{expand(lane_names, word)}"

            cap = {}
            for node, value in net["cap"].items():
                cap[flat(node)] = cap.get(flat(node), 0.0) + value
            for a, b, value in net["coupling"]:
                node = flat(a if member(a) else b)
                cap[node] = cap.get(node, 0.0) + value
            lanes_out.append("")
            lanes_out.append(f"*D_NET {instance}{divider}{name} {sum(cap.values()):.6g}")
            lanes_out.append("*CONN")
            lanes_out += [" ".join([words[0], f"{instance}{divider}{expand(lane_names, words[1])}"] + words[2:])
                          for words in net["conn"]]
            lanes_out.append("*CAP")
            lanes_out += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(cap.items(), 1)]
            lanes_out.append("*RES")
            lanes_out += [f"{number} {flat(a)} {flat(b)} {value:.6g}" for number, (a, b, value) in enumerate(net["res"], 1)]
            lanes_out.append("*END")
    with open(args.lanes_out, "w") as file:
        file.write("\n".join(lanes_out) + "\n")

    missing = set(args.lanes) - lanes_seen
    if missing:
        raise Refusal(f"no net of the top reaches {' '.join(sorted(missing))}")
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    if args.pins_out:
        with open(args.pins_out, "w") as file:
            file.write("\n".join(edge_pins) + "\n")
    print(f"lane edge parasitics: {joined} nets joined across {len(lanes_seen)} lanes, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        print(f"FAIL lane edge parasitics: {refusal}")
        sys.exit(1)
