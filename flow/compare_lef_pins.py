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


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef_pins.py RELEASE.lef NEW.lef")
    old_size, old = read_pins(sys.argv[1])
    new_size, new = read_pins(sys.argv[2])
    faults = []
    if old_size != new_size:
        faults.append(f"size {new_size}, was {old_size}")
    for name in sorted(set(old) | set(new)):
        if name not in new:
            faults.append(f"pin {name} is missing")
        elif name not in old:
            faults.append(f"pin {name} is new")
        elif old[name] != new[name]:
            faults.append(f"pin {name} differs")
    if not old:
        faults.append("no pins read")
    for fault in faults[:20]:
        print(f"compare_lef_pins: {fault}")
    if faults:
        print(f"compare_lef_pins: FAIL, {len(faults)} differences")
        sys.exit(1)
    print(f"compare_lef_pins: PASS, {len(new)} pins and the size equal")


if __name__ == "__main__":
    main()
