#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# shot_picture.py  Used spares and new wires of the metal ECO
# -----------------------------------------------------------------------------

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from spare_picture import read_lefs

# Cells grey, macros dark, idle spares pink, used spares red, new wires blue
STYLE = {"cell": (1, 0xC8C8C8), "macro": (2, 0x505050), "idle": (3, 0xF0A0A0),
         "used": (4, 0xD00000), "wire": (5, 0x0040E0)}
MARK = 4.0
WIRE = 1.5


def segments(routing, units):
    """Straight wire pieces of a DEF net's routing, as boxes."""
    boxes = []
    half = round(WIRE * units)
    for path in re.split(r"\bNEW\b|\+ ROUTED", routing):
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append(kdb.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: shot_picture.py DEF TOUCHED_NETS PNG LEF...")
    def_path, touched_path, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    masters = read_lefs(lefs)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    touched = {name.strip().replace("\\", "") for name in open(touched_path) if name.strip()}

    # Nets of the change and the spares on them
    used, wires, found = set(), [], set()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in re.split(r"\n\s*- ", section)[1:]:
        name = statement.split()[0].replace("\\", "")
        if name not in touched:
            continue
        found.add(name)
        head, _, routing = statement.partition("+ ROUTED")
        pins = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head)]
        if not any("_tielo_" in inst for inst in pins):
            used |= {inst for inst in pins if inst.startswith("spare")}
        if routing:
            wires += segments("+ ROUTED" + routing.split(";")[0], units)
    missing = sorted(touched - found)
    if missing or not used:
        sys.exit(f"shot_picture: FAIL, nets not in the DEF: {missing[:3]}, used spares: {len(used)}")

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("txseq")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in STYLE.items()}
    top.shapes(layout.layer(9, 0)).insert(kdb.Box(*die))

    # Cells
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)"
    mark = round(MARK * units)
    for name, master, x, y, orient in re.findall(pattern, components, re.M):
        kind = masters[master]["class"]
        if kind.endswith("SPACER"):
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if kind == "BLOCK":
            top.shapes(layers["macro"]).insert(box)
        elif name in used:
            top.shapes(layers["used"]).insert(box.enlarged(mark, mark))
        elif name.startswith("spare"):
            top.shapes(layers["idle"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    for box in wires:
        top.shapes(layers["wire"]).insert(box)

    # Picture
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

    length = sum(max(box.width(), box.height()) - 2 * round(WIRE * units) for box in wires) / units
    print(f"shot_picture: {image} from {def_path}")
    print(f"shot_picture: PASS, {len(used)} spare cells used, {len(found)} nets rerouted, "
          f"{length:.0f} um of new wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
