#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_crossings.py  Nets passing each strip row, by module
# -----------------------------------------------------------------------------
"""Count the nets of a placed DEF that join cells north and south of each
row of strips, and the modules of their pins on each side. The table has
four strips, or eight in two banks.

No signal layer crosses an SRAM upright, so each such net takes one of the
gaps beside the strips of that row. Clock, reset, scan enable and scan link
nets count like any other. With --ceiling the script fails when a row
carries more nets than that.
"""

import argparse
import collections
import re
import sys

STRIP = re.compile(r"u_table\.(?:bank\\?\[([01])\\?\]\.)?strip\\?\[([0-3])\\?\]\.u_sram\.u_macro$")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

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
    return die, cells, pins, nets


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
    parser.add_argument("--ceiling", type=int, help="most nets allowed past one strip row")
    parser.add_argument("--top", type=int, default=6)
    options = parser.parse_args()

    die, cells, pins, nets = read_def(options.def_file)
    strips = {}
    for name, (master, x, y, orient) in cells.items():
        found = STRIP.search(name)
        if found:
            bank, index = found.groups()
            label = f"strip {index}" if bank is None else f"bank {bank} strip {index}"
            strips[label] = (x, y)
    banked = any(label.startswith("bank") for label in strips)
    wanted = 8 if banked else 4
    if len(strips) != wanted:
        print(f"strip_crossings: FAIL, {len(strips)} of {wanted} strips found")
        return 1

    rows = collections.defaultdict(list)
    for label, (x, y) in sorted(strips.items()):
        rows[y].append(label)

    points_of = {}
    for net, connections in nets.items():
        points = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in pins:
                    points.append(("(port)",) + pins[pin])
            elif instance in cells:
                points.append((instance,) + cells[instance][1:3])
        points_of[net] = points

    print(f"strip_crossings: {options.def_file}")
    worst = 0
    for bottom in sorted(rows, reverse=True):
        top = bottom + options.strip_height
        free = (die[2] - die[0]) - len(rows[bottom]) * options.strip_width
        count = 0
        sides = collections.Counter()
        for net, points in points_of.items():
            north = [point for point in points if point[2] > top]
            south = [point for point in points if point[2] < bottom]
            if not north or not south:
                continue
            count += 1
            for point in north:
                sides[("north", module(point[0]))] += 1
            for point in south:
                sides[("south", module(point[0]))] += 1
        worst = max(worst, count)
        names = " and ".join(rows[bottom])
        print(f"  {names} ({bottom:.1f} to {top:.1f} um, {free:.0f} um beside them): {count} nets")
        for side in ("north", "south"):
            ranked = sorted(((number, name) for (where, name), number in sides.items() if where == side),
                            reverse=True)
            listed = ", ".join(f"{name} {number}" for number, name in ranked[:options.top])
            print(f"    pins {side}: {listed}")

    if options.ceiling is not None:
        if worst > options.ceiling:
            print(f"strip_crossings: FAIL, {worst} nets past one strip row, ceiling {options.ceiling}")
            return 1
        print(f"strip_crossings: PASS, at most {worst} nets past a strip row, ceiling {options.ceiling}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
