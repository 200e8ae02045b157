#!/usr/bin/env python3
"""Put a clock gate in front of each SRAM clock pin of a flat netlist, as the SRAM wrappers of lp do."""

import argparse
import re
import sys

BLOCK = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][\w$]*) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM cells whose clock pin is gated")
    parser.add_argument("--count", type=int, required=True, help="SRAM instances that the netlist must hold")
    parser.add_argument("--clock", default="clk", help="net on the SRAM clock pins")
    parser.add_argument("--test-enable", default="scan_en")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # the wrapper's names: u_ram beside u_clock_gate.u_icg, on the wrapper's ram_clk
    names = {match.group(2).strip().lstrip("\\") for match in BLOCK.finditer(text)}
    gated = []
    pieces = []
    last = 0
    for match in BLOCK.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell not in arguments.macros:
            continue
        pins = dict(PIN.findall(body))
        if pins.get("clk", "").strip() != arguments.clock or "ce_in" not in pins:
            sys.exit(f"gate_sram_clocks: {name} has clk on {pins.get('clk')!r} and ce_in on {pins.get('ce_in')!r}, "
                     f"not clk on {arguments.clock} with ce_in")
        if not name.endswith(".u_ram"):
            sys.exit(f"gate_sram_clocks: {name} is not the u_ram of an SRAM wrapper")
        wrapper = name[: -len(".u_ram")]
        gate = f"{wrapper}.u_clock_gate.u_icg"
        net = f"{wrapper}.ram_clk"
        if gate in names or escaped(net) in text:
            sys.exit(f"gate_sram_clocks: {gate} or {net} is in the netlist already")
        body = re.sub(r"\.clk\([^()]*\)", lambda _: f".clk({escaped(net)})", body, count=1)
        # the gate's enable is the SRAM's own ce_in, which the wrapper drives with the same access
        instance = (f"  {arguments.gate} {escaped(gate)} (\n"
                    f"    .GCLK({escaped(net)}),\n"
                    f"    .CLK({arguments.clock}),\n"
                    f"    .ENA({pins['ce_in'].strip()}),\n"
                    f"    .SE({arguments.test_enable})\n"
                    f"  );\n")
        pieces.append(text[last:match.start()])
        pieces.append(f"  {cell} {match.group(2)} (\n{body}\n  );\n")
        pieces.append(instance)
        last = match.end()
        gated.append(net)
    pieces.append(text[last:])
    if len(gated) != arguments.count:
        sys.exit(f"gate_sram_clocks: {len(gated)} SRAMs of {' '.join(arguments.macros)} found, {arguments.count} expected")

    # the gated clocks' wires, ahead of the first instance
    text = "".join(pieces)
    first = BLOCK.search(text).start()
    wires = "".join(f"  wire {escaped(net)};\n" for net in gated)
    text = text[:first] + wires + text[first:]

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"gate_sram_clocks: {len(gated)} clock gates {arguments.gate} put in front of {' '.join(arguments.macros)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
