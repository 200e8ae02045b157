#!/usr/bin/env python3
"""Trace each scan chain of a netlist, and write its length and inversion for the shift bench."""

import argparse
import re
import sys

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S))",
    re.S,
)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(R|L|SL)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.sinks = {}
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # chains end only at scan outputs; other outputs are functional loads of a chain's nets
    def scan_output_bits(self):
        if self.directions.get("scan_out") != "output":
            return set()
        return set(self.bits("scan_out"))


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        comment, escaped, name, number, other = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(("name", escaped))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        elif other:
            tokens.append(("punct", other))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise SyntaxError("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # an expression as a list of bit names, most significant first; constants become None
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.ports.append(name)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    if source is not None:
                        module.aliases.setdefault(source, []).append(target)
            else:
                cell = word
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            parser = Parser(tokenize(source.read()))
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


# the pins of an instance, bit by bit; a partition's buses map through its port ranges
def instance_pin_bits(modules, cell, pins):
    bits = {}
    for pin, nets in pins.items():
        if cell in modules and len(nets) > 1:
            names = modules[cell].bits(pin)
            if len(names) != len(nets):
                raise SyntaxError(f"{cell} pin {pin} takes {len(names)} bits, given {len(nets)}")
            for name, net in zip(names, nets):
                bits[name] = net
        elif len(nets) == 1:
            bits[pin] = nets[0]
    return bits


def index_sinks(modules):
    for module in modules.values():
        module.pin_bits = []
        for number, (cell, name, pins) in enumerate(module.instances):
            bits = instance_pin_bits(modules, cell, pins)
            module.pin_bits.append(bits)
            for pin, net in bits.items():
                if net is not None:
                    module.sinks.setdefault(net, []).append((number, pin))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    # every scan element reached from a net through buffers, inverters and plain wires
    def reach(self, module, net, inverted, seen, found):
        if net in seen:
            return
        seen.add(net)
        if net in module.scan_outputs:
            found.append(("port", net, None, inverted))
        for target in module.aliases.get(net, []):
            self.reach(module, target, inverted, seen, found)
        for number, pin in module.sinks.get(net, []):
            cell, name, _ = module.instances[number]
            bits = module.pin_bits[number]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, bits.get("QN"), inverted))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, bits.get("Q"), inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and bits.get("Y"):
                self.reach(module, bits["Y"], inverted ^ bool(INVERTER.match(cell)), seen, found)
            elif cell in self.modules and pin.startswith("scan_in["):
                port, length, flips = self.trace_partition(self.modules[cell], pin)
                found.append(("block", f"{name}/{pin}", (bits.get(port), length), inverted ^ flips))

    # a chain enters a partition only at its scan inputs
    def trace_partition(self, module, port):
        key = (module.name, port)
        if key not in self.cache:
            self.cache[key] = self.trace(module, port)
        return self.cache[key]

    # follows one chain from a port bit to the output port that it ends at
    def trace(self, module, start):
        if not hasattr(module, "scan_outputs"):
            module.scan_outputs = module.scan_output_bits()
        net = start
        length = 0
        inverted = False
        passed = set()
        while True:
            found = []
            self.reach(module, net, inverted, set(), found)
            if not found:
                raise ChainError(f"{module.name}: the chain from {start} ends at net {net} after {length} flip-flops")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found)
                raise ChainError(f"{module.name}: the chain from {start} forks at net {net} into {names}")
            kind, name, next_net, inverted = found[0]
            if name in passed:
                raise ChainError(f"{module.name}: the chain from {start} comes back to {name}")
            passed.add(name)
            if kind == "port":
                return name, length, inverted
            if kind == "flop":
                length += 1
                inverted = not inverted
            elif kind == "block":
                next_net, inner_length = next_net
                length += inner_length
            if next_net is None:
                raise ChainError(f"{module.name}: the output of {name} on the chain from {start} is not connected")
            net = next_net


class ChainError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--include", required=True, help="include file for the shift bench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlists)}")
    index_sinks(modules)
    top = modules[args.top]
    tracer = Tracer(modules)

    chains = len(top.bits("scan_in")) if "scan_in" in top.directions else 0
    if chains == 0 or len(top.bits("scan_out")) != chains:
        sys.exit(f"scan_chains: {args.top} has {chains} scan inputs and {len(top.bits('scan_out'))} scan outputs")

    lengths = []
    inversions = []
    failures = 0
    for chain in range(chains):
        try:
            end, length, inverted = tracer.trace(top, f"scan_in[{chain}]")
        except ChainError as error:
            print(f"FAIL scan_chains chain {chain}: {error}")
            failures += 1
            continue
        if end != f"scan_out[{chain}]":
            print(f"FAIL scan_chains chain {chain} ends at {end}, not scan_out[{chain}]")
            failures += 1
            continue
        if length == 0:
            print(f"FAIL scan_chains chain {chain} holds no flip-flop")
            failures += 1
            continue
        lengths.append(length)
        inversions.append(int(inverted))
        print(f"chain {chain}: {length} flip-flops, {'inverted' if inverted else 'not inverted'}")
    if failures:
        sys.exit(1)

    with open(args.include, "w") as include:
        include.write(f"`define SCAN_LEVEL {args.top}\n")
        include.write(f"`define SCAN_CHAINS {chains}\n")
        include.write(f"`define SCAN_MAX_LENGTH {max(lengths)}\n")
        for port in ("test_mode", "aclk"):
            if port in top.directions:
                include.write(f"`define SCAN_PORT_{port.upper()}\n")
        include.write(f"`define SCAN_LENGTHS '{{{', '.join(str(length) for length in lengths)}}}\n")
        include.write(f"`define SCAN_INVERSIONS '{{{', '.join(str(bit) for bit in inversions)}}}\n")


if __name__ == "__main__":
    main()
