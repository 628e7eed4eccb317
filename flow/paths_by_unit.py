#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# paths_by_unit.py  Worst setup slack by unit of start and end
# -----------------------------------------------------------------------------
"""Read the endpoint table of flow/paths_by_unit.tcl and print, for each
pair of start and end unit, the worst slack, its path and how many ends
lie under a margin.

  paths_by_unit.py ENDPOINTS.tsv [--margin NS] [--top N]
"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from power_table import UNITS  # noqa: E402


def unit_of(name):
    name = name.replace("\\", "")
    if "/" not in name and not name.startswith("u_") and "." not in name:
        return "ports"
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=0.0, help="ns")
    parser.add_argument("--top", type=int, default=15)
    options = parser.parse_args()

    try:
        with open(options.table) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        print(f"paths_by_unit: FAIL, {error}")
        return 1
    if not rows:
        print(f"paths_by_unit: FAIL, no endpoints in {options.table}")
        return 1

    worst = {}
    short = collections.Counter()
    for row in rows:
        if row["group"] != "clk":
            continue
        slack = float(row["slack_ns"])
        key = (unit_of(row["start"]), unit_of(row["end"]))
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["start"], row["end"])
        if slack < options.margin:
            short[key] += 1

    print(f"paths_by_unit: {options.table}, clk ends under {options.margin:.3f} ns by unit")
    print(f"  {'slack':>7s} {'ends':>5s}  {'from':24s} {'to':24s} path")
    for key, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0])[:options.top]:
        print(f"  {slack:7.3f} {short[key]:5d}  {key[0]:24s} {key[1]:24s} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
