#!/usr/bin/env python3
"""Lane view against flat timing: the difference per lane and port class from lane_view_timing.tcl's tables."""

import argparse
import sys

COLUMNS = ["mode", "corner", "side", "lane", "port", "direction", "net", "start", "end", "launch_clock",
           "capture_clock", "margin", "crossing", "arrival", "required", "slack"]
NUMBERS = COLUMNS[9:]
CLASSES = [("res_data", "res_data"), ("res_valid", "res_valid"), ("ld_ready", "ld_ready"),
           ("load inputs", ("ld_valid", "ld_last", "ld_data")), ("res_ready", "res_ready")]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


class Refusal(Exception):
    pass


def port_class(port):
    base = port.split("[")[0]
    for name, members in CLASSES:
        if base == members or base in members:
            return name
    raise Refusal(f"port {port} belongs to no class")


def read_table(path, modes):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Refusal(f"{path}: no header line")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in modes:
            raise Refusal(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
        except ValueError:
            raise Refusal(f"{path}:{number}: unparsed line: {line}")
        key = (row["corner"], row["side"], row["lane"], row["port"])
        if key in rows:
            raise Refusal(f"{path}:{number}: {' '.join(key)} stands twice")
        rows[key] = row
    if not rows:
        raise Refusal(f"{path}: no paths")
    return rows


def difference(view, flat):
    """How much later the view reads the path than flat timing: at the endpoint for an output, and for an input
    by the slack that its check leaves (hold: view slack less flat slack; setup: flat slack less view slack)."""
    if view["direction"] == "output":
        if view["end"] != flat["end"]:
            raise Refusal(f"{view['lane']}/{view['port']}: view ends at {view['end']}, flat at {flat['end']}")
        return view["arrival"] - flat["arrival"], view["crossing"] - flat["crossing"]
    if view["side"] == "min":
        return view["slack"] - flat["slack"], view["crossing"] - flat["crossing"]
    return flat["slack"] - view["slack"], view["crossing"] - flat["crossing"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", required=True, help="table of a view session")
    parser.add_argument("--flat", action="append", required=True, help="table of the flat session of the same corner")
    parser.add_argument("--rows", help="write every pin's figures to this file")
    args = parser.parse_args()
    if len(args.view) != len(args.flat):
        raise Refusal("each view table needs the flat table of its corner")

    figures = {}
    pins = []
    for view_path, flat_path in zip(args.view, args.flat):
        view = read_table(view_path, ("view",))
        flat = read_table(flat_path, ("flat", "joined"))
        if set(view) != set(flat):
            missing = sorted(set(view) ^ set(flat))[0]
            raise Refusal(f"{' '.join(missing)} is timed in one session only ({view_path}, {flat_path})")
        for key, row in view.items():
            corner, side, lane, port = key
            later, at_crossing = difference(row, flat[key])
            figures.setdefault((corner, side, lane, port_class(port)), []).append((later, at_crossing, port))
            pins.append((corner, side, lane, port, later, at_crossing, row["slack"], flat[key]["slack"]))

    if args.rows:
        with open(args.rows, "w") as out:
            out.write("corner\tside\tlane\tport\tlater\tlater_at_crossing\tview_slack\tflat_slack\n")
            for pin in pins:
                out.write("\t".join(pin[:4]) + "\t" + "\t".join(f"{value:.2f}" for value in pin[4:]) + "\n")

    print("corner side lane    class        pins  later min  max  mean (ps)  at the lane edge min  max")
    for corner in sorted({key[0] for key in figures}, reverse=True):
        for side in ("max", "min"):
            for lane in LANES:
                for name, _ in CLASSES:
                    values = figures.get((corner, side, lane, name))
                    if not values:
                        raise Refusal(f"{corner} {side} {lane}: no {name} pin timed")
                    later = [value[0] for value in values]
                    edge = [value[1] for value in values]
                    print(f"{corner:6} {side:4} {lane} {name:12} {len(values):4} {min(later):+9.1f} {max(later):+6.1f} "
                          f"{sum(later) / len(later):+6.1f} {min(edge):+24.1f} {max(edge):+6.1f}")
    print(f"PASS lane view table: {len(pins)} pins compared")


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        print(f"FAIL lane view table: {refusal}")
        sys.exit(1)
