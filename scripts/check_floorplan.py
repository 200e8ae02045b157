#!/usr/bin/env python3
"""Hold a placed level and the layout flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

from netlist_cells import output_pins

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# targets of the specification
UTILIZATION_BASE = (51.0, 53.0)
UTILIZATION_FINAL = 56.0
CHANNEL_MAX = 10.0
# each level's own chains: the hub's six keep its chains under the limit
CHAINS = {"tl1_bank": 4, "tl1_hub": 6, "naartjie_tl1": 4}
CHAIN_MAX = 1500
PARTITION_ORIENTATIONS = {"u_hub": "N", "u_bank0": "N", "u_bank1": "FS", "u_bank2": "FN", "u_bank3": "S"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# pin sides by interface, as a prefix and the edge it belongs on
TOP_SIDES = [("au_", "north"), ("flt_", "south"), ("l2_", "west"), ("axi_", "west"), ("clk", "west"),
             ("aclk", "west"), ("rst_n", "west"), ("aresetn", "west"), ("scan_", "south"), ("test_mode", "south")]
HUB_SIDES = [("au_", "north"), ("flt_", "south"), ("l2_", "west"), ("scan_", "south"), ("cfg_", "north"),
             ("status_", "north"), ("inv_done", "north"), ("ev_", "north"), ("fill_w_", "west"),
             ("fill_e_", "east"), ("clk", "west"), ("rst_n", "west")]


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def lef_sizes(files):
    sizes = {}
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, y / units + 0.27))
    components = {}
    for part in statements(text, "COMPONENTS"):
        words = part.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", part)
        if placed:
            components[words[1]] = (words[2], float(placed.group(1)) / units, float(placed.group(2)) / units,
                                    placed.group(3))
        else:
            components[words[1]] = (words[2], None, None, None)
    pins = {}
    for part in statements(text, "PINS"):
        name = part.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", part)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", part)
        use = re.search(r"\+ USE (\S+)", part)
        pins[name] = (layer.group(1) if layer else None,
                      float(placed.group(1)) / units if placed else None,
                      float(placed.group(2)) / units if placed else None,
                      use.group(1) if use else "SIGNAL")
    nets = {}
    for part in statements(text, "NETS"):
        name = part.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", part)
    special = " ".join(statements(text, "SPECIALNETS"))
    return die, rows, components, pins, nets, special


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_plan(path):
    text = open(path).read()
    return {key: value for key, value in re.findall(r"(\w+) \{?([-\d. ]+)\}?", text)}


def edge_of(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def box_of(name, components, sizes):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def within(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


# cells that pass a chain on: buffers and inverters that repair may add (the placer's rebuffering
# also takes the clock inverters), and lockup latches
PASSING = {"BUF": "Y", "HB": "Y", "INV": "Y", "CKINV": "Y", "DLL": "Q"}


def passing_output(master):
    for prefix, output in PASSING.items():
        if master.startswith(prefix):
            return output
    return None


def reaches_block(port, components, nets, blocks):
    """A partition's chain: the port's net reaches a partition's pin, through buffers if any."""
    net_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
    frontier = [net_of.get(("PIN", port))]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            if inst in blocks:
                return True
            output = passing_output(components.get(inst, ("",))[0])
            if output and pin == "A":
                frontier.append(net_of.get((inst, output)))
    return False


