#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "scripts"))
import pin_check

TOP = "naartjie_tl1"
PARTITIONS = ["tl1_bank", "tl1_hub"]
LEVELS = PARTITIONS + [TOP]
CORNERS = ["SS", "TT", "FF"]
VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SUPPLY_VOLTS = 0.7
BUMPS_PER_RAIL = 35

# the metal revision is a change of the top alone, on the final partitions
TOP_ONLY = {"eco1": "final"}

PORT_GROUPS = [
    ("au_*", lambda name: name.startswith("au_")),
    ("flt_*", lambda name: name.startswith("flt_")),
    ("test_mode, scan_en, scan_in, scan_out", lambda name: re.match(r"(test_mode|scan_en|scan_in|scan_out)\b", name)),
    ("l2_*", lambda name: name.startswith("l2_")),
    ("clk, rst_n", lambda name: name in ("clk", "rst_n")),
    ("aclk, aresetn", lambda name: name in ("aclk", "aresetn")),
    ("axi_*", lambda name: name.startswith("axi_")),
    ("VDD, VSS", lambda name: name in ("VDD", "VSS")),
]

SLACK_ITEM = re.compile(r"^(-?[\d.e+-]+) ns \(at least 0\), (\S+) to (\S+)$")
SKEW_ITEM = re.compile(r"^([\d.e+-]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over$")
SLEW_ITEM = re.compile(r"^([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over$")
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(")
PARTITION_POWER = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")
TRUNK = re.compile(r"^figure clock_trunk (SS|FF) (\S+) members (\d+) chain (\d+) min_ps (\S+) mean_ps (\S+) max_ps (\S+)$")
CHAIN = re.compile(r"^chain (\d+): (\d+) flip-flops, (not inverted|inverted)$")
SHIFTED = re.compile(r"^scan_shift: chain (\d+), (\d+) flip-flops, (not inverted|inverted), (\d+) bits compared, (\d+) wrong$")
HANDOFF_SLACK = re.compile(r"^handoff: setup_ps (\S+) hold_ps (\S+)$", re.M)


class Collection:
    def __init__(self, build, revisions, splits):
        self.build = Path(build)
        self.revisions = revisions
        self.splits = splits
        self.missing = []
        self.cache = {}

    def lost(self, what):
        self.missing.append(what)
        return None

    def file(self, path, what):
        path = self.build / path
        if not path.is_file():
            return self.lost(f"{what}: {path} is missing")
        return path

    def text(self, path, what):
        found = self.file(path, what)
        return found.read_text(errors="replace") if found else None

    def levels(self, revision):
        return [TOP] if revision in TOP_ONLY else LEVELS

    def parts(self, revision):
        return TOP_ONLY.get(revision, revision)

    def report(self, name):
        if name not in self.cache:
            text = self.text(f"signoff/{name}/report.json", f"sign-off report of {name}")
            try:
                self.cache[name] = json.loads(text) if text else None
            except json.JSONDecodeError as error:
                self.cache[name] = self.lost(f"sign-off report of {name}: not JSON ({error})")
        return self.cache[name]

    def figure(self, name, key, scale=1.0):
        report = self.report(name)
        if report is None:
            return None
        value = report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            return self.lost(f"sign-off report of {name}: no figure {key}")
        return value * scale

    def item(self, name, check, key, pattern):
        report = self.report(name)
        if report is None:
            return None
        for entry in report.get("checks", {}).get(check, {}).get("items", []):
            if entry.get("name") == key:
                match = pattern.match(entry.get("text", ""))
                if not match:
                    return self.lost(f"sign-off report of {name}: {check} item {key} unparsed: {entry.get('text')}")
                return match
        return self.lost(f"sign-off report of {name}: no {check} item {key}")

    def notes(self, name, check):
        report = self.report(name)
        return report.get("checks", {}).get(check, {}).get("notes", []) if report else []

    def sinks(self, name, mode, corner):
        key = ("sinks", name, mode, corner)
        if key not in self.cache:
            path = self.file(f"signoff/{name}/timing/{mode}/{corner}/sta.tsv", f"sign-off timing of {name}, {mode} {corner}")
            found = {}
            if path:
                with open(path) as source:
                    for line in source:
                        if line.startswith("sink\t"):
                            fields = line.rstrip("\n").split("\t")
                            found.setdefault(fields[1], []).append(float(fields[3]) * 1000)
                if not found:
                    self.lost(f"sign-off timing of {name}, {mode} {corner}: no clock sinks in {path}")
            self.cache[key] = found
        return self.cache[key]

    def command(self, arguments, what):
        result = subprocess.run([sys.executable, *arguments], cwd=REPOSITORY, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        if not lines:
            return self.lost(f"{what}: no verdict ({result.stderr.strip()[-200:]})")
        return result.returncode, lines


def number(value, digits=1, sign=False):
    if value is None:
        return "missing"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def emit(title, header, rows):
    print(f"== {title}")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def runs(collection):
    rows = []
    for revision in collection.revisions:
        for level in collection.levels(revision):
            name = f"{level}-{revision}"
            log = collection.text(f"signoff/{name}.log", f"sign-off log of {name}")
            verdict = log.strip().splitlines()[-1] if log and log.strip() else None
            if log is not None and not (verdict or "").startswith("SIGNOFF "):
                collection.lost(f"sign-off log of {name}: no verdict line at its end")
            report = collection.report(name)
            rows.append(["sign-off", name, verdict or "missing", report.get("verdict", "missing") if report else "missing"])

        folder = "flat" if revision == "base" else f"flat-{revision}"
        summary = collection.text(f"{folder}/summary.txt", f"flat timing of {revision}")
        if summary is not None:
            if f"{TOP}-{revision}/layout/final.v" not in summary:
                collection.lost(f"flat timing of {revision}: {folder}/summary.txt does not read the {revision} top")
            last = summary.strip().splitlines()[-1]
            violators = re.findall(r"^(func|shift) (SS|FF) +(\d+) +(\d+) +(\d+) +\d+$", summary, re.M)
            over = sum(int(a) + int(b) + int(c) for _, _, a, b, c in violators)
            rows.append(["flat timing", revision, last, f"{over} pins over a slew, capacitance or fanout limit"])
        else:
            rows.append(["flat timing", revision, "missing", ""])

        shift = collection.text(f"checks/scan_shift/{TOP}-{revision}-routed/shift.log", f"scan shift of {revision}")
        verdict = re.search(r"^scan_shift: (PASS|FAIL).*$", shift or "", re.M)
        if shift is not None and not verdict:
            collection.lost(f"scan shift of {revision}: no verdict line")
        rows.append(["scan shift", revision, verdict.group(0) if verdict else "missing", ""])

        fourstate = collection.text(f"checks/fourstate/{revision}.log", f"four-state run of {revision}")
        verdict = re.search(r"^fourstate: (PASS|FAIL)$", fourstate or "", re.M)
        unknown = re.search(r"^fourstate: .*, (\d+) unknown outputs$", fourstate or "", re.M)
        if fourstate is not None and not (verdict and unknown):
            collection.lost(f"four-state run of {revision}: no verdict or count of unknown outputs")
        rows.append(["four-state", revision, verdict.group(0) if verdict else "missing",
                     f"{unknown.group(1)} unknown outputs" if unknown else ""])

        for level in collection.levels(revision):
            name = f"{level}-{revision}"
            if revision in TOP_ONLY:
                arguments = ["--revision", TOP_ONLY[revision], "--def"]
                layout = collection.file(f"{name}/layout/final.def", f"routed layout of {name}")
            else:
                arguments = ["--revision", revision, "--def"]
                layout = collection.file(f"{name}/layout/detail_place.def", f"placed layout of {name}")
            if layout:
                result = collection.command(["scripts/check_floorplan.py", "--level", level, *arguments, str(layout)],
                                            f"floorplan check of {name}")
                if result:
                    rows.append(["floorplan check, rerun", name, result[1][-1], ""])
            for stage, path in (("routed", f"{name}/layout/final.v"), ("synthesized", f"{name}/synth/synth.v")):
                netlist = collection.file(path, f"{stage} netlist of {name}")
                if netlist:
                    result = collection.command(["scripts/slvt_share.py", str(netlist)], f"SLVT share of {name}")
                    if result:
                        share = re.search(r"([\d.]+)% \(limit", result[1][0])
                        rows.append([f"SLVT share, {stage}, rerun", name, result[1][0].split()[0],
                                     f"{share.group(1)}%" if share else result[1][0]])
    emit("runs: verdicts of the run's parts", ["part", "level or revision", "verdict", "figure"], rows)

    rows = []
    cases = [
        ("four-state", "checks/cases/fourstate/run.log", r"fourstate: axi_bvalid is"),
        ("scan shift", "checks/cases/scan_shift/shift.log", r"^scan_shift: chain 1, .* [1-9]\d* wrong"),
        ("pin check", "checks/cases/pin_check.log", r"^FAIL pin_check"),
        ("hand-off constraints", "handoff/check/cases/check.log", r"^FAIL check_handoff_sdc: 1 of 1 cases"),
        ("flat timing, no u_bank3", "flat/cases/no_bank3/summary.txt", r"^FAIL: partition instance u_bank3"),
        ("flat timing, short period", "flat/cases/short_period/summary.txt", r"^FAIL func SS: setup slack negative"),
        ("flat timing, no net", "flat/cases/no_net/summary.txt", r"^FAIL func SS: 1 driver without parasitics"),
        ("flat timing, loaded net", "flat/cases/loaded_net/summary.txt", r"^FAIL func SS: slew"),
        ("floorplan", "tl1_bank-base/layout/check-floorplan-fails.log", r"^FAIL check_floorplan"),
        ("layer comparison", "eco/cases/compare/compare.log", r"^FAIL compare_layers: frozen layer"),
    ]
    for what, path, pattern in cases:
        text = collection.text(path, f"failing case of the {what} check")
        if text is None:
            rows.append([what, "missing"])
        elif re.search(pattern, text, re.M):
            rows.append([what, "failed on its bad input"])
        else:
            rows.append([what, collection.lost(f"failing case of the {what} check: {path} does not show the failure") or "not failed"])
    emit("failing cases: outputs that make signoff keeps", ["check", "outcome"], rows)


def trunk(collection):
    branches = {}
    chains = {}
    for revision in collection.revisions:
        if revision in TOP_ONLY:
            continue
        log = collection.text(f"{TOP}-{revision}/layout/eco.log", f"layout log of {TOP}-{revision}")
        if log is None:
            continue
        blocks = []
        previous = False
        depth = None
        for line in log.splitlines():
            match = TRUNK.match(line)
            if match:
                if not previous:
                    blocks.append({})
                blocks[-1][(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)), float(match.group(6)))
            elif line.startswith("figure clock_trunk depth_cells "):
                depth = int(line.split()[-1])
            previous = bool(match)
        aclk = re.findall(r"^figure clock_chain aclk (SS|FF) insertion_mean_ps (\S+) clk \S+$", log, re.M)
        buffers = re.findall(r"^figure clock_chain aclk buffers (\d+)$", log, re.M)
        if not blocks or depth is None or not aclk or not buffers:
            collection.lost(f"layout log of {TOP}-{revision}: no clock trunk, depth or aclk chain figures")
            continue
        branches[revision] = blocks[-1]
        last = dict(aclk[-2:])
        chains[revision] = (int(buffers[-1]), float(last.get("SS", "nan")), float(last.get("FF", "nan")), depth)

    names = sorted({name for found in branches.values() for _, name in found},
                   key=lambda name: (name.startswith("u_"), name))
    rows = []
    for name in names:
        row = [name]
        for revision in collection.revisions:
            found = branches.get(revision)
            if found is None:
                row.append("-" if revision in TOP_ONLY else "missing")
            elif ("SS", name) in found and ("FF", name) in found:
                members, chain, mean_ss = found[("SS", name)]
                row.append(f"{members} / {chain} / {mean_ss:.1f} / {found[('FF', name)][2]:.1f}")
            else:
                row.append("none")
        rows.append(row)
    row = ["aclk chain"]
    for revision in collection.revisions:
        if revision in chains:
            sinks = collection.sinks(f"{TOP}-{revision}", "func", "SS").get("aclk", [])
            row.append(f"{len(sinks)} / {chains[revision][0]} / {chains[revision][1]:.1f} / {chains[revision][2]:.1f}")
        else:
            row.append("-" if revision in TOP_ONLY else "missing")
    rows.append(row)
    for corner, position in (("SS", 2), ("FF", 2)):
        row = [f"clk branches at {corner}, lowest to highest mean"]
        for revision in collection.revisions:
            found = branches.get(revision)
            means = [value[position] for (at, _), value in (found or {}).items() if at == corner]
            row.append(f"{min(means):.1f} to {max(means):.1f}, {max(means) - min(means):.1f} apart" if means else "-")
        rows.append(row)
    rows.append(["deepest register, cells"] + [str(chains[revision][3]) if revision in chains else "-" for revision in collection.revisions])
    emit("trunk: the ECO stage's last measurement of the top's branches, flow's extraction; "
         "members (aclk: sign-off's aclk sinks) / chain buffers / mean arrival SS / FF (ps)",
         ["branch", *collection.revisions], rows)


def arrival(collection):
    rows = []
    for clock, mode in (("clk", "func"), ("aclk", "func"), ("clk", "shift")):
        row = [f"{clock}, {mode}"]
        for revision in collection.revisions:
            values = [collection.figure(f"{TOP}-{revision}", f"clock_arrival_{clock}_{mode}_{corner}_ns", 1000) for corner in CORNERS]
            row.append(" / ".join(number(value) for value in values))
        rows.append(row)
    row = ["aclk mean less clk mean, functional, SS / FF"]
    for revision in collection.revisions:
        values = []
        for corner in ("SS", "FF"):
            clk = collection.figure(f"{TOP}-{revision}", f"clock_arrival_clk_func_{corner}_ns", 1000)
            aclk = collection.figure(f"{TOP}-{revision}", f"clock_arrival_aclk_func_{corner}_ns", 1000)
            values.append(aclk - clk if None not in (clk, aclk) else None)
        row.append(" / ".join(number(value, sign=True) for value in values))
    rows.append(row)
    emit("arrival: sign-off's mean clock arrival at the top's registers, SS / TT / FF (ps)",
         ["clock and mode", *collection.revisions], rows)

    rows = []
    for clock in ("clk", "aclk"):
        row = [f"{clock} sinks at SS, count and range"]
        for revision in collection.revisions:
            found = collection.sinks(f"{TOP}-{revision}", "func", "SS").get(clock)
            row.append(f"{len(found)}, {min(found):.1f} to {max(found):.1f}" if found else collection.lost(
                f"sign-off timing of {TOP}-{revision}: no {clock} sinks") or "missing")
        rows.append(row)
    row = ["clk sinks in shift mode at SS"]
    for revision in collection.revisions:
        found = collection.sinks(f"{TOP}-{revision}", "shift", "SS").get("clk")
        row.append(f"{len(found)}, {min(found):.1f} to {max(found):.1f}" if found else "missing")
    rows.append(row)
    row = ["clock pin slew at TT, worst and limit"]
    for revision in collection.revisions:
        match = collection.item(f"{TOP}-{revision}", "clocks", "slew/func/TT", SLEW_ITEM)
        row.append(f"{float(match.group(1)):.1f} of {match.group(2)}" if match else "missing")
    rows.append(row)
    for clock, mode in (("clk", "func"), ("aclk", "func"), ("clk", "shift")):
        row = [f"port skew {clock}, {mode}, SS: skew / bound / port registers"]
        for revision in collection.revisions:
            match = collection.item(f"{TOP}-{revision}", "clocks", f"port_skew/{mode}/SS/{clock}", SKEW_ITEM)
            row.append(f"{float(match.group(1)) * 1000:.1f} / {float(match.group(2)) * 1000:.1f} / {match.group(7)}" if match else "missing")
        rows.append(row)
    emit("arrival detail: sign-off's clock sinks, clock slew and port skew (ps)", ["figure", *collection.revisions], rows)


def view(collection):
    rows = []
    latencies = {}
    for revision in collection.revisions:
        found = []
        for corner in CORNERS:
            text = collection.text(f"handoff/work/{TOP}-{revision}/{TOP}_{VIEWS[corner]}.latency",
                                   f"hand-off view latency of {TOP}-{revision} at {corner}")
            fields = (text or "").split()
            if text is not None and (len(fields) != 3 or fields[0] != TOP):
                collection.lost(f"hand-off view latency of {TOP}-{revision} at {corner}: unparsed")
                fields = []
            found.append((float(fields[1]), int(fields[2])) if len(fields) == 3 else None)
        latencies[revision] = found
    row = ["view script, port registers"]
    row += [str(found[0][1]) if found[0] else "missing" for found in latencies.values()]
    rows.append(row)
    for position, corner in enumerate(CORNERS):
        rows.append([f"view script, ideal edge at the pin, {corner}"]
                    + [number(found[position][0]) if found[position] else "missing" for found in latencies.values()])
    row = ["sign-off, clk functional, SS"]
    later = ["sign-off later than the view at SS"]
    for revision in collection.revisions:
        signoff = collection.figure(f"{TOP}-{revision}", "clock_arrival_clk_func_SS_ns", 1000)
        row.append(number(signoff))
        view_ss = latencies[revision][0]
        later.append(number(signoff - view_ss[0]) if signoff is not None and view_ss else "missing")
    rows += [row, later]
    row = ["sign-off port registers, clk functional"]
    for revision in collection.revisions:
        match = collection.item(f"{TOP}-{revision}", "clocks", "port_skew/func/SS/clk", SKEW_ITEM)
        row.append(match.group(7) if match else "missing")
    rows.append(row)
    emit("view: the hand-off view's mean clk arrival at the top's port registers against sign-off's (ps); "
         "the steps between them come from no output of the build",
         ["figure", *collection.revisions], rows)


def flat(collection):
    rows = {}
    order = []
    for revision in collection.revisions:
        folder = "flat" if revision == "base" else f"flat-{revision}"
        text = collection.text(f"{folder}/summary.txt", f"flat timing of {revision}")
        figures = {}
        if text:
            for mode, corner, clock, setup, hold in re.findall(
                    r"^(func|shift) (SS|FF) +(clk|aclk) +(-?[\d.]+) +-?[\d.]+ +(-?[\d.]+) +-?[\d.]+ +\S+$", text, re.M):
                figures[f"setup {mode} {corner} {clock}"] = setup
                figures[f"hold {mode} {corner} {clock}"] = hold
            for mode, corner, clock, registers, mean, skew in re.findall(
                    r"^(func|shift) (SS|FF) +(clk|aclk) +(\d+) +([\d.]+) +[\d./]+ +([\d.]+) +[\d.]+ +[\d.]+$", text, re.M):
                figures[f"mean at every register {mode} {corner} {clock}"] = mean
                figures[f"port skew {mode} {corner} {clock}"] = skew
            for mode, corner, instance, pin in re.findall(
                    r"^(func|shift) (SS|FF) +clk +(u_\w+) +([\d.]+) +[\d.]+ +[\d.]+ +[\d.]+$", text, re.M):
                figures[f"pin arrival {mode} {corner} {instance}"] = pin
            if not figures:
                collection.lost(f"flat timing of {revision}: {folder}/summary.txt unparsed")
            for corner in ("SS", "FF"):
                banks = [float(value) for key, value in figures.items() if key.startswith(f"pin arrival func {corner} u_bank")]
                if banks:
                    figures[f"pin arrival func {corner} banks"] = f"{min(banks):.1f} to {max(banks):.1f}"
        for key in figures:
            if key not in order:
                order.append(key)
        rows[revision] = figures
    wanted = [key for key in order if not re.match(r"pin arrival (func|shift) (SS|FF) u_bank|pin arrival shift", key)]
    table = [[key] + [rows[revision].get(key, "missing") for revision in collection.revisions] for key in wanted]
    emit("flat: the project's flat timing of every level's routed netlist and parasitics, flow's extraction (ps)",
         ["figure", *collection.revisions], table)


def budgets(collection):
    groups = [("rst_n", "banks"), ("rst_n", "hub"), ("scan_in", "banks"), ("scan_in", "hub"),
              ("au_valid", "hub"), ("au_quad", "hub"), ("flt_ready", "hub")]
    rows = {group: [] for group in groups}
    worst = []
    for revision in collection.revisions:
        folder = "flat" if revision == "base" else f"flat-{revision}"
        text = collection.text(f"{folder}/summary.txt", f"flat timing of {revision}")
        found = {}
        for mode, corner, port, instance, offset, slack in re.findall(
                r"^(func|shift) (SS|FF) +(\w+) +(u_\w+) +(-?[\d.]+) +(-?[\d.]+)$", text or "", re.M):
            if corner != "FF":
                continue
            side = "hub" if instance == "u_hub" else "banks"
            key = (port, side, mode)
            found[key] = max(found.get(key, float("-inf")), float(offset))
            worst.append((float(offset), float(slack), revision, mode, port, instance))
        if text is not None and not found:
            collection.lost(f"flat timing of {revision}: no offsets of inputs from the top's ports in {folder}/summary.txt")
        for group in groups:
            cells = [found.get((*group, mode)) for mode in ("func", "shift")]
            rows[group].append(" / ".join(number(value) for value in cells))
    table = [[f"{port}, {side}", *rows[(port, side)]] for port, side in groups]
    emit("budgets: offset of the top's launch before the partition's reference register at FF, functional / shift, "
         "largest over the partition's copies (ps)", ["port and partition", *collection.revisions], table)
    if worst:
        offset, slack, revision, mode, port, instance = max(worst)
        print(f"  largest offset {offset:.1f} ps: {port} into {instance} of {revision}, {mode}, hold there {slack:+.1f} ps")
        slack, offset, revision, mode, port, instance = min((entry[1], entry[0], *entry[2:]) for entry in worst)
        print(f"  worst hold of these paths at FF {slack:+.1f} ps: {port} into {instance} of {revision}, {mode}")
        print()


def partitions(collection):
    rows = []
    seen = []
    for revision in collection.revisions:
        parts = collection.parts(revision)
        if parts in seen:
            continue
        seen.append(parts)
        for level in PARTITIONS:
            name = f"{level}-{parts}"
            signoff = [collection.figure(name, f"clock_arrival_clk_func_{corner}_ns", 1000) for corner in CORNERS]
            views = []
            count = None
            for corner in CORNERS:
                text = collection.text(f"{name}/layout/{level}_{VIEWS[corner]}.latency", f"view latency of {name} at {corner}")
                fields = (text or "").split()
                if text is not None and (len(fields) != 3 or fields[0] != level):
                    collection.lost(f"view latency of {name} at {corner}: unparsed")
                    fields = []
                views.append(float(fields[1]) if len(fields) == 3 else None)
                count = fields[2] if len(fields) == 3 else count
            rows.append([name, " / ".join(number(value) for value in signoff), " / ".join(number(value) for value in views),
                         count or "missing"])
    emit("partitions: from their own clock pin, SS / TT / FF (ps)",
         ["level and revision", "all registers (sign-off)", "port registers (flow's extraction)", "port registers"], rows)


def ports(collection):
    rows = []
    keys = [
        ("worst setup, func SS", "slack", "setup/func/SS"),
        ("worst setup, func TT", "slack", "setup/func/TT"),
        ("worst hold, func FF", "slack", "hold/func/FF"),
        ("worst hold, func SS", "slack", "hold/func/SS"),
        ("worst output setup, func SS", "slack", "output_setup/func/SS"),
        ("worst output hold, func FF", "slack", "output_hold/func/FF"),
        ("worst setup, shift SS", "slack", "setup/shift/SS"),
        ("worst output setup, shift SS", "slack", "output_setup/shift/SS"),
    ]
    for label, check, key in keys:
        row = [label]
        for revision in collection.revisions:
            match = collection.item(f"{TOP}-{revision}", check, key, SLACK_ITEM)
            row.append(f"{float(match.group(1)) * 1000:+.1f}, {match.group(2)} to {match.group(3)}" if match else "missing")
        rows.append(row)
    for label, key in (("setup at SS, func", "setup_slack_func_SS_ns"), ("hold at FF, func", "hold_slack_func_FF_ns"),
                       ("setup at SS, shift", "setup_slack_shift_SS_ns"), ("hold at FF, shift", "hold_slack_shift_FF_ns")):
        for revision_levels in (TOP, "tl1_bank", "tl1_hub"):
            row = [f"{revision_levels}, {label}"]
            for revision in collection.revisions:
                level_revision = revision if revision_levels == TOP else collection.parts(revision)
                row.append(number(collection.figure(f"{revision_levels}-{level_revision}", key, 1000), sign=True))
            rows.append(row)
    for label, kind in (("flow's final report, rst_n to l2_req_valid, setup", "max"),
                        ("flow's final report, rst_n to l2_req_valid, hold", "min")):
        row = [label]
        for revision in collection.revisions:
            log = collection.text(f"{TOP}-{revision}/layout/final.log", f"final stage log of {TOP}-{revision}")
            slack = None
            listed = []
            for block in re.split(r"\n(?=Startpoint: )", log or ""):
                if not re.search(rf"^Path Type: {kind}$", block, re.M):
                    continue
                found = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
                if found:
                    listed.append(float(found.group(1)))
                if re.search(r"^Endpoint: l2_req_valid\b", block, re.M):
                    slack = float(found.group(1)) if found else None
                    break

            # a path that the report does not list holds at least the slack of its last listed path
            if slack is None and listed:
                row.append(f"not among the {len(listed)} listed, the last at {max(listed):+.1f}")
                continue
            if log is not None and slack is None:
                collection.lost(f"final stage log of {TOP}-{revision}: no {kind} path to l2_req_valid")
            row.append(number(slack, sign=True))
        rows.append(row)
    row = ["flow's final report, worst setup / worst hold"]
    for revision in collection.revisions:
        log = collection.text(f"{TOP}-{revision}/layout/final.log", f"final stage log of {TOP}-{revision}") or ""
        found = [re.findall(rf"^figure final {key} (\S+)$", log, re.M) for key in ("setup_wns_ps", "hold_wns_ps")]
        if all(found):
            row.append(" / ".join(f"{float(values[-1]):+.1f}" for values in found))
        else:
            row.append(collection.lost(f"final stage log of {TOP}-{revision}: no final timing figures") or "missing")
    rows.append(row)
    emit("ports: tightest paths at sign-off (ps, start to end) and the flow's reading of the hand-fitted path",
         ["figure", *collection.revisions], rows)


def chain_levels(collection, revision):
    text = collection.text(f"{TOP}-{revision}/synth/synth.v", f"synthesized netlist of {TOP}-{revision}")
    owner = {}
    if text is None:
        return owner
    for level, instance, body in re.findall(r"^\s*(tl1_bank|tl1_hub) (\w+) \((.*?)\);", text, re.M | re.S):
        connection = re.search(r"\.scan_in\((.*?)\)\s*,?\s*$", body, re.M)
        if not connection:
            collection.lost(f"synthesized netlist of {TOP}-{revision}: no scan_in connection on {instance}")
            continue
        for index in re.findall(r"scan_in\[(\d+)\]", connection.group(1)):
            owner[int(index)] = instance
    if not owner:
        collection.lost(f"synthesized netlist of {TOP}-{revision}: no partition on a chain")
    return owner


def scan(collection):
    groups = {}
    bits = {}
    for revision in collection.revisions:
        text = collection.text(f"checks/scan_shift/{TOP}-{revision}-routed/chains.txt", f"scan chains of {revision}")
        shift = collection.text(f"checks/scan_shift/{TOP}-{revision}-routed/shift.log", f"scan shift of {revision}")
        if text is None:
            continue
        chains = [CHAIN.match(line) for line in text.splitlines() if line.strip()]
        if not chains or not all(chains):
            collection.lost(f"scan chains of {revision}: unparsed")
            continue
        owner = chain_levels(collection, revision)
        for match in chains:
            index = int(match.group(1))
            level = owner.get(index, "the top level")
            key = (level, int(match.group(2)), match.group(3))
            groups.setdefault(revision, {}).setdefault(key, []).append(index)
        shifted = [SHIFTED.match(line) for line in (shift or "").splitlines() if line.startswith("scan_shift: chain")]
        if shift is not None and (len(shifted) != len(chains) or not all(shifted)):
            collection.lost(f"scan shift of {revision}: {len(shifted)} chains shifted of {len(chains)}")
        elif shifted:
            compared = [int(match.group(4)) for match in shifted]
            wrong = sum(int(match.group(5)) for match in shifted)
            bits[revision] = f"{len(shifted)} chains, {min(compared)} to {max(compared)} bits a chain, {wrong} wrong"
    rows = []
    for revision, found in groups.items():
        for (level, length, inversion), indices in sorted(found.items(), key=lambda entry: min(entry[1])):
            rows.append([revision, level, ", ".join(str(index) for index in indices), length, inversion])
    emit("scan: chains traced from the routed netlists", ["revision", "level", "chains", "flip-flops", "inversion"], rows)
    emit("scan shift: bits compared", ["revision", "shifted"], [[revision, bits.get(revision, "missing")] for revision in collection.revisions])


def power(collection):
    rows = []
    for level in LEVELS:
        row = [level]
        for revision in collection.revisions:
            if level in PARTITIONS and revision in TOP_ONLY:
                row.append("-")
                continue
            row.append(number(collection.figure(f"{level}-{revision}", "power_mw"), 2))
        rows.append(row)
    own = ["naartjie_tl1, its own cells"]
    bumps = ["average bump current (mA)"]
    for revision in collection.revisions:
        name = f"{TOP}-{revision}"
        total = collection.figure(name, "power_mw")
        counted = {}
        for note in collection.notes(name, "power"):
            match = PARTITION_POWER.match(note)
            if match:
                counted[match.group(1)] = float(match.group(2))
        if set(counted) != set(PARTITIONS):
            collection.lost(f"sign-off report of {name}: the partitions' power is not in the power check's notes")
        own.append(number(total - 4 * counted["tl1_bank"] - counted["tl1_hub"], 2) if total is not None and set(counted) == set(PARTITIONS) else "missing")
        bumps.append(number(total / SUPPLY_VOLTS / BUMPS_PER_RAIL, 2) if total is not None else "missing")
    rows += [own, bumps]
    emit("power: at TT on the workload (mW); the top counts each partition copy with its own run",
         ["level", *collection.revisions], rows)


def drop(collection):
    rows = []
    found = {}
    for level in [TOP] + PARTITIONS:
        for revision in collection.revisions:
            if level in PARTITIONS and revision in TOP_ONLY:
                continue
            name = f"{level}-{revision}"
            row = [name]
            for net in ("VDD", "VSS"):
                match = collection.item(name, "ir", f"drop/{net}", DROP_ITEM)
                if match:
                    found[(name, net)] = float(match.group(1))
                    row.append(f"{float(match.group(1)):.2f}% of {float(match.group(2)):g}%, {match.group(3)} mV at {match.group(4)}")
                else:
                    row.append("missing")
            rows.append(row)
    emit("drop: static drop at the worst point, sign-off", ["level and revision", "VDD", "VSS"], rows)

    rows = []
    for revision in collection.revisions:
        parts = collection.parts(revision)
        row = [revision]
        for net in ("VDD", "VSS"):
            top = found.get((f"{TOP}-{revision}", net))
            bank = found.get((f"tl1_bank-{parts}", net))
            hub = found.get((f"tl1_hub-{parts}", net))
            row.append(f"bank {top + bank:.2f}%, hub {top + hub:.2f}%" if None not in (top, bank, hub) else "missing")
        rows.append(row)
    emit("drop sums: the top's worst drop plus a partition's own, of 3%", ["revision", "VDD", "VSS"], rows)

    rows = []
    for revision in collection.revisions:
        name = f"{TOP}-{revision}"
        pattern = collection.splits
        if not pattern:
            collection.lost(f"drop split by layer of {name}: no split output is named (--drop-split)")
            rows.append([name, "", "missing", ""])
            continue
        path = Path(pattern.format(name=name, level=TOP, revision=revision))
        path = path if path.is_absolute() else collection.build / path
        if not path.is_file():
            collection.lost(f"drop split by layer of {name}: {path} is missing")
            rows.append([name, "", "missing", ""])
            continue
        for net, block in re.findall(r"^(VDD|VSS): (.*?)(?=^(?:VDD|VSS): |\Z)", path.read_text(), re.M | re.S):
            lines = block.splitlines()
            header = next((position for position, line in enumerate(lines) if line.startswith("  segment")), None)
            if header is None or header < 2:
                collection.lost(f"drop split by layer of {name}, {net}: no split table")
                continue
            titles = re.findall(r"(\S+ \((?:partition|cell)\)), ([\d.]+) mV", lines[header - 2])
            for line in lines[header + 1:]:
                if not line.strip():
                    break
                match = re.match(r"^  (.+?)((?:\s+-?\d+\.\d+)+)\s*$", line)
                values = match.group(2).split() if match else []
                if not match or len(values) != 4 * len(titles) or not titles:
                    collection.lost(f"drop split by layer of {name}, {net}: unparsed line {line.strip()}")
                    break
                rows.append([name, f"{net} at {titles[0][0]}, {titles[0][1]} mV", match.group(1).strip(),
                             f"steepest {values[0]}, current-weighted {values[2]}"])
    emit("drop split: the top's worst drop split by layer (mV)", ["level and revision", "worst point", "segment", "split"], rows)


def pins(collection):
    rows = []
    pairs = []
    for revision in collection.revisions:
        if revision == "final":
            continue
        against = "final" if "final" in collection.revisions or revision != "base" else revision
        for level in collection.levels(revision):
            pairs.append((f"{level}-{against}", f"{level}-{revision}", "final.def"))
            if level in PARTITIONS:
                pairs.append((f"{level}-{against}", f"{level}-{revision}", f"{level}.lef"))
    for first, second, file in pairs:
        paths = [collection.file(f"{name}/layout/{file}", f"layout of {name}") for name in (first, second)]
        if None in paths:
            rows.append([first, second, file, "missing"])
            continue
        result = collection.command(["scripts/pin_check.py", *map(str, paths)], f"pin check of {second}")
        if result:
            line = result[1][-1]
            counted = re.search(r": (\d+) pins, (\d+) differences$", line)
            rows.append([first, second, file, f"{line.split()[0]}, {counted.group(1)} pins, {counted.group(2)} differences" if counted else line])
    emit("pin check, rerun on the build's layouts", ["layout", "against", "file", "outcome"], rows)

    rows = {}
    for revision in collection.revisions:
        path = collection.file(f"{TOP}-{revision}/layout/final.def", f"routed layout of {TOP}-{revision}")
        if not path:
            continue
        try:
            layout = pin_check.read_def(str(path))
        except ValueError as error:
            collection.lost(f"routed layout of {TOP}-{revision}: {error}")
            continue
        width, height = layout.outline[-1]
        for group, member in PORT_GROUPS:
            names = [name for name in layout.pins if member(name)]
            edges = set()
            layers = set()
            along = []
            for name in names:
                for shape in layout.pins[name]:
                    layer, _, x1, y1, x2, y2 = shape[:6]
                    x, y = (x1 + x2) / 2, (y1 + y2) / 2
                    layers.add(layer)
                    edge = min((("west", x), ("east", width - x), ("south", y), ("north", height - y)), key=lambda entry: entry[1])[0]
                    edges.add(edge)
                    along.append(x if edge in ("north", "south") else y)
            position = f"{'x' if edges <= {'north', 'south'} else 'y'} {min(along):.1f} to {max(along):.1f}" if along else "none"
            rows.setdefault(group, {})[revision] = (len(names), "/".join(sorted(edges)), ", ".join(sorted(layers)), position)
        rows.setdefault("die (um)", {})[revision] = (f"{width:.3f} x {height:.3f}",)
    table = []
    for group, found in rows.items():
        values = [found.get(revision) for revision in collection.revisions]
        cells = ["; ".join(str(part) for part in value) if value else "missing" for value in values]
        same = "same in each" if values and all(value == values[0] for value in values) else "differ"
        table.append([group] + cells + [same])
    emit("pins: the top's pin centres from the routed DEF (count; edge; layers; position in um)",
         ["ports", *collection.revisions, "revisions"], table)


def liberty_inputs(text):
    found = []
    pin = None
    attributes = {}
    for line in text.splitlines():
        start = re.match(r'^\s*(pin|bus)\("?([^")]+)"?\)\s*\{', line)
        if start:
            if pin:
                found.append((pin, attributes))
            pin = start.group(2) if start.group(1) == "pin" else None
            attributes = {}
            continue
        setting = re.match(r"^\s*(direction|capacitance|clock)\s*:\s*([^;]+);", line)
        if pin and setting and setting.group(1) not in attributes:
            attributes[setting.group(1)] = setting.group(2).strip()
    if pin:
        found.append((pin, attributes))
    return [(name, float(values["capacitance"]), values.get("clock") == "true")
            for name, values in found if values.get("direction") == "input" and "capacitance" in values]


def inputs(collection):
    rows = []
    for revision in collection.revisions:
        for level in collection.levels(revision):
            name = f"{level}-{revision}"
            text = collection.text(f"handoff/{name}/{level}_slow.lib", f"slow timing view of {name}")
            if text is None:
                continue
            found = liberty_inputs(text)
            if not found:
                collection.lost(f"slow timing view of {name}: no input pin with a capacitance")
                continue
            data = max((entry for entry in found if not entry[2]), key=lambda entry: entry[1])
            clocks = ", ".join(f"{pin} {capacitance:.2f}" for pin, capacitance, clock in found if clock)
            rows.append([name, f"{data[1]:.2f} at {data[0]}", clocks])
    emit("inputs: input capacitance in the hand-off's slow views (fF)", ["level and revision", "largest at a data input", "clock pins"], rows)


def handoff(collection):
    rows = []
    folders = sorted(path for path in (collection.build / "handoff").glob("check*") if path.is_dir())
    for revision in collection.revisions:
        for level in collection.levels(revision):
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    case = f"{level}-{revision}-{mode}-{corner}"
                    standalone = collection.file(f"handoff/{level}-{revision}/{level}.{mode}.{VIEWS[corner]}.sdc",
                                                 f"standalone constraints of {case}")
                    where = [folder / case for folder in folders if (folder / case).is_dir()]
                    if not where:
                        collection.lost(f"hand-off comparison of {case}: no case folder under {collection.build / 'handoff'}/check*")
                        rows.append([case, "missing", "", "", "", ""])
                        continue
                    results = {}
                    for which in ("project", "standalone"):
                        log = where[-1] / f"{which}.log"
                        written = where[-1] / f"{which}.written.sdc"
                        slack = HANDOFF_SLACK.findall(log.read_text()) if log.is_file() else []
                        if len(slack) != 1 or not written.is_file():
                            collection.lost(f"hand-off comparison of {case}: {which} session left no slack or constraints")
                            continue
                        lines = [line for line in written.read_text().splitlines() if line and not line.startswith("#")]
                        results[which] = (float(slack[0][0]), float(slack[0][1]), sorted(lines))
                    if len(results) != 2 or standalone is None:
                        rows.append([case, "missing", "", "", "", ""])
                        continue
                    project, alone = results["project"], results["standalone"]
                    agree = abs(project[0] - alone[0]) <= 0.01 and abs(project[1] - alone[1]) <= 0.01 and project[2] == alone[2]
                    rows.append([case, f"{project[0]:+.2f}", f"{project[1]:+.2f}", f"{len(project[2]):,}",
                                 "agree" if agree else "differ", where[-1].parent.name])
                    if not agree:
                        collection.lost(f"hand-off comparison of {case}: the standalone constraints time it otherwise")
    emit("handoff: committed against standalone constraints, flow's extraction (ps)",
         ["case", "worst setup", "worst hold", "lines compared", "standalone", "folder"], rows)


TABLES = {
    "runs": runs, "trunk": trunk, "arrival": arrival, "view": view, "flat": flat, "budgets": budgets,
    "partitions": partitions,
    "ports": ports, "scan": scan, "power": power, "drop": drop, "pins": pins, "inputs": inputs, "handoff": handoff,
}


def main():
    parser = argparse.ArgumentParser(description="Print the integration notes' figures from a build folder.")
    parser.add_argument("--build", required=True, help="build folder of one clean make signoff")
    parser.add_argument("--revisions", nargs="+", default=["base", "final", "eco1", "950"])
    parser.add_argument("--tables", nargs="+", choices=list(TABLES), default=list(TABLES))
    parser.add_argument("--drop-split", metavar="PATTERN",
                        help="the split script's output of each top, {name} standing for LEVEL-REVISION; "
                             "relative to the build folder")
    arguments = parser.parse_args()
    if not Path(arguments.build).is_dir():
        print(f"FAIL collect: no build folder {arguments.build}")
        return 1

    collection = Collection(arguments.build, arguments.revisions, arguments.drop_split)
    print(f"build {Path(arguments.build).resolve()}, revisions {' '.join(arguments.revisions)}")
    print()
    for name in arguments.tables:
        TABLES[name](collection)

    missing = list(dict.fromkeys(collection.missing))
    for what in missing:
        print(f"missing {what}")
    if missing:
        print(f"FAIL collect: {len(missing)} outputs missing or unparsed")
        return 1
    print("PASS collect: every figure found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
