#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_density.py  Drawn metal density of the block's GDS
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The limits are the kit's density rules (rule_decks/density.drc, with the
# values of sg13g2_tech_default.json). M1.j/k and Mn.j/k allow 35 to 60% of
# the chip for Metal1 to Metal5, and TM1.c/d and TM2.c/d allow 25 to 70% for
# the top metals. MFil.h/k allow 25 to 75% in every 800 x 800 um window,
# stepped by half a window, for Metal1 to Metal5. The deck also counts filler
# (datatype 22), so a block without fill reads low against these limits.
# Activ is held to 35 to 55% (AFil.g/g1) and 25 to 65% in a window
# (AFil.g2/g3), GatPoly to at least 15% (GFil.g).
GLOBAL_LIMITS = {"Activ": (35.0, 55.0), "GatPoly": (15.0, 100.0),
                 "TopMetal1": (25.0, 70.0), "TopMetal2": (25.0, 70.0)}
GLOBAL_DEFAULT = (35.0, 60.0)
WINDOW_LIMITS = (25.0, 75.0)
WINDOW = 800.0
STEP = 400.0


def kit_layers(lyp_path):
    """GDS layer and datatype of every layer purpose in the layer properties."""
    found = {}
    for entry in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "." in name and "/" in source:
            layer, purpose = name.split(".", 1)
            number, datatype = source.split("/")
            found[(layer, purpose)] = (int(number), int(datatype))
    return found


def window_origins(low, high, size, step):
    """Window origins along one axis, the last one flush with the far edge."""
    if high - low <= size:
        return [low]
    origins = []
    origin = low
    while origin + size <= high:
        origins.append(origin)
        origin += step
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def main():
    parser = argparse.ArgumentParser(description="Report the drawn metal density of a GDS.")
    parser.add_argument("gds", help="merged GDS of the block")
    parser.add_argument("--lyp", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"), help="kit layer properties")
    parser.add_argument("--top", default="txseq")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    start = time.time()

    # Inputs
    if not os.path.isfile(args.gds):
        print(f"metal_density: {args.gds} is missing", file=sys.stderr)
        return 1
    try:
        numbers = kit_layers(args.lyp)
    except (OSError, ElementTree.ParseError) as error:
        print(f"metal_density: cannot read {args.lyp}: {error}", file=sys.stderr)
        return 1
    missing = [layer for layer in LAYERS if (layer, "drawing") not in numbers]
    if missing:
        print(f"metal_density: no drawing layer for {' '.join(missing)} in {args.lyp}",
              file=sys.stderr)
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"metal_density: cannot read {args.gds}: {error}", file=sys.stderr)
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"metal_density: no cell {args.top} in {args.gds}", file=sys.stderr)
        return 1

    # Windows
    die = top.bbox()
    die_area = die.area()
    size = round(WINDOW / layout.dbu)
    step = round(STEP / layout.dbu)
    windows = [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
               for x in window_origins(die.left, die.right, size, step)
               for y in window_origins(die.bottom, die.top, size, step)]

    # Shapes of every cell, standard cells and SRAMs included, are merged
    # hierarchically first, because a flat merge of Metal1 alone takes 20 s.
    store = db.DeepShapeStore()
    store.threads = args.threads

    # Density per layer
    print(f"Die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{len(windows)} windows of {WINDOW:.0f} x {WINDOW:.0f} um stepped by {STEP:.0f} um")
    print(f"{'Layer':<10} {'GDS':>7} {'Die %':>7} {'Win min %':>10} {'Win max %':>10}   "
          f"{'Kit die %':>10} {'Kit win %':>10}")
    notes = []
    for name in LAYERS:
        number, datatype = numbers[(name, "drawing")]
        index = layout.find_layer(number, datatype)
        if index is None:
            density = [0.0] * (1 + len(windows))
        else:
            region = db.Region(top.begin_shapes_rec(index), store).merged()
            region.flatten()
            density = [100.0 * region.area() / die_area]
            density += [100.0 * region.area(box) / box.area() for box in windows]
        filler = numbers.get((name, "filler"))
        if filler and layout.find_layer(*filler) is not None:
            notes.append(f"{name} has filler shapes on {filler[0]}/{filler[1]}, not counted")

        low, high = GLOBAL_LIMITS.get(name, GLOBAL_DEFAULT)
        die_rule = f"{low:.0f}-{high:.0f}"
        window_rule = "-"
        if name == "Activ":
            window_rule = "25-65"
        elif name.startswith("Metal"):
            window_rule = f"{WINDOW_LIMITS[0]:.0f}-{WINDOW_LIMITS[1]:.0f}"
        print(f"{name:<10} {number:>4}/{datatype:<2} {density[0]:>7.2f} {min(density[1:]):>10.2f} "
              f"{max(density[1:]):>10.2f}   {die_rule:>10} {window_rule:>10}")

    for note in notes:
        print(f"note: {note}")
    print(f"metal_density: {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
