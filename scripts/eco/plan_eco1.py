#!/usr/bin/env python3
"""The metal-only change eco1 (CTRL.FREEZE and CONFIG.METAL_REVISION) mapped onto the spare cells
of the frozen final top: finds by simulation the nets that the change taps, picks the nearest free
spares, and writes the connections as Tcl for the layout's ECO stage, with a table of them."""

import argparse
import re
import sys

import netlist

MASK = netlist.MASK
PATTERNS = 8
COUNTERS = 12
# um of wire from a tap's driver to its spare, beyond which the tap is rebuilt nearby
REACH = 40.0


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Plan:
    def __init__(self, design, platform, free):
        self.design = netlist.DefNetlist(design)
        self.design.index(netlist.liberty_functions(platform))
        self.used = set()
        clusters = {}
        for inst, place in self.design.place.items():
            found = re.match(r"spare_(c\d+)_", inst)
            if found:
                clusters.setdefault(found.group(1), []).append(place)
        self.centres = {name: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
                        for name, places in clusters.items()}
        # nets wired on a layer that the change must leave alone, whose wires a tap would redraw
        self.high = {net for net, layers in self.design.routed.items()
                     if any(layer.startswith("M") and layer not in free for layer in layers)}
        self.connections = []
        self.renames = []
        self.new_nets = []
        self.table = []

    # registers and nets
    def register(self, name):
        prefix = escaped(name) + "$"
        found = [inst for inst in self.design.insts if inst.startswith(prefix) and not re.search(r"__\d+$", inst)]
        if len(found) != 1:
            sys.exit(f"plan: register {name} matches {len(found)} cells")
        return found[0]

    def output(self, register):
        return self.design.insts[register][1]["QN"]

    def bias(self, counter_page=False):
        chances = {}
        for bit in range(12):
            for bus in ("read_address_q", "write_address_q"):
                # the outputs are inverted: a chance of 1 is an address bit of 0
                zero = 0.92
                if counter_page and bit == 8:
                    zero = 0.08
                elif counter_page and 3 <= bit <= 6:
                    zero = 0.5
                chances[self.output(self.register(f"u_axi_frontend.{bus}[{bit}]"))] = zero
        chances[self.output(self.register("u_register_file.rst_q"))] = 0.08
        chances[self.output(self.register("u_axi_frontend.reset_q"))] = 0.08
        chances[self.output(self.register("u_axi_frontend.write_strobe_q[0]"))] = 0.2
        for k in range(COUNTERS):
            for bit in range(3):
                chances[self.output(self.register(f"u_register_file.g_counter[{k}].u_counter.increment_q[{bit}]"))] = 0.85
        chances["rst_n"] = 0.9
        return chances

    def simulate(self):
        """Three runs: the decodes biased towards address 0, every source even, and the decodes biased
        towards the counter page, so that a net that only looks equal under one bias is told apart."""
        runs = [self.bias(), {}, self.bias(counter_page=True)]
        self.values = {}
        for seed, bias in enumerate(runs, start=7):
            values = self.design.simulate(patterns=PATTERNS, seed=seed, bias=bias)
            for net, words in values.items():
                self.values.setdefault(net, []).extend(words)
        self.patterns = PATTERNS * len(runs)

    def value(self, register):
        return [~word & MASK for word in self.values[self.output(self.register(register))]]

    def family(self, net):
        """The nets that carry one signal through buffers and inverters, with their polarity."""
        found = {net: "+"}
        pending = [net]
        while pending:
            current = pending.pop()
            sign = found[current]
            steps = []
            if current in self.design.driver:
                inst, _ = self.design.driver[current]
                steps.append((inst, self.design.insts[inst][1].get("A")))
            for inst, pin in self.design.loads.get(current, []):
                if pin == "A":
                    steps.append((inst, self.design.insts[inst][1].get("Y")))
            for inst, other in steps:
                master = self.design.insts[inst][0]
                if other is None or not master.startswith(("BUF", "INV", "HB")):
                    continue
                flipped = sign if master.startswith(("BUF", "HB")) else ("-" if sign == "+" else "+")
                if other not in found:
                    found[other] = flipped
                    pending.append(other)
        return sorted(found.items())

    def equal(self, target):
        inverse = [~word & MASK for word in target]
        found = []
        for net, words in self.values.items():
            if words == target:
                found.append((net, "+"))
            elif words == inverse:
                found.append((net, "-"))
        if not any(0 < bin(word).count("1") for word in target) or all(word == MASK for word in target):
            sys.exit("plan: a target is constant over the patterns")
        return found

    # places
    def centre(self, nets):
        points = []
        for net in nets:
            if net in self.design.driver:
                points.append(self.design.place[self.design.driver[net][0]])
            for inst, _ in self.design.loads.get(net, [])[:8]:
                points.append(self.design.place[inst])
        if not points:
            sys.exit(f"plan: no place for {nets}")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def nearest_net(self, candidates, polarity, point):
        """The nearest net of the polarity, taking one wired on M4 and below wherever there is one."""
        chosen = [net for net, sign in candidates if sign == polarity and net in self.design.driver]
        if not chosen:
            return None
        # a register's own output net is taken last, to leave its load, which starts its paths, as it was
        return min(chosen, key=lambda net: (net in self.high, self.from_register(net),
                                            distance(self.design.place[self.design.driver[net][0]], point)))

    def from_register(self, net):
        return self.design.insts[self.design.driver[net][0]][0].startswith(("SDF", "DFF"))

    def spare(self, kind, point):
        free = [inst for inst, (master, _) in self.design.insts.items()
                if inst.startswith("spare_c") and master.startswith(kind + "_") and inst not in self.used
                and "_tielo_" not in inst]
        if not free:
            sys.exit(f"plan: no free spare {kind}")
        inst = min(free, key=lambda name: (any(net in self.high for net in self.design.insts[name][1].values()),
                                           distance(self.design.place[name], point)))
        self.used.add(inst)
        return inst

    def low(self, candidates, polarity, point, label, depth=0):
        """A net of the polarity wired on M4 and below: a tap, an inverted tap, or the signal rebuilt
        from its driver's inputs on a spare; else the nearest tap above M4."""
        other = "-" if polarity == "+" else "+"
        net = self.nearest_net(candidates, polarity, point)
        flipped = self.nearest_net(candidates, other, point)
        usable = [(self.reach(candidate, point), candidate, sign) for candidate, sign in ((net, polarity), (flipped, other))
                  if candidate and candidate not in self.high]
        # the tap's own polarity within reach comes first, then the nearer of the two
        usable.sort(key=lambda item: (not (item[2] == polarity and item[0] <= REACH), item[0]))
        # a tap farther than the reach of one spare's stage is rebuilt nearby from its driver's inputs
        if usable and (usable[0][0] <= REACH or depth >= 3):
            _, candidate, sign = usable[0]
            if sign == polarity:
                return candidate
            # the inverter stands by the tap's driver and drives the wire itself, so that the tap's
            # own load grows by one pin only
            made = self.new_net(f"eco1_{label}_{'n' if polarity == '-' else 'p'}")
            self.gate("INVx1", f"{label}, inverted", [("A", candidate)], made,
                      self.design.place[self.design.driver[candidate][0]])
            return made
        rebuilt = self.rebuild(candidates, polarity, point, label, depth) if depth < 3 else None
        if rebuilt:
            return rebuilt
        if usable:
            _, candidate, sign = usable[0]
            if sign == polarity:
                return candidate
            return self.low_fallback(candidate, polarity, point, label)
        return net or self.low_fallback(flipped, polarity, point, label)

    def reach(self, net, point):
        return distance(self.design.place[self.design.driver[net][0]], point)

    def low_fallback(self, flipped, polarity, point, label):
        made = self.new_net(f"eco1_{label}_{'n' if polarity == '-' else 'p'}")
        self.gate("INVx1", f"{label}, inverted", [("A", flipped)], made, point)
        return made

    def rebuild(self, candidates, polarity, point, label, depth):
        twins = {"AND2": ("AND2x2", "NAND2x1"), "NAND2": ("NAND2x1", "AND2x2"),
                 "OR2": ("OR2x2", "NOR2x1"), "NOR2": ("NOR2x1", "OR2x2"),
                 "AND3": ("AND3x1", "NAND3x1"), "NAND3": ("NAND3x1", "AND3x1")}
        for net, sign in candidates:
            if net not in self.design.driver:
                continue
            inst, _ = self.design.driver[net]
            master, pins = self.design.insts[inst]
            kind = re.match(r"[A-Z]+\d*", master).group(0)
            if kind not in twins:
                continue
            inputs = []
            for pin in ("A", "B", "C") if kind.endswith("3") else ("A", "B"):
                source = self.low(self.family(pins[pin]), "+", point, f"{label}_{pin.lower()}", depth + 1)
                if source in self.high:
                    break
                inputs.append((pin, source))
            else:
                same, inverse = twins[kind]
                cell = same if sign == polarity else inverse
                made = self.new_net(f"eco1_{label}_{'n' if polarity == '-' else 'p'}")
                self.gate(cell, f"{label}, rebuilt from {inst}'s inputs", inputs, made, point)
                return made
        return None

    # edits
    def new_net(self, name):
        base, index = name, 1
        while name in self.new_nets:
            index += 1
            name = f"{base}_{index}"
        self.new_nets.append(name)
        return name

    def connect(self, inst, pin, net):
        self.connections.append((inst, pin, net))

    def gate(self, kind, function, inputs, output, point=None):
        """A spare of `kind` at the middle of its nets, inputs in pin order, driving `output`."""
        inst = self.spare(kind, point or self.centre([net for _, net in inputs]))
        for pin, net in inputs:
            self.connect(inst, pin, net)
        self.connect(inst, "Y", output)
        self.table.append((inst, self.design.insts[inst][0], function,
                           ", ".join(f"{pin}={net}" for pin, net in inputs) + f", Y={output}"))
        return inst


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--free", nargs="+", required=True, help="metal layers that the change may draw on")
    args = parser.parse_args()

    plan = Plan(args.design, args.platform, args.free)
    plan.simulate()
    design = plan.design

    def value(name):
        return plan.value(name)

    def words(fn):
        return [fn(k) & MASK for k in range(plan.patterns)]

    rst_q = value("u_register_file.rst_q")
    reset_q = value("u_axi_frontend.reset_q")
    rst_n = plan.values["rst_n"]
    running = words(lambda k: rst_q[k] & reset_q[k] & rst_n[k])

    def decode(bus, pattern):
        bits = [value(f"u_axi_frontend.{bus}[{bit}]") for bit in range(12)]
        return words(lambda k: _and([bits[b][k] if (pattern >> b) & 1 else ~bits[b][k] & MASK for b in range(12)]))

    write_perform = words(lambda k: (value("u_axi_frontend.write_request_q")[k]
                                          ^ value("u_register_file.write_acknowledge_q")[k]) & running[k])
    read_perform = words(lambda k: (value("u_axi_frontend.read_request_q")[k]
                                         ^ value("u_register_file.read_acknowledge_q")[k]) & running[k])
    strobe = value("u_axi_frontend.write_strobe_q[0]")
    write_ctrl = decode("write_address_q", 0x000)
    ctrl_written = words(lambda k: write_perform[k] & write_ctrl[k] & strobe[k])
    read_ctrl = decode("read_address_q", 0x000)
    read_config = decode("read_address_q", 0x008)
    write_data = value("u_axi_frontend.write_data_q[3]")

    taps = {}
    for name, target in (("ctrl_written", ctrl_written), ("write_data3", write_data), ("rst_q", rst_q),
                         ("read_perform", read_perform), ("read_ctrl", read_ctrl), ("read_config", read_config)):
        taps[name] = plan.equal(target)
        if not taps[name]:
            sys.exit(f"plan: no net computes {name}")

    # the freeze register: the spare scan flip-flop nearest the control registers
    # that shares its clock leaf with a flip-flop of a chain, so that the chain passes through it
    # without a hold miss between two leaves; it joins the shortest chain, before that flip-flop,
    # so that the chains stay within one flip-flop of each other
    sources = [plan.register(name) for name in ("u_register_file.enable_q", "u_register_file.rst_q",
                                                 "u_axi_frontend.write_data_q[3]")]
    anchor = (sum(design.place[name][0] for name in sources) / len(sources),
              sum(design.place[name][1] for name in sources) / len(sources))
    chained = {}
    for inst, (master, pins) in design.insts.items():
        if not master.startswith("SDF") or inst.startswith("spare_") or "CLK" not in pins:
            continue
        source = pins.get("SI")
        if source in design.driver:
            driver, pin = design.driver[source]
            if pin == "QN" and design.insts[driver][0].startswith("SDF") and not driver.startswith("spare_") \
                    and design.insts[driver][1].get("CLK") == pins["CLK"]:
                chained.setdefault(pins["CLK"], []).append(inst)

    def chain_head(inst):
        seen = 0
        while seen < 100000:
            pins = design.insts[inst][1]
            source = pins.get("SI") or pins.get("D") or pins.get("A")
            if source not in design.driver:
                return source
            inst = design.driver[source][0]
            seen += 1
        sys.exit("plan: a scan chain does not end")

    lengths = {}
    heads = {}
    for inst, (master, pins) in design.insts.items():
        if master.startswith("SDF") and not inst.startswith("spare_") and "SI" in pins:
            heads[inst] = chain_head(inst)
            lengths[heads[inst]] = lengths.get(heads[inst], 0) + 1
    shortest = min(lengths.values())
    spares = [inst for inst, (master, pins) in design.insts.items()
              if inst.startswith("spare_c") and master.startswith("SDFHx1_") and distance(design.place[inst], anchor) <= REACH]
    # a flip-flop of the shortest chain on the spare's own leaf, else one of that chain beside the
    # spare on a gated leaf of the same clock, whose earlier clock two buffers on the new scan path
    # into the spare cover
    pairs = [(distance(design.place[spare], anchor), spare, chain_flop, 0)
             for spare in spares for chain_flop in chained.get(design.insts[spare][1].get("CLK"), [])
             if lengths[heads[chain_flop]] == shortest]
    if not pairs:
        pairs = [(distance(design.place[spare], anchor) + distance(design.place[chain_flop], design.place[spare]),
                  spare, chain_flop, 2)
                 for spare in spares for chain_flop, head in heads.items()
                 if head is not None and lengths[head] == shortest
                 and distance(design.place[chain_flop], design.place[spare]) <= 10.0]
    if not pairs:
        sys.exit("plan: no spare flip-flop lies beside the shortest chain")
    _, freeze, best, hold_buffers = min(pairs)
    plan.used.add(freeze)
    here = design.place[freeze]
    # the register drives its chain's next scan input and one buffer beside it, which drives the
    # clusters that use FREEZE; the register's own output is too weak for those wires
    scan_out = plan.new_net("eco1_freeze_q")
    plan.connect(freeze, "QN", scan_out)
    freeze_n = plan.new_net("eco1_freeze_n")
    plan.gate("BUFx2", "FREEZE, inverted, to the clusters", [("A", scan_out)], freeze_n, design.place[freeze])

    def tap(name, polarity, point=here):
        return plan.low(taps[name], polarity, point, name)

    freeze_p = plan.new_net("eco1_freeze")
    freeze_inverter = plan.gate("INVx1", "FREEZE", [("A", freeze_n)], freeze_p, here)

    # next state: 0 in reset, write_data[3] on a CTRL write of byte 0, else held
    written = tap("ctrl_written", "+")
    held = tap("ctrl_written", "-")
    chosen = plan.new_net("eco1_freeze_next_chosen")
    plan.gate("AO22x1", "written ? write_data[3] : FREEZE",
              [("A1", written), ("A2", tap("write_data3", "+")), ("B1", held), ("B2", freeze_p)], chosen)
    following = plan.new_net("eco1_freeze_next")
    reset = plan.nearest_net(taps["rst_q"], "+", here)
    if reset:
        plan.gate("AND2x2", "FREEZE cleared in reset", [("A", reset), ("B", chosen)], following)
    else:
        inverted = plan.new_net("eco1_freeze_next_chosen_n")
        plan.gate("INVx1", "inverse of the chosen value", [("A", chosen)], inverted)
        plan.gate("NOR2x1", "FREEZE cleared in reset",
                  [("A", plan.nearest_net(taps["rst_q"], "-", here)), ("B", inverted)], following)
    plan.connect(freeze, "D", following)

    # each counter's clock gate: enable = forced | (event & ~FREEZE) = ~(forced' & (idle | FREEZE))
    # where the gate's enable is the inverse of idle' = forced' & no event
    counters = []
    for k in range(COUNTERS):
        icg = escaped(f"u_register_file.g_counter[{k}].u_counter.u_clock_gate.u_icg")
        enable = design.insts[icg][1]["ENA"]
        inverter, _ = design.driver[enable]
        if not design.insts[inverter][0].startswith("INV"):
            sys.exit(f"plan: counter {k}'s gate enable is not driven by an inverter")
        idle = design.insts[inverter][1]["A"]
        increments = [value(f"u_register_file.g_counter[{k}].u_counter.increment_q[{bit}]") for bit in range(3)]
        event = words(lambda j: increments[0][j] | increments[1][j] | increments[2][j])
        and_gate, _ = design.driver[idle]
        forced = []
        for pin, net in design.insts[and_gate][1].items():
            if pin == "Y" or net not in plan.values:
                continue
            term = plan.values[net]
            if words(lambda j: ~term[j] | event[j]) == plan.values[enable]:
                forced = plan.family(net)
        if not forced:
            sys.exit(f"plan: counter {k}'s forced-update term not found")
        others = [(pin, net) for pin, net in design.insts[and_gate][1].items()
                  if pin != "Y" and net in plan.values and plan.family(net) != forced]
        counters.append((k, icg, enable, idle, forced, and_gate, others, event))

    # FREEZE is inverted again in each cluster that holds counter gates, to keep its wires short
    local = {freeze_inverter.split("_")[1]: freeze_p}

    # the inverted FREEZE reaches each other cluster on a wire of its own, from a buffer beside the
    # register
    feeds = {freeze.split("_")[1]: freeze_n}

    def feed(cluster, point):
        if cluster not in feeds:
            feeds[cluster] = plan.new_net(f"eco1_freeze_n_{cluster}")
            beside = plan.spare("BUFx2", design.place[freeze])
            plan.used.discard(beside)
            if distance(design.place[beside], design.place[freeze]) <= 10.0:
                plan.gate("BUFx2", f"FREEZE, inverted, to cluster {cluster}", [("A", scan_out)], feeds[cluster],
                          design.place[freeze])
            else:
                # no buffer left beside the register: the cluster's own repeats the first buffer's net
                plan.gate("BUFx2", f"FREEZE, inverted, repeated in cluster {cluster}", [("A", freeze_n)],
                          feeds[cluster], point)
        return feeds[cluster]

    # where the gate's idle term is one AND of the no-forced-update term and the three inverted event
    # bits, the three bits are replaced by (no event | FREEZE), which leaves the forced terms' paths
    # from the reset and the writes as they are; else enable = ~(idle | (no forced update & FREEZE))
    for k, icg, enable, idle, forced, and_gate, others, event in counters:
        point = design.place[icg]
        if design.insts[and_gate][0].startswith("AND4") and len(others) == 3 \
                and not any(net in plan.high for _, net in others):
            bits = [plan.values[net] for _, net in others]
            if words(lambda j: bits[0][j] & bits[1][j] & bits[2][j]) == words(lambda j: ~event[j]):
                here_and = design.place[and_gate]
                chosen_gate = plan.spare("AO31x2", here_and)
                plan.used.discard(chosen_gate)
                cluster = chosen_gate.split("_")[1]
                if cluster not in local:
                    local[cluster] = plan.new_net(f"eco1_freeze_{cluster}")
                    inverter = plan.spare("INVx1", design.place[chosen_gate])
                    plan.used.discard(inverter)
                    plan.gate("INVx1", "FREEZE", [("A", feed(cluster, design.place[inverter]))], local[cluster],
                              design.place[inverter])
                idle_or_frozen = plan.new_net(f"eco1_no_event_or_freeze_{k}")
                bits = [plan.low(plan.family(net), "+", here_and, f"no_event_{k}_{pin.lower()}") for pin, net in others]
                plan.gate("AO31x2", f"counter {k}: no event, or FREEZE",
                          [("A1", bits[0]), ("A2", bits[1]), ("A3", bits[2]), ("B", local[cluster])],
                          idle_or_frozen, here_and)
                for pin, _ in others:
                    plan.connect(and_gate, pin, idle_or_frozen)
                continue
        # the gate stands by the idle term's AND and takes its own input where that is free to tap
        gated = plan.new_net(f"eco1_count_enable_{k}")
        point = design.place[and_gate]
        own = [net for pin, net in design.insts[and_gate][1].items() if pin != "Y" and plan.family(net) == forced]
        inverse = own[0] if own and own[0] not in plan.high else plan.low(forced, "+", point, f"no_forced_update_{k}")
        chosen_gate = plan.spare("AOI21x1", point)
        plan.used.discard(chosen_gate)
        cluster = chosen_gate.split("_")[1]
        if cluster not in local:
            local[cluster] = plan.new_net(f"eco1_freeze_{cluster}")
            inverter = plan.spare("INVx1", design.place[chosen_gate])
            plan.used.discard(inverter)
            plan.gate("INVx1", "FREEZE", [("A", feed(cluster, design.place[inverter]))], local[cluster],
                      design.place[inverter])
        plan.gate("AOI21x1", f"counter {k} gate enable, events held off by FREEZE",
                  [("A1", inverse), ("A2", local[cluster]), ("B", idle)], gated, point)
        plan.connect(icg, "ENA", gated)

    # read-back: CTRL bit 3 and CONFIG bits 23 to 20 (1) on the read data registers' next state
    for bit, term in ((3, "freeze"), (20, "config")):
        register = plan.register(f"u_register_file.read_data_q[{bit}]")
        data = design.insts[register][1]["D"]
        point = design.place[register]
        if term == "freeze":
            selected = plan.new_net("eco1_read_freeze")
            control = plan.nearest_net(taps["read_ctrl"], "-", point)
            if control is None or control in plan.high:
                control = plan.low(taps["read_ctrl"], "+", point, "read_ctrl")
                plan.gate("AND2x2", "CTRL read and FREEZE", [("A", control), ("B", freeze_p)], selected, point)
            else:
                nor = plan.spare("NOR2x1", point)
                plan.used.discard(nor)
                plan.gate("NOR2x1", "CTRL read and FREEZE",
                          [("A", control), ("B", feed(nor.split("_")[1], design.place[nor]))], selected, point)
        else:
            selected = tap("read_config", "+", point)
        merged = plan.new_net(f"eco1_read_data_{bit}")
        plan.gate("AO21x1", f"read data bit {bit} with the new field",
                  [("A1", tap("read_perform", "+", point)), ("A2", selected), ("B", data)], merged, point)
        plan.connect(register, "D", merged)

    print(f"note eco1: chain from {heads[best]} takes the freeze register, {lengths[heads[best]]} flip-flops before")
    chain_in = design.insts[best][1]["SI"]
    for index in range(hold_buffers):
        delayed = plan.new_net(f"eco1_freeze_scan_{index}")
        plan.gate("BUFx2", "scan path delay from the earlier clock of a gated leaf", [("A", chain_in)], delayed,
                  design.place[freeze])
        chain_in = delayed
    plan.connect(freeze, "SI", chain_in)
    # the chain's next flip-flop takes the register's output after the buffer beside it, the same
    # value one buffer later: on one leaf, with the two side by side, the bare wire from the
    # register missed hold at FF by 3 ps
    plan.connect(best, "SI", freeze_n)

    # the spare takes the name that synthesis gives the patched RTL's register, so that the
    # equivalence checks pair them
    names = re.findall(r"\\?(u_register_file\.freeze_q\S*)\s", open(args.synth).read())
    if len(set(names)) != 1:
        sys.exit(f"plan: the patched netlist names the freeze register {len(set(names))} times")
    plan.renames.append((freeze, escaped(names[0])))
    plan.table.append((freeze, design.insts[freeze][0], "FREEZE register, on the scan chain before " + best,
                       f"D=eco1_freeze_next, SI={design.insts[best][1]['SI']}, QN={scan_out}"))

    touched = sorted({net for _, _, net in plan.connections if net in plan.high}
                     | ({design.insts[inst][1].get(pin) for inst, pin, _ in plan.connections} & plan.high))
    print(f"figure eco1 taps_on_held_layers {len(touched)}")
    for net in touched:
        print(f"note eco1: {net} is wired on a held layer ({' '.join(design.routed[net])})")

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco/plan_eco1.py from the frozen final top's DEF\n")
        for net in plan.new_nets:
            out.write(f"eco_net {{{net}}}\n")
        for inst, pin, net in plan.connections:
            out.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        for inst, name in plan.renames:
            out.write(f"eco_rename {{{inst}}} {{{name}}}\n")
    with open(args.table, "w") as out:
        for row in plan.table:
            out.write("\t".join(row) + "\n")
    print(f"figure eco1 spares_used {len(plan.used)}")
    print(f"figure eco1 connections {len(plan.connections)}")
    print(f"figure eco1 new_nets {len(plan.new_nets)}")


def _and(words):
    result = MASK
    for word in words:
        result &= word
    return result


if __name__ == "__main__":
    main()
