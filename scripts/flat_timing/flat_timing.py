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

# the specification's bound on port registers in ASAP7: 5% of the period or 30 ps, whichever is larger
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0

# nets that the router joins by abutment carry no wire and are left out of the extraction, about
# 50 in each partition; a copy read without its parasitics leaves a sixth of all nets bare
UNANNOTATED_SHARE = 0.01

FIGURE = re.compile(r"^figure (\S+) (\S+) (\S+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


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


def judge(run, clocks, partitions):
    run.clocks = clocks
    if run.figures.get(("complete", "all")) != "1":
        run.fail("the script did not reach its end")

    count = run.value("partitions", "all")
    if count is not None and count != len(partitions):
        run.fail(f"{int(count)} partition copies read, {len(partitions)} expected")
    for instance, module in partitions.items():
        if run.figures.get(("partition", instance)) != module:
            run.fail(f"partition {instance} ({module}) not linked")

    unannotated = run.value("unannotated_drivers", "all")
    nets = run.value("nets", "all")
    if unannotated is not None and nets:
        if unannotated > UNANNOTATED_SHARE * nets:
            run.fail(f"{int(unannotated)} drivers without parasitics among {int(nets)} nets")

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

    for check in ("max_slew", "max_capacitance", "max_fanout"):
        violators = run.value(f"{check}_violators", "all")
        if violators:
            run.notes.append(f"{int(violators)} {check.replace('_', ' ')} violators")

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
        if skew is not None and period is not None:
            bound = max(PORT_SKEW_SHARE * period, PORT_SKEW_FLOOR_PS)
            if skew > bound:
                run.fail(f"port register {skew:.1f} ps from the mean of {clock}, bound {bound:.1f} ps")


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
                 f"{'port regs':>11}{'insertion min/mean/max':>25}{'port skew':>11}")
    for run in runs:
        for clock in run.clocks:
            insertion = "/".join(cell(run, f"port_insertion_{which}_ps", clock) for which in ("min", "mean", "max"))
            lines.append(f"{run.name:<11}{clock:<7}{cell(run, 'setup_wns_ps', clock):>11}"
                         f"{cell(run, 'setup_tns_ps', clock):>11}{cell(run, 'hold_wns_ps', clock):>10}"
                         f"{cell(run, 'hold_tns_ps', clock):>10}{cell(run, 'port_registers', clock):>11}"
                         f"{insertion:>25}{cell(run, 'port_skew_ps', clock):>11}")
    lines.append("")
    lines.append(f"{'run':<11}{'partition':<10}{'boundary setup wns':>20}{'boundary hold wns':>19}")
    for run in runs:
        for instance in partitions:
            lines.append(f"{run.name:<11}{instance:<10}{cell(run, 'boundary_setup_wns_ps', instance):>20}"
                         f"{cell(run, 'boundary_hold_wns_ps', instance):>19}")
    lines.append("")
    lines.append(f"{'run':<11}{'max slew':>10}{'max cap':>10}{'max fanout':>12}{'unannotated':>13}{'seconds':>9}")
    for run in runs:
        seconds = f"{run.seconds:.0f}" if run.seconds is not None else "-"
        lines.append(f"{run.name:<11}{cell(run, 'max_slew_violators', 'all'):>10}"
                     f"{cell(run, 'max_capacitance_violators', 'all'):>10}{cell(run, 'max_fanout_violators', 'all'):>12}"
                     f"{cell(run, 'unannotated_drivers', 'all'):>13}{seconds:>9}")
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
    for mode, path in sdcs.items():
        sources[f"{TOP}.{mode}.sdc"] = path

    problems = [f"missing input {path}" for path in sources.values() if not path.is_file()]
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
        for run in runs:
            judge(run, clocks_by_mode[run.mode], partitions)
        if file_states(sources) != {name: state for name, (state, digest) in copied.items()}:
            notes.append("the layout was rewritten after it was copied; the figures are for the copy listed above")

    text, failed = summary(runs, partitions, sources, copied, problems, notes)
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
