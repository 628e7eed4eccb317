#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_picture.py  Picture of the ECO's new cells on the release layout
# -----------------------------------------------------------------------------

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Release cells grey, macros dark, new cells red, new clock cells blue.
STYLE = {"release": (1, 0xB0B0B0), "macro": (2, 0x505050), "new": (3, 0xE02020), "clock": (4, 0x2060E0)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eco_picture.py DEF RELEASE_CELLS PNG LEF...")
    def_path, release_path, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    sizes = lef_sizes(lefs)
    release = set(open(release_path).read().split())
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("txseq")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in STYLE.items()}
    top.shapes(layout.layer(9, 0)).insert(kdb.Box(*die))
    counts = {kind: 0 for kind in STYLE}
    pattern = r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, components, re.M):
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            kind = "macro"
        elif name in release:
            kind = "release"
        elif "clk" in name:
            kind = "clock"
        else:
            kind = "new"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(kdb.Box(int(x), int(y), int(x) + width, int(y) + height))

    view = klay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind, (number, color) in list(STYLE.items()) + [("die", (9, 0x000000))]:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 900, int(900 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"eco_picture: {image}, new cells {counts['new']}, new clock cells {counts['clock']}, "
          f"release cells {counts['release']}")


if __name__ == "__main__":
    main()
