#!/usr/bin/env python3
"""Static IR drop of the lane and the top added per rail, from each level's sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path

RAIL_LIMIT = 3.0
DROP_ITEM = re.compile(r"(?:^|/)drop/(\S+)$")
PERCENT = re.compile(r"^\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


class Unreadable(Exception):
    pass


def drops(path):
    """Drop in percent of the supply for each rail of one level's report."""
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path}: no ir check (the run left it out: {report.get('not_run', [])})")
    rails = {}
    for item in check.get("items", []):
        match = DROP_ITEM.search(item.get("name", ""))
        if not match:
            continue
        value = PERCENT.match(item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: {item['name']} has no drop figure: {item.get('text', '')!r}")
        rails[match.group(1)] = float(value.group(1))
    if not rails:
        raise Unreadable(f"{path}: the ir check gives no drop for any rail")

    # The level's figure is the worst of its rails and must agree with them.
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        raise Unreadable(f"{path}: figure ir_drop_pct is missing")
    if abs(float(worst) - max(rails.values())) > 1e-3:
        raise Unreadable(f"{path}: figure ir_drop_pct {worst} is not the worst rail {max(rails.values())}")
    return report.get("name", Path(path).parent.name), rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level that a rail passes through")
    parser.add_argument("--limit", type=float, default=RAIL_LIMIT)
    args = parser.parse_args()

    misses = []
    try:
        levels = [drops(path) for path in args.reports]
        rails = sorted({rail for _, level in levels for rail in level})
        for rail in rails:
            parts = []
            total = 0.0
            for name, level in levels:
                if rail not in level:
                    raise Unreadable(f"rail {rail} has no drop figure at level {name}")
                parts.append(f"{name} {level[rail]:.3f}%")
                total += level[rail]
            line = f"{rail}: {' + '.join(parts)} = {total:.3f}%"
            if total > args.limit:
                misses.append(f"{line} (limit {args.limit:g}%)")
            else:
                print(f"ok   {line}")
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL IR drop across levels: cannot check: {error}")
        return 2

    for miss in misses:
        print(f"MISS IR drop across levels: {miss}")
    print(f"{'FAIL' if misses else 'PASS'} IR drop across levels: {len(rails)} rails, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
