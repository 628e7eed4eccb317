#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# misplace.py  Wrong copies of a layout for the floorplan checks
# -----------------------------------------------------------------------------
"""Write a copy of a DEF with one thing put in the wrong place, so that a
floorplan check can be seen to fail on it.

  misplace.py IN.def OUT.def --move NAME DX DY   move a component by DX, DY um
  misplace.py IN.def OUT.def --straps DY         raise every Metal5 supply strap
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move", nargs=3, metavar=("NAME", "DX", "DY"))
    parser.add_argument("--straps", type=float, metavar="DY")
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    if options.move:
        name, dx, dy = options.move[0], round(float(options.move[1]) * units), round(float(options.move[2]) * units)
        pattern = re.compile(r"(^\s*- " + re.escape(name) + r" \S+.*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)",
                             re.M | re.S)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}", text, 1)
        if count != 1:
            print(f"misplace: FAIL, no placed component {name}")
            return 1
        print(f"misplace: {name} moved by {options.move[1]}, {options.move[2]} um")

    if options.straps is not None:
        dy = round(options.straps * units)
        start = text.index("\nSPECIALNETS")
        end = text.index("\nEND SPECIALNETS")
        section = text[start:end]
        shape = re.compile(r"(Metal5 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))")
        section, count = shape.subn(
            lambda m: f"{m.group(1)}{int(m.group(2)) + dy}{m.group(3)}{int(m.group(4)) + dy}{m.group(5)}", section)
        if not count:
            print("misplace: FAIL, no Metal5 straps found")
            return 1
        text = text[:start] + section + text[end:]
        print(f"misplace: {count} Metal5 straps raised by {options.straps} um")

    with open(options.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
