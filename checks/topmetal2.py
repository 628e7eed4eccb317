#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# topmetal2.py  No TopMetal2 in the macro GDS
# -----------------------------------------------------------------------------

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def topmetal2_layers(lyp):
    """GDS layer numbers of every TopMetal2 purpose in the kit's layer table."""
    numbers = set()
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.split(".")[0] == "TopMetal2":
            numbers.add(int(source.split("/")[0].split("@")[0]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lyp", required=True)
    options = parser.parse_args()

    try:
        numbers = topmetal2_layers(options.lyp)
        if len(numbers) != 1:
            raise ValueError(f"{options.lyp} gives TopMetal2 layer numbers {sorted(numbers)}, expected one")
        layout = db.Layout()
        layout.read(options.gds)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"topmetal2: FAIL, {error}")
        return 1
    number = numbers.pop()
    tops = layout.top_cells()
    if not tops:
        print(f"topmetal2: FAIL, {options.gds} holds no cell")
        return 1

    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            count = 0
            while not shapes.at_end():
                if count == 0:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                count += 1
                shapes.next()
            if count:
                found.append(f"{count} on {info.layer}/{info.datatype} in {top.name}, first at {box}")

    for line in found:
        print(f"topmetal2: {line}")
    if found:
        print(f"topmetal2: FAIL, TopMetal2 (layer {number}) is drawn in {options.gds}")
        return 1
    print(f"topmetal2: PASS, no shape or text on layer {number} in {len(tops)} top cell(s), "
          f"{layout.cells()} cells in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
