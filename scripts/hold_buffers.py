#!/usr/bin/env python3
"""Hold buffers that the layout flow inserted in the top and, for the record, in the lane."""

import argparse
import re
import sys

HOLD_LIMIT = 1500
HOLD_BUFFER = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_g\d+_")
DESIGN = re.compile(r"^\s*DESIGN\s+(\S+)\s*;")
SECTION = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;")
SECTION_END = re.compile(r"^\s*END\s+COMPONENTS\b")


class Unreadable(Exception):
    pass


def hold_buffers(path):
    """(design name, hold buffers, spare cells) of a DEF, from its COMPONENTS section."""
    design = None
    declared = None
    names = []
    statement = ""
    with open(path) as lines:
        for line in lines:
            if declared is None:
                match = DESIGN.match(line)
                if match:
                    design = match.group(1)
                match = SECTION.match(line)
                if match:
                    declared = int(match.group(1))
                continue
            if SECTION_END.match(line):
                break

            # A component can run over several lines up to its semicolon.
            statement += " " + line
            while ";" in statement:
                component, statement = statement.split(";", 1)
                fields = component.split()
                if not fields:
                    continue
                if len(fields) < 3 or fields[0] != "-":
                    raise Unreadable(f"{path}: cannot read component {component.strip()[:60]!r}")
                names.append(fields[1])
        else:
            if declared is None:
                raise Unreadable(f"{path}: no COMPONENTS section")
            raise Unreadable(f"{path}: the COMPONENTS section has no end, the file is cut short")

    if design is None:
        raise Unreadable(f"{path}: no DESIGN statement ahead of COMPONENTS")
    if statement.strip():
        raise Unreadable(f"{path}: unfinished component {statement.strip()[:60]!r}")
    if len(names) != declared:
        raise Unreadable(f"{path}: {len(names)} components read, {declared} declared")
    return design, sum(1 for name in names if HOLD_BUFFER.match(name)), sum(1 for name in names if SPARE.match(name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def")
    parser.add_argument("--limit", type=int, default=HOLD_LIMIT, help="most hold buffers in the top")
    args = parser.parse_args()

    try:
        top, top_count, top_spares = hold_buffers(args.top_def)
        lane = hold_buffers(args.lane_def) if args.lane_def else None
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL hold buffers: cannot count: {error}")
        return 2

    print(f"{top}: {top_count} hold buffers (limit {args.limit})")
    if top_spares:
        print(f"{top}: {top_spares} spare cells, none of them counted")
    if lane:
        print(f"{lane[0]}: {lane[1]} hold buffers (no limit)")
        if lane[2]:
            print(f"{lane[0]}: {lane[2]} spare cells, none of them counted")

    if top_count > args.limit:
        print(f"MISS hold buffers: {top} {top_count} over {args.limit}")
        print(f"FAIL hold buffers: {top} has {top_count - args.limit} more than the limit")
        return 1
    print(f"PASS hold buffers: {top} {top_count} within {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
