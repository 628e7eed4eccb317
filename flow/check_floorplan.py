#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  Placed layout against the floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# =============================================================================
# Targets
# =============================================================================

ASPECT = 1.4
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MACRO_SPACE = 40.0
HALO = 20.0

# Release 1.7's die, derived from its first scan netlist.
DBUF_DIE = (2302.08, 1655.64)

# Figures of each level's floorplan, from the specification: release 1.0's
# outline (Section 7), kept by releases 1.1 to 1.4, release 1.5's slot with
# each of its two arrangements (Section 13), and release 1.7's outline with
# its two banks of strips in each of its arrangements.
LEVELS = {
    "release": {"arrangement": "rows", "utilization": (0.43, 0.52), "centre_gap": 100.0,
                "channel": "north", "surface": "south-east", "smp_pitch": (1.5, 2.5), "die": None},
    "compact-rows": {"arrangement": "rows", "utilization": (0.55, 0.66), "centre_gap": 77.0,
                     "channel": "south", "surface": "north-east", "smp_pitch": (1.2, 1.3),
                     "die": (1716.00, 1224.72)},
    "compact-column": {"arrangement": "column", "utilization": (0.55, 0.66), "pair_gap": 40.0,
                       "channel_height": 180.0, "surface": "east", "smp_pitch": (0.8, 0.9),
                       "die": (1716.00, 1224.72)},
    "bist-column": {"arrangement": "column", "utilization": (0.55, 0.66), "pair_gap": 40.0,
                    "channel_height": 180.0, "surface": "east", "smp_pitch": (0.8, 0.9),
                    "die": (1716.00, 1224.72)},
    "dbuf-pairs": {"arrangement": "pairs", "utilization": (0.44, 0.56), "pair_gap": 40.0,
                   "channel_height": 160.0, "centre_gap": 400.0, "smp_pitch": (0.8, 0.9),
                   "die": DBUF_DIE, "banks": 2},
    "dbuf-rows": {"arrangement": "bank-rows", "utilization": (0.44, 0.56), "middle_band": 180.0,
                  "channel_height": 160.0, "centre_gap": 400.0, "smp_pitch": (0.8, 0.9),
                  "die": DBUF_DIE, "banks": 2},
}
TOP_SIGNAL_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

STRIP_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STORE_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TWO_PORT_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_MASTERS = (STRIP_MASTER, STORE_MASTER, TWO_PORT_MASTER)

# Heights in R0 where VDD! ends and VDDARRAY! starts.
SUPPLY_SPLIT = {STRIP_MASTER: (38.825, 45.465), STORE_MASTER: (38.825, 45.465),
                TWO_PORT_MASTER: (47.045, 53.41)}
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
CLOCK_GATE = "sg13g2_slgcp_1"
REPEATERS = {re.compile(r"^sg13g2_buf_\d+$"): ("A", "X", 0), re.compile(r"^sg13g2_inv_\d+$"): ("A", "Y", 1)}

NORTH_PORTS = re.compile(
    r"^(apb_\w+|shot_trigger|law_ready|clk|rst_n|pclk|presetn|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")


class Findings:
    def __init__(self):
        self.faults = []
        self.passed = []

    def check(self, ok, text):
        (self.passed if ok else self.faults).append(text)


# =============================================================================
# Readers
# =============================================================================

