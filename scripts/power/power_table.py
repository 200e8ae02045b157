#!/usr/bin/env python3
"""Power of a level by group, idle from the project's own run and workload from the sign-off report."""

import argparse
import csv
import hashlib
import json
import sys
import tomllib
from pathlib import Path

GROUPS = ["macro", "clock", "sequential", "combinational"]
ROWS = ["macro", "macro_added", "clock", "sequential", "combinational", "leakage", "total"]
ROW_NAMES = {
    "macro": "macro, Liberty",
    "macro_added": "macro, fixed per instance",
    "clock": "clock",
    "sequential": "sequential",
    "combinational": "combinational",
    "leakage": "leakage",
    "total": "total",
}
# the sign-off total and the sum of its instance report may differ by rounding only
TOTAL_TOLERANCE = 1e-3


class TableError(Exception):
    pass


def macro_figures(config_path):
    """The per-instance macro figures of [power] macro_mw, through the configuration's includes."""
    figures = {}
    pending = [Path(config_path)]
    while pending:
        path = pending.pop()
        if not path.exists():
            raise TableError(f"{path} is missing")
        with open(path, "rb") as source:
            config = tomllib.load(source)
        includes = config.get("include", [])
        pending.extend(Path(name) for name in ([includes] if isinstance(includes, str) else includes))
        figures.update(config.get("power", {}).get("macro_mw", {}))
    return figures


def read_tsv(path):
    if not Path(path).exists():
        raise TableError(f"{path} is missing")
    with open(path, newline="") as source:
        return list(csv.DictReader(source, delimiter="\t"))


def empty_groups():
    return {row: 0.0 for row in ROWS}


def add_instance(groups, group, internal_w, switching_w, leakage_w):
    groups[group] += 1e3 * (internal_w + switching_w)
    groups["leakage"] += 1e3 * leakage_w


def add_macros(groups, cells, macro_mw, partitions, case):
    """The figure added to each macro instance: the specification's, or a partition's own total."""
    notes = []
    for cell, count in sorted(cells.items()):
        if cell in partitions:
            part = partitions[cell][case]
            for row in ROWS:
                if row != "total":
                    groups[row] += count * part[row]
            notes.append(f"{count} x {cell} at {part['total']:.3f} mW each, by group")
        elif cell in macro_mw:
            groups["macro_added"] += count * macro_mw[cell]
            notes.append(f"{count} x {cell} with {macro_mw[cell]} mW each added")
        else:
            notes.append(f"{count} x {cell} with its Liberty power only")
    groups["total"] = sum(groups[row] for row in ROWS if row != "total")
    return notes


def level_summary(args):
    macro_mw = macro_figures(args.config)
    partitions = {}
    for item in args.partition:
        name, _, folder = item.partition("=")
        summary_path = Path(folder) / "summary.json"
        if not summary_path.exists():
            raise TableError(f"{summary_path} is missing")
        partitions[name] = json.loads(summary_path.read_text())

    # idle, from the project's run
    instances = read_tsv(Path(args.run) / "instances.tsv")
    group_of = {}
    idle = empty_groups()
    macro_cells = {}
    for row in instances:
        group = row["group"]
        if group not in GROUPS:
            raise TableError(f"instance {row['instance']} is in group {group}")
        group_of[row["instance"]] = group
        add_instance(idle, group, float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
        if group == "macro":
            macro_cells[row["cell"]] = macro_cells.get(row["cell"], 0) + 1
    idle_own = dict(idle, total=sum(idle[row] for row in ROWS if row != "total"))
    idle_notes = add_macros(idle, macro_cells, macro_mw, partitions, "idle")

    # workload, from the sign-off run's instance report, in the same groups
    signoff = Path(args.signoff)
    report_path = signoff / "report.json"
    if not report_path.exists():
        raise TableError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    # the sign-off run must have judged the layout that was simulated
    recorded = report.get("inputs", {}).get(args.layout)
    if recorded is None:
        raise TableError(f"{report_path} names no {args.layout}")
    if not Path(args.layout).exists():
        raise TableError(f"{args.layout} is missing")
    if hashlib.sha256(Path(args.layout).read_bytes()).hexdigest() != recorded:
        raise TableError(f"{args.layout} is not the layout that {signoff} judged")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise TableError(f"{report_path} has no power_mw")
    workload = empty_groups()
    for row in read_tsv(signoff / "power" / "instances.tsv"):
        values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
        group = group_of.get(row["instance"])
        if group is None:
            if any(values):
                raise TableError(f"sign-off's instance {row['instance']} is not in the project's netlist")
            continue
        add_instance(workload, group, *values)
    workload_own = dict(workload, total=sum(workload[row] for row in ROWS if row != "total"))
    workload_notes = add_macros(workload, macro_cells, macro_mw, partitions, "workload")
    if abs(workload["total"] - power) > TOTAL_TOLERANCE * power:
        raise TableError(f"the groups add up to {workload['total']:.3f} mW, and sign-off reports {power:.3f} mW")

    return {
        "level": args.level,
        "revision": args.revision,
        "signoff": str(signoff),
        "partitions": sorted(partitions),
        "idle_own": idle_own,
        "idle": idle,
        "workload_own": workload_own,
        "workload": workload,
        "signoff_power_mw": power,
        "idle_notes": idle_notes,
        "workload_notes": workload_notes,
    }


def format_table(header, rows, labels=1):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for line in rows:
        lines.append("  ".join(str(cell).rjust(width) if index >= labels else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))))
    lines.append(rule)
    return "\n".join(lines)


