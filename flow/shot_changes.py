#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# shot_changes.py  Metal-only change report between two DEFs
# -----------------------------------------------------------------------------
"""Compare the ECO's DEF with its start and list what changed.

Fails when a cell, port pin, the die or the supply wiring differs, or when a
pin of an existing cell moved to another net without being named in the
change map: its non-spare rows, the successors of its scan links and the tie
cells of its released ports.
"""

import argparse
import collections
import re
import sys


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("shot_changes: FAIL, no %s section in %s" % (name, path))
        parts[name] = match.group(1)
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not die:
        sys.exit("shot_changes: FAIL, no DIEAREA in %s" % path)
    parts["DIEAREA"] = die.group(0)
    return parts


def entries(body):
    """Statements of a section, keyed by their name."""
    result = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        result[name] = statement
    return result


def net_parts(statement):
    """Pins of a net, its routing text and its routing pieces, each piece a
    layer with one path, patch or via."""
    head, _, routing = statement.partition("+ ROUTED")
    pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    pieces = set()
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.split()
        if words:
            pieces.add((words[0], " ".join(words[1:])))
    return pins, routing.strip(), pieces


def changed_layers(old, new):
    """Metal layers and via masters whose shapes differ between two nets."""
    layers, vias = set(), set()
    for layer, text in old[2] ^ new[2]:
        layers.add(layer)
        vias |= set(re.findall(r"\)\s+(\S*[Vv]ia\S*)", text))
    return layers, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--map", required=True, help="the change map (Tcl rows)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start, final = sections(args.start), sections(args.final)
    faults = []
    lines = []

    # Cells, ports, die and supplies
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = entries(start[name]), entries(final[name])
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(key for key in set(before) & set(after)
                         if " ".join(before[key].split()) != " ".join(after[key].split()))
        lines.append("%-12s %6d in start, %d added, %d removed, %d changed"
                     % (name.lower(), len(before), len(added), len(removed), len(changed)))
        for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
            if names:
                faults.append("%s %s: %s" % (name.lower(), kind, " ".join(names[:5])))
    if start["DIEAREA"] != final["DIEAREA"]:
        faults.append("die area changed")

    # Pins that moved between nets
    before, after = entries(start["NETS"]), entries(final["NETS"])
    where_before, where_after = {}, {}
    for nets, where in ((before, where_before), (after, where_after)):
        for name, statement in nets.items():
            for pin in net_parts(statement)[0]:
                where[pin] = name
    moved = sorted(pin for pin in set(where_before) | set(where_after)
                   if where_before.get(pin) != where_after.get(pin))
    text = open(args.map).read()
    allowed = set()
    for instance, pin, _ in re.findall(r"\{(\S+)\s+(\S+)\s+(\S+)\}", text):
        if not instance.startswith("spare_") and not pin.isdigit():
            allowed.add("%s/%s" % (instance, pin))
    for _, successor in re.findall(r"\{(spare_\S+)\s+\d+\s+(\S+)\}", text):
        allowed.add("%s/SCD" % successor)
    released = re.search(r"set shot_released \{([^}]*)\}", text)
    if not released:
        sys.exit("shot_changes: FAIL, no released ports in %s" % args.map)
    for port in released.group(1).split():
        for instance, pin in net_parts(before[port])[0]:
            if instance != "PIN":
                allowed.add("%s/%s" % (instance.replace("\\", ""), pin))
    spares = collections.Counter()
    lines.append("")
    lines.append("pins of existing cells and ports moved to another net")
    for instance, pin in moved:
        label = "%s/%s" % (instance.replace("\\", ""), pin)
        if instance.startswith("spare_"):
            spares[instance] += 1
            continue
        lines.append("  %-64s %s -> %s" % (label, where_before.get((instance, pin), "-"),
                                           where_after.get((instance, pin), "-")))
        if instance != "PIN" and label not in allowed:
            faults.append("pin %s moved without a reason in the change" % label)
    lines.append("")
    lines.append("spare cells used: %d (pins connected: %d)" % (len(spares), sum(spares.values())))
    for instance in sorted(spares):
        lines.append("  %s" % instance)

    # Rerouted nets and the layers they touch
    rerouted = []
    layers = collections.Counter()
    cuts = collections.Counter()
    for name in sorted(set(before) | set(after)):
        old = net_parts(before.get(name, "- x"))
        new = net_parts(after.get(name, "- x"))
        if old[1] == new[1]:
            continue
        pins_changed = old[0] != new[0]
        rerouted.append((name, pins_changed))
        metals, vias = changed_layers(old, new)
        for layer in metals:
            layers[layer] += 1
        for via in vias:
            cuts[via] += 1
    outside = [name for name, pins_changed in rerouted if not pins_changed]
    lines.append("")
    lines.append("nets rerouted: %d, of which %d without a pin change" % (len(rerouted), len(outside)))
    for name in outside:
        metals, vias = changed_layers(net_parts(before[name]), net_parts(after[name]))
        lines.append("  outside the change: %s, shapes changed on %s" % (name, " ".join(sorted(metals | vias))))
    lines.append("layers with changed wires: " + ", ".join(
        "%s (%d nets)" % (layer, count) for layer, count in sorted(layers.items())))
    lines.append("vias of changed wires: " + ", ".join(
        "%s (%d nets)" % (via, count) for via, count in sorted(cuts.items())))

    verdict = "FAIL, " + "; ".join(faults[:5]) if faults else "PASS"
    lines.append("")
    lines.append("shot_changes: %s" % verdict)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
