#!/usr/bin/env python3
"""Fail when two layouts of a level differ in outline or in any pin's shapes, layers or positions."""

import argparse
import re
import sys

# DEF orientations as maps of a pin's shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self, path):
        self.path = path
        self.outline = None
        self.pins = {}


def rectangle(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return ("rect", min(xs), min(ys), max(xs), max(ys))


def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s()]+", text)


def read_def(path):
    layout = Layout(path)
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise ValueError("no DIEAREA")
    numbers = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    corners = list(zip(numbers[0::2], numbers[1::2]))
    layout.outline = tuple(sorted((x / scale, y / scale) for x, y in corners))
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    declared = int(section.group(1))
    for statement in section.group(2).split(";"):
        tokens = def_tokens(statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unexpected pin statement {' '.join(tokens[:4])}")
        name = tokens[1]
        ports = []
        port = {"shapes": [], "place": None}
        position = 2
        while position < len(tokens):
            word = tokens[position]
            if word == "+" and position + 1 < len(tokens):
                keyword = tokens[position + 1]
                position += 2
                if keyword == "PORT":
                    if port["shapes"] or port["place"]:
                        ports.append(port)
                    port = {"shapes": [], "place": None}
                elif keyword == "LAYER":
                    layer = tokens[position]
                    position += 1
                    if tokens[position] == "MASK":
                        position += 2
                    if tokens[position] == "SPACING" or tokens[position] == "DESIGNRULEWIDTH":
                        position += 2
                    points = []
                    while position < len(tokens) and tokens[position] == "(":
                        points.append((int(tokens[position + 1]), int(tokens[position + 2])))
                        position += 4
                    port["shapes"].append((layer, "rect", points))
                elif keyword == "POLYGON":
                    layer = tokens[position]
                    position += 1
                    points = []
                    while position < len(tokens) and tokens[position] == "(":
                        points.append((int(tokens[position + 1]), int(tokens[position + 2])))
                        position += 4
                    port["shapes"].append((layer, "polygon", points))
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    x = int(tokens[position + 1])
                    y = int(tokens[position + 2])
                    port["place"] = (x, y, tokens[position + 4])
                    position += 5
            else:
                position += 1
        ports.append(port)
        shapes = set()
        for port in ports:
            if port["place"] is None:
                raise ValueError(f"pin {name} is not placed")
            origin_x, origin_y, orientation = port["place"]
            transform = ORIENTATIONS[orientation]
            for layer, kind, points in port["shapes"]:
                moved = []
                for x, y in points:
                    dx, dy = transform(x, y)
                    moved.append(((origin_x + dx) / scale, (origin_y + dy) / scale))
                if kind == "rect":
                    shapes.add((layer,) + rectangle(moved))
                else:
                    shapes.add((layer, "polygon") + tuple(moved))
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        layout.pins[name] = shapes
    if len(layout.pins) != declared:
        raise ValueError(f"PINS declares {declared} pins, {len(layout.pins)} read")
    return layout


def read_lef(path, macro):
    layout = Layout(path)
    with open(path) as source:
        lines = source.read().splitlines()
    inside = False
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = macro is None or words[1] == macro
            if inside:
                macro = words[1]
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            layout.outline = ((0.0, 0.0), (float(words[1]), float(words[3])))
        elif words[0] == "PIN":
            pin = words[1]
            layout.pins[pin] = set()
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [float(word) for word in words[1:] if word not in (";", "MASK")]
            points = [(values[-4], values[-3]), (values[-2], values[-1])]
            layout.pins[pin].add((layer,) + rectangle(points))
        elif pin is not None and words[0] == "POLYGON":
            values = [float(word) for word in words[1:] if word != ";"]
            layout.pins[pin].add((layer, "polygon") + tuple(zip(values[0::2], values[1::2])))
    if macro is None or layout.outline is None:
        raise ValueError("no MACRO with a SIZE")
    for name, shapes in layout.pins.items():
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
    return layout


def read_layout(path, macro):
    if path.endswith(".lef"):
        return read_lef(path, macro)
    return read_def(path)


def describe(shapes):
    return ", ".join(
        f"{shape[0]} ({shape[2]:g} {shape[3]:g}) ({shape[4]:g} {shape[5]:g})" if shape[1] == "rect"
        else f"{shape[0]} polygon {' '.join(f'({x:g} {y:g})' for x, y in shape[2:])}"
        for shape in sorted(shapes)
    )


def compare(base, other):
    differences = []
    if base.outline != other.outline:
        differences.append(f"outline {base.outline} against {other.outline}")
    for name in sorted(set(base.pins) | set(other.pins)):
        if name not in other.pins:
            differences.append(f"pin {name} missing from {other.path}")
        elif name not in base.pins:
            differences.append(f"pin {name} missing from {base.path}")
        elif base.pins[name] != other.pins[name]:
            differences.append(f"pin {name}: {describe(base.pins[name])} against {describe(other.pins[name])}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", help="the LEF macro to read, where a file holds more than one")
    parser.add_argument("base", help="DEF or LEF of the base revision")
    parser.add_argument("other", help="DEF or LEF of the other revision")
    arguments = parser.parse_args()

    try:
        base = read_layout(arguments.base, arguments.macro)
        other = read_layout(arguments.other, arguments.macro)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL pin_check {arguments.base} {arguments.other}: {error}")
        return 1
    if not base.pins:
        print(f"FAIL pin_check {arguments.base}: no pins")
        return 1

    differences = compare(base, other)
    for line in differences[:50]:
        print(f"  {line}")
    if len(differences) > 50:
        print(f"  and {len(differences) - 50} more")
    verdict = "FAIL" if differences else "PASS"
    print(f"{verdict} pin_check {arguments.base} {arguments.other}: {len(base.pins)} pins, {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
