#!/usr/bin/env python3
"""The change's DEF with the nets that it held as special wires put back as the frozen layout had them."""

import argparse
import re
import sys

def read_lines(path):
    with open(path) as file:
        return file.read().split("\n")


def section(lines, name):
    """The first and last line of a section, its header and END line included."""
    for first, line in enumerate(lines):
        if re.match(rf"^{name} \d+ ;", line):
            break
    else:
        return None
    for last in range(first + 1, len(lines)):
        if lines[last].startswith(f"END {name}"):
            return first, last
    raise ValueError(f"{name} has no END")


def statements(lines, bounds):
    """Each statement of a section as its name and its lines, in order."""
    entries = []
    if bounds is None:
        return entries
    first, last = bounds
    current = None
    for line in lines[first + 1:last]:
        if current is None:
            words = line.split()
            if not words:
                continue
            if words[0] != "-":
                raise ValueError(f"line outside a statement: {line.strip()[:80]}")
            current = (words[1], [line])
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise ValueError(f"statement of {current[0]} has no end")
    return entries


def connections(entry):
    text = " ".join(entry)
    head = text.split("+", 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def units(lines):
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen layout's DEF")
    parser.add_argument("--routed", required=True, help="the change's DEF, with the held nets as special wires")
    parser.add_argument("--held", required=True, help="file of the held nets' names, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.held) as file:
        held = [line.strip() for line in file if line.strip()]

    frozen = read_lines(arguments.frozen)
    routed = read_lines(arguments.routed)
    if units(frozen) != units(routed):
        print(f"FAIL splice_def: units {units(frozen)} in {arguments.frozen}, {units(routed)} in {arguments.routed}")
        return 1

    frozen_nets = dict(statements(frozen, section(frozen, "NETS")))
    frozen_special = statements(frozen, section(frozen, "SPECIALNETS"))
    routed_nets_bounds = section(routed, "NETS")
    routed_nets = statements(routed, routed_nets_bounds)
    routed_special = dict(statements(routed, section(routed, "SPECIALNETS")))

    # each held net returns to the NETS section as the frozen layout had it, connections and all;
    # the change's stage refuses any edit of a held net, whose DEF entry as special wires lists no pins
    failures = []
    for name in held:
        if name not in frozen_nets:
            failures.append(f"{name} is not a net of {arguments.frozen}")
        elif name not in routed_special:
            failures.append(f"{name} is not held as special wires in {arguments.routed}")
    unknown = set(routed_special) - set(held) - {name for name, _ in frozen_special}
    for name in sorted(unknown):
        failures.append(f"{name} is special in {arguments.routed} but neither held nor special before")
    if failures:
        for failure in failures:
            print(f"FAIL splice_def: {failure}")
        return 1

    # a held net keeps its statement in NETS too, for its pins; the frozen one takes its place
    held_set = set(held)
    body = []
    names = set()
    for name, entry in routed_nets:
        body += frozen_nets[name] if name in held_set else entry
        names.add(name)
    for name in held:
        if name not in names:
            body += frozen_nets[name]
            names.add(name)
    first, last = routed_nets_bounds
    out = routed[:first] + [f"NETS {len(names)} ;"] + body + routed[last:]
    special_bounds = section(out, "SPECIALNETS")
    first, last = special_bounds
    special_body = [line for _, entry in frozen_special for line in entry]
    out = out[:first] + [f"SPECIALNETS {len(frozen_special)} ;"] + special_body + out[last:]

    with open(arguments.out, "w") as file:
        file.write("\n".join(out))
    print(f"figure splice_def nets {len(names)} held {len(held)}")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
