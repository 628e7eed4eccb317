#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_antenna.py  Antenna figures of the abstract LEF's signal pins
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ANTENNA_DIODE = "sg13g2_antennanp"
SUPPLY = ("POWER", "GROUND")
PARTIAL_AREAS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA")
RATIOS = ("ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
TOLERANCE = 1e-5


class ViewError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def fail(path, number, text):
    raise ViewError(f"{path}:{number}: {text}")


# =============================================================================
# Cell LEF
# =============================================================================

FIGURE = re.compile(r"^(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([\d.eE+-]+)(\s+LAYER\s+\S+)?\s*;$")


def read_cell_lef(path, cells):
    """Gate and diffusion area of every pin, as {macro: {pin: [gate, diff]}}."""
    macro = pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                cells[macro][pin] = [0.0, 0.0]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = FIGURE.match(line.strip())
                if not match:
                    fail(path, number, f"cannot read '{line.strip()}'")
                # A pin may list its area once for each layer of the
                # cumulative model, so the largest entry is the pin's own.
                slot = 0 if match.group(1) == "ANTENNAGATEAREA" else 1
                cells[macro][pin][slot] = max(cells[macro][pin][slot], float(match.group(2)))


# =============================================================================
# DEF
# =============================================================================

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_sections(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ViewError(f"{path}: no UNITS or rectangular DIEAREA")
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if not match:
            raise ViewError(f"{path}: no {name} section")
        sections[name] = [statement.split() for statement in match.group(1).split(";")[:-1]]
    scale = int(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    return scale, box, sections


def read_components(path, statements):
    masters = {}
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise ViewError(f"{path}: cannot read component '{' '.join(words[:6])}'")
        masters[words[1]] = words[2]
    return masters


def read_pins(path, statements, scale):
    """{pin: {net, direction, use, shapes [(layer, x0, y0, x1, y1)]}} in um."""
    pins = {}
    for words in statements:
        if len(words) < 5 or words[0] != "-" or words[2:4] != ["+", "NET"]:
            raise ViewError(f"{path}: cannot read pin '{' '.join(words[:8])}'")
        pin = {"net": words[4], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        pending = []
        index = 5
        while index < len(words):
            if words[index] != "+":
                raise ViewError(f"{path}: pin {words[1]}: unexpected '{words[index]}'")
            key = words[index + 1]
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER" and words[index + 3] == "(" and words[index + 7] == "(":
                layer = words[index + 2]
                corners = [int(words[index + k]) for k in (4, 5, 8, 9)]
                pending.append((layer, corners))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER") and words[index + 2] == "(":
                x, y = int(words[index + 3]), int(words[index + 4])
                orient = words[index + 6]
                if orient not in ORIENTATIONS:
                    raise ViewError(f"{path}: pin {words[1]}: orientation {orient}")
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = ORIENTATIONS[orient](x0, y0)
                    bx, by = ORIENTATIONS[orient](x1, y1)
                    pin["shapes"].append((layer, (x + min(ax, bx)) / scale, (y + min(ay, by)) / scale,
                                          (x + max(ax, bx)) / scale, (y + max(ay, by)) / scale))
                pending = []
                index += 7
            else:
                raise ViewError(f"{path}: pin {words[1]}: cannot read '+ {key}'")
        if pending or not pin["shapes"]:
            raise ViewError(f"{path}: pin {words[1]} has no placed shape")
        pins[unescape(words[1])] = pin
    return pins


def read_nets(path, statements):
    """Connections of every net, as {net: [(component or PIN, pin)]}."""
    nets = {}
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise ViewError(f"{path}: cannot read net '{' '.join(words[:6])}'")
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")" or words[index + 1] == "*":
                raise ViewError(f"{path}: net {words[1]}: cannot read connection "
                                f"'{' '.join(words[index:index + 5])}'")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        if index < len(words) and words[index] != "+":
            raise ViewError(f"{path}: net {words[1]}: unexpected '{words[index]}'")
        nets[words[1]] = connections
    return nets


# =============================================================================
# Antenna figures
# =============================================================================

def port_figures(pins, masters, nets, cells):
    """Gate and diffusion area reached by each signal port's net."""
    figures = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY:
            continue
        connections = nets.get(pin["net"])
        if connections is None:
            raise ViewError(f"pin {name}: net {pin['net']} is not in NETS")
        gate = diff = 0.0
        drivers = diodes = 0
        for component, terminal in connections:
            if component == "PIN":
                continue
            master = masters.get(component)
            if master is None:
                raise ViewError(f"pin {name}: component {component} is not in COMPONENTS")
            if master not in cells:
                raise ViewError(f"pin {name}: {master} ({component}) is in no cell LEF")
            if terminal not in cells[master]:
                raise ViewError(f"pin {name}: {master} has no pin {terminal} in its LEF")
            cell_gate, cell_diff = cells[master][terminal]
            if cell_gate == 0.0 and cell_diff == 0.0:
                raise ViewError(f"pin {name}: {master}/{terminal} has no antenna figure in its LEF")
            gate += cell_gate
            diff += cell_diff
            if master == ANTENNA_DIODE:
                diodes += 1
            elif cell_diff:
                drivers += 1
        if pin["direction"] == "INPUT" and drivers:
            raise ViewError(f"pin {name}: input net {pin['net']} is driven inside the block")
        if pin["direction"] == "OUTPUT" and not drivers:
            raise ViewError(f"pin {name}: output net {pin['net']} has no driver")
        figures[name] = {"gate": gate, "diff": diff, "diodes": diodes}
    return figures


# =============================================================================
# Abstract LEF
# =============================================================================

def read_abstract(path):
    """Header, PIN blocks and OBS lines of the abstract."""
    with open(path) as lef:
        lines = lef.read().splitlines()
    view = {"head": [], "pins": [], "obs": [], "size": None, "macro": None}
    state = "head"
    pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if state == "head":
            view["head"].append(line)
            if words[:1] == ["MACRO"]:
                view["macro"] = words[1]
                state = "macro"
        elif state == "macro":
            if not words:
                continue
            if words[0] == "PIN":
                pin = {"name": words[1], "lines": [line], "layers": set(), "shapes": [],
                       "gate": [], "diff": [], "direction": None, "use": None}
                state = "pin"
            elif words[0] == "OBS":
                view["obs"].append(line)
                state = "obs"
            elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                if words[0] == "ORIGIN" and words[1:3] != ["0", "0"]:
                    fail(path, number, "the abstract must have its origin at 0 0")
                view["head"].append(line)
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                view["size"] = (float(words[1]), float(words[3]))
                view["head"].append(line)
            elif words == ["END", view["macro"]]:
                state = "tail"
            else:
                fail(path, number, f"cannot read '{line.strip()}'")
        elif state == "pin":
            pin["lines"].append(line)
            key = words[0] if words else ""
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
            elif key == "LAYER":
                layer = words[1]
                pin["layers"].add(layer)
            elif key == "RECT" and len(words) == 6:
                pin["shapes"].append((layer,) + tuple(float(value) for value in words[1:5]))
            elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                if not FIGURE.match(line.strip()):
                    fail(path, number, f"cannot read '{line.strip()}'")
                layer_name = words[3] if len(words) > 3 else None
                kind = "gate" if key == "ANTENNAGATEAREA" else "diff"
                pin[kind].append((float(words[1]), layer_name))
            elif words == ["END", pin["name"]]:
                view["pins"].append(pin)
                state = "macro"
            elif key not in ("SHAPE", "PORT", "END", "ANTENNAMODEL") + PARTIAL_AREAS + RATIOS:
                fail(path, number, f"cannot read '{line.strip()}' in pin {pin['name']}")
        elif state == "obs":
            if words[:1] not in (["LAYER"], ["RECT"], ["END"]):
                fail(path, number, f"cannot read '{line.strip()}' in OBS")
            view["obs"].append(line)
            if words == ["END"]:
                state = "macro"
        elif state == "tail":
            if words and words != ["END", "LIBRARY"]:
                fail(path, number, f"cannot read '{line.strip()}' after the macro")
    if state != "tail" or view["size"] is None:
        raise ViewError(f"{path}: the macro is incomplete")
    return view


def figure_lines(pin, figure, path):
    """Pin block with the computed figures in place of any written ones."""
    name = pin["name"]
    if len(pin["layers"]) != 1:
        raise ViewError(f"{path}: pin {name} has shapes on {len(pin['layers'])} layers")
    # A written figure keeps its layer, which the written ratios refer to.
    layers = {}
    for key, written in (("gate", pin["gate"]), ("diff", pin["diff"])):
        layers[key] = next(iter(pin["layers"]))
        if not written:
            continue
        value, layer = max(written)
        if abs(value - figure[key]) > TOLERANCE:
            raise ViewError(f"{path}: pin {name}: written {key} area {value} "
                            f"against {figure[key]:.6f} from the DEF")
        layers[key] = layer or layers[key]

    head, model, tail = [], [], []
    for line in pin["lines"][1:]:
        key = line.split()[0] if line.split() else ""
        if key in ("DIRECTION", "USE", "SHAPE") + PARTIAL_AREAS:
            head.append(line)
        elif key in RATIOS:
            model.append(line)
        elif key not in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
            tail.append(line)

    lines = [pin["lines"][0]] + head
    if figure["diff"]:
        lines.append(f"    ANTENNADIFFAREA {figure['diff']:.6f} LAYER {layers['diff']} ;")
    if figure["gate"]:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {figure['gate']:.6f} LAYER {layers['gate']} ;")
        lines += model
    elif model:
        raise ViewError(f"{path}: pin {name} has antenna ratios but no gate in the DEF")
    return lines + tail


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Add antenna figures to the signal pins of an abstract LEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--cell-lef", action="append", required=True,
                        help="LEF of the cells and macros inside the block (repeatable)")
    parser.add_argument("abstract", help="abstract LEF written by the router")
    parser.add_argument("output", help="view LEF to write")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.cell_lef:
            read_cell_lef(path, cells)
        scale, die, sections = def_sections(args.def_path)
        masters = read_components(args.def_path, sections["COMPONENTS"])
        pins = read_pins(args.def_path, sections["PINS"], scale)
        nets = read_nets(args.def_path, sections["NETS"])
        figures = port_figures(pins, masters, nets, cells)
        view = read_abstract(args.abstract)

        # Abstract against the DEF
        if any(abs(a - b) > 0.0005 for a, b in zip((0.0, 0.0) + view["size"], die)):
            raise ViewError(f"size {view['size']} against the DEF's die {die}")
        lef_names = {unescape(pin["name"]) for pin in view["pins"]}
        missing = sorted(set(pins) - lef_names)
        extra = sorted(lef_names - set(pins))
        if missing or extra:
            raise ViewError(f"pins only in the DEF {missing[:5]}, only in the LEF {extra[:5]}")

        # Figures into every signal pin
        body = []
        unconnected = []
        for pin in view["pins"]:
            if pin["use"] in SUPPLY:
                body += pin["lines"]
                continue
            # A pin whose net reaches no cell gets no figure rather than a
            # zero area, which some readers divide by.
            figure = figures[unescape(pin["name"])]
            if not figure["gate"] and not figure["diff"]:
                unconnected.append(pin["name"])
            body += figure_lines(pin, figure, args.abstract)
    except (OSError, ViewError) as error:
        print(f"lef_antenna: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write("\n".join(view["head"] + body + view["obs"] +
                            [f"END {view['macro']}", "END LIBRARY"]) + "\n")

    diodes = sum(1 for figure in figures.values() if figure["diodes"])
    print(f"lef_antenna: {len(figures)} signal pins, {len(figures) - len(unconnected)} with antenna "
          f"figures ({diodes} of them with a diode), unconnected: {' '.join(unconnected) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
