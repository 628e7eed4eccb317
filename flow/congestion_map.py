#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_map.py  Picture and hot spots of a routing heat map
# -----------------------------------------------------------------------------
"""Draw the heat map that flow/congestion_map.tcl wrote as a PNG, with the
macros in grey, and print how many gcells outside the macros and their
halos reach each level of use and where the fullest ones lie.

  congestion_map.py HEATMAP.csv DEF PNG
"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from unit_picture import read_sizes, write_png  # noqa: E402

HALO = 20.0
LEVELS = (80.0, 90.0, 100.0)


def read_macros(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(RM_\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    return die, boxes


def colour(value):
    # Green below 50%, through yellow to red at 100% and over.
    share = min(max((value - 50.0) / 50.0, 0.0), 1.0)
    if share < 0.5:
        return (int(510 * share), 200, 0)
    return (255, int(200 * (2 - 2 * share)), 0)


def main():
    platform = os.environ.get("PLATFORM_DIR", "")
    sram = os.environ.get("SRAM_DIR", "")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("heatmap")
    parser.add_argument("layout")
    parser.add_argument("image")
    parser.add_argument("--scale", type=float, default=3.6, help="um per pixel")
    parser.add_argument("--lef", action="append", default=[
        f"{sram}/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
        f"{sram}/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
        f"{sram}/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"])
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lef)
        die, boxes = read_macros(options.layout, sizes)
        with open(options.heatmap) as source:
            tiles = [(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                      float(row["value (%)"])) for row in csv.DictReader(source)]
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"congestion_map: FAIL, cannot read the inputs: {error}")
        return 1
    if not tiles:
        print(f"congestion_map: FAIL, no gcells in {options.heatmap}")
        return 1

    def near_macro(x0, y0, x1, y1):
        return any(x0 < b[3] + HALO and x1 > b[1] - HALO and y0 < b[4] + HALO and y1 > b[2] - HALO
                   for b in boxes)

    scale = options.scale
    width, height = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    counts = collections.Counter()
    hot = []
    free = 0
    for x0, y0, x1, y1, value in tiles:
        inside = near_macro(x0, y0, x1, y1)
        if not inside:
            free += 1
            for level in LEVELS:
                if value >= level:
                    counts[level] += 1
            hot.append((value, (x0 + x1) / 2, (y0 + y1) / 2))
        for row in range(int(y0 / scale), min(int(y1 / scale) + 1, height)):
            for column in range(int(x0 / scale), min(int(x1 / scale) + 1, width)):
                pixels[height - 1 - row][column] = colour(value)
    for _, x0, y0, x1, y1 in boxes:
        for row in range(int(y0 / scale), min(int(y1 / scale) + 1, height)):
            for column in range(int(x0 / scale), min(int(x1 / scale) + 1, width)):
                pixels[height - 1 - row][column] = (110, 110, 110)
    write_png(options.image, pixels, width, height)

    print(f"congestion_map: {options.heatmap}, {free} gcells outside the macros and halos")
    for level in LEVELS:
        print(f"  at {level:5.1f}% or more: {counts[level]:6d} ({100.0 * counts[level] / free:.2f}%)")
    print("  fullest gcells (use, x, y):")
    for value, x, y in sorted(hot, reverse=True)[:8]:
        print(f"    {value:6.1f}% at {x:7.1f} {y:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
