#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_sources.py  Supply feed points of the chip's TopMetal2 straps
# -----------------------------------------------------------------------------

"""Print the [power] sources of the sign-off configuration.

The chip's TopMetal2 straps run horizontally across the block. A VDD strap
and a VSS strap repeat every pitch (120 um unless given), VDD at FIRST_VDD
and VSS half a pitch above it, and each feeds the block where it crosses a
vertical TopMetal1 strap of its own net.
"""

import argparse
import re
import sys

FIRST_VDD = 30.0

STRIPE = re.compile(
    r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
NET = re.compile(r"^\s*- (\S+)")


def read_straps(path):
    """Vertical TopMetal1 stripes of each supply net, in um."""
    straps = {}
    units = None
    net = None
    in_special = False
    with open(path, encoding="utf-8") as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = NET.match(line)
                if match:
                    net = match.group(1)
                for width, x0, y0, x1, y1 in STRIPE.findall(line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 != x1:
                        continue
                    low, high = sorted((int(y0), int(y1)))
                    straps.setdefault(net, []).append(
                        (int(x0) / units, low / units, high / units, int(width) / units))
    if units is None:
        sys.exit(f"ir_sources: {path} has no units")
    return straps


def feed_points(straps, first, top, pitch):
    """Crossings of the TopMetal2 straps of one net with its TopMetal1 straps."""
    points = set()
    y = first
    while y < top:
        for x, low, high, width in straps:
            if low + width / 2 <= y <= high - width / 2:
                points.add((round(x, 3), round(y, 3)))
        y += pitch
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="routed DEF of the block")
    parser.add_argument("--pitch", type=float, default=120.0, help="strap pitch in um")
    args = parser.parse_args()

    straps = read_straps(args.def_path)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"ir_sources: no TopMetal1 straps of {net}")
    top = max(high for net in straps.values() for _, _, high, _ in net)

    print("[power]")
    for net, first in (("VDD", FIRST_VDD), ("VSS", FIRST_VDD + args.pitch / 2)):
        points = feed_points(straps[net], first, top, args.pitch)
        if not points:
            sys.exit(f"ir_sources: no TopMetal2 strap crosses {net}")
        rows = ",\n".join(f'    ["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [\n{rows},\n]")


if __name__ == "__main__":
    main()
