#!/usr/bin/env python3
"""Clock tree misses of a top's SS and FF tables against those of a reference run."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
NUMBER = r"(\d+(?:\.\d+)?)"

CORNER_LINE = re.compile(r"^(SS|FF): \S")
CLOCK_LINE = re.compile(r"^(SS|FF) (\S+): \d+ buffers, \d+ inverters, \d+ gates in the tree$")
ALL_SINKS_ROW = re.compile(rf"^  all sinks\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*$")
TARGETS_LINE = re.compile(rf"^  targets: skew {NUMBER} ps, insertion {NUMBER} to {NUMBER} ps, (\d+) misses$")
VERDICT_LINE = re.compile(r"^(PASS|FAIL) clock tree (SS|FF): (.*)$")
MISS_COUNT = re.compile(r"^(\d+) misses$")

# excerpt of a reference run
EXCERPT_ALL_SINKS = re.compile(rf"^(SS|FF) (\S+) all sinks\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")

MISS_PREFIX = "MISS clock tree: "
MISS_PAIR = re.compile(
    rf"^(SS|FF) (\S+) groups (.+) and (.+), linked by (functional|scan) paths: {NUMBER} ps apart over {NUMBER} ps$")
MISS_GROUP = re.compile(
    rf"^(SS|FF) (\S+) (.+): (skew|earliest arrival|latest arrival) {NUMBER} ps (over|before|after) {NUMBER} ps$")
SIDES = {"skew": "over", "earliest arrival": "before", "latest arrival": "after"}


class Unreadable(Exception):
    pass


class Miss:
    """One MISS line, keyed so that the same item can be found in another run."""

    def __init__(self, line):
        self.line = line
        text = line[len(MISS_PREFIX):]
        pair = MISS_PAIR.match(text)
        group = MISS_GROUP.match(text)
        if pair:
            self.corner, self.clock, _, _, kind, value, target = pair.groups()
            self.item = f"group pairs linked by {kind} paths"
            self.measure = "apart"
        elif group and SIDES[group.group(4)] == group.group(6):
            self.corner, self.clock, label, self.measure, value, _, target = group.groups()
            self.item = f"{label} {self.measure}"
        else:
            raise Unreadable(f"cannot read {line!r}")
        self.value = float(value)
        self.target = float(target)
        self.key = (self.corner, self.clock, self.item)

    def name(self):
        return f"{self.corner} {self.clock} {self.item}"

    def worse_than(self, reference):
        # An earliest arrival misses below its window, every other figure above.
        if self.measure == "earliest arrival":
            return self.value < reference.value
        return self.value > reference.value


class Run:
    """MISS lines and all-sinks skews of one run, by corner."""

    def __init__(self):
        self.misses = {}
        self.all_sinks = {}
        self.rows = {}
        self.corners = set()

    def add_miss(self, line, path, corner=None):
        try:
            miss = Miss(line)
        except Unreadable as error:
            raise Unreadable(f"{path}: {error}")
        if corner and miss.corner != corner:
            raise Unreadable(f"{path}: {miss.corner} line in the {corner} table: {line!r}")
        if miss.key in self.misses:
            raise Unreadable(f"{path}: {miss.name()} misses twice")
        self.misses[miss.key] = miss
        return miss

    def add_all_sinks(self, corner, clock, figures, path):
        if (corner, clock) in self.all_sinks:
            raise Unreadable(f"{path}: two all-sinks rows for {corner} {clock}")
        sinks, low, mean, high, skew = figures
        self.all_sinks[(corner, clock)] = float(skew)
        self.rows[(corner, clock)] = f"{corner} {clock} all sinks {sinks:>5} {low:>7} {mean:>7} {high:>7} {skew:>6}"

    def add_corner(self, corner, path):
        if corner in self.corners:
            raise Unreadable(f"{path}: corner {corner} is given twice")
        self.corners.add(corner)

    def check(self, what):
        missing = [corner for corner in CORNERS if corner not in self.corners]
        if missing:
            raise Unreadable(f"{what}: no {' or '.join(missing)} table")
        for miss in self.misses.values():
            if (miss.corner, miss.clock) not in self.all_sinks:
                raise Unreadable(f"{what}: {miss.name()} misses, but {miss.clock} has no all-sinks skew")
            if miss.item == "all sinks skew" and miss.value != self.all_sinks[(miss.corner, miss.clock)]:
                raise Unreadable(f"{what}: {miss.name()} of {miss.value} ps differs from its row, "
                                 f"{self.all_sinks[(miss.corner, miss.clock)]} ps")


def read_table(path, run):
    """One corner's table as the clock report writes it."""
    lines = Path(path).read_text().splitlines()
    if not lines or not CORNER_LINE.match(lines[0]):
        raise Unreadable(f"{path}: not a clock table, it begins {lines[0][:60] if lines else ''!r}")
    corner = lines[0][:2]
    run.add_corner(corner, path)

    clocks = {}
    clock = None
    misses = 0
    verdict = None
    for line in lines[1:]:
        if verdict is not None:
            raise Unreadable(f"{path}: line after the verdict: {line!r}")
        if not line.strip():
            continue
        if line.startswith("  "):
            if clock is None:
                raise Unreadable(f"{path}: table row outside any clock: {line!r}")
            row = ALL_SINKS_ROW.match(line)
            if row:
                run.add_all_sinks(corner, clock, row.groups(), path)
                clocks[clock]["all sinks"] = True
            targets = TARGETS_LINE.match(line)
            if targets:
                if clocks[clock]["targets"] is not None:
                    raise Unreadable(f"{path}: two targets lines for {clock}")
                clocks[clock]["targets"] = int(targets.group(4))
            continue
        header = CLOCK_LINE.match(line)
        if header:
            if header.group(1) != corner:
                raise Unreadable(f"{path}: {line!r} in the {corner} table")
            clock = header.group(2)
            if clock in clocks:
                raise Unreadable(f"{path}: clock {clock} is reported twice")
            clocks[clock] = {"all sinks": False, "targets": None}
            continue
        if line.startswith(MISS_PREFIX):
            miss = run.add_miss(line, path, corner)
            if miss.clock not in clocks:
                raise Unreadable(f"{path}: {miss.name()} misses, but the table has no {miss.clock}")
            misses += 1
            continue
        found = VERDICT_LINE.match(line)
        if not found or found.group(2) != corner:
            raise Unreadable(f"{path}: cannot read {line!r}")
        verdict = found.groups()

    # completeness
    if verdict is None:
        raise Unreadable(f"{path}: no verdict line, the table is cut short")
    status, _, reason = verdict
    counted = MISS_COUNT.match(reason)
    if status == "FAIL" and not counted:
        raise Unreadable(f"{path}: the clock report stopped: {reason}")
    if not clocks:
        raise Unreadable(f"{path}: no clock in the table")
    for name, parts in clocks.items():
        if not parts["all sinks"]:
            raise Unreadable(f"{path}: {name} has no all-sinks row")
        if parts["targets"] is None:
            raise Unreadable(f"{path}: {name} has no 'targets:' line")
    declared = int(counted.group(1)) if counted else 0
    if not misses == declared == sum(parts["targets"] for parts in clocks.values()):
        raise Unreadable(f"{path}: {misses} MISS lines, {declared} in the verdict, "
                         f"{sum(parts['targets'] for parts in clocks.values())} in the targets lines")


