#!/usr/bin/env python3
import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# The analysis ties each instance terminal to its pin shapes over this fixed resistance.
TERMINAL_OHMS = 0.001

# The voltage file prints whole microvolts, so the rebuilt drops may differ from it by a few.
TERMINAL_TOLERANCE = 0.02e-3

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


def tokens(text):
    text = re.sub(r'("[^"]*")|#[^\n]*', lambda match: match.group(1) or "", text)
    return re.findall(r'"[^"]*"|[()]|;|[^\s();]+', text)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{what}: '{text}' is not a number") from None


def transform(rect, orientation, size, origin):
    if orientation not in ORIENTATIONS:
        raise InputError(f"unknown orientation {orientation}")
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y, c * x + d * y) for x in (0, size[0]) for y in (0, size[1])]
    shift_x = origin[0] - min(x for x, _ in corners)
    shift_y = origin[1] - min(y for _, y in corners)
    points = [(a * x + b * y + shift_x, c * x + d * y + shift_y)
              for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Library:
    def __init__(self):
        self.routing = []
        self.cut_between = {}
        self.pitch = {}
        self.cut_classes = defaultdict(list)
        self.vias = {}
        self.macros = {}

    def read(self, path, dbu):
        try:
            stream = tokens(Path(path).read_text())
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}") from None
        index = 0
        while index < len(stream):
            word = stream[index]
            if word == "LAYER" and index + 1 < len(stream):
                index = self.read_layer(stream, index + 1, dbu)
            elif word == "VIA" and index + 1 < len(stream):
                index = self.read_via(stream, index + 1, dbu)
            elif word == "MACRO":
                index = self.read_macro(stream, index + 1, dbu)
            elif word == "PROPERTYDEFINITIONS":
                index = self.skip(stream, index, word)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "SPACING") and index + 1 < len(stream):
                index = self.skip(stream, index, stream[index + 1] if word != "SPACING" else word)
            else:
                index += 1

    def skip(self, stream, index, name):
        while index + 1 < len(stream) and not (stream[index] == "END" and stream[index + 1] == name):
            index += 1
        return index + 2

    def read_layer(self, stream, index, dbu):
        name = stream[index]
        end = stream.index("END", index)
        while stream[end + 1] != name:
            end = stream.index("END", end + 1)
        body = stream[index + 1:end]
        kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
        if kind == "ROUTING":
            if len(self.routing) > 1 and self.routing[-1][1] == "CUT" and self.routing[-2][1] == "ROUTING":
                self.cut_between[(self.routing[-2][0], name)] = self.routing[-1][0]
            if "PITCH" in body:
                # an x and y pitch count as the finer one
                values = body[body.index("PITCH") + 1:body.index(";", body.index("PITCH"))]
                self.pitch[name] = min(round(number(value, f"{name} pitch") * dbu) for value in values)
        if kind in ("ROUTING", "CUT"):
            self.routing.append((name, kind))
        for position, word in enumerate(body):
            if word == "LEF58_CUTCLASS" and body[position - 1] == "PROPERTY":
                self.read_cut_classes(name, body[position + 1].strip('"'), dbu)
        return end + 2

    def read_cut_classes(self, layer, text, dbu):
        for rule in text.split(";"):
            words = rule.split()
            if not words or words[0] != "CUTCLASS" or "WIDTH" not in words or "CUTS" not in words:
                continue
            width = round(number(words[words.index("WIDTH") + 1], layer) * dbu)
            length = round(number(words[words.index("LENGTH") + 1], layer) * dbu) if "LENGTH" in words else None
            cuts = int(words[words.index("CUTS") + 1])
            self.cut_classes[layer].append((width, length, cuts))

    def read_via(self, stream, index, dbu):
        name = stream[index]
        end = index + 1
        while not (stream[end] == "END" and stream[end + 1] == name):
            end += 1
        shapes = []
        layer = None
        position = index + 1
        while position < end:
            if stream[position] == "LAYER":
                layer = stream[position + 1]
                position += 2
            elif stream[position] == "RECT":
                values = [round(number(value, name) * dbu) for value in stream[position + 1:position + 5]]
                shapes.append((layer, tuple(values)))
                position += 5
            else:
                position += 1
        self.vias[name] = shapes
        return end + 2

    def read_macro(self, stream, index, dbu):
        name = stream[index]
        macro = {"class": "", "size": (0, 0), "pins": {}}
        position = index + 1
        while not (stream[position] == "END" and stream[position + 1] == name):
            word = stream[position]
            if word == "CLASS":
                macro["class"] = stream[position + 1]
                position += 2
            elif word == "SIZE":
                macro["size"] = (round(number(stream[position + 1], name) * dbu),
                                 round(number(stream[position + 3], name) * dbu))
                position += 4
            elif word == "PIN":
                position = self.read_pin(stream, position + 1, dbu, macro)
            elif word == "OBS":
                while stream[position] != "END":
                    position += 1
                position += 1
            else:
                position += 1
        self.macros[name] = macro
        return position + 2

    def read_pin(self, stream, index, dbu, macro):
        name = stream[index]
        shapes = []
        layer = None
        position = index + 1
        while not (stream[position] == "END" and stream[position + 1] == name):
            word = stream[position]
            if word == "LAYER":
                layer = stream[position + 1]
                position += 2
            elif word == "RECT":
                if stream[position + 1] == "MASK":
                    position += 2
                values = [round(number(value, name) * dbu) for value in stream[position + 1:position + 5]]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
                position += 5
            elif word in ("POLYGON", "VIA"):
                shapes.append((word, None))
                position += 1
            else:
                position += 1
        macro["pins"][name] = shapes
        return position + 2

    def effective_cuts(self, layer, width, height):
        for class_width, class_length, cuts in self.cut_classes.get(layer, []):
            if width == class_width and (class_length is None or height == class_length):
                return cuts
            if height == class_width and (class_length is None or width == class_length):
                return cuts
        return 1


