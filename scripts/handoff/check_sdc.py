#!/usr/bin/env python3
"""Fail where a standalone hand-off SDC times its level otherwise than the project's constraints."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LEVELS = ["tl1_bank", "tl1_hub", "naartjie_tl1"]
PARTITIONS = ["tl1_bank", "tl1_hub"]
VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
TOLERANCE_PS = 0.01

# what only this machine holds, and must not be left in a file that stands alone
MACHINE = [
    (re.compile(r"^\s*source\b", re.M), "a source command"),
    (re.compile(r"(^|[\s{\"'])/(opt|work|tmp|home|root|var|usr)/", re.M), "a path of this machine"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "the sign-off helper's procedures"),
    (re.compile(r"\bblock_views\b"), "a variable of the layout scripts"),
]

SLACK = re.compile(r"^handoff: setup_ps (\S+) hold_ps (\S+)$", re.M)
MESSAGE = re.compile(r"^(\[(WARNING|ERROR)|(Warning|Error)\b).*$", re.M)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--revisions", nargs="+", default=["base", "final"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--out", default="build/handoff/check")
    parser.add_argument("--standalone", action="append", default=[], metavar="CASE=FILE",
                        help="read FILE as the standalone constraints of CASE (level-revision-mode-corner)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def session(case, which, sdc, options):
    level, revision, mode, corner = case
    folder = os.path.join(options.out, "-".join(case))
    os.makedirs(folder, exist_ok=True)
    handoff = os.path.join(options.handoff, f"{level}-{revision}")
    # the top's metal revision stands on the final partitions
    parts = "final" if revision == "eco1" else revision
    blocks = [os.path.join(options.handoff, f"{part}-{parts}") for part in PARTITIONS] if level == "naartjie_tl1" else []
    needed = [sdc, os.path.join(handoff, f"{level}.v"), os.path.join(handoff, f"{level}.spef")]
    for block, part in zip(blocks, PARTITIONS):
        needed += [os.path.join(block, f"{part}.lef"), os.path.join(block, f"{part}_{VIEWS[corner]}.lib")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        return {"error": "missing " + " ".join(missing)}

    written = os.path.join(folder, f"{which}.written.sdc")
    log = os.path.join(folder, f"{which}.log")
    if os.path.exists(written):
        os.remove(written)
    environment = dict(os.environ)
    environment.update({
        "PLATFORM_DIR": os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
        "FLOW_DIR": "flow",
        "LEVEL": level,
        "LAYOUT_DIR": folder,
        "THREADS": str(options.threads),
        "CORNER": corner,
        "BLOCK_LEFS": " ".join(os.path.join(block, f"{part}.lef") for block, part in zip(blocks, PARTITIONS)),
        "BLOCK_LIBS": " ".join(os.path.join(block, f"{part}_slow.lib") for block, part in zip(blocks, PARTITIONS)),
        "NETLIST": needed[1],
        "SPEF": needed[2],
        "SDC": sdc,
        "WRITTEN": written,
    })
    command = ["openroad", "-no_init", "-exit", "-threads", str(options.threads), "scripts/handoff/slack.tcl"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as output:
        text = output.read()
    if status != 0:
        return {"error": f"{which} session exited {status}, see {log}"}
    found = SLACK.findall(text)
    marker = text.find("handoff: libraries read")
    if len(found) != 1 or marker < 0 or not os.path.isfile(written):
        return {"error": f"{which} session left no slack or constraints, see {log}"}
    with open(written) as output:
        constraints = sorted(line for line in output.read().splitlines() if line and not line.startswith("#"))
    return {
        "setup": float(found[0][0]),
        "hold": float(found[0][1]),
        "messages": list(MESSAGE.finditer(text, marker)),
        "constraints": constraints,
    }


def compare(case, options, overrides):
    level, revision, mode, corner = case
    name = "-".join(case)
    # a speed grade has constraints of its own
    grade = f"-{revision}" if revision.isdigit() else ""
    project = os.path.join("constraints", f"{level}{grade}.{mode}.sdc")
    standalone = overrides.get(name, os.path.join(options.handoff, f"{level}-{revision}", f"{level}.{mode}.{VIEWS[corner]}.sdc"))
    faults = []

    if not os.path.isfile(standalone):
        return name, None, None, [f"missing {standalone}"]
    with open(standalone) as source:
        text = source.read()
    if not text.startswith("# generated by "):
        faults.append("the file does not say that it is generated")
    for pattern, what in MACHINE:
        match = pattern.search(text)
        if match:
            faults.append(f"holds {what}: {match.group(0).strip()}")

    flow = session(case, "project", project, options)
    alone = session(case, "standalone", standalone, options)
    for which, result in (("project", flow), ("standalone", alone)):
        if "error" in result:
            faults.append(result["error"])
        else:
            for message in result["messages"]:
                faults.append(f"{which} constraints: {message.group(0).strip()}")
    if "error" in flow or "error" in alone:
        return name, flow, alone, faults

    for key in ("setup", "hold"):
        if abs(flow[key] - alone[key]) > TOLERANCE_PS:
            faults.append(f"{key} slack {alone[key]:.4f} ps against {flow[key]:.4f} ps")
    only_alone = sorted(set(alone["constraints"]) - set(flow["constraints"]))
    only_flow = sorted(set(flow["constraints"]) - set(alone["constraints"]))
    if only_alone or only_flow or len(alone["constraints"]) != len(flow["constraints"]):
        first = (only_alone or only_flow or ["(a repeated line)"])[0]
        faults.append(f"constraints as read differ in {max(len(only_alone), len(only_flow), 1)} lines, first: {first}")
    return name, flow, alone, faults


def main():
    options = arguments()
    overrides = {}
    for item in options.standalone:
        case, _, path = item.partition("=")
        overrides[case] = path
    cases = [(level, revision, mode, corner)
             for level in options.levels for revision in options.revisions
             for mode in options.modes for corner in options.corners]
    if overrides:
        cases = [case for case in cases if "-".join(case) in overrides]
        if len(cases) != len(overrides):
            print("FAIL check_handoff_sdc: a case named by --standalone is not among the cases")
            return 1

    print(f"tolerance {TOLERANCE_PS} ps on worst setup and hold slack; constraints as read must be equal")
    print(f"{'case':32} {'setup project':>14} {'standalone':>11} {'hold project':>13} {'standalone':>11} {'constraints':>11}  verdict")
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        for name, flow, alone, faults in pool.map(lambda case: compare(case, options, overrides), cases):
            def figure(result, key):
                return f"{result[key]:.4f}" if result and key in result else "-"
            count = str(len(flow["constraints"])) if flow and "constraints" in flow else "-"
            faults = list(dict.fromkeys(faults))
            verdict = "PASS" if not faults else "FAIL"
            print(f"{name:32} {figure(flow, 'setup'):>14} {figure(alone, 'setup'):>11} "
                  f"{figure(flow, 'hold'):>13} {figure(alone, 'hold'):>11} {count:>11}  {verdict}")
            for fault in faults:
                print(f"FAIL {name}: {fault}")
            failed += bool(faults)
    if failed or not cases:
        print(f"FAIL check_handoff_sdc: {failed} of {len(cases)} cases")
        return 1
    print(f"PASS check_handoff_sdc: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
