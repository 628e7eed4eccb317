#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds.py  Routed DEF merged with the cell and SRAM layouts
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, None)


def kit_files():
    platform = os.environ["PLATFORM_DIR"]
    sram = os.environ["SRAM_DIR"]
    macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
    if os.environ.get("SRAM_2P", "0") == "1":
        macros.append("RM_IHPSG13_2P_256x32_c2_bm_bist")
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{sram}/lef/{macro}.lef" for macro in macros]
    layouts = [f"{platform}/gds/sg13g2_stdcell.gds"]
    layouts += [f"{sram}/gds/{macro}.gds" for macro in macros]
    return f"{platform}/sg13g2.map", lefs, layouts


def load(def_path):
    map_file, lefs, layouts = kit_files()
    for path in [map_file] + lefs + layouts:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # Every path is absolute, so nothing depends on the DEF's folder.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = layouts
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def check(layout, top_name):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no top cell {top_name}")

    # A used cell that arrived without shapes or children had no layout.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[:3]}")

    for info in layout.layer_infos():
        if info.layer == TOP_METAL2[0]:
            shapes = sum(1 for _ in top.begin_shapes_rec(layout.layer(info)))
            if shapes:
                sys.exit(f"gds: {shapes} shapes on TopMetal2 ({info})")
    return top


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF into a GDS.")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--top", default="txseq")
    args = parser.parse_args()

    layout = load(args.def_path)
    top = check(layout, args.top)
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.gds_path)
    print(f"gds: {args.gds_path} written, {layout.cells()} cells")


if __name__ == "__main__":
    main()
