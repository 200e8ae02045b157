"""Standard-cell instances of a structural Verilog netlist of ASAP7 cells."""

import glob
import os
import re
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
SPARE = "spare_"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def output_pins(files=None):
    """Output pins of each cell of the kit's standard-cell LEF, or of the files given."""
    outputs = {}
    macro = None
    pin = None
    for path in files or glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef"):
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs


def instances(text):
    """Cell, name and pin connections of each standard-cell instance."""
    found = []
    for cell, name, body in INSTANCE.findall(text):
        if cell not in KEYWORDS and CELL.search(cell):
            found.append((cell, name.lstrip("\\"), dict(CONNECTION.findall(body))))
    return found


def used_spares(text, placed):
    """The spare instances whose output drives a load: another instance's pin, an output port or an
    assign. A spare tie cell is used only where it drives more than the free spares' inputs."""
    spares = [instance for instance in placed if instance[1].startswith(SPARE)]
    if not spares:
        return set()
    outputs = output_pins()
    on_net = {}
    for _, name, pins in placed:
        for net in pins.values():
            on_net.setdefault(net, []).append(name)
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w$]+)", text, re.M))
    assigned = set(re.findall(r"[\\\w$.\[\]]+", " ".join(re.findall(r"^\s*assign\s+(.*?);", text, re.M | re.S))))

    def driven(name, cell, pins, free):
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()) or not net:
                continue
            others = [other for other in on_net.get(net, []) if other != name and other not in free]
            if others or net in ports or net in assigned:
                return True
        return False

    # gates and flip-flops first, then the ties, whose loads are spares' inputs until a change
    used = set()
    for cell, name, pins in spares:
        if not cell.startswith("TIE") and driven(name, cell, pins, ()):
            used.add(name)
    free = {name for _, name, _ in spares if name not in used}
    for cell, name, pins in spares:
        if cell.startswith("TIE") and driven(name, cell, pins, free):
            used.add(name)
    return used


def read(path):
    """A netlist's text without comments, its standard-cell instances and the spares among them in use."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    placed = instances(text)
    return text, placed, used_spares(text, placed)


def cells(path, spares=False):
    """Counter of cell name to instance count, standard cells only: the logic's, or the free spare cells'
    with spares. A spare whose output drives a load counts with the logic."""
    _, placed, used = read(path)
    found = Counter()
    for cell, name, _ in placed:
        if (name.startswith(SPARE) and name not in used) == spares:
            found[cell] += 1
    return found


def threshold(cell):
    """The threshold flavour of a cell name: R, L, SL or SRAM."""
    return CELL.search(cell)[1]
