#!/usr/bin/env python3
"""Copy of a lane netlist with scan chain 3 cut in its middle, for the scan check to refuse."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402

CHAIN = 3


def main():
    source, target = sys.argv[1:3]
    library = {}
    for path in [str(Path(source).parent / "cells.v")] + sorted(str(p) for p in Path("models").glob("*.v")):
        scan_shift.read_modules(path, library, header_only=True)
    designs = {}
    scan_shift.read_modules(source, designs)
    library.update(designs)
    module = designs["qr_lane"]

    # walk chain 3 to its middle flop
    nets = scan_shift.Nets(module, library)
    chains, _ = scan_shift.trace_chains(module, library, CHAIN + 1, {})
    if chains[CHAIN].fault:
        sys.exit(f"chain {CHAIN} is already broken: {chains[CHAIN].fault}")
    net = nets.find(f"scan_in[{CHAIN}]")
    for _ in range(chains[CHAIN].length // 2):
        kind, flop, _ = scan_shift.scan_targets(nets, net, 0, set())[0]
        net = nets.outputs[(flop, "QN")]
    kind, flop, _ = scan_shift.scan_targets(nets, net, 0, set())[0]

    # tie its scan input low
    text = Path(source).read_text()
    plain = re.match(r"^[A-Za-z_][\w$]*$", flop)
    instance = re.search(r"\s" + ("" if plain else r"\\") + re.escape(flop) + r"\s+\(", text)
    if not instance:
        sys.exit(f"{flop}: instance not found in {source}")
    start = instance.start()
    end = text.index(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{flop}: no single SI pin")
    Path(target).write_text(text[:start] + cell + text[end:])
    print(CHAIN)


if __name__ == "__main__":
    main()