def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            tops = []
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin_body and "DIRECTION" in pin_body and "!" in pin:
                    continue
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                for rect in re.findall(r"RECT ([\d.\- ]+);", pin_body):
                    tops.append(float(rect.split()[3]))
            pins[macro] = max(tops) if tops else None
    return sizes, pins


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n), int(step) / units)
            for x, y, n, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins.setdefault(unescape(name), []).append({
            "net": unescape(net),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    nets = {}
    for entry in parts["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[unescape(name)] = [(unescape(inst), pin)
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]

    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+\d+", parts["SPECIALNETS"]))
    metal5 = [(int(width) / units, int(y0) / units, int(y1) / units) for width, y0, y1 in re.findall(
        r"(?:ROUTED|NEW|FIXED)\s+Metal5\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)",
        parts["SPECIALNETS"])]
    vias = {}
    for entry in parts["SPECIALNETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (via\S+)", match.group(2)):
            vias.setdefault(match.group(1), []).append((int(x) / units, int(y) / units, via))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers, "metal5": metal5, "vias": vias}


def read_routing_layers(path):
    with open(path) as script:
        text = script.read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    return match.groups() if match else None


# =============================================================================
# Geometry
# =============================================================================

def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def on_grid(value, origin, step):
    units = (value - origin) / step
    return abs(units - round(units)) < 1e-6


# =============================================================================
# Checks
# =============================================================================

def check_core(layout, sizes, routed, figures, found):
    rows = layout["rows"]
    found.check(bool(rows), "the layout has placement rows")
    if not rows:
        return None
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + ROW_HEIGHT
    width, height = x1 - x0, y1 - y0
    found.check(abs(width / height - ASPECT) <= 0.01 * ASPECT,
                f"core {width:.2f} x {height:.2f} um has aspect {width / height:.3f} (target {ASPECT})")

    area = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if routed and FILL.match(master):
            continue
        if master not in sizes:
            found.check(False, f"master {master} is in no LEF read")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    band = figures["utilization"]
    found.check(band[0] <= utilization <= band[1], f"utilization {utilization:.3f} of the core lies in {band}")
    if figures["die"]:
        x_die0, y_die0, x_die1, y_die1 = layout["die"]
        want_width, want_height = figures["die"]
        found.check(abs(x_die1 - x_die0 - want_width) < 1e-6 and abs(y_die1 - y_die0 - want_height) < 1e-6,
                    f"die {x_die1 - x_die0:.2f} x {y_die1 - y_die0:.2f} um fills the slot of "
                    f"{want_width:.2f} x {want_height:.2f} um")
    return (x0, y0, x1, y1)


def check_macros(layout, sizes, sram_pin_top, core, legal, figures, found):
    components = layout["components"]
    banked = figures.get("banks", 1) > 1
    store_master = TWO_PORT_MASTER if banked else STORE_MASTER
    macros = {name: c for name, c in components.items() if c["master"] in SRAM_MASTERS}
    plan = {}
    for name, component in macros.items():
        strip = re.match(r"u_table\.strip\[(\d)\]\.", name)
        bank = re.match(r"u_table\.bank\[(\d)\]\.strip\[(\d)\]\.", name)
        if strip and not banked and component["master"] == STRIP_MASTER:
            plan[f"strip{strip.group(1)}"] = name
        elif bank and banked and component["master"] == STRIP_MASTER:
            plan[f"bank{bank.group(1)}.strip{bank.group(2)}"] = name
        elif name.startswith("u_surface.") and component["master"] == store_master:
            plan["surface"] = name
        elif name.startswith("u_law.") and component["master"] == STORE_MASTER:
            plan["law"] = name
        else:
            found.check(False, f"macro {name} has no place in the plan")
    if banked:
        wanted = [f"bank{b}.strip{k}" for b in range(2) for k in range(4)] + ["surface", "law"]
    else:
        wanted = ["strip0", "strip1", "strip2", "strip3", "surface", "law"]
    found.check(sorted(plan) == sorted(wanted), f"macros found by name: {sorted(plan)}")
    if sorted(plan) != sorted(wanted) or core is None:
        return None

    for master in (STRIP_MASTER, store_master) if banked else (STRIP_MASTER, STORE_MASTER):
        top = sram_pin_top.get(master)
        found.check(top is not None and top < 1.0,
                    f"{master} has every signal pin on its bottom edge in R0 (top {top})")

    x0, y0, x1, y1 = core
    boxes = {key: placed_box(components[name], sizes) for key, name in plan.items()}
    orient = {key: components[name]["orient"] for key, name in plan.items()}
    for key, name in plan.items():
        box = boxes[key]
        found.check(components[name]["status"] in ("FIXED", "FIRM", "PLACED"), f"{key} is placed")
        found.check(on_grid(box[0], x0, SITE_WIDTH) and on_grid(box[1], y0, ROW_HEIGHT),
                    f"{key} at {box[0]:.2f} {box[1]:.2f} lies on the placement grid")
        edge = min(box[0] - x0, box[1] - y0, x1 - box[2], y1 - box[3])
        found.check(edge >= HALO - 1e-6, f"{key} lies {edge:.2f} um inside the core edge (at least {HALO})")

    keys = sorted(boxes)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            space = gap(boxes[first], boxes[second])
            found.check(space >= MACRO_SPACE - 1e-6,
                        f"{first} and {second} lie {space:.1f} um apart (at least {MACRO_SPACE})")

    if banked:
        check_banked(boxes, orient, core, figures, found)
    elif figures["arrangement"] == "rows":
        check_rows(boxes, orient, core, figures, found)
    else:
        check_column(boxes, orient, core, figures, found)

    # No row, and in a legal placement no cell, inside a macro's halo.
    def inside_halo(box):
        for key, macro in boxes.items():
            if (box[0] < macro[2] + HALO - 1e-6 and box[2] > macro[0] - HALO + 1e-6
                    and box[1] < macro[3] + HALO - 1e-6 and box[3] > macro[1] - HALO + 1e-6):
                return key
        return None

    rows = [f"row at {x:.2f} {y:.2f} near {inside_halo((x, y, x + n * step, y + ROW_HEIGHT))}"
            for x, y, n, step in layout["rows"] if inside_halo((x, y, x + n * step, y + ROW_HEIGHT))]
    found.check(not rows, f"no row within {HALO} um of a macro ({len(rows)} found{': ' + rows[0] if rows else ''})")
    if legal:
        crowded = []
        for name, component in components.items():
            if name in macros or component["x"] is None:
                continue
            key = inside_halo(placed_box(component, sizes))
            if key:
                crowded.append(f"{name} near {key}")
        found.check(not crowded,
                    f"no cell within {HALO} um of a macro ({len(crowded)} found{': ' + crowded[0] if crowded else ''})")
    return boxes


def check_rows(boxes, orient, core, figures, found):
    """Two rows of two strips facing one channel."""
    x0, y0, x1, y1 = core
    for key, want in (("strip0", "N"), ("strip2", "N"), ("strip1", "FS"), ("strip3", "FS"),
                      ("surface", "FS"), ("law", "N")):
        found.check(orient[key] == want, f"{key} orientation {orient[key]} (want {want})")
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    west = [boxes["strip0"], boxes["strip1"]]
    east = [boxes["strip2"], boxes["strip3"]]
    found.check(all(b[2] <= centre_x for b in west) and all(b[0] >= centre_x for b in east),
                "strips 0 and 1 lie west of the centre, 2 and 3 east")
    found.check(boxes["strip0"][1] > boxes["strip1"][3] and boxes["strip2"][1] > boxes["strip3"][3],
                "strips 0 and 2 lie north of strips 1 and 3")
    found.check(abs(boxes["strip0"][1] - boxes["strip2"][1]) < 1e-6
                and abs(boxes["strip1"][1] - boxes["strip3"][1]) < 1e-6,
                "strips of a row share one height")
    centre_gap = min(boxes["strip2"][0], boxes["strip3"][0]) - max(boxes["strip0"][2], boxes["strip1"][2])
    found.check(centre_gap >= figures["centre_gap"] - 1e-6,
                f"centre gap {centre_gap:.1f} um (at least {figures['centre_gap']})")
    channel_bottom = max(boxes["strip1"][3], boxes["strip3"][3])
    channel_top = min(boxes["strip0"][1], boxes["strip2"][1])
    middle = (channel_bottom + channel_top) / 2
    side = "north" if middle > centre_y else "south"
    found.check(side == figures["channel"],
                f"channel {channel_bottom:.1f} to {channel_top:.1f} um lies {side} of the centre {centre_y:.1f}"
                f" (want {figures['channel']})")

    south_band = min(boxes["strip1"][1], boxes["strip3"][1])
    north_band = max(boxes["strip0"][3], boxes["strip2"][3])
    store, law = boxes["surface"], boxes["law"]
    found.check(law[3] <= south_band, "law buffer lies in the south band")
    if figures["surface"] == "south-east":
        found.check(store[3] <= south_band, "surface store lies in the south band")
    else:
        found.check(store[1] >= north_band + MACRO_SPACE, "surface store lies in the north band")
    found.check(x1 - store[2] <= 2 * MACRO_SPACE, f"surface store ends {x1 - store[2]:.1f} um from the east edge")
    law_centre = (law[0] + law[2]) / 2
    found.check(abs(law_centre - centre_x) <= 0.05 * (x1 - x0),
                f"law buffer centre {law_centre:.1f} um near the core centre {centre_x:.1f}")
    found.check(law[1] - y0 <= 100.0, f"law buffer stands {law[1] - y0:.1f} um above the south edge")


def check_column(boxes, orient, core, figures, found):
    """Two facing pairs of strips in one column on the west side."""
    x0, y0, x1, y1 = core
    for key, want in (("strip0", "N"), ("strip2", "N"), ("strip1", "FS"), ("strip3", "FS"),
                      ("surface", "FS"), ("law", "N")):
        found.check(orient[key] == want, f"{key} orientation {orient[key]} (want {want})")
    strips = [boxes[f"strip{index}"] for index in range(4)]
    found.check(all(abs(box[0] - strips[0][0]) < 1e-6 for box in strips), "the four strips share one column")
    found.check(all(upper[1] > lower[3] for upper, lower in zip(strips, strips[1:])),
                "strips 0 to 3 stand from north to south")
    found.check(strips[0][2] <= (x0 + x1) / 2, "the column lies west of the centre")
    for name, upper, lower in (("north", strips[0], strips[1]), ("south", strips[2], strips[3])):
        height = upper[1] - lower[3]
        found.check(height >= figures["channel_height"] - 1e-6,
                    f"{name} channel {height:.1f} um high (at least {figures['channel_height']})")
    pair_gap = strips[1][1] - strips[2][3]
    found.check(pair_gap >= figures["pair_gap"] - 1e-6,
                f"gap between the pairs {pair_gap:.1f} um (at least {figures['pair_gap']})")
    column_east = strips[0][2]
    store, law = boxes["surface"], boxes["law"]
    found.check(store[0] >= column_east + MACRO_SPACE and law[0] >= column_east + MACRO_SPACE,
                "surface store and law buffer lie east of the column")
    found.check(x1 - store[2] <= 2 * MACRO_SPACE, f"surface store ends {x1 - store[2]:.1f} um from the east edge")
    found.check(law[1] - y0 <= 100.0, f"law buffer stands {law[1] - y0:.1f} um above the south edge")


def check_banked(boxes, orient, core, figures, found):
    """Each index's two strips facing one channel of their own."""
    x0, y0, x1, y1 = core
    for key in sorted(boxes):
        want = {"bank0": "N", "bank1": "FS", "surface": "FS", "law": "N"}[key.split(".")[0]]
        found.check(orient[key] == want, f"{key} orientation {orient[key]} (want {want})")
    upper = {k: boxes[f"bank0.strip{k}"] for k in range(4)}
    lower = {k: boxes[f"bank1.strip{k}"] for k in range(4)}
    for k in range(4):
        found.check(abs(upper[k][0] - lower[k][0]) < 1e-6,
                    f"the strips of index {k} stand at one x, so their DOUT bits line up")
        height = upper[k][1] - lower[k][3]
        found.check(height >= figures["channel_height"] - 1e-6,
                    f"channel of index {k} {height:.1f} um high (at least {figures['channel_height']})")
    centre_x = (x0 + x1) / 2
    west = [k for k in range(4) if upper[k][2] <= centre_x]
    east = [k for k in range(4) if upper[k][0] >= centre_x]
    if figures["arrangement"] == "pairs":
        found.check(west == [0, 1] and east == [2, 3], f"indices {west} west and {east} east of the centre")
        for first, second in ((0, 1), (2, 3)):
            gap = lower[first][1] - upper[second][3]
            found.check(gap >= figures["pair_gap"] - 1e-6,
                        f"gap between the pairs of indices {first} and {second} {gap:.1f} um "
                        f"(at least {figures['pair_gap']})")
        centre_gap = upper[2][0] - upper[0][2]
        found.check(centre_gap >= figures["centre_gap"] - 1e-6,
                    f"gap between the columns {centre_gap:.1f} um (at least {figures['centre_gap']})")
    else:
        found.check(west == [0, 2] and east == [1, 3], f"indices {west} west and {east} east of the centre")
        found.check(abs(upper[0][1] - upper[1][1]) < 1e-6 and abs(upper[2][1] - upper[3][1]) < 1e-6,
                    "the strips of a row share one height")
        found.check(lower[0][1] > upper[2][3], "indices 0 and 1 stand north of 2 and 3")
        middle = lower[0][1] - upper[2][3]
        found.check(middle >= figures["middle_band"] - 1e-6,
                    f"band between the channels {middle:.1f} um high (at least {figures['middle_band']})")
        centre_gap = upper[1][0] - upper[0][2]
        found.check(centre_gap >= figures["centre_gap"] - 1e-6,
                    f"centre gap {centre_gap:.1f} um (at least {figures['centre_gap']})")

    lowest = min(box[1] for box in lower.values())
    store, law = boxes["surface"], boxes["law"]
    found.check(store[3] + MACRO_SPACE <= lowest + 1e-6 and law[3] + MACRO_SPACE <= lowest + 1e-6,
                "surface store and law buffer lie in the south band")
    found.check(x1 - store[2] <= 2 * MACRO_SPACE, f"surface store ends {x1 - store[2]:.1f} um from the east edge")
    law_centre = (law[0] + law[2]) / 2
    found.check(abs(law_centre - centre_x) <= 0.05 * (x1 - x0),
                f"law buffer centre {law_centre:.1f} um near the core centre {centre_x:.1f}")
    found.check(law[1] - y0 <= 100.0, f"law buffer stands {law[1] - y0:.1f} um above the south edge")


def check_pins(layout, boxes, core, figures, found):
    pins = layout["pins"]
    x_die0, y_die0, x_die1, y_die1 = layout["die"]

    def side(pin):
        if pin["x"] is None:
            return None
        distances = {"west": pin["x"] - x_die0, "east": x_die1 - pin["x"],
                     "south": pin["y"] - y_die0, "north": y_die1 - pin["y"]}
        return min(distances, key=distances.get)

    signal = {name: shapes[0] for name, shapes in pins.items() if shapes[0]["use"] == "SIGNAL"}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    found.check(not unplaced, f"every signal port has a pin ({len(unplaced)} without)")
    high = [name for name, pin in signal.items()
            if pin["layer"] not in LAYERS[:LAYERS.index(TOP_SIGNAL_LAYER) + 1]]
    found.check(not high, f"signal pins lie on Metal1 to {TOP_SIGNAL_LAYER} ({len(high)} above)")

    def group(pattern):
        return {name: pin for name, pin in signal.items() if re.match(pattern, name)}

    smp_in = group(r"^smp_in_")
    smp_out = group(r"^smp_out_")
    found.check(len(smp_in) == 193 and len(smp_out) == 193, "193 sample pins each way")
    found.check(all(side(p) == "west" for p in smp_in.values()), "smp_in_* on the west edge")
    found.check(all(side(p) == "east" for p in smp_out.values()), "smp_out_* on the east edge")
    order = sorted(smp_in.values(), key=lambda p: -p["y"])
    layers = [p["layer"] for p in order]
    found.check(set(layers) == {"Metal3", "Metal5"} and all(a != b for a, b in zip(layers, layers[1:])),
                "smp_in_* alternate Metal3 and Metal5")
    steps = [a["y"] - b["y"] for a, b in zip(order, order[1:])]
    pitch = figures["smp_pitch"]
    found.check(bool(steps) and pitch[0] <= min(steps) and max(steps) <= pitch[1],
                f"smp_in_* pitch {min(steps, default=0):.2f} to {max(steps, default=0):.2f} um")
    paired = all(abs(smp_in[name]["y"] - smp_out[name.replace("smp_in_", "smp_out_")]["y"]) < 1e-6
                 for name in smp_in if name.replace("smp_in_", "smp_out_") in smp_out)
    found.check(paired, "each smp_out_* bit stands at the height of its smp_in_* bit")
    if boxes:
        strip_top = max(box[3] for box in boxes.values())
        lowest = min(p["y"] for p in smp_in.values())
        found.check(lowest >= strip_top + HALO,
                    f"sample pins lie above every macro (lowest {lowest:.1f}, macros end {strip_top:.1f})")

    srf = group(r"^srf_")
    found.check(len(srf) == 35 and all(side(p) == "east" for p in srf.values()), "srf_* on the east edge")
    if boxes and srf:
        store = boxes["surface"]
        found.check(all(store[1] <= p["y"] <= store[3] + 150.0 for p in srf.values()),
                    "srf_* stand beside or just above the surface store")

    pul = group(r"^pul_")
    found.check(len(pul) == 34 and all(side(p) == "south" for p in pul.values()), "pul_* on the south edge")
    if boxes and pul:
        law = boxes["law"]
        found.check(all(law[0] <= p["x"] <= law[2] for p in pul.values()), "pul_* lie under the law buffer")

    north = group(NORTH_PORTS.pattern)
    found.check(len(north) == 114 and all(side(p) == "north" for p in north.values()),
                f"APB, trigger, clocks, resets, modes and scan on the north edge ({len(north)})")
    other = set(signal) - set(smp_in) - set(smp_out) - set(srf) - set(pul) - set(north)
    found.check(not other, f"no other signal ports ({sorted(other)[:4]})")

    supply = {name: shapes for name, shapes in pins.items() if shapes[0]["use"] in ("POWER", "GROUND")}
    found.check(sorted(supply) == ["VDD", "VSS"], f"supply pins {sorted(supply)}")
    found.check(all(s["layer"] == "TopMetal1" for shapes in supply.values() for s in shapes),
                "supply pins are TopMetal1 straps")
    found.check("TopMetal2" not in layout["special_layers"], "no TopMetal2 in the grid")
    found.check("Metal5" in layout["special_layers"], "Metal5 straps in the grid")

    # The bus runs on Metal5 too, so no supply strap may enter its band.
    if smp_in:
        lowest = min(p["y"] for p in smp_in.values())
        tops = [max(y0, y1) + width / 2 for width, y0, y1 in layout["metal5"]]
        highest = max(tops, default=0.0)
        found.check(bool(tops) and highest <= lowest - HALO / 2,
                    f"Metal5 straps end at {highest:.1f} um, below the lowest bus pin at {lowest:.1f} um")


def check_sram_grid(layout, boxes, found):
    # Metal4 to Metal5 vias on VDD! (lowest 38.8 um in R0, 47.0 um on the
    # two-port macro), VDDARRAY! (above 45.5 um, or 53.4 um) and VSS! of every
    # SRAM, in macro coordinates.
    if not boxes:
        return
    orients = {key: None for key in boxes}
    masters = {key: None for key in boxes}
    for name, component in layout["components"].items():
        for key, box in boxes.items():
            if component["x"] is not None and abs(component["x"] - box[0]) < 1e-6 \
                    and abs(component["y"] - box[1]) < 1e-6 and component["master"] in SRAM_MASTERS:
                orients[key] = component["orient"]
                masters[key] = component["master"]
    for key, box in boxes.items():
        height = box[3] - box[1]

        def rise(y):
            return y - box[1] if orients[key] == "N" else box[3] - y

        def count(net, low, high):
            return sum(1 for x, y, via in layout["vias"].get(net, [])
                       if via.startswith("via4_5") and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       and low <= rise(y) <= high)

        split, array_start = SUPPLY_SPLIT.get(masters[key], SUPPLY_SPLIT[STRIP_MASTER])
        vdd, array, vss = count("VDD", 0.0, split), count("VDD", array_start, height), count("VSS", 0.0, height)
        found.check(vdd > 0 and array > 0 and vss > 0,
                    f"{key} grid reaches VDD! ({vdd} vias), VDDARRAY! ({array}) and VSS! ({vss})")


def check_scan(layout, found):
    components, nets = layout["components"], layout["nets"]
    masters = [c["master"] for c in components.values()]
    plain = sum(1 for m in masters if m in PLAIN_FLOPS)
    scan = sum(1 for m in masters if m in SCAN_FLOPS)
    found.check(plain == 0 and scan > 0, f"{scan} scan flops and {plain} plain flops")
    gates = [name for name, c in components.items() if c["master"] == CLOCK_GATE]
    found.check(bool(gates), f"{len(gates)} clock gates kept")

    # Nets reached from the scan_en port through buffers and inverters, with
    # the number of inversions on the way.
    driven_by = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            driven_by[(inst, pin)] = net
    reached = {}
    frontier = [(net, 0) for net, terms in nets.items() if ("PIN", "scan_en") in terms]
    while frontier:
        net, parity = frontier.pop()
        if net in reached:
            if reached[net] != parity:
                found.check(False, f"net {net} of the scan_en tree is reached with both polarities")
            continue
        reached[net] = parity
        for inst, pin in nets[net]:
            component = components.get(inst)
            if not component:
                continue
            for pattern, (data_in, data_out, inverts) in REPEATERS.items():
                if pattern.match(component["master"]) and pin == data_in and (inst, data_out) in driven_by:
                    frontier.append((driven_by[(inst, data_out)], parity ^ inverts))

    # Idle spare flops have SCE tied low like their other inputs and stay out
    # of the chains, so they are counted apart and must not reach scan_en. A
    # spare flop whose clock a change has connected is an ordinary register.
    def tied(inst, pin):
        net = driven_by.get((inst, pin))
        return net is not None and any(components.get(other, {}).get("master", "").startswith("sg13g2_tie")
                                       for other, _ in nets[net])
    spares = {inst for inst, c in components.items()
              if c["master"] in SCAN_FLOPS and inst.startswith("spare") and tied(inst, "CLK")}
    enable_pins = {(inst, "SCE") for inst, c in components.items()
                   if c["master"] in SCAN_FLOPS | {CLOCK_GATE} and inst not in spares}
    reached_pins = {(inst, pin): parity for net, parity in reached.items() for inst, pin in nets[net] if pin == "SCE"}
    missing = {pin for pin in enable_pins if reached_pins.get(pin) != 0}
    found.check(bool(reached) and not missing,
                f"every scan and gate enable hangs on scan_en through buffers ({len(missing)} do not)")
    hung = sorted(inst for inst in spares if (inst, "SCE") in reached_pins)
    found.check(not hung, f"{len(spares)} spare flops, {len(hung)} with SCE on scan_en")


def check_settings(setup, found):
    layers = read_routing_layers(setup)
    found.check(layers is not None, f"{setup} sets the signal routing layers")
    if layers:
        low, high = layers
        found.check(low in LAYERS[:5] and high == TOP_SIGNAL_LAYER,
                    f"signal routing layers {low} to {high} (Metal1 to {TOP_SIGNAL_LAYER} allowed)")


# =============================================================================
# Main
# =============================================================================

def main():
    platform = os.environ.get("PLATFORM_DIR", "")
    sram = os.environ.get("SRAM_DIR", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--lef", action="append", default=[
        f"{platform}/lef/sg13g2_stdcell.lef",
        f"{sram}/lef/{STRIP_MASTER}.lef",
        f"{sram}/lef/{STORE_MASTER}.lef",
        f"{sram}/lef/{TWO_PORT_MASTER}.lef"])
    parser.add_argument("--level", choices=sorted(LEVELS), default="release",
                        help="the floorplan whose figures apply")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized")
    parser.add_argument("--routed", action="store_true",
                        help="a final layout, whose fill and decap cells are left out of the utilization")
    parser.add_argument("-v", "--verbose", action="store_true")
    options = parser.parse_args()

    found = Findings()
    try:
        sizes, sram_pins = read_lef(options.lef)
        layout = read_def(options.layout)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    figures = LEVELS[options.level]
    core = check_core(layout, sizes, options.routed, figures, found)
    boxes = check_macros(layout, sizes, sram_pins, core, options.legal, figures, found)
    check_pins(layout, boxes, core, figures, found)
    check_sram_grid(layout, boxes, found)
    check_scan(layout, found)
    check_settings(options.setup, found)

    if options.verbose:
        for text in found.passed:
            print(f"pass  {text}")
    for text in found.faults:
        print(f"FAIL  {text}")
    total = len(found.passed) + len(found.faults)
    if found.faults:
        print(f"check_floorplan: FAIL, {len(found.faults)} of {total} checks")
        return 1
    print(f"check_floorplan: PASS, {total} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
