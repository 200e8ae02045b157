#!/usr/bin/env python3
"""Hold a level's synthesized standard-cell count to the specification's plan."""

import argparse
import re
import sys

from netlist_cells import cells

# synthesized cells of each level's own netlist at the RTL freeze, the bank's final and lp and the
# hub's at the partitions' input budget of 0.6 period, which synthesis times; the top's exclude
# its partitions
PLAN = {
    ("tl1_bank", "base"): 15076,
    ("tl1_bank", "final"): 16710,
    ("tl1_hub", "base"): 15191,
    ("tl1_hub", "final"): 15191,
    ("naartjie_tl1", "base"): 4229,
    ("naartjie_tl1", "final"): 4226,
    # the low-power stepping: the final bank's netlist with its eight SRAM clock gates, the hub with
    # its four, and the top from lp's RTL, which holds the freeze
    ("tl1_bank", "lp"): 16718,
    ("tl1_hub", "lp"): 15194,
    ("naartjie_tl1", "lp"): 4192,
}

# final-drop estimates, in placed cells
ESTIMATES = {"tl1_bank": 21000, "tl1_hub": 20000, "naartjie_tl1": 10000}

# a count is held to its plan within this share either way
TOLERANCE = 0.005


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True, choices=sorted(ESTIMATES))
    parser.add_argument("--revision", required=True, choices=["base", "final", "lp"])
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        modules = re.findall(r"^\s*module\s+(\w+)", netlist.read(), re.M)
    if arguments.level not in modules:
        print(f"FAIL cell_count {arguments.level} {arguments.revision} {arguments.netlist}: "
              f"no module {arguments.level} (modules: {' '.join(modules) or 'none'})")
        return 1

    # the plan counts the logic; spare cells are added in the layout and counted apart
    count = sum(cells(arguments.netlist).values())
    spares = sum(cells(arguments.netlist, spares=True).values())
    plan = PLAN[arguments.level, arguments.revision]
    low = round(plan * (1.0 - TOLERANCE))
    high = round(plan * (1.0 + TOLERANCE))
    verdict = "PASS" if low <= count <= high else "FAIL"
    print(f"{verdict} cell_count {arguments.level} {arguments.revision} {arguments.netlist}: "
          f"{count} logic cells, plan {plan} ({low} to {high}), {100.0 * (count / plan - 1.0):+.1f}%; "
          f"estimate {ESTIMATES[arguments.level]} placed")
    print(f"note cell_count {arguments.level} {arguments.revision} {arguments.netlist}: {spares} spare cells")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
