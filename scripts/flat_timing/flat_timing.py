#!/usr/bin/env python3

import argparse
import concurrent.futures
import hashlib
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
TOP = "naartjie_tl1"
PARTITIONS = ("tl1_bank", "tl1_hub")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
THREADS = 4
VIOLATORS_SHOWN = 10

# the specification's bound on port registers in ASAP7: 5% of the period or 30 ps, whichever is larger
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0

# the specification's clock uncertainty, which the worst paths must carry
UNCERTAINTY_PS = {"setup": 35.0, "hold": 8.0}

FIGURE = re.compile(r"^figure (\S+) (\S+) (\S+)$")
BARE = re.compile(r"^driver without parasitics: (\S+)$")
WIRELESS = re.compile(r"^driver without wire: +(\d+) +(\S+)$")
VIOLATOR = re.compile(r"^violator (\S+) (\S+) (\S+) (\S+) (\S+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
RULES = {"max_slew": "slew", "max_capacitance": "capacitance", "max_fanout": "fanout"}
GROUP_FIGURES = ("registers", "min_ps", "mean_ps", "max_ps", "spread_ps", "offset_ps", "port_offset_ps")


def layout_file(level, revision, name):
    return ROOT / "build" / f"{level}-{revision}" / "layout" / name


def rtl_partitions():
    source = (ROOT / "rtl" / f"{TOP}.sv").read_text()
    pattern = r"^\s*(" + "|".join(PARTITIONS) + r")\s+(\w+)\s*\("
    return {instance: module for module, instance in re.findall(pattern, source, re.M)}


def netlist_instances(path):
    pattern = re.compile(r"^\s*(" + "|".join(PARTITIONS) + r")\s+(\S+)\s*\(")
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                found[match.group(2)] = match.group(1)
    return found


# the partitions' hold budgets on the inputs that the top drives from its ports: their constraints
# count these inputs' hold from the edge less the budget, "set from_ports -BUDGET", and rst_n's
# from "set reset_from_port -BUDGET"; the budgets are stated at FF, where hold binds
BUDGET_CORNER = "FF"


def sdc_port_hold_budgets(path):
    text = Path(path).read_text()
    budgets = {}
    for port, variable in (("*", "from_ports"), ("rst_n", "reset_from_port")):
        found = re.findall(rf"^set {variable} (-?\d+(?:\.\d+)?)\s*$", text, re.M)
        if len(found) != 1:
            return None
        budgets[port] = -float(found[0])
    return budgets


def partition_sdc(module, revision, mode):
    grade = "-950" if revision == "950" else ""
    return ROOT / "constraints" / f"{module}{grade}.{mode}.sdc"


def sdc_clocks(path):
    return re.findall(r"^\s*create_clock\s.*?-name\s+(\S+)", Path(path).read_text(), re.M)


def file_states(sources):
    return {name: (path.stat().st_mtime_ns, path.stat().st_size) for name, path in sources.items() if path.is_file()}


# the layout may be rewritten while this runs, so its files are copied once they stand still together
def copy_inputs(sources, inputs, attempts=20, pause=15):
    inputs.mkdir(parents=True, exist_ok=True)
    for _ in range(attempts):
        states = file_states(sources)
        copied = {}
        for name, path in sources.items():
            data = path.read_bytes()
            (inputs / name).write_bytes(data)
            copied[name] = (states[name], hashlib.sha256(data).hexdigest()[:12])
        time.sleep(1)
        if file_states(sources) == states:
            return copied
        time.sleep(pause)
    return {}


class Run:
    def __init__(self, mode, corner, sdc, out):
        self.mode = mode
        self.corner = corner
        self.sdc = sdc
        self.log = out / f"{mode}_{corner}.log"
        self.figures = {}
        self.failures = []
        self.notes = []
        self.seconds = None
        self.clocks = []
        self.bare = []
        self.wireless = []
        self.violators = []

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    def fail(self, reason):
        self.failures.append(reason)

    def value(self, name, subject):
        text = self.figures.get((name, subject))
        if text is None:
            self.fail(f"figure {name} {subject} missing")
            return None
        if not NUMBER.match(text):
            self.fail(f"figure {name} {subject} unparsed: {text}")
            return None
        return float(text)


def run_sta(run, netlists, top_spef, copies, timeout):
    environment = dict(os.environ)
    environment.update({
        "PLATFORM_DIR": environment.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
        "FLAT_CORNER": run.corner,
        "FLAT_TOP": TOP,
        "FLAT_NETLISTS": " ".join(str(path) for path in netlists),
        "FLAT_SPEF": str(top_spef),
        "FLAT_PARTITIONS": " ".join(f"{instance} {spef}" for instance, spef in copies.items()),
        "FLAT_SDC": str(run.sdc),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(SCRIPT)]
    start = time.monotonic()
    with open(run.log, "w") as log:
        process = subprocess.Popen(command, cwd=run.log.parent, env=environment, stdin=subprocess.DEVNULL,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            run.fail(f"sta timed out after {timeout} s")
            return
    run.seconds = time.monotonic() - start
    if status < 0:
        run.fail(f"sta crashed with signal {-status}")
    elif status != 0:
        errors = [line.strip() for line in run.log.read_text(errors="replace").splitlines() if line.startswith("Error")]
        detail = f": {errors[-1]}" if errors else ""
        run.fail(f"sta exited with {status}{detail}")
    for line in run.log.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if match:
            run.figures[(match.group(1), match.group(2))] = match.group(3)
        match = BARE.match(line)
        if match:
            run.bare.append(match.group(1))
        match = WIRELESS.match(line)
        if match:
            run.wireless.append((int(match.group(1)), match.group(2)))
        match = VIOLATOR.match(line)
        if match:
            run.violators.append(match.groups())


def sdc_fanout_limited(path):
    return re.search(r"^\s*set_max_fanout\s", Path(path).read_text(), re.M) is not None


def judge(run, clocks, partitions, fanout_limited, budgets):
    run.clocks = clocks
    if run.figures.get(("complete", "all")) != "1":
        run.fail("the script did not reach its end")

    count = run.value("partitions", "all")
    if count is not None and count != len(partitions):
        run.fail(f"{int(count)} partition copies read, {len(partitions)} expected")
    for instance, module in partitions.items():
        if run.figures.get(("partition", instance)) != module:
            run.fail(f"partition {instance} ({module}) not linked")

    # every driver is annotated, or has no wire by the rule that the script applies
    warnings = run.value("spef_warnings", "all")
    if warnings:
        run.fail(f"{int(warnings)} warnings while reading the parasitics")
    unannotated = run.value("unannotated_drivers", "all")
    listed = run.value("unannotated_listed", "all")
    wireless = run.value("unannotated_without_wire", "all")
    unexplained = run.value("unannotated_unexplained", "all")
    partial = run.value("partially_unannotated_drivers", "all")
    if None not in (unannotated, listed, wireless, unexplained):
        if listed != unannotated or wireless + unexplained != unannotated:
            run.fail(f"{int(unannotated)} unannotated drivers counted, {int(listed)} listed, "
                     f"{int(wireless)} without wire and {int(unexplained)} unexplained")
        if unexplained:
            shown = ", ".join(run.bare[:3])
            drivers = "driver" if unexplained == 1 else "drivers"
            run.fail(f"{int(unexplained)} {drivers} without parasitics that have a wire: {shown}")
    if partial:
        run.fail(f"{int(partial)} drivers with parasitics on part of their net only")
    if wireless and sum(count for count, _ in run.wireless) != wireless:
        run.fail("the drivers without wire are not listed by kind")

    # the offsets of the inputs that reach a partition straight from a top port are figures
    # for the partitions' hold budgets, read whenever the script names such a port
    # and the partition's own sign-off holds them at the top only while the offset stays within
    # the partition's hold budget
    groups = run.value("port_hold_groups", "all")
    if groups is not None:
        for name, subject in sorted(run.figures):
            if name == "port_hold_offset_ps":
                offset = run.value(name, subject)
                run.value("port_hold_slack_ps", subject)
                port, _, instance = subject.partition(":")
                if run.corner != BUDGET_CORNER:
                    continue
                known = budgets.get(partitions.get(instance))
                budget = None if known is None else known.get(port, known["*"])
                if budget is None:
                    run.fail(f"no hold budget known for {port} into {instance}")
                elif offset is not None and offset > budget:
                    run.fail(f"{port} into {instance}: the top's launch stands {offset:.1f} ps before the "
                             f"partition's reference register, over its hold budget of {budget:.1f} ps")

    if not clocks:
        run.fail("the constraints create no clock")
    for clock in clocks:
        if run.value("period_ps", clock) is None:
            continue
        for check in ("setup", "hold"):
            slack = run.value(f"{check}_wns_ps", clock)
            total = run.value(f"{check}_tns_ps", clock)
            if slack is not None and slack < 0:
                run.fail(f"{check} slack negative on {clock}: worst {slack:.1f} ps, total {total} ps")
            uncertainty = run.value(f"{check}_uncertainty_ps", clock)
            if uncertainty is not None and uncertainty < UNCERTAINTY_PS[check]:
                run.fail(f"{check} paths of {clock} carry {uncertainty:.1f} ps of uncertainty, "
                         f"{UNCERTAINTY_PS[check]:.0f} ps required")
    for name, subject in list(run.figures):
        if subject in clocks or name not in ("setup_wns_ps", "hold_wns_ps"):
            continue
        slack = run.value(name, subject)
        if slack is not None and slack < 0:
            run.fail(f"{name[:-7]} slack negative in path group {subject}: worst {slack:.1f} ps")

    for instance in partitions:
        for check in ("setup", "hold"):
            slack = run.value(f"boundary_{check}_wns_ps", instance)
            if slack is not None and slack < 0:
                run.fail(f"{check} slack negative across {instance}: {slack:.1f}")

    # slew and capacitance fail on any pin over its limit, fanout only where the constraints set one
    for rule, label in RULES.items():
        count = run.value(f"{rule}_violators", "all")
        listed = run.value(f"{rule}_listed", "all")
        pins = [entry for entry in run.violators if entry[0] == rule]
        if None in (count, listed):
            continue
        if listed != count or len(pins) != count:
            run.fail(f"{int(count)} {label} violators counted, {int(listed)} listed in the report "
                     f"and {len(pins)} read from it")
        if not pins:
            continue
        if rule == "max_fanout" and not fanout_limited:
            run.notes.append(f"{len(pins)} max fanout violators, with no fanout limit in the constraints")
            continue
        pins.sort(key=lambda entry: float(entry[3]) - float(entry[2]))
        for _, pin, value, limit, unit in pins[:VIOLATORS_SHOWN]:
            unit = "" if unit == "-" else f" {unit}"
            run.fail(f"{label} {value}{unit} at {pin}, limit {limit}{unit}")
        if len(pins) > VIOLATORS_SHOWN:
            run.fail(f"{len(pins)} pins over their {label} limit, the worst {VIOLATORS_SHOWN} above "
                     f"and every one in {run.log.name}")

    for name, subject in list(run.figures):
        if name == "clock_gates_opened":
            run.notes.append(f"{run.figures[(name, subject)]} clock gate pins held at 1 by {subject} left free for the timer")

    unclocked = run.value("unclocked_registers", "all")
    if unclocked:
        run.fail(f"{int(unclocked)} registers see no rising clock edge")
    for clock in clocks:
        period = run.value("period_ps", clock)
        registers = run.value("clock_registers", clock)
        ports = run.value("port_registers", clock)
        if registers == 0 or ports == 0:
            run.fail(f"no {'registers' if registers == 0 else 'port registers'} found on {clock}")
            continue
        for figure in ("port_insertion_min_ps", "port_insertion_mean_ps", "port_insertion_max_ps"):
            run.value(figure, clock)
        skew = run.value("port_skew_ps", clock)
        run.value("port_skew_from_port_mean_ps", clock)
        if skew is not None and period is not None:
            bound = max(PORT_SKEW_SHARE * period, PORT_SKEW_FLOOR_PS)
            if skew > bound:
                run.fail(f"port register {skew:.1f} ps from the mean of {clock}, bound {bound:.1f} ps")
        for statistic in GROUP_FIGURES:
            run.value(f"group_{statistic}", f"{clock}:all")

    # every partition's clock pin is found, and its port registers measured from it
    run.value("partition_pins", "all")
    for instance in partitions:
        if not run.value("partition_clock_loads", instance):
            run.fail(f"no clock pin found on {instance}")
        clocked = [clock for clock in clocks if ("partition_clock_pin_ps", f"{clock}:{instance}") in run.figures]
        if not clocked:
            run.fail(f"no clock arrival at the clock pin of {instance}")
        for clock in clocked:
            for statistic in GROUP_FIGURES:
                run.value(f"group_{statistic}", f"{clock}:{instance}")
            for figure in ("partition_insertion_min_ps", "partition_insertion_mean_ps", "partition_insertion_max_ps"):
                run.value(figure, f"{clock}:{instance}")


def cell(run, name, subject):
    return run.figures.get((name, subject), "-")


def summary(runs, partitions, sources, copied, problems, notes):
    lines = ["flat timing of naartjie_tl1 with every partition copy's netlist and parasitics", ""]
    lines.append("inputs (written, first digits of SHA-256, copied from):")
    for name, path in sources.items():
        if name in copied:
            (written, _), digest = copied[name]
            stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(written / 1e9))
            lines.append(f"  {stamp}  {digest}  {path}")
        else:
            lines.append(f"  {'not copied':<33}{path}")
    lines.append("")
    lines.append(f"{'run':<11}{'clock':<7}{'setup wns':>11}{'setup tns':>11}{'hold wns':>10}{'hold tns':>10}"
                 f"{'uncertainty':>13}")
    for run in runs:
        for clock in run.clocks:
            uncertainty = "/".join(cell(run, f"{check}_uncertainty_ps", clock) for check in ("setup", "hold"))
            lines.append(f"{run.name:<11}{clock:<7}{cell(run, 'setup_wns_ps', clock):>11}"
                         f"{cell(run, 'setup_tns_ps', clock):>11}{cell(run, 'hold_wns_ps', clock):>10}"
                         f"{cell(run, 'hold_tns_ps', clock):>10}{uncertainty:>13}")
    lines.append("")
    lines.append("registers at the top's ports, held to the mean arrival at every register of their clock:")
    lines.append(f"{'run':<11}{'clock':<7}{'registers':>10}{'clock mean':>12}{'insertion min/mean/max':>25}"
                 f"{'port skew':>11}{'bound':>8}{'from their own mean':>21}")
    for run in runs:
        for clock in run.clocks:
            insertion = "/".join(cell(run, f"port_insertion_{which}_ps", clock) for which in ("min", "mean", "max"))
            period = run.figures.get(("period_ps", clock))
            bound = f"{max(PORT_SKEW_SHARE * float(period), PORT_SKEW_FLOOR_PS):.1f}" if period and NUMBER.match(period) else "-"
            lines.append(f"{run.name:<11}{clock:<7}{cell(run, 'port_registers', clock):>10}"
                         f"{cell(run, 'clock_mean_ps', clock):>12}{insertion:>25}{cell(run, 'port_skew_ps', clock):>11}"
                         f"{bound:>8}{cell(run, 'port_skew_from_port_mean_ps', clock):>21}")
    lines.append("")
    lines.append("registers at the top's and the partitions' ports by group, arrival in ps; offsets from the mean of")
    lines.append("every register of the clock and from the mean of these registers:")
    lines.append(f"{'run':<11}{'clock':<7}{'group':<9}{'registers':>10}{'min':>8}{'mean':>8}{'max':>8}{'spread':>8}"
                 f"{'offset':>8}{'from port mean':>16}")
    groups = ["top", *partitions, "all"]
    for run in runs:
        for clock in run.clocks:
            for group in groups:
                subject = f"{clock}:{group}"
                if ("group_registers", subject) not in run.figures:
                    continue
                lines.append(f"{run.name:<11}{clock:<7}{group:<9}{cell(run, 'group_registers', subject):>10}"
                             f"{cell(run, 'group_min_ps', subject):>8}{cell(run, 'group_mean_ps', subject):>8}"
                             f"{cell(run, 'group_max_ps', subject):>8}{cell(run, 'group_spread_ps', subject):>8}"
                             f"{cell(run, 'group_offset_ps', subject):>8}{cell(run, 'group_port_offset_ps', subject):>16}")
    lines.append("")
    lines.append("insertion inside each partition, from the clock's arrival at its clock pin to its port registers:")
    lines.append(f"{'run':<11}{'clock':<7}{'partition':<10}{'pin arrival':>12}{'min':>8}{'mean':>8}{'max':>8}")
    for run in runs:
        for clock in run.clocks:
            for instance in partitions:
                subject = f"{clock}:{instance}"
                if ("partition_clock_pin_ps", subject) not in run.figures:
                    continue
                lines.append(f"{run.name:<11}{clock:<7}{instance:<10}{cell(run, 'partition_clock_pin_ps', subject):>12}"
                             f"{cell(run, 'partition_insertion_min_ps', subject):>8}"
                             f"{cell(run, 'partition_insertion_mean_ps', subject):>8}"
                             f"{cell(run, 'partition_insertion_max_ps', subject):>8}")
    lines.append("")
    lines.append(f"{'run':<11}{'partition':<10}{'boundary setup wns':>20}{'boundary hold wns':>19}")
    for run in runs:
        for instance in partitions:
            lines.append(f"{run.name:<11}{instance:<10}{cell(run, 'boundary_setup_wns_ps', instance):>20}"
                         f"{cell(run, 'boundary_hold_wns_ps', instance):>19}")
    lines.append("")
    lines.append("inputs that reach a partition from a top port with no register between: how far the top's launch")
    lines.append("stands before the partition's reference register at the partition, and the worst hold slack:")
    lines.append(f"{'run':<11}{'port':<14}{'partition':<10}{'offset':>8}{'hold slack':>12}")
    for run in runs:
        for name, subject in sorted(run.figures):
            if name != "port_hold_offset_ps":
                continue
            port, _, instance = subject.partition(":")
            lines.append(f"{run.name:<11}{port:<14}{instance:<10}{cell(run, name, subject):>8}"
                         f"{cell(run, 'port_hold_slack_ps', subject):>12}")
    lines.append("")
    lines.append(f"{'run':<11}{'max slew':>10}{'max cap':>10}{'max fanout':>12}{'seconds':>9}")
    for run in runs:
        seconds = f"{run.seconds:.0f}" if run.seconds is not None else "-"
        lines.append(f"{run.name:<11}{cell(run, 'max_slew_violators', 'all'):>10}"
                     f"{cell(run, 'max_capacitance_violators', 'all'):>10}{cell(run, 'max_fanout_violators', 'all'):>12}"
                     f"{seconds:>9}")
    lines.append("")
    lines.append("drivers without parasitics; a driver without wire is on no net, or on a net with no other pin, port")
    lines.append("or partition pin:")
    lines.append(f"{'run':<11}{'nets':>8}{'drivers':>9}{'without wire':>14}{'unexplained':>13}{'partial':>9}{'read warnings':>15}")
    for run in runs:
        lines.append(f"{run.name:<11}{cell(run, 'nets', 'all'):>8}{cell(run, 'unannotated_drivers', 'all'):>9}"
                     f"{cell(run, 'unannotated_without_wire', 'all'):>14}{cell(run, 'unannotated_unexplained', 'all'):>13}"
                     f"{cell(run, 'partially_unannotated_drivers', 'all'):>9}{cell(run, 'spef_warnings', 'all'):>15}")
    kinds = {}
    for run in runs:
        for count, kind in run.wireless:
            kinds.setdefault(kind, {})[run.name] = count
    for kind, counts in kinds.items():
        lines.append(f"  without wire in {', '.join(counts)}: {max(counts.values())} {kind}")
    for run in runs:
        for name in run.bare:
            lines.append(f"  {run.name} without parasitics: {name}")
    lines.append("")
    failed = bool(problems)
    for note in notes:
        lines.append(f"note: {note}")
    for reason in problems:
        lines.append(f"FAIL: {reason}")
    for run in runs:
        for note in run.notes:
            lines.append(f"note {run.name}: {note}")
        for reason in run.failures:
            lines.append(f"FAIL {run.name}: {reason}")
            failed = True
    lines.append("flat timing: FAIL" if failed else "flat timing: PASS")
    return "\n".join(lines) + "\n", failed


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition copy's netlist and parasitics.")
    parser.add_argument("--revision", default="base")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH",
                        help="constraints of a mode in place of constraints/naartjie_tl1.MODE.sdc")
    parser.add_argument("--top-netlist", help="the top's netlist in place of its routed one")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                        help=f"parasitics of {TOP} or a partition in place of its routed ones")
    parser.add_argument("--port-hold-budget-ps", type=float,
                        help="one hold budget at FF for every input from the top's ports, in place of the partitions' constraints'")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=2, help="sta runs at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta run")
    arguments = parser.parse_args()

    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sdcs = {mode: ROOT / "constraints" / f"{TOP}.{mode}.sdc" for mode in arguments.modes}
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        if mode not in sdcs or not path:
            parser.error(f"--sdc {entry}: give MODE=PATH for one of {', '.join(arguments.modes)}")
        sdcs[mode] = Path(path).absolute()

    top_netlist = Path(arguments.top_netlist).absolute() if arguments.top_netlist \
        else layout_file(TOP, arguments.revision, "final.v")
    sources = {f"{module}.v": layout_file(module, arguments.revision, "final.v") for module in PARTITIONS}
    sources[f"{TOP}.v"] = top_netlist
    sources[f"{TOP}.spef"] = layout_file(TOP, arguments.revision, "final.spef")
    for module in PARTITIONS:
        sources[f"{module}.spef"] = layout_file(module, arguments.revision, "final.spef")
    for entry in arguments.spef:
        level, _, path = entry.partition("=")
        if f"{level}.spef" not in sources or not path:
            parser.error(f"--spef {entry}: give LEVEL=PATH for one of {TOP}, {', '.join(PARTITIONS)}")
        sources[f"{level}.spef"] = Path(path).absolute()
    for mode, path in sdcs.items():
        sources[f"{TOP}.{mode}.sdc"] = path

    problems = [f"missing input {path}" for path in sources.values() if not path.is_file()]
    budgets = {}
    for mode in arguments.modes:
        budgets[mode] = {}
        for module in PARTITIONS:
            if arguments.port_hold_budget_ps is not None:
                budgets[mode][module] = {"*": arguments.port_hold_budget_ps}
                continue
            path = partition_sdc(module, arguments.revision, mode)
            budget = sdc_port_hold_budgets(path) if path.is_file() else None
            if budget is None:
                problems.append(f"no single 'set from_ports' and 'set reset_from_port' line each read in {path}")
            else:
                budgets[mode][module] = budget
    partitions = rtl_partitions()
    if not partitions:
        problems.append(f"no partition instance found in rtl/{TOP}.sv")
    inputs = out / "inputs"
    copied = {} if problems else copy_inputs(sources, inputs)
    if not problems and not copied:
        problems.append("the layout kept being rewritten, so no consistent copy of its files could be taken")
    if copied:
        linked = netlist_instances(inputs / f"{TOP}.v")
        for instance, module in partitions.items():
            if linked.get(instance) != module:
                problems.append(f"partition instance {instance} ({module}) missing from {top_netlist}")

    runs = [Run(mode, corner, inputs / f"{TOP}.{mode}.sdc", out) for mode in arguments.modes for corner in arguments.corners]
    notes = []
    for mode in arguments.modes:
        source = "as given" if arguments.port_hold_budget_ps is not None else "from the partitions' constraints"
        read = ", ".join(f"{module} " + " ".join(f"{port} {budget:.1f} ps" for port, budget in sorted(entry.items()))
                         for module, entry in sorted(budgets[mode].items()))
        notes.append(f"hold budgets at {BUDGET_CORNER} of the inputs from the top's ports in {mode} mode, {source}: "
                     f"{read or 'none read'}")
    if problems:
        runs = []
    else:
        netlists = [inputs / f"{module}.v" for module in PARTITIONS] + [inputs / f"{TOP}.v"]
        copies = {instance: inputs / f"{module}.spef" for instance, module in partitions.items()}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(run_sta, run, netlists, inputs / f"{TOP}.spef", copies, arguments.timeout) for run in runs]
            for job in jobs:
                job.result()
        clocks_by_mode = {mode: sdc_clocks(inputs / f"{TOP}.{mode}.sdc") for mode in arguments.modes}
        fanout_by_mode = {mode: sdc_fanout_limited(inputs / f"{TOP}.{mode}.sdc") for mode in arguments.modes}
        for run in runs:
            judge(run, clocks_by_mode[run.mode], partitions, fanout_by_mode[run.mode], budgets[run.mode])
        if file_states(sources) != {name: state for name, (state, digest) in copied.items()}:
            notes.append("the layout was rewritten after it was copied; the figures are for the copy listed above")

    text, failed = summary(runs, partitions, sources, copied, problems, notes)
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
