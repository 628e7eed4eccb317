#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_lef_pins.py  Pins of two view LEFs held equal
# -----------------------------------------------------------------------------

import re
import sys


def read_pins(path):
    """Size and every pin's direction, use and port shapes of a LEF macro."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_lef_pins: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(round(float(v) * 1000) for v in line.split()[1:5])))
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    return (size and size.group(1)), pins


def edge_of(shapes, size):
    """The die edge that a pin's first shape touches, and its place along it."""
    width, height = (round(float(v) * 1000) for v in size.split()[0:3:2])
    layer, (x0, y0, x1, y1) = shapes[0]
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    return edge, ((y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2)


def order(pins, size):
    """Signal pins on each edge, south to north or west to east."""
    edges = {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        edge, place = edge_of(shapes, size)
        edges.setdefault(edge, []).append((place, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}


def main():
    arguments = sys.argv[1:]
    slot = None
    if len(arguments) == 5 and arguments[0] == "--slot":
        slot, arguments = f"{arguments[1]} BY {arguments[2]}", arguments[3:]
    if len(arguments) != 2:
        sys.exit("usage: compare_lef_pins.py [--slot WIDTH HEIGHT] RELEASE.lef NEW.lef")
    old_size, old = read_pins(arguments[0])
    new_size, new = read_pins(arguments[1])
    faults = []
    if slot is None and old_size != new_size:
        faults.append(f"size {new_size}, was {old_size}")
    if slot is not None and [float(v) for v in new_size.split()[0:3:2]] != [float(v) for v in slot.split()[0:3:2]]:
        faults.append(f"size {new_size}, the slot is {slot}")
    for name in sorted(set(old) | set(new)):
        if name not in new:
            faults.append(f"pin {name} is missing")
        elif name not in old:
            faults.append(f"pin {name} is new")
        elif slot is None and old[name] != new[name]:
            faults.append(f"pin {name} differs")
        elif slot is not None and old[name][:2] != new[name][:2]:
            faults.append(f"pin {name} has another direction or use")
        elif slot is not None and {layer for layer, _ in old[name][2]} != {layer for layer, _ in new[name][2]}:
            faults.append(f"pin {name} lies on another layer")
    if slot is not None and new_size:
        old_order, new_order = order(old, old_size), order(new, new_size)
        for edge in sorted(set(old_order) | set(new_order)):
            if old_order.get(edge) != new_order.get(edge):
                faults.append(f"pins on the {edge} edge are not those of the release in its order")
    if not old:
        faults.append("no pins read")
    for fault in faults[:20]:
        print(f"compare_lef_pins: {fault}")
    if faults:
        print(f"compare_lef_pins: FAIL, {len(faults)} differences")
        sys.exit(1)
    if slot is None:
        print(f"compare_lef_pins: PASS, {len(new)} pins and the size equal")
    else:
        edges = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(order(new, new_size).items()))
        print(f"compare_lef_pins: PASS, {len(new)} pins with the release's edges, layers and order "
              f"({edges}) in the slot of {slot} um")


if __name__ == "__main__":
    main()
