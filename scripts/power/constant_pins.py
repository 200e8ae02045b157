#!/usr/bin/env python3
"""Fail unless every listed pin holds one value over the whole VCD."""

import argparse
import re
import sys


def read_pins(path):
    pins = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if line:
                pins.append(line)
    return pins


def split_pin(name):
    instance, _, port = name.rpartition("/")
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    if match:
        return instance, match.group(1), int(match.group(2))
    return instance, port, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="scope of the design, levels joined by /")
    parser.add_argument("--pins", required=True, help="file with one pin a line, instance/port")
    args = parser.parse_args()

    pins = read_pins(args.pins)
    wanted = {}
    for pin in pins:
        instance, port, bit = split_pin(pin)
        wanted.setdefault((instance, port), []).append((bit, pin))

    # identifiers and bit positions of the wanted pins
    scope = []
    design = args.scope.split("/")
    watched = {}
    found = set()
    with open(args.vcd) as vcd:
        for line in vcd:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                scope.append(tokens[2])
            elif tokens[0] == "$upscope":
                scope.pop()
            elif tokens[0] == "$var":
                if scope[:len(design)] != design:
                    continue
                instance = "/".join(scope[len(design):])
                width = int(tokens[2])
                identifier = tokens[3]
                name = tokens[4]
                low = 0
                high = width - 1
                if len(tokens) > 6 and tokens[5].startswith("["):
                    numbers = [int(value) for value in re.findall(r"\d+", tokens[5])]
                    high = numbers[0]
                    low = numbers[-1]
                for bit, pin in wanted.get((instance, name), []):
                    if bit is None and width == 1:
                        position = 0
                    elif bit is not None and min(low, high) <= bit <= max(low, high):
                        # bus values are written most significant bit first
                        position = abs(high - bit)
                    else:
                        continue
                    watched.setdefault(identifier, []).append((position, width, pin))
                    found.add(pin)
            elif tokens[0] == "$enddefinitions":
                break

        absent = [pin for pin in pins if pin not in found]
        if absent:
            print(f"constant_pins: FAIL, {len(absent)} pins are not in the VCD, the first {absent[0]}")
            return 1

        # values after the first time mark
        first = {}
        changed = {}
        for line in vcd:
            line = line.strip()
            if not line or line[0] in "#$":
                continue
            if line[0] in "bB":
                value, identifier = line[1:].split()
            elif line[0] in "rR":
                continue
            else:
                value, identifier = line[0], line[1:]
            if identifier not in watched:
                continue
            for position, width, pin in watched[identifier]:
                padded = value.rjust(width, "0" if value[0] in "01" else value[0])
                bit_value = padded[position].lower()
                if pin not in first:
                    first[pin] = bit_value
                elif bit_value != first[pin]:
                    changed.setdefault(pin, 0)
                    changed[pin] += 1

    if changed:
        pin = sorted(changed)[0]
        print(f"constant_pins: FAIL, {len(changed)} of {len(pins)} pins change in the VCD, the first {pin}")
        return 1
    print(f"constant_pins: PASS, {len(pins)} pins hold one value over the VCD")
    return 0


if __name__ == "__main__":
    sys.exit(main())
