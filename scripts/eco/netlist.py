"""Flat gate-level netlist of a level, with the cells' functions from the kit's Liberty, for
finding the nets that a metal-only change must tap. Values are simulated 64 patterns at a time:
register outputs and input ports are free, tie cells constant, and every other net follows its
driver's function."""

import collections
import glob
import gzip
import os
import random
import re

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MASK = (1 << 64) - 1


def liberty_functions(platform):
    """Output pin functions of every cell of the kit, as Python expressions on its input pins."""
    functions = {}
    paths = []
    for group in LIBERTY_GROUPS:
        paths += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_*VT_SS_nldm_*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin_match.end():]
                stop = re.search(r"\bpin\s*\(", rest)
                chunk = rest[:stop.start()] if stop else rest
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
                if found and direction and direction.group(1) == "output":
                    pins[pin_match.group(1)] = eval("lambda v: " + python_expression(found.group(1)))
            if pins:
                functions[cell] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return expression


class Netlist:
    def __init__(self, path, top=None):
        text = open(path).read()
        if top:
            start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M).start()
            text = text[start:text.index("endmodule", start)]
        self.ports = {}
        for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M | re.S):
            for bus, names in re.findall(r"(\[\d+:\d+\])?\s*([^;]+)", body):
                for name in names.split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if bus:
                        high, low = map(int, bus[1:-1].split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
            self.assigns[left] = right
        self.insts = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, body in pattern.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
                if net:
                    pins[pin] = net
            self.insts[name.lstrip("\\")] = (cell, pins)

    def index(self, functions):
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("QN", "Q", "GCLK", "L", "H"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_source(self, name):
        cell = self.insts[name][0]
        return cell.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")) or cell not in self.functions

    def simulate(self, patterns=8, seed=1, bias=None):
        """Values of every net, in `patterns` words of 64; `bias` gives a source net's chance of 1."""
        rng = random.Random(seed)
        bias = bias or {}
        values = {}
        sources = set(self.ports)
        for net, (name, pin) in self.driver.items():
            cell = self.insts[name][0]
            if cell.startswith("TIELO"):
                values[net] = [0] * patterns
            elif cell.startswith("TIEHI"):
                values[net] = [MASK] * patterns
            elif self.is_source(name):
                sources.add(net)
        for net in self.loads:
            if net not in self.driver:
                sources.add(net)
        # a register that repair cloned holds its original's value
        originals = {}
        for net in sources:
            if net in self.driver:
                name, pin = self.driver[net]
                original = re.sub(r"__\d+$", "", name)
                if original != name and original in self.insts:
                    originals[net] = self.insts[original][1].get(pin)
        for net in sorted(sources, key=lambda n: n in originals):
            if net in values:
                continue
            if net in originals and originals[net] in values:
                values[net] = values[originals[net]]
                continue
            chance = bias.get(net, 0.5)
            words = []
            for _ in range(patterns):
                word = 0
                for bit in range(64):
                    if rng.random() < chance:
                        word |= 1 << bit
                words.append(word)
            values[net] = words
        order = self.topological()
        for name in order:
            cell, pins = self.insts[name]
            for pin, function in self.functions[cell].items():
                net = pins.get(pin)
                if net is None:
                    continue
                inputs = [(p, values[n]) for p, n in pins.items() if n in values]
                words = []
                for index in range(patterns):
                    words.append(function({p: word[index] for p, word in inputs}) & MASK)
                values[net] = words
        for left, right in self.assigns.items():
            if right in values:
                values[left] = values[right]
        return values

    def topological(self):
        pending = collections.Counter()
        users = collections.defaultdict(list)
        combinational = [n for n in self.insts if not self.is_source(n)]
        for name in combinational:
            cell, pins = self.insts[name]
            for pin, net in pins.items():
                if pin in self.functions[cell]:
                    continue
                if net in self.driver and not self.is_source(self.driver[net][0]):
                    pending[name] += 1
                    users[self.driver[net][0]].append(name)
        ready = [n for n in combinational if pending[n] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            raise RuntimeError("netlist: combinational loop")
        return order

    def register_output(self, register):
        cell, pins = self.insts[register]
        return pins.get("QN") or pins.get("Q")


class DefNetlist(Netlist):
    """The same from a DEF, which also gives each cell's place; names are the DEF's."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.insts = {}
        self.place = {}
        self.masters = {}
        for name, master, x, y in re.findall(
                r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)",
                components, re.M):
            self.insts[name] = (master, {})
            self.place[name] = (int(x) / self.units, int(y) / self.units)
        self.ports = {}
        pins = text[text.index("\nPINS"):text.index("END PINS")]
        for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", pins, re.M | re.S):
            self.ports[name] = direction.lower()
        self.assigns = {}
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        self.routed = {}
        for block in re.split(r"\n\s*- ", nets)[1:]:
            head = block.split("+", 1)[0]
            name = head.split(None, 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst == "PIN":
                    continue
                if inst in self.insts:
                    self.insts[inst][1][pin] = name
            self.routed[name] = sorted(set(re.findall(r"\b(M\d|V\d)\b", block.split("+", 1)[1] if "+" in block else "")))