def read_excerpt(path, run):
    """A reference run's MISS and all-sinks lines under a comment line naming the run."""
    lines = Path(path).read_text().splitlines()
    corners = set()
    for line in lines[1:]:
        if line.startswith(MISS_PREFIX):
            corners.add(run.add_miss(line, path).corner)
            continue
        row = EXCERPT_ALL_SINKS.match(line)
        if not row:
            raise Unreadable(f"{path}: cannot read {line!r}")
        run.add_all_sinks(row.group(1), row.group(2), row.groups()[2:], path)
        corners.add(row.group(1))
    for corner in sorted(corners):
        run.add_corner(corner, path)


def read_run(paths, what):
    run = Run()
    for path in paths:
        with open(path) as file:
            first = file.readline()
        if first.startswith("#"):
            read_excerpt(path, run)
        else:
            read_table(path, run)
    run.check(what)
    return run


def write_excerpt(run, note, path):
    lines = [f"# {note}"]
    for corner in CORNERS:
        lines += [row for (row_corner, _), row in sorted(run.rows.items()) if row_corner == corner]
        lines += [miss.line for key, miss in run.misses.items() if key[0] == corner]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", nargs="+", required=True,
                        help="the reference run's SS and FF tables, or its excerpt")
    parser.add_argument("--tables", nargs="+", help="SS and FF tables of the run to judge")
    parser.add_argument("--excerpt", metavar="FILE", help="write the reference's excerpt here instead of judging")
    parser.add_argument("--note", default="", help="comment line of the excerpt, naming the run")
    args = parser.parse_args()
    if bool(args.tables) == bool(args.excerpt):
        parser.error("give either --tables or --excerpt")

    try:
        reference = read_run(args.reference, "reference")
        if args.excerpt:
            if not args.note:
                raise Unreadable("an excerpt needs a --note naming its run")
            write_excerpt(reference, args.note, args.excerpt)
            print(f"{args.excerpt}: {len(reference.misses)} misses, {len(reference.all_sinks)} all-sinks skews")
            return 0
        run = read_run(args.tables, "tables")
        if set(run.all_sinks) != set(reference.all_sinks):
            raise Unreadable(f"clocks differ: {sorted(run.all_sinks)} against {sorted(reference.all_sinks)}")

        # A figure is only comparable against the same target.
        for key, miss in run.misses.items():
            if key in reference.misses and miss.target != reference.misses[key].target:
                raise Unreadable(f"{miss.name()} is judged against {miss.target:.1f} ps, "
                                 f"the reference against {reference.misses[key].target:.1f} ps")
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL clock against release: cannot compare: {error}")
        return 2

    # all sinks
    for corner, clock in sorted(run.all_sinks, key=lambda key: (CORNERS.index(key[0]), key[1])):
        print(f"{corner} {clock} all sinks: skew {run.all_sinks[(corner, clock)]:.1f} ps, "
              f"reference {reference.all_sinks[(corner, clock)]:.1f} ps")

    # each miss against the same item of the reference
    worse = []
    for key, miss in run.misses.items():
        known = reference.misses.get(key)
        if known is None:
            worse.append(f"{miss.name()}: {miss.value:.1f} ps against {miss.target:.1f} ps, met in the reference")
        elif miss.worse_than(known):
            worse.append(f"{miss.name()}: {miss.value:.1f} ps, reference {known.value:.1f} ps")
        else:
            print(f"ok   {miss.name()}: {miss.value:.1f} ps, reference {known.value:.1f} ps")
    for key, known in reference.misses.items():
        if key not in run.misses:
            print(f"met  {known.name()}: reference {known.value:.1f} ps against {known.target:.1f} ps")

    for line in worse:
        print(f"WORSE clock against release: {line}")
    if worse:
        print(f"FAIL clock against release: {len(worse)} of {len(run.misses)} misses worse than the reference")
        return 1
    print(f"PASS clock against release: {len(run.misses)} misses, none worse than the reference's "
          f"{len(reference.misses)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
