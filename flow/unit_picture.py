#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_picture.py  Placed cells coloured by unit
# -----------------------------------------------------------------------------
"""Draw a placed DEF as a PNG with each standard cell coloured by its unit
and the macros in grey, and print each unit's cell area and centre.

Units follow the power table's names (flow/power_table.py), with the two
couplant engines, the part engine and the row file apart. A cell whose
name holds no unit takes the unit most of its neighbours on nets of up to
50 pins have, repeated until nothing changes.

  unit_picture.py DEF PNG [--scale UM_PER_PIXEL]
"""

import argparse
import collections
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(__file__))
from power_table import UNITS  # noqa: E402

SPLIT = [
    (r"^u_seq\.couplant\[0\]\.", "couplant engine 0"),
    (r"^u_seq\.couplant\[1\]\.", "couplant engine 1"),
    (r"^u_seq\.u_part_engine\.", "part engine"),
    (r"^lane\[\d+\]\.u_lane\.entry\[\d+\]\.", "row file"),
    (r"^u_row_file_gate\.", "row file"),
]
COLOURS = {
    "couplant engine 0": (230, 25, 75), "couplant engine 1": (255, 150, 150), "part engine": (60, 180, 75),
    "row file": (0, 90, 0), "table strips": (245, 130, 48), "lanes": (240, 50, 230),
    "compare tree": (128, 128, 0), "law buffer": (145, 30, 180), "register file": (0, 130, 200),
    "surface store": (0, 128, 128), "sample pipe": (70, 200, 240), "APB bridge": (128, 0, 0),
    "sequencer": (230, 200, 0), "reset synchronizers": (0, 0, 128), "spare cells": (0, 0, 0),
    "clock tree": (150, 150, 150), "self-test": (30, 30, 255),
}
MACRO = (90, 90, 90)
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def unit_of(name):
    for pattern, unit in SPLIT + UNITS:
        if re.search(pattern, name):
            return unit
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    return None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in components.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        head = entry.split("+")[0]
        members = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if 1 < len(members) <= 50:
            nets.append(members)
    return die, cells, nets


def assign(cells, nets):
    unit = {name: unit_of(name) for name, (master, *_) in cells.items()
            if not master.startswith("RM_") and not PHYSICAL.match(master)}
    neighbours = collections.defaultdict(list)
    for members in nets:
        for name in members:
            if name in unit:
                neighbours[name].extend(other for other in members if other != name)
    while True:
        changed = {}
        for name, current in unit.items():
            if current is None:
                votes = collections.Counter(unit[other] for other in neighbours[name] if unit.get(other))
                if votes:
                    changed[name] = votes.most_common(1)[0][0]
        if not changed:
            break
        unit.update(changed)
    return unit


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    platform = os.environ.get("PLATFORM_DIR", "")
    sram = os.environ.get("SRAM_DIR", "")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("image")
    parser.add_argument("--scale", type=float, default=2.5, help="um per pixel")
    parser.add_argument("--lef", action="append", default=[
        f"{platform}/lef/sg13g2_stdcell.lef",
        f"{sram}/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
        f"{sram}/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
        f"{sram}/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"])
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lef)
        die, cells, nets = read_def(options.layout)
    except (OSError, AttributeError) as error:
        print(f"unit_picture: FAIL, cannot read the inputs: {error}")
        return 1
    unit = assign(cells, nets)

    scale = options.scale
    width, height = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    area = collections.Counter()
    centre = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            print(f"unit_picture: FAIL, master {master} is in no LEF read")
            return 1
        cell_width, cell_height = sizes[master]
        if master.startswith("RM_"):
            if orient in ("W", "E", "FW", "FE"):
                cell_width, cell_height = cell_height, cell_width
            for row in range(int(y / scale), int((y + cell_height) / scale)):
                for column in range(int(x / scale), int((x + cell_width) / scale)):
                    pixels[height - 1 - row][column] = MACRO
            continue
        if name not in unit:
            continue
        name_unit = unit[name] or "other"
        area[name_unit] += cell_width * cell_height
        sums = centre[name_unit]
        sums[0] += x
        sums[1] += y
        sums[2] += 1
        pixels[height - 1 - int(y / scale)][int(x / scale)] = COLOURS.get(name_unit, (0, 0, 0))
    write_png(options.image, pixels, width, height)

    print(f"unit_picture: {options.layout}")
    print(f"  {'unit':26s} {'area um2':>10s} {'cells':>7s} {'centre x':>9s} {'centre y':>9s}  colour")
    for name_unit, value in area.most_common():
        x, y, count = centre[name_unit]
        print(f"  {name_unit:26s} {value:10.0f} {count:7d} {x / count:9.0f} {y / count:9.0f}  "
              f"{'#%02x%02x%02x' % COLOURS.get(name_unit, (0, 0, 0))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
