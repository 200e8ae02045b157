#!/usr/bin/env python3
"""Write a small GDS pair for the layer comparison: the second moves an M5 strap inside a placed cell and changes M3."""

import argparse
import os

import klayout.db as db

LAYERS = {"M1": (19, 0), "M3": (30, 0), "V4": (45, 0), "M5": (50, 0), "GATE": (7, 0)}


def write(path, moved):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("eco_top")
    cell = layout.create_cell("eco_leaf")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(target, name, x0, y0, x1, y1):
        target.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))

    box(cell, "GATE", 0.0, 0.0, 0.02, 0.27)
    box(cell, "M1", 0.0, 0.0, 0.018, 0.27)
    box(cell, "V4", 0.1, 0.1, 0.124, 0.124)
    # the strap moves by one track, 80 nm, in the second file
    strap = 0.08 if moved else 0.0
    box(cell, "M5", 0.0, 0.08 + strap, 1.0, 0.112 + strap)

    for x in (0.0, 2.0):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    # a rerouted M3 wire, which may change
    box(top, "M3", 0.5, 0.0, 0.518, 0.4 if moved else 0.3)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "before.gds"), False)
    write(os.path.join(arguments.out, "after.gds"), True)


if __name__ == "__main__":
    main()
