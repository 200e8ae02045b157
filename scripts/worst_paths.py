"""Worst paths of sign-off timing reports, as a reStructuredText table for a run record."""

import argparse
import pathlib
import re
import sys


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            endpoint = end.group(1)
            if "/" not in endpoint:
                # a partition's pin is reported as its instance: name the pin that the data reach
                arrival = block.split("data arrival time")[0]
                pins = re.findall(r"[v^] (\S+) \(", arrival)
                if pins:
                    endpoint = pins[-1]
            found.append((float(slack.group(1)) * 1000, start.group(1), endpoint))
        elif start or end or slack:
            raise SystemExit(f"worst_paths: {report}: a path without its start, end or slack")
    if not found:
        raise SystemExit(f"worst_paths: {report}: no path")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's build folder, build/signoff")
    parser.add_argument("--runs", nargs="+", required=True, help="LEVEL-REVISION names")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Level", "Check", "Slack (ps)", "Startpoint", "Endpoint"):
        print(f"   {'*' if heading == 'Level' else ' '} - {heading}")
    for run in arguments.runs:
        for check, corner, name in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
            report = pathlib.Path(arguments.signoff) / run / "timing" / "func" / corner / name
            if not report.exists():
                raise SystemExit(f"worst_paths: {report} is missing")
            for slack, start, end in paths(report)[:arguments.count]:
                print(f"   * - ``{run}``")
                print(f"     - {check} at {corner}")
                print(f"     - {slack:+.1f}")
                print(f"     - ``{start}``")
                print(f"     - ``{end}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
