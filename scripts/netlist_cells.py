"""Standard-cell instances of a structural Verilog netlist of ASAP7 cells."""

import re
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
SPARE = "spare_"


def cells(path, spares=False):
    """Counter of cell name to instance count, standard cells only: the logic's, or the spare cells' with spares."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    found = Counter()
    for cell, name in INSTANCE.findall(text):
        if cell not in KEYWORDS and CELL.search(cell) and name.lstrip("\\").startswith(SPARE) == spares:
            found[cell] += 1
    return found


def threshold(cell):
    """The threshold flavour of a cell name: R, L, SL or SRAM."""
    return CELL.search(cell)[1]
