#!/usr/bin/env python3
"""Marker count per rule of a KLayout DRC report, held against the rules that the stock design breaks."""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

PLAIN_NAME = re.compile(r"[A-Za-z0-9_$]+")
SHOWN_NAME = re.compile(r"[A-Za-z0-9_$.\-]+")


class Unreadable(Exception):
    pass


# category paths
# KLayout writes a category as a dot-separated path whose parts are quoted
# when they hold anything but letters, digits, '_' or '$', so 'M1.S.1' is one
# rule and not a path of three. The flow deck names one rule with two blanks.
def split_path(text):
    parts = []
    position = 0
    while True:
        if position < len(text) and text[position] in "'\"":
            quote = text[position]
            position += 1
            part = []
            while position < len(text) and text[position] != quote:
                if text[position] == "\\":
                    position += 1
                    if position == len(text):
                        break
                part.append(text[position])
                position += 1
            if position >= len(text):
                raise Unreadable(f"unclosed quote in category {text!r}")
            parts.append("".join(part))
            position += 1
        else:
            match = PLAIN_NAME.match(text, position)
            if not match:
                raise Unreadable(f"unparsed category {text!r}")
            parts.append(match.group())
            position = match.end()
        if position == len(text):
            return tuple(parts)
        if text[position] != ".":
            raise Unreadable(f"unparsed category {text!r}")
        position += 1


def quote(name):
    return "'" + name.replace("\\", "\\\\").replace("'", "\\'") + "'"


def shown(name):
    return name if SHOWN_NAME.fullmatch(name) else quote(name)


def rule_name(path):
    return ".".join(path)


# report
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    if root.tag != "report-database":
        raise Unreadable(f"{path}: not a KLayout report database (root <{root.tag}>)")

    descriptions = {}

    def walk(element, prefix):
        for category in element.findall("category"):
            name = category.findtext("name")
            if name is None:
                raise Unreadable(f"{path}: category without a name")
            key = prefix + (name,)
            descriptions[key] = category.findtext("description") or ""
            subcategories = category.find("categories")
            if subcategories is not None:
                walk(subcategories, key)

    categories = root.find("categories")
    if categories is None or not categories.findall("category"):
        raise Unreadable(f"{path}: no rule categories, so the deck did not run")
    walk(categories, ())

    counts = Counter()
    cells = {}
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        key = split_path((item.findtext("category") or "").strip())
        if key not in descriptions:
            raise Unreadable(f"{path}: marker of undeclared rule {rule_name(key)!r}")
        counts[key] += 1
        cell = (item.findtext("cell") or "").split(":")[0]
        cells.setdefault(key, Counter())[cell] += 1
    return root.findtext("top-cell") or "", descriptions, counts, cells


def sha256(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


# stock rule list: one quoted rule a line, '#' starts a comment
def read_stock(path, deck):
    rules = set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    deck_hashes = [line.split()[-1] for line in lines if line.startswith("# deck sha256 ")]
    if deck and deck_hashes != [sha256(deck)]:
        raise Unreadable(f"{path}: not made with this version of {deck}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"('(?:[^'\\]|\\.)*'(?:\.'(?:[^'\\]|\\.)*')*)\s*(#.*)?", text)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        rules.add(split_path(match.group(1)))
    return rules


def label(path, descriptions):
    # the rule as the description names it, where the category name differs
    head = descriptions[path].split(" : ")[0].strip()
    return head if head and head != rule_name(path) else ""


def where(cells, shown_cells=3):
    # A marker in a cell other than the top stands for every placement of that cell.
    text = ", ".join(f"{cell} {count}" for cell, count in cells.most_common(shown_cells))
    if len(cells) > shown_cells:
        text += f" and {len(cells) - shown_cells} more cells"
    return text


def write_stock(report, descriptions, counts, out, command, deck):
    lines = [
        "# Rules of the flow's ASAP7 DRC deck with markers on the stock design",
        f"# Generated by {command} from {report}; do not edit.",
        "# One rule a line as the report names it (quoted), then its markers there.",
    ]
    if deck:
        lines.append(f"# deck sha256 {sha256(deck)}")
    for path in sorted(counts):
        if counts[path]:
            tail = f"{counts[path]} marker{'' if counts[path] == 1 else 's'}"
            if label(path, descriptions):
                tail += f", {label(path, descriptions)}"
            lines.append(f"{'.'.join(quote(part) for part in path)}  # {tail}")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="KLayout report (.lyrdb)")
    parser.add_argument("--stock", help="rules that the stock design breaks")
    parser.add_argument("--top", help="top cell that the report must be of")
    parser.add_argument("--deck", help="DRC deck, held to the one that the stock list was made with")
    parser.add_argument("--write-stock", metavar="FILE", help="write the rules with markers as a stock list")
    parser.add_argument("--command", default="scripts/drc_summary.py --write-stock",
                        help="command named in the written list's header")
    args = parser.parse_args()
    if not args.stock and not args.write_stock:
        parser.error("give --stock or --write-stock")

    try:
        top, descriptions, counts, cells = read_report(args.report)
        if args.top and top != args.top:
            raise Unreadable(f"{args.report}: report of cell {top!r}, not {args.top!r}")
        stock = read_stock(args.stock, args.deck) if args.stock else set()
        if args.write_stock:
            write_stock(args.report, descriptions, counts, args.write_stock, args.command, args.deck)
    except Unreadable as error:
        print(f"UNREADABLE DRC input: {error}")
        return 2

    if args.write_stock:
        print(f"{args.write_stock}: {sum(1 for path in counts if counts[path])} rules with markers")
        return 0

    broken = sorted(path for path in counts if counts[path])
    new = [path for path in broken if path not in stock]
    print(f"DRC of {top} in {args.report}: {len(descriptions)} rules, {sum(counts.values())} markers")
    print(f"{'markers':>8}  {'rule':<16} {'stock':<6} {'label':<10} cells")
    for path in broken:
        print(f"{counts[path]:>8}  {shown(rule_name(path)):<16} {'yes' if path in stock else 'no':<6} "
              f"{label(path, descriptions):<10} {where(cells[path])}")
    print(f"{len(descriptions) - len(broken)} rules without markers")

    if new:
        names = ", ".join(shown(rule_name(path)) for path in new)
        print(f"MISS DRC: {sum(counts[path] for path in new)} markers of {len(new)} rules that the stock design does not break: {names}")
        return 1
    print(f"PASS DRC: every rule with markers is one that the stock design breaks ({len(broken)} rules)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
