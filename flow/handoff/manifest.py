#!/usr/bin/env python3
"""Manifest of a hand-off folder: the commit, and the checksum and source of every file."""

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--source", nargs="+", required=True, help="databases and files the views are made from")
    parser.add_argument("--view", nargs="+", required=True, help="FILE=SOURCE[+SOURCE...], FILE inside --dir")
    args = parser.parse_args()
    folder = Path(args.dir)

    views = {}
    for item in args.view:
        name, _, sources = item.partition("=")
        views[name] = sources.split("+") if sources else []
    faults = []
    for name, sources in views.items():
        if not (folder / name).is_file():
            faults.append(f"{name} was not written")
        faults += [f"{name}: its source {source} is not among the sources" for source in sources
                   if source not in args.source]
    for path in sorted(folder.iterdir()):
        if path.is_file() and path.name not in views and path.name != "MANIFEST":
            faults.append(f"{path.name} is in the folder but not listed")
    missing = [source for source in args.source if not Path(source).is_file()]
    faults += [f"source {source} is missing" for source in missing]
    if faults:
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        return 1

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", "--",
                  "constraints", "flow", "tools", "Makefile").splitlines()
    lines = [
        "Boninite-BD hand-off",
        "",
        f"commit   {commit}",
        f"changes  {'none' if not changed else ', '.join(line[3:] for line in changed)}",
        f"written  {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        "sources",
    ]
    width = max(len(source) for source in args.source)
    for source in args.source:
        lines.append(f"  {source.ljust(width)}  {sha256(source)}")
    lines += ["", "files"]
    width = max(len(name) for name in views)
    made = max(len(" + ".join(sources)) for sources in views.values())
    for name, sources in views.items():
        lines.append(f"  {name.ljust(width)}  {' + '.join(sources).ljust(made)}  {sha256(folder / name)}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
