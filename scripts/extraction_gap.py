#!/usr/bin/env python3
"""Hold slack of each endpoint on the flow's extraction against sign-off's, from two end-format timing reports."""

import argparse
import math
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S.*)$")
ROW = re.compile(r"^(\S+) \((.*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(-+)?$|^\s*Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$")

# The timer writes its warnings into the report it is redirecting. Only this
# one is expected: the ring clock's period has no common multiple with the
# core clock's.
WARNING = re.compile(r"^Warning 1010: No common period was found between clocks \S+ and \S+\.$")

PERCENTILES = (50, 99, 99.9)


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
        if SKIPPED.match(line) or WARNING.match(line):
            continue
        raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    return slacks


def percentile(values, share):
    """Linear interpolation between the nearest ranks, as numpy's default."""
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(label, gaps):
    figures = ", ".join(f"p{share:g} {percentile(gaps, share):+.2f}" for share in PERCENTILES)
    wide = sum(gap >= 10 for gap in gaps)
    return (f"{label}: {len(gaps)} ends, {figures}, largest {max(gaps):+.2f} ps; "
            f"{wide} ends ({100 * wide / len(gaps):.2f}%) 10 ps or more better on the flow's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="report on the flow's parasitics")
    parser.add_argument("signoff", help="report on sign-off's parasitics, same netlist and constraints")
    parser.add_argument("--near", type=float, default=40.0,
                        help="ends that the flow reads under this slack (ps) are those a pad can leave at the limit")
    parser.add_argument("--label", default="FF hold")
    args = parser.parse_args()
    try:
        flow = read_report(args.flow)
        signoff = read_report(args.signoff)
        if set(flow) != set(signoff):
            missing = sorted(set(flow) ^ set(signoff))
            raise Unreadable(f"the reports time different ends ({len(missing)}, first {missing[0][1]})")
    except (OSError, Unreadable) as error:
        print(f"FAIL extraction gap: {error}")
        return 2

    # A positive gap is an end that the flow's extraction reads better than sign-off's.
    ends = sorted(flow)
    gaps = [flow[end] - signoff[end] for end in ends]
    near = [flow[end] - signoff[end] for end in ends if flow[end] < args.near]
    print(f"{args.label}: worst {min(flow.values()):.1f} ps on the flow's parasitics, "
          f"{min(signoff.values()):.1f} ps on sign-off's")
    print(summary(f"{args.label}, every end", gaps))
    if near:
        print(summary(f"{args.label}, ends under {args.near:g} ps on the flow's", near))
        print(f"{args.label}: a pad of {math.ceil(max(near)):d} ps covers every end under {args.near:g} ps")
    order = sorted(range(len(ends)), key=lambda index: -gaps[index])
    for index in order[:10]:
        end = ends[index]
        print(f"{args.label}: {gaps[index]:+.2f} ps at {end[1]}, {flow[end]:.1f} against {signoff[end]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
