#!/usr/bin/env python3
"""Fail when SLVT cells exceed the specification's share of a level's standard cells."""

import argparse
import sys

from netlist_cells import cells, read, threshold

LIMIT_PERCENT = 28.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    # the free spare cells stay out of the share, which would otherwise fall as they are added; a
    # spare whose output drives a load is logic
    found = cells(arguments.netlist)
    total = sum(found.values())
    if total == 0:
        sys.exit(f"{arguments.netlist}: no standard cells")
    slvt = sum(count for cell, count in found.items() if threshold(cell) == "SL")
    share = 100.0 * slvt / total
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} slvt_share {arguments.netlist}: {slvt} of {total} logic cells, {share:.1f}% (limit {LIMIT_PERCENT:.0f}%)")
    spares = cells(arguments.netlist, spares=True)
    spare_slvt = sum(count for cell, count in spares.items() if threshold(cell) == "SL")
    used = read(arguments.netlist)[2]
    print(f"note slvt_share {arguments.netlist}: {sum(spares.values())} spare cells, {spare_slvt} of them SLVT")
    if used:
        print(f"note slvt_share {arguments.netlist}: {len(used)} used spare cells counted with the logic")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
