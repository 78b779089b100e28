#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a stitched netlist in Verilator."""

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

SIM_TIMEOUT = 3600
WARM_CYCLES = 4

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
# Spare flops stay out of the chains, unclocked, and are listed apart.
SPARE = re.compile(r"^spare_g\d+_")


class Unreadable(Exception):
    pass


# Verilog reading
# Only the structural subset that netlist writers and cell models use is
# understood: module headers, port and wire declarations, named-pin instances
# and plain assigns. Anything else inside a netlist module is an error.

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},.;:=#])
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{source}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise Unreadable(f"{self.source}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise Unreadable(f"{self.source}: expected {expected!r}, found {item[1]!r} near token {self.index}")
        self.index += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range_(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def net(self):
        kind, value = self.take()
        if kind == "number":
            return value
        if kind not in ("name", "escaped"):
            raise Unreadable(f"{self.source}: expected a net, found {value!r}")
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise Unreadable(f"{self.source}: part select of {value} is not supported")
            self.take("]")
            return f"{value}[{bit}]"
        return value

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            parts = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return parts
        if self.peek()[1] == ")":
            return []
        return [self.net()]


def read_modules(path, modules, header_only=False):
    text = Path(path).read_text()
    reader = Reader(tokens(text, path), path)
    while reader.peek()[0] != "end":
        kind, value = reader.take()
        if value not in ("module", "primitive"):
            continue
        module = Module(reader.take()[1])
        if module.name in modules:
            raise Unreadable(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
        read_module(reader, module, header_only)


def read_declaration(reader, module, direction):
    width = None
    while reader.peek()[1] in ("wire", "reg", "logic", "signed"):
        reader.take()
    if reader.peek()[1] == "[":
        width = reader.range_()
    while True:
        kind, name = reader.take()
        if kind not in ("name", "escaped"):
            raise Unreadable(f"{reader.source}: bad declaration near {name!r} in {module.name}")
        if direction:
            module.ports[name] = direction
        if width:
            module.ranges[name] = width
        if reader.peek()[1] != ",":
            return
        follower = reader.peek(1)[1]
        if follower in ("input", "output", "inout"):
            return
        reader.take(",")


def read_module(reader, module, header_only):
    # ANSI header or a plain port list
    if reader.peek()[1] == "#":
        raise Unreadable(f"{reader.source}: parameters of {module.name} are not supported")
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            kind, value = reader.peek()
            if value in ("input", "output", "inout"):
                reader.take()
                read_declaration(reader, module, value)
            else:
                reader.take()
        reader.take(")")
    reader.take(";")

    while True:
        kind, value = reader.take()
        if value in ("endmodule", "endprimitive"):
            return
        if value in ("input", "output", "inout"):
            read_declaration(reader, module, value)
            reader.take(";")
        elif value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
            read_declaration(reader, module, None)
            reader.skip_to(";")
        elif header_only:
            while reader.take()[1] not in ("endmodule", "endprimitive"):
                pass
            return
        elif value == "assign":
            left = reader.expression()
            reader.take("=")
            right = reader.expression()
            reader.take(";")
            if len(left) != 1 or len(right) != 1:
                raise Unreadable(f"{reader.source}: assign of a concatenation in {module.name}")
            module.assigns.append((left[0], right[0]))
        elif kind in ("name", "escaped"):
            master = value
            name = reader.take()[1]
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                pins[pin] = reader.expression()
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, pins))
        else:
            raise Unreadable(f"{reader.source}: cannot read {value!r} in module {module.name}")


# connectivity of one netlist module

class Nets:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        self.loads = {}
        self.outputs = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in bits(port, module.ranges.get(port)):
                self.port_nets.setdefault(self.find(bit), []).append((bit, direction))
        for master, name, pins in module.instances:
            cell = library.get(master)
            if cell is None:
                raise Unreadable(f"no model of {master} (instance {name} in {module.name})")
            for pin, nets in pins.items():
                if pin not in cell.ports:
                    raise Unreadable(f"{master} has no pin {pin} (instance {name})")
                pin_bits = bits(pin, cell.ranges.get(pin))
                if len(nets) == 1 and len(pin_bits) > 1 and nets[0] in module.ranges:
                    nets = bits(nets[0], module.ranges[nets[0]])
                if len(nets) != len(pin_bits):
                    raise Unreadable(f"{name}.{pin}: {len(nets)} nets on a {len(pin_bits)}-bit pin")
                for pin_bit, net in zip(pin_bits, nets):
                    root = self.find(net)
                    if cell.ports[pin] == "input":
                        self.loads.setdefault(root, []).append((name, master, pin_bit))
                    else:
                        self.outputs[(name, pin_bit)] = root

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        a = self.find(left)
        b = self.find(right)
        if a != b:
            self.parent[a] = b


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# chains by structure

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.fault = None


def scan_targets(nets, net, parity, seen):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    for bit, direction in nets.port_nets.get(net, []):
        if direction == "output" and bit.startswith("scan_out["):
            found.append(("port", bit, parity))
    for name, master, pin in nets.loads.get(net, []):
        if BUFFER.match(master) or INVERTER.match(master):
            if name in seen:
                continue
            seen.add(name)
            out = nets.outputs.get((name, "Y"))
            if out is not None:
                found.extend(scan_targets(nets, out, parity ^ bool(INVERTER.match(master)), seen))
        elif SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", name, parity))
        elif re.match(r"scan_in\[\d+\]$", pin):
            found.append(("block", (name, master, pin), parity))
    return found


def trace_chains(module, library, count, block_chains):
    nets = Nets(module, library)
    chains = []
    for k in range(count):
        chain = Chain(k)
        chains.append(chain)
        net = nets.find(f"scan_in[{k}]")
        visited = set()
        path = f"scan_in[{k}]"
        while True:
            targets = scan_targets(nets, net, 0, set())
            if not targets:
                chain.fault = f"broken after {path}: no scan input follows"
                break
            if len(targets) > 1:
                names = ", ".join(str(t[1]) for t in targets[:4])
                chain.fault = f"forks after {path} into {names}"
                break
            kind, target, parity = targets[0]
            chain.parity ^= parity
            if kind == "port":
                if target != f"scan_out[{k}]":
                    chain.fault = f"ends on {target}, not scan_out[{k}]"
                break
            if kind == "flop":
                if target in visited:
                    chain.fault = f"loops back to {target}"
                    break
                visited.add(target)
                chain.length += 1
                chain.parity ^= 1
                net = nets.outputs.get((target, "QN"))
                path = target
                if net is None:
                    chain.fault = f"{target} has no QN net"
                    break
                continue
            name, master, pin = target
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = block_chains.get(master)
            if inner is None or index >= len(inner):
                chain.fault = f"enters {name}.{pin}, a block whose chains are unknown"
                break
            if inner[index].fault:
                chain.fault = f"enters {name}.{pin}, whose own chain is broken"
                break
            if (name, index) in visited:
                chain.fault = f"enters {name}.{pin} twice"
                break
            visited.add((name, index))
            chain.length += inner[index].length
            chain.parity ^= inner[index].parity
            net = nets.outputs.get((name, f"scan_out[{index}]"))
            path = f"{name}.scan_out[{index}]"
            if net is None:
                chain.fault = f"{path} drives nothing"
                break
    flops = sum(1 for master, name, _ in module.instances if SCAN_FLOP.match(master) and not SPARE.match(name))
    return chains, flops


def spare_flops(module):
    return sum(1 for master, name, _ in module.instances if SCAN_FLOP.match(master) and SPARE.match(name))


# simulation

def bench(module, count, cycles, clocks, resets):
    lines = ["module scan_shift_tb;", "  logic clock = 1'b0;",
             f"  logic [{count - 1}:0] pattern [{cycles}];",
             f"  logic [{count - 1}:0] scan_in_bits;",
             f"  wire [{count - 1}:0] scan_out_bits;", ""]
    connections = []
    for port, direction in module.ports.items():
        width = module.ranges.get(port)
        if port == "scan_in":
            connections.append(f".scan_in(scan_in_bits[{count - 1}:0])")
        elif port == "scan_out":
            connections.append(f".scan_out(scan_out_bits[{count - 1}:0])")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in resets or port in ("test_mode", "scan_en"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines += ["  );", "",
              "  initial begin",
              "    int file;",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    file = $fopen(\"shift.out\", \"w\");",
              "    scan_in_bits = '0;",
              f"    repeat ({WARM_CYCLES}) begin #5 clock = 1'b1; #5 clock = 1'b0; end",
              f"    for (int c = 0; c < {cycles}; c++) begin",
              "      #4;",
              "      $fwrite(file, \"%b\\n\", scan_out_bits);",
              "      scan_in_bits = pattern[c];",
              "      #1 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "    end",
              "    $fclose(file);",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def simulate(args, module, count, cycles, work):
    rng = random.Random(20261222)
    pattern = [[rng.randrange(2) for _ in range(count)] for _ in range(cycles)]
    (work / "pattern.mem").write_text(
        "".join("".join(str(row[k]) for k in reversed(range(count))) + "\n" for row in pattern))
    (work / "scan_shift_tb.sv").write_text(bench(module, count, cycles, args.clock, args.reset))

    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
             "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "-O1", "--Mdir", "obj", "-o", "scan_shift"]
    sources = [str(Path(p).resolve()) for p in args.models + args.netlist] + ["scan_shift_tb.sv"]
    with open(work / "build.log", "w") as log:
        status = subprocess.run(build + sources, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                timeout=SIM_TIMEOUT).returncode
    if status != 0:
        raise Unreadable(f"the netlist does not build in Verilator (see {work / 'build.log'})")
    with open(work / "run.log", "w") as log:
        status = subprocess.run(["obj/scan_shift", "+verilator+rand+reset+2", "+verilator+seed+7"],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT).returncode
    if status != 0 or "SHIFT DONE" not in (work / "run.log").read_text():
        raise Unreadable(f"the shift simulation did not finish (see {work / 'run.log'})")

    rows = (work / "shift.out").read_text().split()
    if len(rows) != cycles or any(len(row) != count or set(row) - {"0", "1"} for row in rows):
        raise Unreadable(f"{work / 'shift.out'}: expected {cycles} rows of {count} known bits")
    sent = ["".join(str(pattern[c][k]) for c in range(cycles)) for k in range(count)]
    seen = ["".join(row[count - 1 - k] for row in rows) for k in range(count)]
    return sent, seen


def measure(sent, seen, window):
    """Delay and inversion at which scan_out repeats scan_in, or None."""
    flip = str.maketrans("01", "10")
    tail = seen[-window:]
    for parity, probe in ((0, tail), (1, tail.translate(flip))):
        start = sent.find(probe)
        while start >= 0:
            delay = len(seen) - window - start
            if delay > 0:
                expected = sent[:len(sent) - delay]
                if parity:
                    expected = expected.translate(flip)
                if seen[delay:] == expected:
                    return delay, parity
            start = sent.find(probe, start + 1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top level first")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--summary", help="JSON file for the measured chains")
    args = parser.parse_args()

    misses = []
    try:
        library = {}
        for path in args.models:
            read_modules(path, library, header_only=True)
        designs = {}
        for path in args.netlist:
            read_modules(path, designs)
        library.update(designs)
        if args.top not in designs:
            raise Unreadable(f"no module {args.top} in {', '.join(args.netlist)}")

        # blocks first, so that the top can step through their chains
        block_chains = {}
        for name, module in designs.items():
            if name == args.top:
                continue
            ports = [p for p in module.ports if p == "scan_in"]
            if ports:
                width = module.ranges.get("scan_in", (0, 0))
                block_chains[name], flops = trace_chains(module, library, abs(width[0] - width[1]) + 1, {})
                for chain in block_chains[name]:
                    state = chain.fault or f"{chain.length} flops, {'inverting' if chain.parity else 'true'}"
                    print(f"     block {name} chain {chain.index}: {state}")
                if spare_flops(module):
                    print(f"     block {name}: {spare_flops(module)} spare flops outside the chains")
        top = designs[args.top]
        chains, flops = trace_chains(top, library, args.chains, block_chains)
        if spare_flops(top):
            print(f"     {args.top}: {spare_flops(top)} spare flops outside the chains")
        total = flops + sum(sum(c.length for c in block_chains.get(master, []))
                            for master, _, _ in top.instances)

        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        window = 128
        cycles = total + 2 * window
        sent, seen = simulate(args, top, args.chains, cycles, work)

        summary = []
        for chain in chains:
            k = chain.index
            found = measure(sent[k], seen[k], window)
            label = f"{args.top} chain {k}"
            if chain.fault:
                misses.append(f"{label}: netlist {chain.fault}")
            if found is None:
                misses.append(f"{label}: scan_out[{k}] never repeats the pattern sent into scan_in[{k}]")
                summary.append({"chain": k, "length": None, "inverting": None})
                continue
            delay, parity = found
            summary.append({"chain": k, "length": delay, "inverting": bool(parity)})
            text = f"{delay} flops, {'inverting' if parity else 'true'}"
            if chain.fault:
                print(f"     {label}: shifts through {text}")
            elif (delay, parity) != (chain.length, chain.parity):
                misses.append(f"{label}: shifts through {text}, netlist has {chain.length} flops, "
                              f"{'inverting' if chain.parity else 'true'}")
            else:
                print(f"ok   {label}: {text}, as the netlist")
        if args.summary:
            Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    except (Unreadable, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift {args.top}: cannot check: {error}")
        return 2

    for miss in misses:
        print(f"MISS {miss}")
    print(f"{'FAIL' if misses else 'PASS'} scan shift {args.top}: {args.chains} chains, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