def read_def(path, lef_paths):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    library = Library()
    for lef in lef_paths:
        library.read(lef, dbu)
    if not library.routing:
        raise InputError("no routing layers in the LEF files")
    return text, dbu, library


class Layout:
    def __init__(self, text, dbu, library, net):
        self.dbu = dbu
        self.library = library
        self.net = net
        self.vias = dict(library.vias)
        self.read_vias(self.section(text, "VIAS", required=False))
        self.instances = self.read_components(self.section(text, "COMPONENTS"))
        self.rects = defaultdict(list)
        self.cuts = []
        self.read_special_net(self.section(text, "SPECIALNETS"))
        self.read_pins(self.section(text, "PINS", required=False))
        self.add_instance_pins()

    def section(self, text, name, required=True):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if required:
                raise InputError(f"the DEF has no {name} section")
            return ""
        return match.group(1)

    def read_vias(self, text):
        for statement in text.split(";"):
            words = tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            fields = {}
            shapes = []
            position = 2
            while position < len(words):
                if words[position] != "+":
                    position += 1
                    continue
                key = words[position + 1]
                if key == "RECT":
                    layer = words[position + 2]
                    values = [int(value) for value in words[position + 3:position + 11] if value not in "()"]
                    shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3]))))
                    position += 11
                elif key in ("POLYGON", "PATTERN"):
                    raise InputError(f"via {name}: {key} is not read")
                else:
                    end = position + 2
                    while end < len(words) and words[end] != "+":
                        end += 1
                    fields[key] = words[position + 2:end]
                    position = end
            if "VIARULE" in fields:
                shapes = self.generated_via(name, fields)
            self.vias[name] = shapes

    def generated_via(self, name, fields):
        try:
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            spacing_x, spacing_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        except (KeyError, ValueError):
            raise InputError(f"via {name}: incomplete via rule parameters") from None
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        array_width = columns * cut_width + (columns - 1) * spacing_x
        array_height = rows * cut_height + (rows - 1) * spacing_y
        left = origin_x - array_width / 2
        low = origin_y - array_height / 2
        shapes = []
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_width + spacing_x)
                y = low + row * (cut_height + spacing_y)
                shapes.append((cut, (x, y, x + cut_width, y + cut_height)))
        for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append((layer, (left - enclosure_x + offset_x, low - enclosure_y + offset_y,
                                   left + array_width + enclosure_x + offset_x,
                                   low + array_height + enclosure_y + offset_y)))
        return shapes

    def read_components(self, text):
        instances = {}
        pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
        for statement in text.split(";"):
            match = pattern.search(statement)
            if match:
                name, master, x, y, orientation = match.groups()
                instances[name] = (master, (int(x), int(y)), orientation)
        return instances

    def read_special_net(self, text):
        statement = None
        for candidate in text.split(";"):
            words = tokens(candidate)
            if len(words) > 1 and words[0] == "-" and words[1] == self.net:
                statement = words
                break
        if statement is None:
            raise InputError(f"the DEF has no special net {self.net}")
        self.connections = []
        self.use = statement[statement.index("USE") + 1] if "USE" in statement else ""
        if self.use not in ("POWER", "GROUND"):
            raise InputError(f"special net {self.net} is neither power nor ground")
        position = 2
        while position < len(statement) and statement[position] == "(":
            self.connections.append((statement[position + 1], statement[position + 2]))
            position += 4
        layer = None
        width = 0
        previous = None
        while position < len(statement):
            word = statement[position]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and position + 2 < len(statement):
                if word == "SHIELD":
                    position += 1
                layer = statement[position + 1]
                width = int(statement[position + 2])
                previous = None
                position += 3
            elif word == "+" and statement[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                position += 1
            elif word == "+" and statement[position + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT"):
                position += 3
            elif word == "+" and statement[position + 1] == "RECT":
                values = [int(value) for value in statement[position + 3:position + 11] if value not in "()"]
                self.add_rect(statement[position + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                                        max(values[0], values[2]), max(values[1], values[3])))
                position += 11
            elif word == "+" and statement[position + 1] in ("POLYGON", "VIA"):
                raise InputError(f"special net {self.net}: + {statement[position + 1]} is not read")
            elif word == "(":
                end = statement.index(")", position)
                values = statement[position + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and width > 0:
                    self.add_path(layer, width, previous, (x, y))
                previous = (x, y)
                position = end + 1
            elif word == "MASK":
                position += 2
            elif word in self.vias:
                if previous is None:
                    raise InputError(f"special net {self.net}: via {word} without a point")
                self.add_via(word, previous)
                position += 1
            elif word == "+":
                position += 2
            else:
                raise InputError(f"special net {self.net}: cannot read '{word}'")

    def add_rect(self, layer, rect):
        self.rects[layer].append(rect)

    def add_path(self, layer, width, start, end):
        half = width / 2
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        self.add_rect(layer, (x0 - half, y0 - half, x1 + half, y1 + half))

    def add_via(self, name, point):
        shapes = self.vias[name]
        routing = [layer for layer, kind in self.library.routing if kind == "ROUTING"]
        metals = sorted({layer for layer, _ in shapes if layer in routing}, key=routing.index)
        if len(metals) != 2:
            raise InputError(f"via {name}: expected two routing layers, found {metals}")
        bottom, top = metals
        cut_layer = self.library.cut_between.get((bottom, top))
        bounds = [point[0] + rect[0] for _, rect in shapes] + [point[0] + rect[2] for _, rect in shapes]
        span_x = max(bounds) - min(bounds)
        bounds = [point[1] + rect[1] for _, rect in shapes] + [point[1] + rect[3] for _, rect in shapes]
        span_y = max(bounds) - min(bounds)
        groups = []
        for layer, rect in shapes:
            placed = (rect[0] + point[0], rect[1] + point[1], rect[2] + point[0], rect[3] + point[1])
            if layer in routing:
                self.add_rect(layer, placed)
            elif layer == cut_layer:
                cuts = self.library.effective_cuts(layer, round(rect[2] - rect[0]), round(rect[3] - rect[1]))
                groups.append((((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2), cuts))
        if not groups:
            raise InputError(f"via {name}: no cut shapes on {cut_layer}")
        # a via smaller than the node pitch of its layers is analysed as one node pair
        if max(span_x, span_y) < min(self.node_pitch(bottom), self.node_pitch(top)):
            groups = [(point, sum(cuts for _, cuts in groups))]
        for centre, cuts in groups:
            self.cuts.append((bottom, top, centre, cuts))

    def node_pitch(self, layer):
        return min(10 * self.dbu, 10 * max(1, self.library.pitch.get(layer, 1)))

    def read_pins(self, text):
        for statement in text.split(";"):
            words = tokens(statement)
            if "NET" not in words or words[words.index("NET") + 1] != self.net:
                continue
            ports = [[]]
            position = 0
            while position < len(words):
                if words[position] == "PORT":
                    ports.append([])
                    position += 1
                elif words[position] == "LAYER":
                    layer = words[position + 1]
                    position += 2
                    while words[position] != "(":
                        position += 2
                    values = [int(value) for value in words[position:position + 8] if value not in "()"]
                    ports[-1].append(("shape", layer, tuple(values)))
                    position += 8
                elif words[position] in ("FIXED", "PLACED", "COVER") and words[position + 1] == "(":
                    placement = (int(words[position + 2]), int(words[position + 3]))
                    orientation = words[position + 5]
                    ports[-1].append(("place", placement, orientation))
                    position += 6
                elif words[position] in ("POLYGON", "VIA"):
                    raise InputError(f"pin on {self.net}: {words[position]} is not read")
                else:
                    position += 1
            for port in ports:
                places = [item for item in port if item[0] == "place"]
                for item in port:
                    if item[0] != "shape":
                        continue
                    if not places:
                        raise InputError(f"a pin of {self.net} has no placement")
                    _, (x, y), orientation = places[-1]
                    if orientation not in ORIENTATIONS:
                        raise InputError(f"a pin of {self.net} has the unknown orientation {orientation}")
                    a, b, c, d = ORIENTATIONS[orientation]
                    values = item[2]
                    corners = [(a * px + b * py + x, c * px + d * py + y)
                               for px in (values[0], values[2]) for py in (values[1], values[3])]
                    self.add_rect(item[1], (min(p[0] for p in corners), min(p[1] for p in corners),
                                            max(p[0] for p in corners), max(p[1] for p in corners)))

    def add_instance_pins(self):
        self.blocks = {}
        wildcard = {pin for instance, pin in self.connections if instance == "*"}
        explicit = defaultdict(set)
        for instance, pin in self.connections:
            if instance not in ("*", "PIN"):
                explicit[instance].add(pin)
        for name, (master_name, origin, orientation) in self.instances.items():
            master = self.library.macros.get(master_name)
            if master is None:
                raise InputError(f"instance {name}: master {master_name} is in none of the LEF files")
            for pin in wildcard | explicit.get(name, set()):
                shapes = master["pins"].get(pin, [])
                if any(rect is None for _, rect in shapes):
                    raise InputError(f"{master_name} pin {pin}: only rectangles are read")
                placed = [(layer, transform(rect, orientation, master["size"], origin)) for layer, rect in shapes]
                for layer, rect in placed:
                    self.add_rect(layer, rect)
                if master["class"] == "BLOCK" and placed:
                    outline = transform((0, 0) + master["size"], orientation, master["size"], origin)
                    self.blocks[name] = {"outline": outline, "pins": placed}


class Grid:
    def __init__(self, size):
        self.size = size
        self.cells = defaultdict(list)

    def keys(self, rect):
        for i in range(math.floor(rect[0] / self.size), math.floor(rect[2] / self.size) + 1):
            for j in range(math.floor(rect[1] / self.size), math.floor(rect[3] / self.size) + 1):
                yield (i, j)

    def add_rect(self, rect, item):
        for key in self.keys(rect):
            self.cells[key].append(item)

    def near(self, point, reach):
        found = set()
        for key in self.keys((point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach)):
            found.update(self.cells.get(key, ()))
        return found


def read_tcl(path, net):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    ohms_line = re.search(r"^set ::so::ohms \[list ((?:\"[^\"]*\"\s*)+)\]\s*$", text, re.M)
    if not ohms_line:
        raise InputError(f"{path}: no 'set ::so::ohms [list ...]' line")
    values = re.findall(r'"([^"]*)"', ohms_line.group(1))
    if len(values) % 2:
        raise InputError(f"{path}: the ohms list has an odd length")
    ohms = {values[i]: number(values[i + 1], f"{path} ohms of {values[i]}") for i in range(0, len(values), 2)}
    volts = re.search(r'^set ::so::volts "([^"]*)"', text, re.M)
    named = re.search(r'^set ::so::net "([^"]*)"', text, re.M)
    if not volts or not named:
        raise InputError(f"{path}: no supply voltage or net name")
    if named.group(1) != net:
        raise InputError(f"{path}: analyses {named.group(1)}, not {net}")
    sources_line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not sources_line:
        raise InputError(f"{path}: no source list")
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in
               re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources_line.group(1))]
    if not sources:
        raise InputError(f"{path}: the source list is empty")
    watts_line = re.search(r"^set ::so::watts \[list (.*)\]\s*$", text, re.M)
    watts = {}
    if watts_line:
        values = re.findall(r'"([^"]*)"', watts_line.group(1))
        watts = {values[i].replace("\\", ""): number(values[i + 1], f"{path} power") for i in range(0, len(values) - 1, 2)}
    return ohms, number(volts.group(1), f"{path} volts"), sources, watts


def read_log(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    figures = {}
    for key, label, pattern in (("worst", "Worstcase IR drop", r"Worstcase IR drop\s*:\s*(\S+)\s*V"),
                                ("resistors", "Number of resistors", r"Number of resistors\s*:\s*(\d+)")):
        match = re.search(pattern, text)
        if not match:
            raise InputError(f"{path}: no '{label}' line")
        figures[key] = number(match.group(1), f"{path} {key}")
        figures[f"{key}_text"] = match.group(1)
    return figures


class Network:
    def __init__(self, path, dbu, expected):
        self.index = {}
        self.nodes = []
        self.edges = []
        try:
            with open(path, newline="") as stream:
                reader = csv.reader(stream)
                if next(reader, None) != CURRENT_HEADER:
                    raise InputError(f"{path}: unexpected header")
                for line, row in enumerate(reader, start=2):
                    if len(row) != 7:
                        raise InputError(f"{path}:{line}: {len(row)} fields, expected 7")
                    first = self.node(row[0], row[1], row[2], dbu, path, line)
                    second = self.node(row[3], row[4], row[5], dbu, path, line)
                    current = number(row[6], f"{path}:{line}")
                    self.edges.append((first, second, abs(current)))
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}") from None
        if len(self.edges) != expected:
            raise InputError(f"{path}: {len(self.edges)} resistors, the log counts {expected}")

    def node(self, layer, x, y, dbu, path, line):
        key = (layer, round(number(x, f"{path}:{line}") * dbu), round(number(y, f"{path}:{line}") * dbu))
        found = self.index.get(key)
        if found is None:
            found = len(self.nodes)
            self.index[key] = found
            self.nodes.append(key)
        return found


class Locator:
    def __init__(self, network, layout):
        self.network = network
        self.layout = layout
        self.nodes = {}
        for node, (layer, x, y) in enumerate(network.nodes):
            self.nodes.setdefault(layer, Grid(layout.dbu)).add_rect((x, y, x, y), node)
        self.rects = {}
        for layer, rects in layout.rects.items():
            grid = self.rects.setdefault(layer, Grid(2 * layout.dbu))
            for rect in rects:
                grid.add_rect(rect, rect)
        self.pieces = {layer: pieces(layer, rects, layout.dbu) for layer, rects in layout.rects.items()}
        self.piece_of = {}
        self.centre_line = set()
        for node, (layer, x, y) in enumerate(network.nodes):
            grid = self.pieces.get(layer)
            holding = [rect for rect in grid.near((x, y), 0) if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]] \
                if grid else []
            if not holding:
                continue
            piece = holding[0]
            self.piece_of[node] = piece
            if x == middle(piece[0], piece[2]) or y == middle(piece[1], piece[3]):
                self.centre_line.add(node)

    def shapes(self, layer, point):
        grid = self.rects.get(layer)
        return grid.near(point, 0) if grid else set()

    def near(self, layer, point, reach):
        grid = self.nodes.get(layer)
        if grid is None:
            return []
        nodes = self.network.nodes
        return [node for node in grid.near(point, reach)
                if abs(nodes[node][1] - point[0]) <= reach and abs(nodes[node][2] - point[1]) <= reach]

    # The analysis merges every node into the first node of its shape within half the node pitch, visiting the
    # nodes on the centre line of the merged shape first and the rest after, each group by x and then y. A via
    # enclosure inside a strap has a centre line of its own in the DEF, but not in the merged shape.
    def keeper(self, layer, point):
        nodes = self.network.nodes
        point = (math.floor(point[0]), math.floor(point[1]))
        exact = self.network.index.get((layer, point[0], point[1]))
        if exact is not None:
            return exact
        grid = self.pieces.get(layer)
        holding = [rect for rect in grid.near(point, 0)
                   if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]] if grid else []
        if not holding:
            return None
        found = [node for node in self.near(layer, point, self.layout.node_pitch(layer) // 2)
                 if self.piece_of.get(node) == holding[0]]
        return min(found, key=lambda node: (node not in self.centre_line, nodes[node][1], nodes[node][2]),
                   default=None)


def middle(low, high):
    return int((low + high) / 2)


def pieces(layer, rects, dbu):
    grid = Grid(2 * dbu)
    for rect in rects:
        grid.add_rect(rect, rect)

    # a shape inside another leaves the merged outline as it is
    outer = set()
    for rect in set(rects):
        if not any(other != rect and contains(other, rect) for other in grid.near(rect[:2], 0)):
            outer.add(rect)

    # The analysis cuts a merged polygon into rectangles. Only outlines that are rectangles are read, so shapes
    # that touch and do not line up stop the split.
    merged = Grid(2 * dbu)
    placed = set()
    pending = sorted(outer)
    while pending:
        rect = pending.pop()
        touching = next((other for key in merged.keys(rect) for other in merged.cells.get(key, ())
                         if other in placed and rect[0] <= other[2] and other[0] <= rect[2]
                         and rect[1] <= other[3] and other[1] <= rect[3]), None)
        if touching is None:
            placed.add(rect)
            merged.add_rect(rect, rect)
        elif contains(touching, rect):
            continue
        elif contains(rect, touching) or rect[1::2] == touching[1::2] or rect[0::2] == touching[0::2]:
            placed.discard(touching)
            pending.append((min(rect[0], touching[0]), min(rect[1], touching[1]),
                            max(rect[2], touching[2]), max(rect[3], touching[3])))
        else:
            raise InputError(f"{layer}: the shapes {touching} and {rect} merge into a polygon that is not a "
                             f"rectangle, which is not read")

    result = Grid(2 * dbu)
    for rect in placed:
        result.add_rect(rect, rect)
    return result


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def rebuild_resistances(network, layout, locator, ohms):
    library = layout.library
    routing = [layer for layer, kind in library.routing if kind == "ROUTING"]
    level = {layer: position for position, layer in enumerate(routing)}

    via_edges = {}
    for position, (first, second, _) in enumerate(network.edges):
        if network.nodes[first][0] != network.nodes[second][0]:
            via_edges[(first, second)] = position
            via_edges[(second, first)] = position

    cuts = [0] * len(network.edges)
    lost_cuts = defaultdict(list)
    for bottom, top, centre, count in layout.cuts:
        pair = (locator.keeper(bottom, centre), locator.keeper(top, centre))
        if pair in via_edges:
            cuts[via_edges[pair]] += count
        else:
            lost_cuts[library.cut_between[(bottom, top)]].append(centre)

    resistances = []
    unresolved = defaultdict(list)
    widened = defaultdict(int)
    for position, (first, second, _) in enumerate(network.edges):
        layer_a, xa, ya = network.nodes[first]
        layer_b, xb, yb = network.nodes[second]
        if layer_a != layer_b:
            low, high = sorted((layer_a, layer_b), key=level.get)
            if level[high] - level[low] != 1:
                raise InputError(f"a resistor joins {layer_a} and {layer_b}")
            cut_layer = library.cut_between[(low, high)]
            if cut_layer not in ohms:
                raise InputError(f"no resistance for {cut_layer} in the ohms list")
            if cuts[position] == 0:
                unresolved[cut_layer].append((xa, ya))
                resistances.append(None)
            else:
                resistances.append(ohms[cut_layer] / cuts[position])
            continue
        if layer_a not in ohms:
            raise InputError(f"no resistance for {layer_a} in the ohms list")
        length_x = abs(xb - xa)
        length_y = abs(yb - ya)
        candidates = locator.shapes(layer_a, (xa, ya))
        holding = [rect for rect in candidates if rect[0] <= xa <= rect[2] and rect[1] <= ya <= rect[3]
                   and rect[0] <= xb <= rect[2] and rect[1] <= yb <= rect[3]]
        if not holding:
            both = [rect for rect in candidates | locator.shapes(layer_a, (xb, yb))
                    if (rect[0] <= xa <= rect[2] and rect[1] <= ya <= rect[3])
                    or (rect[0] <= xb <= rect[2] and rect[1] <= yb <= rect[3])]
            if not both:
                unresolved[layer_a].append((xa, ya))
                resistances.append(None)
                continue
            widened[layer_a] += 1
            holding = both
        if length_x > length_y:
            width = max(rect[3] - rect[1] for rect in holding)
        else:
            width = max(rect[2] - rect[0] for rect in holding)
        resistances.append(ohms[layer_a] * max(length_x, length_y) / width)
    return resistances, lost_cuts, unresolved, widened


def solve(network, locator, resistances, sources):
    adjacency = [[] for _ in network.nodes]
    for position, (first, second, current) in enumerate(network.edges):
        resistance = resistances[position]
        if resistance is None:
            continue
        adjacency[first].append((second, current * resistance, position))
        adjacency[second].append((first, current * resistance, position))

    source_nodes = set()
    for layer, box in sources:
        reach = max(box[2] - box[0], box[3] - box[1])
        source_nodes.update(node for node in locator.near(layer, (box[0], box[1]), reach)
                            if box[0] <= network.nodes[node][1] <= box[2] and box[1] <= network.nodes[node][2] <= box[3])
    if not source_nodes:
        raise InputError("no node of the network lies on a source")

    # the smallest sum of |I|R over any path equals the drop, since the drop falls monotonically from a source
    drop = [math.inf] * len(network.nodes)
    queue = []
    for node in source_nodes:
        drop[node] = 0.0
        queue.append((0.0, node))
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, step, _ in adjacency[node]:
            if value + step < drop[other]:
                drop[other] = value + step
                heapq.heappush(queue, (value + step, other))
    unreached = sum(1 for value in drop if value == math.inf)
    if unreached:
        raise InputError(f"{unreached} nodes cannot be reached from a source")
    return drop, adjacency, source_nodes


def currents(network, drop):
    upstream = [[] for _ in network.nodes]
    drawn = [0.0] * len(network.nodes)
    for position, (first, second, current) in enumerate(network.edges):
        if drop[first] == drop[second]:
            continue
        high, low = (first, second) if drop[first] < drop[second] else (second, first)
        upstream[low].append((high, position))
        drawn[low] += current
        drawn[high] -= current
    return upstream, drawn


class Segments:
    def __init__(self, network, layout, sources):
        self.network = network
        self.layout = layout
        self.sources = sources
        self.routing = [layer for layer, kind in layout.library.routing if kind == "ROUTING"]
        self.outlines = [block["outline"] for block in layout.blocks.values()]
        self.pin_layers = {layer for block in layout.blocks.values() for layer, _ in block["pins"]}

    def of(self, upper, lower):
        layer_a, xa, ya = self.network.nodes[upper]
        layer_b, xb, yb = self.network.nodes[lower]
        if upper in self.sources:
            return "source point"
        if layer_a != layer_b:
            low, high = sorted((layer_a, layer_b), key=self.routing.index)
            return f"{self.layout.library.cut_between[(low, high)]} ({low}-{high})"
        if layer_a in self.pin_layers and any(
                box[0] <= xa <= box[2] and box[1] <= ya <= box[3] and box[0] <= xb <= box[2] and box[1] <= yb <= box[3]
                for box in self.outlines):
            return f"{layer_a} pin straps"
        return f"{layer_a} lateral"

    def order(self):
        library = self.layout.library
        rows = ["source point"]
        for position in range(len(self.routing) - 1, -1, -1):
            layer = self.routing[position]
            rows.append(f"{layer} lateral")
            if layer in self.pin_layers:
                rows.append(f"{layer} pin straps")
            below = self.routing[position - 1] if position else None
            if (below, layer) in library.cut_between:
                rows.append(f"{library.cut_between[(below, layer)]} ({below}-{layer})")
        rows.append("pin to instance")
        return rows


def steepest(base, starts, drop, upstream, network, segments):
    split = defaultdict(float)
    _, node = min(starts, key=lambda start: (drop[start[1]], -start[0]))
    split["pin to instance"] += base - drop[node]
    while upstream[node]:
        step, _, other = max((drop[node] - drop[other], network.edges[position][2], other)
                             for other, position in upstream[node])
        split[segments.of(other, node)] += step
        node = other
    if node not in segments.sources:
        raise InputError(f"the path of steepest descent stops at {network.nodes[node]}, off the sources")
    return split


def weighted(base, starts, drop, upstream, network, segments):
    cone = set()
    pending = [node for _, node in starts]
    while pending:
        node = pending.pop()
        if node not in cone:
            cone.add(node)
            pending.extend(other for other, _ in upstream[node])

    # each node's drop as the current-weighted mean of the splits of the nodes that feed it
    splits = {}
    for node in sorted(cone, key=drop.__getitem__):
        feeds = upstream[node]
        if not feeds:
            if node not in segments.sources:
                raise InputError(f"{network.nodes[node]} is fed by no node and is no source")
            splits[node] = {}
            continue
        total = sum(network.edges[position][2] for _, position in feeds)
        result = defaultdict(float)
        for other, position in feeds:
            share = network.edges[position][2] / total if total > 0 else 1 / len(feeds)
            for segment, value in splits[other].items():
                result[segment] += share * value
            result[segments.of(other, node)] += share * (drop[node] - drop[other])
        splits[node] = result
    total = sum(current for current, _ in starts)
    split = defaultdict(float)
    for current, node in starts:
        share = current / total if total > 0 else 1 / len(starts)
        for segment, value in splits[node].items():
            split[segment] += share * value
        split["pin to instance"] += share * (base - drop[node])
    return split


def nearest_via(start, adjacency, network):
    layer, x, y = network.nodes[start]
    best = math.inf
    for direction in (-1, 1):
        node = start
        while True:
            if any(network.nodes[other][0] != layer for other, _, _ in adjacency[node]):
                best = min(best, abs(network.nodes[node][1] - x))
                break
            ahead = [other for other, _, _ in adjacency[node]
                     if network.nodes[other][0] == layer and network.nodes[other][2] == y
                     and (network.nodes[other][1] - network.nodes[node][1]) * direction > 0]
            if not ahead:
                break
            node = min(ahead, key=lambda other: abs(network.nodes[other][1] - network.nodes[node][1]))
    return best


def analyse(run, net, layout, output):
    ir = Path(run) / "ir"
    ohms, volts, sources, watts = read_tcl(ir / f"{net}.tcl", net)
    log = read_log(ir / f"{net}.log")
    network = Network(ir / f"{net}.current.csv", layout.dbu, int(log["resistors"]))
    locator = Locator(network, layout)
    resistances, lost_cuts, unresolved, widened = rebuild_resistances(network, layout, locator, ohms)
    if lost_cuts or unresolved:
        def listed(found):
            return ", ".join(f"{layer} {len(points)} (first at {points[0][0] / layout.dbu:.3f} "
                             f"{points[0][1] / layout.dbu:.3f})" for layer, points in sorted(found.items())) or "none"
        raise InputError(f"{net}: via cuts that match no resistor: {listed(lost_cuts)}, and resistors without "
                         f"a value: {listed(unresolved)} (the DEF may not be the layout that the run analysed)")
    drop, adjacency, source_nodes = solve(network, locator, resistances, sources)
    upstream, drawn = currents(network, drop)
    segments = Segments(network, layout, source_nodes)
    source_layers = sorted({layer for layer, _ in sources})
    print(f"{net}: {len(network.nodes)} nodes, {len(network.edges)} resistors, {len(source_nodes)} source nodes "
          f"on {', '.join(source_layers)}, supply {volts:.3f} V", file=output)
    if widened:
        text = ", ".join(f"{layer} {count}" for layer, count in sorted(widened.items()))
        print(f"  resistors with their ends in different shapes, width taken from either end: {text}", file=output)

    # rebuilt against the run's own voltages
    worst_edge = (0.0, "")
    for position, (first, second, current) in enumerate(network.edges):
        error = abs(abs(drop[first] - drop[second]) - current * resistances[position])
        if error > worst_edge[0]:
            layers = sorted({network.nodes[first][0], network.nodes[second][0]}, key=segments.routing.index)
            worst_edge = (error, "-".join(layers))

    blocks = {}
    for name, block in layout.blocks.items():
        terminals = set()
        for layer, rect in block["pins"]:
            found = locator.keeper(layer, (middle(rect[0], rect[2]), middle(rect[1], rect[3])))
            if found is None:
                raise InputError(f"{name}: no node takes the pin shape {rect} on {layer}")
            terminals.add(found)
        starts = [(drawn[node], node) for node in sorted(terminals) if drawn[node] > 0]
        if not starts:
            raise InputError(f"{name}: no current enters its pins")
        blocks[name] = {"starts": starts, "current": sum(current for current, _ in starts),
                        "drop": max(drop[node] + TERMINAL_OHMS * current for current, node in starts)}

    voltage_path = ir / f"{net}.voltage.csv"
    reference = volts if layout.use == "POWER" else 0.0
    worst_cell = None
    largest_error = (0.0, "")
    count = 0
    try:
        with open(voltage_path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != VOLTAGE_HEADER:
                raise InputError(f"{voltage_path}: unexpected header")
            for line, row in enumerate(reader, start=2):
                if len(row) != 6:
                    raise InputError(f"{voltage_path}:{line}: {len(row)} fields, expected 6")
                name = row[0].replace("\\", "")
                reported = abs(number(row[5], f"{voltage_path}:{line}") - reference)
                if name in blocks:
                    rebuilt = blocks[name]["drop"]
                else:
                    point = (number(row[3], f"{voltage_path}:{line}") * layout.dbu,
                             number(row[4], f"{voltage_path}:{line}") * layout.dbu)
                    found = locator.keeper(row[2], (round(point[0]), round(point[1])))
                    if found is None:
                        raise InputError(f"{voltage_path}:{line}: no {row[2]} node takes the terminal of {name}")
                    rebuilt = drop[found]
                    if worst_cell is None or rebuilt > worst_cell[0]:
                        worst_cell = (rebuilt, name, found)
                if abs(reported - rebuilt) > largest_error[0]:
                    largest_error = (abs(reported - rebuilt), name)
                count += 1
    except OSError as error:
        raise InputError(f"cannot read {voltage_path}: {error}") from None
    if not count:
        raise InputError(f"{voltage_path}: no instance terminals")

    worst_rebuilt = max(max(drop), max((block["drop"] for block in blocks.values()), default=0.0))
    mantissa = log["worst_text"].lower().split("e")[0]
    decimals = len(mantissa.split(".")[1]) if "." in mantissa else 0
    exponent = int(log["worst_text"].lower().split("e")[1]) if "e" in log["worst_text"].lower() else 0
    worst_tolerance = 0.5 * 10 ** (exponent - decimals) + TERMINAL_TOLERANCE
    print(f"  terminal voltages: rebuilt within {largest_error[0] * 1e3:.3f} mV of {voltage_path.name} over "
          f"{count} terminals, largest at {largest_error[1]} (tolerance {TERMINAL_TOLERANCE * 1e3:.3f} mV)", file=output)
    print(f"  worst drop: rebuilt {worst_rebuilt * 1e3:.3f} mV, log {log['worst_text']} V "
          f"(tolerance {worst_tolerance * 1e3:.3f} mV)", file=output)
    print(f"  largest |dV - I*R| over all resistors: {worst_edge[0] * 1e6:.1f} uV ({worst_edge[1]})", file=output)
    if largest_error[0] > TERMINAL_TOLERANCE:
        raise InputError(f"{net}: the rebuilt drop at {largest_error[1]} differs by {largest_error[0] * 1e3:.3f} mV "
                         f"from {voltage_path.name}")
    if abs(worst_rebuilt - log["worst"]) > worst_tolerance:
        raise InputError(f"{net}: rebuilt worst drop {worst_rebuilt * 1e3:.3f} mV, log {log['worst_text']} V")

    # partitions
    print("", file=output)
    print(f"  {'partition':<10} {'current mA':>10} {'power/supply mA':>16} {'injection nodes':>16} "
          f"{'centre x um':>12} {'injected at x um':>17} {'to nearest via um':>18}", file=output)
    for name in sorted(blocks):
        block = blocks[name]
        power = watts.get(name)
        expected = f"{power / volts * 1e3:16.2f}" if power is not None else f"{'-':>16}"
        places = sorted({network.nodes[node][1] / layout.dbu for _, node in block["starts"]})
        where = "/".join(f"{place:.3f}" for place in places) if len(places) < 3 else f"{len(places)} places"
        outline = layout.blocks[name]["outline"]
        centre = (outline[0] + outline[2]) / 2 / layout.dbu
        reaches = [nearest_via(node, adjacency, network) / layout.dbu for _, node in block["starts"]]
        reach = f"{min(reaches):.3f}" if max(reaches) == min(reaches) else f"{min(reaches):.3f}-{max(reaches):.3f}"
        print(f"  {name:<10} {block['current'] * 1e3:10.2f} {expected} {len(block['starts']):16d} "
              f"{centre:12.3f} {where:>17} {reach:>18}", file=output)

    # split of the worst drops
    targets = []
    if blocks:
        name = max(blocks, key=lambda key: blocks[key]["drop"])
        targets.append((f"{name} (partition)", blocks[name]["drop"], blocks[name]["starts"]))
    if worst_cell:
        targets.append((f"{worst_cell[1]} (cell)", worst_cell[0], [(1.0, worst_cell[2])]))
    columns = []
    for title, total, starts in targets:
        columns.append((title, total,
                        steepest(total, starts, drop, upstream, network, segments),
                        weighted(total, starts, drop, upstream, network, segments)))
    rows = [row for row in segments.order()
            if any(abs(split.get(row, 0.0)) >= 0.5e-6 for _, _, *splits in columns for split in splits)]
    supply = volts * 1e3
    print("", file=output)
    print(f"  {'':<18}" + "".join(f"   {title + f', {total * 1e3:.3f} mV':<38}" for title, total, *_ in columns),
          file=output)
    print(f"  {'':<18}" + "".join(f"   {'steepest path':<19}{'current-weighted':<19}" for _ in columns), file=output)
    print(f"  {'segment':<18}" + "".join(f"   {'mV':>8} {'% supply':>9} {'mV':>8} {'% supply':>9}" for _ in columns),
          file=output)
    for row in rows + ["total"]:
        cells = ""
        for _, _, *splits in columns:
            cells += "  "
            for split in splits:
                value = (sum(split.values()) if row == "total" else split.get(row, 0.0)) * 1e3
                cells += f" {value:8.3f} {100 * value / supply:9.3f}"
        print(f"  {row:<18}{cells}", file=output)
    print("", file=output)


def lef_list(run):
    script = Path(run) / "layout" / "export.tcl"
    try:
        text = script.read_text()
    except OSError:
        return []
    match = re.search(r"^set ::so::lefs \[list (.*)\]\s*$", text, re.M)
    return re.findall(r'"([^"]*)"', match.group(1)) if match else []


def main():
    parser = argparse.ArgumentParser(description="Split the worst static drop of a sign-off run by layer.")
    parser.add_argument("--run", required=True, help="sign-off run folder, such as build/signoff/NAME")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default: the run's layout/final.def)")
    parser.add_argument("--lef", action="append", help="LEF file, repeatable (default: the run's LEF list)")
    parser.add_argument("--net", action="append", help="supply net, repeatable (default: VDD and VSS)")
    arguments = parser.parse_args()

    nets = arguments.net or ["VDD", "VSS"]
    def_path = arguments.def_path or str(Path(arguments.run) / "layout" / "final.def")
    lefs = arguments.lef or lef_list(arguments.run)
    try:
        if not lefs:
            raise InputError("no LEF files given, and the run names none")
        text, dbu, library = read_def(def_path, lefs)
        for net in nets:
            analyse(arguments.run, net, Layout(text, dbu, library, net), sys.stdout)
    except InputError as error:
        print(f"ir_split: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