def enable_sinks(port, components, nets):
    """The pins that a port drives true, through buffers and pairs of inverters that repair may add."""
    net_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
    sinks = set()
    frontier = [(net_of.get(("PIN", port)), False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net is None or (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for inst, pin in nets.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB")):
                frontier.append((net_of.get((inst, "Y")), inverted))
            elif pin == "A" and master.startswith(("INV", "CKINV")):
                frontier.append((net_of.get((inst, "Y")), not inverted))
            elif inst != "PIN" and not inverted:
                sinks.add((inst, pin))
    return sinks


def used_spares(spares, components, nets, outputs):
    """Spares whose output net has a load, each with that net. A tie cell is used only where it
    drives more than the inputs of the free spares, which every tie drives until a change."""
    terminals_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            terminals_of.setdefault((inst, pin), net)

    # a net's points of route read as terminals too, and name no component
    def load_net(name, free):
        for pin in outputs.get(spares[name][0], ()):
            net = terminals_of.get((name, pin))
            if net and any(inst != name and inst not in free and (inst == "PIN" or inst in components)
                           for inst, _ in nets[net]):
                return net
        return None

    used = {}
    for name, component in spares.items():
        if not component[0].startswith("TIE"):
            net = load_net(name, ())
            if net:
                used[name] = net
    free = {name for name in spares if name not in used}
    for name, component in spares.items():
        if component[0].startswith("TIE"):
            net = load_net(name, free)
            if net:
                used[name] = net
    return used


def trace_chains(components, nets, inputs):
    loads = {}
    net_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            loads.setdefault(net, []).append((inst, pin))
            net_of[(inst, pin)] = net
    chains = {}
    for port in inputs:
        net = net_of.get(("PIN", port))
        length = 0
        end = None
        visited = set()
        while net:
            frontier = [net]
            following = None
            for _ in range(64):
                reached = []
                for current in frontier:
                    if current in visited:
                        continue
                    visited.add(current)
                    for inst, pin in loads.get(current, []):
                        master = components.get(inst, ("",))[0]
                        if inst == "PIN" and pin.startswith("scan_out"):
                            end = pin
                        elif pin == "SI" and master.startswith("SDF"):
                            following = net_of.get((inst, "QN"))
                            length += 1
                        elif pin in ("A", "D") and passing_output(master):
                            output = net_of.get((inst, passing_output(master)))
                            if output:
                                reached.append(output)
                if following or end or not reached:
                    break
                frontier = reached
            net = following
        chains[port] = (length, end)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tl1_bank", "tl1_hub", "naartjie_tl1"])
    parser.add_argument("--revision", required=True, choices=["base", "final", "950", "lp"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--area", help="cell area after scan; default: the flow's figure for the level")
    parser.add_argument("--plan", help="outlines; default: the outlines frozen in flow/plan.tcl")
    parser.add_argument("--start", help="the layout that a metal-only change started from, whose spares "
                        "are found again under new names by cell and place")
    arguments = parser.parse_args()

    level = arguments.level
    build = f"build/{level}-{arguments.revision}/layout"
    plan = read_plan(arguments.plan or "flow/plan.tcl")
    settings = read_settings(f"flow/{level}/setup.tcl")
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    die, rows, components, pins, nets, special = read_def(arguments.def_file)
    lefs = glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{PLATFORM}/lef/fake*.lef")
    lefs += glob.glob(f"build/*-{arguments.revision}/layout/tl1_*.lef")
    sizes = lef_sizes(lefs)
    outputs = output_pins(lefs)
    check = Check()

    # routing layers: the flow's range and every pin within the specification's top layer
    top_layer = limits["routing"]["top_layer"]
    top_index = LAYERS.index(top_layer)
    low, high = settings["signal_layers"].split("-")
    check.item(LAYERS.index(high) <= top_index, "layers:signal",
               f"flow routes signals on {low}-{high}, top layer {top_layer}")
    check.item(LAYERS.index(settings["clock_layers"].split("-")[1]) <= top_index, "layers:clock",
               f"flow routes clocks on {settings['clock_layers']}")
    high_pins = [name for name, pin in pins.items() if pin[3] == "SIGNAL" and pin[0] and LAYERS.index(pin[0]) > top_index]
    check.item(not high_pins, "layers:pins", f"{len(high_pins)} signal pins above {top_layer}")
    supply = re.findall(r"\+ LAYER (M\d)", " ".join(f"+ LAYER {pin[0]}" for pin in pins.values() if pin[3] in ("POWER", "GROUND")))
    if level == "naartjie_tl1":
        check.item(all(f"{layer} " in special for layer in ("M7", "M8", "M9")), "layers:grid",
                   "supply straps on M7 and mesh on M8 and M9")
    else:
        check.item(bool(supply) and set(supply) == {"M6"}, "layers:grid", f"supply pins on {sorted(set(supply))}, M6 wanted")

    # placement: every component placed, macros and partitions in place
    unplaced = [name for name, component in components.items() if component[1] is None]
    check.item(not unplaced, "placement:placed", f"{len(unplaced)} components without a place")
    macros = {name: component for name, component in components.items()
              if component[0].startswith("fake") or component[0].startswith("tl1_")}
    cells = {name: component for name, component in components.items()
             if name not in macros and component[1] is not None and component[0] in sizes}
    spares = {name: component for name, component in cells.items() if name.startswith("spare_")}
    spare_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in spares.values())

    # a spare is used once its output drives a load, whatever its name, and counts with the logic;
    # a change that renames a spare leaves it where the start had it
    used = used_spares(spares, components, nets, outputs)
    renamed = {}
    if arguments.start:
        start_components = read_def(arguments.start)[2]
        places = {component: name for name, component in cells.items() if name not in spares}
        for name, component in start_components.items():
            if name.startswith("spare_") and name not in components and component in places:
                renamed[places[component]] = name
    free = {name: component for name, component in spares.items() if name not in used}
    placed_spares = len(spares) + len(renamed)
    placed_flops = sum(1 for component in spares.values() if component[0].startswith("SDF"))
    placed_flops += sum(1 for name in renamed if components[name][0].startswith("SDF"))
    free_flops = sum(1 for component in free.values() if component[0].startswith("SDF"))
    print(f"note spares:cells {placed_spares} spare cells, {placed_flops} of them scan flip-flops")
    print(f"note spares:area {spare_area:.1f} um2 of spare cells")
    print(f"note spares:used {len(used) + len(renamed)} spare cells used, each with a load on its output")
    print(f"note spares:left {len(free)} spare cells left, {free_flops} of them scan flip-flops")
    for name in sorted(used):
        print(f"note spares:used {name} {spares[name][0]} drives {used[name]}")
    for name in sorted(renamed):
        print(f"note spares:used {name} {components[name][0]}, the start's {renamed[name]}")

    if level == "tl1_bank":
        data = sorted((name for name in macros if macros[name][0] == "fakeram_256x128"), key=lambda name: macros[name][1])
        tags = [name for name in macros if macros[name][0] == "fakeram_32x46"]
        orients = [macros[name][3] for name in data]
        check.item(orients == ["FN", "N", "FN", "N"], "macros:data_pairs",
                   f"data SRAMs west to east {orients}, facing pairs MY R0 MY R0 wanted")
        west = min(macros[name][1] for name in data)
        check.item(west - die[0] <= 2.0, "macros:data_edge", f"data SRAMs start {west - die[0]:.2f} um from the west edge")
        channel = float(settings["data_channel"])
        boxes = [box_of(name, components, sizes) for name in data]
        gaps = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        check.item(all(abs(gap - channel) < 0.2 for gap in gaps), "macros:data_channels",
                   f"channels between facing SRAMs {[round(gap, 2) for gap in gaps]} um, {channel} wanted")
        east = max(box_of(name, components, sizes)[2] for name in tags) if tags else 0
        inset = float(settings["tag_inset"])
        check.item(len(tags) == 4 and all(macros[name][3] == "N" for name in tags)
                   and die[2] - east <= inset + 2.0, "macros:tags",
                   f"{len(tags)} tag SRAMs, R0, {die[2] - east:.2f} um from the hub edge")
    elif level == "tl1_hub":
        window = [name for name in macros if macros[name][0] == "fakeregfile_64x64"]
        check.item(len(window) == 2 and all(macros[name][3] == "N" for name in window), "macros:window",
                   f"{len(window)} window macros, R0")
    else:
        wrong = [f"{name} {macros[name][3]}" for name, orient in PARTITION_ORIENTATIONS.items()
                 if name not in macros or macros[name][3] != orient]
        check.item(not wrong, "macros:partitions", f"partition orientations off: {wrong}")

    # keep-outs: no cell within a macro's halo, and at the top none in a street or over a partition
    halo = float(settings["macro_halo"])
    blocked = []
    for name in macros:
        box = box_of(name, components, sizes)
        blocked.append((box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01))
    near = [row for row in rows if any(overlaps(row, keep_out) for keep_out in blocked)]
    check.item(not near, "keepout:rows", f"{len(near)} rows within {halo} um of a macro")
    row_ys = {round(row[1], 3) for row in rows}
    legal = all(round(component[2], 3) in row_ys for component in cells.values())
    inside = [name for name, component in cells.items()
              if any(overlaps(box_of(name, components, sizes), keep_out) for keep_out in blocked)]
    if legal:
        check.item(not inside, "keepout:halo", f"{len(inside)} cells within {halo} um of a macro")
    else:
        print(f"note keepout:halo: placement not yet legal, {len(inside)} cells within {halo} um of a macro")
    if level == "naartjie_tl1":
        hub = box_of("u_hub", components, sizes)
        banks = {index: box_of(f"u_bank{index}", components, sizes) for index in range(4)}
        channels = {
            "west strip": banks[0][0] - die[0],
            "north strip": die[3] - banks[0][3],
            "south strip": banks[1][1] - die[1],
            "west street": banks[0][1] - banks[1][3],
            "east street": banks[2][1] - banks[3][3],
            "west hub street": hub[0] - banks[0][2],
            "east hub street": banks[2][0] - hub[2],
        }
        wide = {name: round(width, 3) for name, width in channels.items() if width > CHANNEL_MAX + 1e-6}
        check.item(not wide, "keepout:channels", f"channels over {CHANNEL_MAX} um: {wide}")
        streets = [(banks[0][2], banks[1][1], hub[0], banks[0][3]), (hub[2], banks[3][1], banks[2][0], banks[2][3]),
                   (banks[0][0], banks[1][3], hub[0], banks[0][1]), (hub[2], banks[3][3], die[2], banks[2][1])]
        # the west street's repeater bay, at its middle and on the site grid, takes cells
        site = 0.054
        width = site * round(float(settings["repeater_bay_width"]) / site)
        bay_x0 = site * round((banks[0][0] + (hub[0] - banks[0][0] - float(settings["repeater_bay_width"])) / 2) / site)
        bay = (bay_x0 - 0.001, banks[1][3] - 0.001, bay_x0 + width + 0.001, banks[0][1] + 0.001)
        bay_rows = [row for row in rows if overlaps(row, bay)]
        check.item(bool(bay_rows), "keepout:bay", f"{len(bay_rows)} rows in the repeater bay at x {bay_x0:.3f} to {bay_x0 + width:.3f} um")
        in_bay = [name for name in cells if within(box_of(name, components, sizes), bay)]
        in_street = [name for name in cells if name not in in_bay
                     and any(overlaps(box_of(name, components, sizes), street) for street in streets)]
        check.item(not in_street, "keepout:streets", f"{len(in_street)} cells in the streets outside the repeater bay, {len(in_bay)} in it")

    # utilization: cell area after scan and the placed spare cells over the core less macros, in the
    # outline of the base revision; the netlist's area holds no spares, which the layout adds
    if level != "naartjie_tl1":
        area_file = arguments.area or f"{build}/area.tcl"
        cell_area = float(re.search(r"set cell_area (\S+)", open(area_file).read()).group(1))
        core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * (max(row[3] for row in rows) - min(row[1] for row in rows))
        macro_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in macros.values())
        logic = 100.0 * cell_area / (core - macro_area)
        utilization = 100.0 * (cell_area + spare_area) / (core - macro_area)
        if arguments.revision == "base":
            low_bound, high_bound = UTILIZATION_BASE
            check.item(low_bound <= utilization <= high_bound, "utilization:netlist",
                       f"{utilization:.2f}% after scan with spares ({logic:.2f}% without), {low_bound}-{high_bound}% wanted")
        else:
            check.item(utilization <= UTILIZATION_FINAL, "utilization:netlist",
                       f"{utilization:.2f}% after scan with spares ({logic:.2f}% without), at most {UTILIZATION_FINAL}% wanted")
        placed = sum(sizes[component[0]][0] * sizes[component[0]][1] for name, component in cells.items()
                     if not component[0].startswith("TAPCELL") and name not in spares)
        print(f"note utilization:placed {100.0 * placed / (core - macro_area):.2f}% with the flow's buffers and sizing, "
              f"and {100.0 * spare_area / (core - macro_area):.2f}% of spares")
        outline = [float(value) for value in plan[f"{'bank' if level == 'tl1_bank' else 'hub'}_die"].split()]
        check.item(all(abs(a - b) < 0.002 for a, b in zip(outline, die)), "outline:die",
                   f"die {die}, outline {outline}")

    # pin sides by interface
    misplaced = []
    for name, (layer, x, y, use) in pins.items():
        if use != "SIGNAL" or x is None:
            continue
        edge = edge_of(x, y, die)
        port = re.sub(r"\[\d+\]$", "", name)
        if level == "tl1_bank":
            wanted = "east"
        else:
            sides = TOP_SIDES if level == "naartjie_tl1" else HUB_SIDES
            wanted = next((side for prefix, side in sides if port == prefix or port.startswith(prefix)), None)
            if level == "tl1_hub" and port.startswith("bk_"):
                bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0
                width = {"bk_lk_set": 5, "bk_lk_tag": 34, "bk_lk_chunk": 3, "bk_lk_seq": 7, "bk_head_seq": 7,
                         "bk_ret_data": 128, "bk_req_set": 5, "bk_req_tag": 34, "bk_req_way": 2,
                         "bk_req_sector_mask": 4}.get(port, 1)
                wanted = "west" if bit // width < 2 else "east"
        horizontal = layer in ("M2", "M4", "M6")
        if wanted is None or edge != wanted or horizontal != (edge in ("west", "east")):
            misplaced.append(f"{name} {edge} {layer}")
        elif level == "naartjie_tl1" and port.startswith("axi_") and y < (die[1] + die[3]) / 2:
            misplaced.append(f"{name} south of mid-height")
    check.item(not misplaced, "pins:sides", f"{len(misplaced)} pins off their interface's side {misplaced[:5]}")

    # scan chains: count, balance and length, every scan flop on one chain
    inputs = [name for name in pins if name.startswith("scan_in[") and not reaches_block(name, components, nets, macros)]
    inputs.sort(key=lambda name: int(re.search(r"\d+", name).group(0)))
    check.item(len(inputs) == CHAINS[level] and int(settings["scan_chains"]) == CHAINS[level], "scan:count",
               f"{len(inputs)} own chains, flow sets {settings['scan_chains']}, {CHAINS[level]} wanted")
    chains = trace_chains(components, nets, inputs)
    # the free spare flip-flops stay off the chains
    flops = sum(1 for name, component in components.items() if component[0].startswith("SDF") and name not in free)
    lengths = [chains[port][0] for port in inputs] or [0]
    ends = [chains[port][1] for port in inputs]
    check.item(bool(inputs) and ends == [port.replace("scan_in", "scan_out") for port in inputs], "scan:chains",
               f"chains from {inputs[:1]} on, ending at {ends}")
    check.item(max(lengths) <= CHAIN_MAX, "scan:length", f"chain lengths {lengths}, at most {CHAIN_MAX}")
    check.item(max(lengths) - min(lengths) <= 1, "scan:balance", f"chain lengths differ by {max(lengths) - min(lengths)}")
    check.item(sum(lengths) == flops, "scan:coverage", f"{sum(lengths)} of {flops} scan flip-flops on the chains")
    check.item(not any(component[0].startswith("DFF") for component in components.values()), "scan:swap",
                "no flip-flop without scan")
    # every clock gate opens in shift: its test enable is the scan enable
    enabled = enable_sinks("scan_en", components, nets)
    gates = [name for name, component in components.items() if component[0].startswith("ICG")]
    closed = [name for name in gates if (name, "SE") not in enabled]
    check.item(not closed, "scan:gates", f"{len(gates) - len(closed)} of {len(gates)} clock gates enabled by scan_en "
               f"{closed[:3]}")
    check.item(int(settings["scan_max_length"]) <= CHAIN_MAX, "scan:setting",
               f"flow's chain limit {settings['scan_max_length']}")

    print(f"{'FAIL' if check.failures else 'PASS'} check_floorplan {level}-{arguments.revision}: "
          f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
