#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lef.py  View LEF against the pin plan and obstruction rule
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from lef_antenna import (ANTENNA_DIODE, SUPPLY, ViewError, def_sections, read_abstract,
                         read_components, read_nets, read_pins, unescape)

# =============================================================================
# Pin plan and obstruction rule
# =============================================================================

EDGES = [
    ("north", re.compile(r"^(apb_\w+|shot_trigger|law_ready|clk|pclk|rst_n|presetn|test_mode"
                         r"|scan_en|scan_in|scan_out)(\[\d+\])?$")),
    ("west", re.compile(r"^smp_in_(data|valid)(\[\d+\])?$")),
    ("east", re.compile(r"^(smp_out_(data|valid)|srf_\w+)(\[\d+\])?$")),
    ("south", re.compile(r"^pul_\w+(\[\d+\])?$")),
]
SUPPLY_LAYER = "TopMetal1"

# Each of these layers must be obstructed over the whole die. The only gaps
# allowed are within one routing pitch of a pin shape on the same layer.
OBSTRUCTED = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48,
              "Metal5": 0.42, "TopMetal1": 2.28}
EMPTY = ("TopVia2", "TopMetal2")
UNITS = 1000


def nm(rect):
    return tuple(round(value * UNITS) for value in rect)


def union_area(rects):
    edges = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(rect, die):
    sides = (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
             ("south", rect[1] == die[1]), ("north", rect[3] == die[3]))
    touching = [name for name, hit in sides if hit]
    return touching[0] if len(touching) == 1 else None


# =============================================================================
# Checks
# =============================================================================

def check_pins(view, pins, masters, nets, die, faults):
    lef_pins = {unescape(pin["name"]): pin for pin in view["pins"]}
    for name in sorted(set(lef_pins) - set(pins)):
        faults.append(f"{name} is a LEF pin but no DEF port")
    counts = {"figures": 0, "unconnected": 0}

    for name, port in sorted(pins.items()):
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"{name} is a DEF port but no LEF pin")
            continue
        shapes = sorted((shape[0],) + nm(shape[1:]) for shape in pin["shapes"])
        expected = sorted((shape[0],) + nm(shape[1:]) for shape in port["shapes"])
        if shapes != expected:
            faults.append(f"{name}: LEF shapes {shapes[:2]} against DEF {expected[:2]}")
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            faults.append(f"{name}: {pin['direction']} {pin['use']} against the DEF's "
                          f"{port['direction']} {port['use']}")

        # Supply pins
        if port["use"] in SUPPLY:
            if {shape[0] for shape in pin["shapes"]} != {SUPPLY_LAYER}:
                faults.append(f"{name}: supply shapes off {SUPPLY_LAYER}")
            continue

        # Edge of the pin plan
        plan = [edge for edge, pattern in EDGES if pattern.match(name)]
        edges = {edge_of(shape[1:], die) for shape in expected}
        if not plan:
            faults.append(f"{name} has no edge in the pin plan")
        elif edges != {plan[0]}:
            faults.append(f"{name} on {sorted(map(str, edges))}, planned {plan[0]}")

        # Antenna figures
        components = [(masters[c], t) for c, t in nets[port["net"]] if c != "PIN"]
        gate = [value for value, _ in pin["gate"]]
        diff = [value for value, _ in pin["diff"]]
        if not components:
            counts["unconnected"] += 1
            if gate or diff:
                faults.append(f"{name} reaches no cell but has antenna figures")
            continue
        needs_gate = port["direction"] == "INPUT"
        needs_diff = port["direction"] == "OUTPUT" or any(m == ANTENNA_DIODE for m, _ in components)
        wanted = (("gate", needs_gate, gate), ("diff", needs_diff, diff))
        missing = [kind for kind, need, values in wanted if need and not (values and min(values) > 0)]
        if needs_gate and "ANTENNAMODEL OXIDE1 ;" not in [line.strip() for line in pin["lines"]]:
            missing.append("model")
        if missing:
            faults.append(f"{name}: no antenna {' or '.join(missing)} figure")
        else:
            counts["figures"] += 1
    return counts


def check_obstructions(view, die, faults):
    obstructions, layer = {}, None
    for line in view["obs"]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(nm(float(value) for value in words[1:5]))

    for layer in EMPTY:
        shapes = len(obstructions.get(layer, []))
        shapes += sum(1 for pin in view["pins"] for shape in pin["shapes"] if shape[0] == layer)
        if shapes:
            faults.append(f"{shapes} shapes on {layer}")

    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer, pitch in OBSTRUCTED.items():
        rects = obstructions.get(layer, [])
        if any(r[0] < die[0] or r[1] < die[1] or r[2] > die[2] or r[3] > die[3] for r in rects):
            faults.append(f"{layer}: OBS outside the die")
        grow = round(pitch * UNITS)
        pins = [nm(shape[1:]) for pin in view["pins"] for shape in pin["shapes"] if shape[0] == layer]
        gaps = [(x0 - grow, y0 - grow, x1 + grow, y1 + grow) for x0, y0, x1, y1 in pins]
        inside = [(max(die[0], x0), max(die[1], y0), min(die[2], x1), min(die[3], y1))
                  for x0, y0, x1, y1 in rects + gaps]
        uncovered = die_area - union_area([r for r in inside if r[0] < r[2] and r[1] < r[3]])
        if uncovered:
            faults.append(f"{layer}: {uncovered / UNITS ** 2:.2f} um2 of the die is not obstructed")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the view LEF against the final DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("lef", help="view LEF")
    args = parser.parse_args()

    faults = []
    try:
        scale, die_um, sections = def_sections(args.def_path)
        masters = read_components(args.def_path, sections["COMPONENTS"])
        pins = read_pins(args.def_path, sections["PINS"], scale)
        nets = read_nets(args.def_path, sections["NETS"])
        view = read_abstract(args.lef)
    except (OSError, ViewError) as error:
        print(f"check_lef: FAIL, cannot read the inputs: {error}")
        return 1

    die = nm(die_um)
    if nm((0.0, 0.0) + view["size"]) != die:
        faults.append(f"SIZE {view['size']} against the DEF's die {die_um}")
    counts = check_pins(view, pins, masters, nets, die, faults)
    check_obstructions(view, die, faults)

    for text in faults[:20]:
        print(f"FAIL  {text}")
    if len(faults) > 20:
        print(f"FAIL  ... {len(faults) - 20} more")
    if faults:
        plural = "s" if len(faults) > 1 else ""
        print(f"check_lef: FAIL, {len(faults)} fault{plural} in {len(pins)} ports "
              f"and {len(OBSTRUCTED) + len(EMPTY)} layers")
        return 1
    print(f"check_lef: PASS, {len(pins)} ports as placed, {counts['figures']} signal pins with "
          f"antenna figures and {counts['unconnected']} unconnected, OBS over the die on Metal1 "
          f"to TopMetal1, nothing on TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
