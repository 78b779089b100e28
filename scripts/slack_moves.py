#!/usr/bin/env python3
"""Endpoints whose slack moved by more than a bound between two end-format timing reports."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S.*)$")
ROW = re.compile(r"^(\S+) \((.*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(-+)?$|^\s*Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$")


class Unreadable(Exception):
    pass


def read_report(path):
    """{(group, endpoint): slack in ps} of one report; every line must be understood."""
    slacks = {}
    group = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.rstrip()
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            continue
        match = ROW.match(line)
        if match:
            if group is None:
                raise Unreadable(f"{path}:{number}: an endpoint before any path group")
            slacks[(group, match.group(1))] = float(match.group(5))
            continue
        if SKIPPED.match(line):
            continue
        raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--bound", type=float, default=5.0, help="ps")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        before = read_report(args.before)
        after = read_report(args.after)
    except (OSError, Unreadable) as error:
        print(f"FAIL slack moves: {error}")
        return 2

    common = sorted(set(before) & set(after))
    moves = [(after[key] - before[key], key) for key in common if abs(after[key] - before[key]) > args.bound]
    moves.sort(key=lambda move: -abs(move[0]))
    label = f"{args.label}: " if args.label else ""
    print(f"{label}{len(before)} endpoints before, {len(after)} after, {len(common)} in both; "
          f"worst {min(before.values()):.1f} ps before, {min(after.values()):.1f} ps after")
    for key in sorted(set(after) - set(before)):
        print(f"{label}new endpoint {key[1]} ({key[0]}), slack {after[key]:.1f} ps")
    for key in sorted(set(before) - set(after)):
        print(f"{label}endpoint gone {key[1]} ({key[0]}), slack {before[key]:.1f} ps before")
    for delta, key in moves:
        print(f"{label}moved {delta:+.1f} ps: {key[1]} ({key[0]}), {before[key]:.1f} to {after[key]:.1f} ps")
    print(f"{label}{len(moves)} endpoints moved by more than {args.bound:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
