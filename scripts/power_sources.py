#!/usr/bin/env python3
"""Feed points of the top's supplies at the assumed bump sites, as the [power] table of its sign-off configuration.

The bump plan is read from the top's layout settings (BD_BUMP_X, BD_BUMP_ROWS) and the die width from a DEF. With
--check the table in the configuration must equal the one written here.
"""

import argparse
import re
import sys

PITCH = 50.0
PAD_POINTS = (-6.0, 0.0, 6.0)
PAD_HALF = 8.0
STRAP_PITCH = 5.0
STRAP_HALF = 0.75


def setting(config, name):
    match = re.search(r"^export %s \?= (.+)$" % name, config, re.MULTILINE)
    if not match:
        raise SystemExit("FAIL power sources: %s is not set in the layout settings" % name)
    return [float(value) for value in match.group(1).split()]


def die_width(def_text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.MULTILINE)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.MULTILINE)
    if not match or not area:
        raise SystemExit("FAIL power sources: no units or die area in the DEF")
    return (int(area.group(3)) - int(area.group(1))) / int(match.group(1)), \
        (int(area.group(4)) - int(area.group(2))) / int(match.group(1))


def points(first, width, height, rows):
    """Three points on every strap of the rail under each 16 um pad, in each row."""
    found = []
    x = first
    reach = int((PAD_HALF - STRAP_HALF) // STRAP_PITCH)
    while x + PAD_HALF <= width:
        if x - PAD_HALF < 0:
            raise SystemExit("FAIL power sources: a pad at x = %.1f um hangs over the die's west edge" % x)
        for row in rows:
            if row - PAD_HALF < 0 or row + PAD_HALF > height:
                raise SystemExit("FAIL power sources: the bump row at y = %.1f um hangs over the die" % row)
            for strap in range(-reach, reach + 1):
                for offset in PAD_POINTS:
                    found.append((x + strap * STRAP_PITCH, row + offset))
        x += PITCH
    return found


def table(config, def_text):
    first = setting(config, "BD_BUMP_X")[0]
    apart = setting(config, "BD_BUMP_RAILS_APART")[0]
    rows = setting(config, "BD_BUMP_ROWS")
    width, height = die_width(def_text)
    lines = ["# feed points at the assumed bump sites, written by scripts/power_sources.py", "[power]", 'mode = "func"']
    for net, start in (("VDD", first), ("VSS", first + apart)):
        entries = ['["M9", %.1f, %.1f]' % point for point in points(start, width, height, rows)]
        body = ",\n".join("  " + ", ".join(entries[i:i + 6]) for i in range(0, len(entries), 6))
        lines.append("sources.%s = [\n%s,\n]" % (net, body))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/bd_eval/config.mk")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--check", help="sign-off configuration whose [power] table must match")
    args = parser.parse_args()
    text = table(open(args.settings).read(), open(args.def_file).read())
    if not args.check:
        sys.stdout.write(text)
        return 0
    found = [name for name in configuration_files(args.check)
             if "# feed points at the assumed bump sites" in open(name).read()]
    if len(found) != 1:
        print("FAIL power sources: %d files of %s hold a [power] table, not one" % (len(found), args.check))
        return 1
    config = open(found[0]).read()
    start = config.find("# feed points at the assumed bump sites")
    if config[start:] != text:
        print("FAIL power sources: the [power] table of %s differs from the bump plan" % args.check)
        return 1
    print("PASS power sources: %s feeds each rail at its bump sites" % args.check)
    return 0


def configuration_files(path):
    """The configuration and the files that it includes, which may hold its [power] table."""
    text = open(path).read()
    match = re.search(r'^include = (\[[^\]]*\]|"[^"]*")', text, re.MULTILINE)
    included = re.findall(r'"([^"]+)"', match.group(1)) if match else []
    return [path] + included


if __name__ == "__main__":
    sys.exit(main())
