#!/usr/bin/env python3
"""Hold a level's standard-cell count to the specification's final-drop estimate."""

import argparse
import sys

from netlist_cells import cells

# cells of each level's own netlist; the top's exclude its partitions
ESTIMATES = {"tl1_bank": 21000, "tl1_hub": 20000, "naartjie_tl1": 10000}

# an estimate is met within this share either way
TOLERANCE = 0.20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True, choices=sorted(ESTIMATES))
    arguments = parser.parse_args()
    count = sum(cells(arguments.netlist).values())
    estimate = ESTIMATES[arguments.level]
    ratio = count / estimate
    verdict = "PASS" if abs(ratio - 1.0) <= TOLERANCE else "FAIL"
    print(f"{verdict} cell_count {arguments.level} {arguments.netlist}: {count} cells, "
          f"{100.0 * (ratio - 1.0):+.1f}% against the estimate of {estimate} (within {100 * TOLERANCE:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