def level_table(summary):
    columns = [("idle_own", "idle, own cells"), ("idle", "idle"), ("workload_own", "workload, own cells"),
               ("workload", "workload")]
    if not summary["partitions"]:
        columns = [("idle", "idle"), ("workload", "workload")]
    header = ["mW"] + [title for _, title in columns]
    rows = [[ROW_NAMES[row]] + [f"{summary[key][row]:.3f}" for key, _ in columns] for row in ROWS]
    text = [f"{summary['level']}-{summary['revision']}: power at TT by group", "",
            format_table(header, rows), ""]
    text += [f"idle: {note}" for note in summary["idle_notes"]]
    text += [f"workload: {note}" for note in summary["workload_notes"]]
    text.append(f"workload total as sign-off reports it: {summary['signoff_power_mw']:.3f} mW ({summary['signoff']})")
    return "\n".join(text) + "\n"


def revisions_table(summaries, revisions, levels):
    header = ["level", "group"] + [f"idle {revision}" for revision in revisions] \
        + [f"workload {revision}" for revision in revisions]
    rows = []
    for level in levels:
        for row in ROWS:
            line = [level if row == ROWS[0] else "", ROW_NAMES[row]]
            for case in ("idle", "workload"):
                for revision in revisions:
                    line.append(f"{summaries[(level, revision)][case][row]:.3f}")
            rows.append(line)
    title = "power at TT by group, mW; the top with its partitions"
    return title + "\n\n" + format_table(header, rows, labels=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="one level and revision")
    level.add_argument("--level", required=True)
    level.add_argument("--revision", required=True)
    level.add_argument("--run", required=True, help="folder of the project's idle run")
    level.add_argument("--signoff", required=True, help="folder of the sign-off run")
    level.add_argument("--config", required=True, help="sign-off configuration of the level")
    level.add_argument("--layout", required=True, help="the level's routed DEF, as the sign-off report names it")
    level.add_argument("--partition", action="append", default=[], help="CELL=FOLDER of a partition's run")
    revisions = commands.add_parser("revisions", help="levels side by side over revisions")
    revisions.add_argument("--folder", required=True, help="folder that holds LEVEL-REVISION/summary.json")
    revisions.add_argument("--levels", nargs="+", required=True)
    revisions.add_argument("--revisions", nargs="+", required=True)
    revisions.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "level":
            summary = level_summary(args)
            (Path(args.run) / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
            text = level_table(summary)
            (Path(args.run) / "table.txt").write_text(text)
        else:
            summaries = {}
            for level_name in args.levels:
                for revision in args.revisions:
                    path = Path(args.folder) / f"{level_name}-{revision}" / "summary.json"
                    if not path.exists():
                        raise TableError(f"{path} is missing")
                    summaries[(level_name, revision)] = json.loads(path.read_text())
            text = revisions_table(summaries, args.revisions, args.levels)
            Path(args.out).write_text(text)
    except TableError as error:
        print(f"power_table: FAIL, {error}")
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
