#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_crossings.py  Nets crossing the south strip row, by module
# -----------------------------------------------------------------------------
"""Count the nets of a placed DEF that join cells north and south of the
south strip row, and the modules of their pins on each side.

No signal layer crosses an SRAM upright, so each such net takes one of the
gaps beside the strips. Nets whose pins all lie east of the centre gap are
counted as east-gap nets, the others as centre-gap nets.
"""

import argparse
import collections
import re
import sys

STRIP = re.compile(r"u_table\.strip\\?\[([0-3])\\?\]\.u_sram\.u_macro$")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise SystemExit(f"strip_crossings: FAIL, no {name} section in {path}")
        return found.group(1)

    cells = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+).*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)", entry, re.S)
        if found:
            pins[found.group(1)] = (int(found.group(2)) / units, int(found.group(3)) / units)
    nets = {}
    for entry in section("NETS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if found:
            head = entry.split("+")[0]
            nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return cells, pins, nets


def module(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2 or parts[0].startswith("_"):
        return "(flat)"
    head = re.sub(r"\[\d+\]$", "[*]", parts[0])
    if head.startswith("u_") and len(parts) > 2:
        return head + "." + re.sub(r"\[\d+\]$", "[*]", parts[1])
    return head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--strip-height", type=float, default=118.78)
    parser.add_argument("--strip-width", type=float, default=784.48)
    parser.add_argument("--top", type=int, default=8)
    options = parser.parse_args()

    cells, pins, nets = read_def(options.def_file)
    strips = {}
    for name, (master, x, y, orient) in cells.items():
        found = STRIP.search(name)
        if found:
            strips[int(found.group(1))] = (x, y)
    if 1 not in strips or 3 not in strips:
        print("strip_crossings: FAIL, strips 1 and 3 not found")
        return 1

    bottom = strips[3][1]
    top = bottom + options.strip_height
    centre_west = strips[1][0] + options.strip_width
    centre_east = strips[3][0]

    counts = collections.Counter()
    sides = collections.Counter()
    for net, connections in nets.items():
        points = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in pins:
                    points.append(("(port)",) + pins[pin])
            elif instance in cells:
                points.append((instance,) + cells[instance][1:3])
        north = [point for point in points if point[2] > top]
        south = [point for point in points if point[2] < bottom]
        if not north or not south:
            continue
        xs = [point[1] for point in points]
        gap = "east" if min(xs) >= centre_east else ("west" if max(xs) <= centre_west else "centre")
        counts[gap] += 1
        if gap == "east":
            for point in north:
                sides[("north", module(point[0]))] += 1
            for point in south:
                sides[("south", module(point[0]))] += 1

    print(f"strip_crossings: {options.def_file}")
    print(f"  nets across the south strip row: east {counts['east']}, centre {counts['centre']}, west {counts['west']}")
    for side in ("north", "south"):
        ranked = sorted(((count, name) for (where, name), count in sides.items() if where == side), reverse=True)
        listed = ", ".join(f"{name} {count}" for count, name in ranked[:options.top])
        print(f"  east-gap pins {side}: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
