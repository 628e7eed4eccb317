#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_picture.py  Picture and count of the spare cell groups
# -----------------------------------------------------------------------------

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Cells grey, macros dark, spares red, group frames dark red
STYLE = {"cell": (1, 0xC0C0C0), "macro": (2, 0x505050), "spare": (3, 0xE02020), "frame": (4, 0x900000)}
FRAME = 15.0
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def read_lefs(paths):
    """Size and class of every macro, in microns."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?) ;", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN (\S+)\n.*?DIRECTION (\w+) ;", body, re.S | re.M)}
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": kind.group(1) if kind else "", "pins": pins}
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)"
    placed = [(name, master, int(x), int(y), orient) for name, master, x, y, orient in re.findall(pattern, components, re.M)]

    # Nets that touch a spare cell, with their pins.
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in re.split(r"\n\s*- ", section)[1:]:
        if "spare" not in statement:
            continue
        head = statement.split("+", 1)[0]
        nets[head.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return units, die, placed, nets


def check_spares(placed, nets, masters):
    """Every spare input on a net driven by a spare tie cell and nothing
    else, every spare output open, every spare placed."""
    faults = []
    spares = {name: master for name, master, *_ in placed if name.startswith("spare")}
    pins_on = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_on[(inst, pin)] = net
    for inst, master in spares.items():
        for pin, direction in masters[master]["pins"].items():
            net = pins_on.get((inst, pin))
            if direction == "OUTPUT" and master in TIE_PINS:
                if net is None:
                    faults.append(f"{inst}/{pin} drives no net")
            elif direction == "OUTPUT":
                if net is not None:
                    faults.append(f"{inst}/{pin} drives {net}")
            elif direction == "INPUT":
                drivers = [(other, other_pin) for other, other_pin in nets.get(net, [])
                           if spares.get(other) in TIE_PINS and TIE_PINS[spares[other]] == other_pin]
                strangers = [other for other, _ in nets.get(net, []) if other not in spares]
                if net is None or len(drivers) != 1 or strangers:
                    faults.append(f"{inst}/{pin} is not tied by a spare tie cell alone ({net})")
    return faults


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spare_picture.py DEF PNG LEF...")
    def_path, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    masters = read_lefs(lefs)
    units, die, placed, nets = read_def(def_path)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("txseq")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in STYLE.items()}
    top.shapes(layout.layer(9, 0)).insert(kdb.Box(*die))

    # =========================================================================
    # Cells and groups
    # =========================================================================

    cells, spare_count, spare_area = 0, 0, 0.0
    by_master, groups = {}, {}
    for name, master, x, y, orient in placed:
        if master not in masters:
            sys.exit(f"spare_picture: {name} is a {master}, which no LEF holds")
        width, height = masters[master]["size"]
        if masters[master]["class"] != "BLOCK" and not masters[master]["class"].endswith("SPACER"):
            cells += 1
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + round(width * units), y + round(height * units))
        if masters[master]["class"] == "BLOCK":
            kind = "macro"
        elif name.startswith("spare"):
            kind = "spare"
            spare_count += 1
            spare_area += width * height
            count, area = by_master.get(master, (0, 0.0))
            by_master[master] = (count + 1, area + width * height)
            groups.setdefault(name.split("_")[1], []).append(box)
        elif masters[master]["class"].endswith("SPACER"):
            continue
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)

    frame = round(FRAME * units)
    centres = {}
    for group, boxes in sorted(groups.items()):
        bound = kdb.Box()
        for box in boxes:
            bound += box
        centres[group] = (bound.center().x / units, bound.center().y / units, len(boxes))
        top.shapes(layers["frame"]).insert(bound.enlarged(frame, frame))

    # =========================================================================
    # Picture
    # =========================================================================

    view = klay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind, (number, color) in list(STYLE.items()) + [("die", (9, 0x000000))]:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if kind in ("die", "frame") else 0
        node.width = 2 if kind == "frame" else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 900, int(900 * (die[3] - die[1]) / (die[2] - die[0])))

    # =========================================================================
    # Report
    # =========================================================================

    print(f"spare_picture: {image} from {def_path}")
    print(f"spares: {len(groups)} groups, {spare_count} cells, {spare_area:.1f} um2, "
          f"{100.0 * spare_count / cells:.2f}% of {cells} standard cells (fill and decap aside)")
    print(f"{'cell':<20} {'count':>6} {'area_um2':>10}")
    for master, (count, area) in sorted(by_master.items()):
        print(f"{master:<20} {count:>6} {area:>10.1f}")
    print(f"{'group':<8} {'x_um':>8} {'y_um':>8} {'cells':>6}")
    for group, (x, y, count) in centres.items():
        print(f"{group:<8} {x:>8.1f} {y:>8.1f} {count:>6}")

    faults = check_spares(placed, nets, masters)
    for fault in faults[:10]:
        print(f"spare_picture: {fault}")
    if faults or not groups:
        print(f"spare_picture: FAIL, {len(groups)} groups, wrong spare pins: {len(faults)}")
        return 1
    print("spare_picture: PASS, every spare input is tied and every spare output is open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
