#!/usr/bin/env python3
"""Rate engine's 16 x 4 product cones, cut out of a flat synthesized netlist, and their reference"""

import re
import sys

ENGINE = "u_rate.u_engine"
QUARTERS = 4
QUARTER_BITS = 20
OUTPUT_PINS = {"Y", "QN", "CON", "SN"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"^\d*'[bh]")
OPERAND = re.compile(r"\\" + re.escape(ENGINE) + r"\.mul_([ab])\[(\d+)\]\$_DFF_P_$")

REFERENCE = """module quarter_cones (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [79:0] q
);
  for (genvar k = 0; k < 4; k++) begin : g_quarter
    assign q[20*k +: 20] = a * b[4*k +: 4];
  end
endmodule
"""


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def main(netlist_file, cones_file, reference_file):
    text = open(netlist_file).read()
    body = text[text.index(";", text.index("module ")) + 1:]

    # cells and drivers
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(pins_text)}
        cells[name] = (cell, pins, match.group(0))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # cones back to the registers
    kept = set()
    operands = {}
    outputs = {}
    for k in range(QUARTERS):
        for bit in range(QUARTER_BITS):
            register = "\\%s.quarter[%d][%d]$_DFF_P_" % (ENGINE, k, bit)
            if register not in cells:
                sys.exit("no register %s" % register)
            outputs[QUARTER_BITS * k + bit] = cells[register][1]["D"]
            pending = [cells[register][1]["D"]]
            while pending:
                net = pending.pop()
                name = driver.get(net)
                if name is None:
                    sys.exit("net %s has no driver" % net)
                cell, pins, _ = cells[name]
                if is_register(cell):
                    operand = OPERAND.match(name)
                    if not operand or "QN" not in pins or pins["QN"] != net:
                        sys.exit("cone of %s reaches %s" % (register, name))
                    operands[net] = operand.groups()
                    continue
                if name in kept:
                    continue
                kept.add(name)
                pending += [n for pin, n in pins.items() if pin not in OUTPUT_PINS]

    # cut module
    # The operand registers are DFFHQN, so their nets carry the complement.
    nets = {net for name in kept for net in cells[name][1].values()} | set(operands)
    nets = sorted(net for net in nets if not CONSTANT.match(net))
    lines = ["module quarter_cones (input [15:0] a, input [15:0] b, output [79:0] q);"]
    lines += ["  wire %s ;" % net for net in nets]
    lines += ["  assign %s = ~%s[%s];" % (net, word, bit) for net, (word, bit) in sorted(operands.items())]
    lines += ["  assign q[%d] = %s ;" % (index, net) for index, net in sorted(outputs.items())]
    lines += [cells[name][2] for name in sorted(kept)]
    lines.append("endmodule")
    open(cones_file, "w").write("\n".join(lines) + "\n")
    open(reference_file, "w").write(REFERENCE)
    print("%d cells, %d operand bits, %d product bits" % (len(kept), len(operands), len(outputs)))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: quarter_cones.py NETLIST CONES_OUT REFERENCE_OUT")
    main(*sys.argv[1:])
