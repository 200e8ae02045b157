#!/usr/bin/env python3
"""Compare two GDS files layer by layer, and fail where a frozen layer differs."""

import argparse
import os
import re
import sys

import klayout.db as db

KLAYOUT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")


def map_names(lyt):
    """Names of the technology's layer map (M5, M5.PIN) by layer and datatype."""
    names = {}
    with open(lyt) as file:
        for match in re.finditer(r"'?([\w.]+) : (\d+)/(\d+)'?", file.read()):
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    return names


def display_names(lyp):
    """Names of the layer properties (Gate drawing) by layer and datatype."""
    names = {}
    with open(lyp) as file:
        text = file.read()
    for match in re.finditer(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


def resolve(spec, names):
    """Layer and datatype pairs that a name or number stands for; a datatype of None takes all."""
    match = re.fullmatch(r"(\d+)(?:/(\d+))?", spec)
    if match:
        return [(int(match.group(1)), None if match.group(2) is None else int(match.group(2)))]
    if "." in spec:
        found = [key for key, name in names.items() if name == spec]
    else:
        # a mask's name takes every datatype of its layer: drawing, pins, labels and blockages
        found = [(key[0], None) for key, name in names.items() if name == spec]
    if not found:
        raise ValueError(f"layer {spec} is not in the layer map")
    return sorted(set(found))


def matches(key, specs):
    return any(key[0] == layer and datatype in (None, key[1]) for layer, datatype in specs)


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells; name one with --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--frozen", nargs="+", default=[], metavar="LAYER",
                        help="names of the layer map (M5, V4, M5.PIN) or numbers (50, 50/0)")
    parser.add_argument("--free", nargs="+", default=None, metavar="LAYER",
                        help="the layers that may change; every other layer is frozen")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--lyt", default=os.path.join(KLAYOUT, "asap7.lyt"))
    parser.add_argument("--lyp", default=os.path.join(KLAYOUT, "asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = map_names(arguments.lyt)
    labels = display_names(arguments.lyp)
    try:
        frozen = [key for spec in arguments.frozen for key in resolve(spec, names)]
        free = None if arguments.free is None else [key for spec in arguments.free for key in resolve(spec, names)]
    except ValueError as error:
        print(f"FAIL compare_layers: {error}")
        return 2

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        try:
            layouts.append((layout, top_cell(layout, arguments.top, path)))
        except ValueError as error:
            print(f"FAIL compare_layers: {error}")
            return 2
    (before, _), (after, _) = layouts

    # both sides on the first file's grid; a transformed region is flattened, so only where the grids differ
    scale = None if after.dbu == before.dbu else db.ICplxTrans(after.dbu / before.dbu)
    unit = before.dbu * before.dbu

    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # the hierarchical engine gives the same XOR as the flattened cells, in a tenth of the time
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        if scale is not None:
            regions[1] = regions[1].transformed(scale)
        difference = regions[0] ^ regions[1]
        area = difference.area() * unit
        is_frozen = matches(key, frozen) or (free is not None and not matches(key, free))
        rows.append((key, area, difference.bbox(), is_frozen))

    differing = [row for row in rows if row[1] > 0]
    print(f"{'layer':<8} {'name':<16} {'frozen':<6} {'xor_um2':>12}  region of difference (um)")
    for (layer, datatype), area, box, is_frozen in differing:
        name = names.get((layer, datatype), labels.get((layer, datatype), ""))
        region = f"({box.left * before.dbu:.3f} {box.bottom * before.dbu:.3f}) ({box.right * before.dbu:.3f} {box.top * before.dbu:.3f})"
        print(f"{layer}/{datatype:<5} {name:<16} {'yes' if is_frozen else 'no':<6} {area:>12.6f}  {region}")
    frozen_count = sum(1 for row in rows if row[3])
    print(f"figure compare_layers layers {len(rows)} differing {len(differing)} frozen {frozen_count}")

    broken = [row for row in differing if row[3]]
    for (layer, datatype), area, _, _ in broken:
        name = names.get((layer, datatype), labels.get((layer, datatype), f"{layer}/{datatype}"))
        print(f"FAIL compare_layers: frozen layer {name} ({layer}/{datatype}) differs by {area:.6f} um2")
    if broken:
        return 1
    if frozen_count:
        print(f"PASS compare_layers: every frozen layer unchanged ({frozen_count} of {len(rows)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
