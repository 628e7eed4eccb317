#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_timing.py  Port setup, hold and output delay from Liberty
# -----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys

INTERFACES = [
    ("smp_in_", "sample bus in"),
    ("smp_out_", "sample bus out"),
    ("srf_", "surface stream"),
    ("pul_", "law stream"),
    ("shot_trigger", "trigger"),
    ("law_ready", "trigger"),
    ("apb_", "APB"),
    ("scan_", "scan"),
]
CLOCK_SLEW_NS = 0.1
DATA_SLEW_NS = 0.1
LOAD_PF = 0.020


def block(text, start):
    """End of the brace block that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def lookup(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def interpolate(table, first, second):
    index_1, index_2, values = table
    i0, i1, fi = lookup(index_1, first)
    if not index_2:
        return values[i0] + fi * (values[i1] - values[i0])
    width = len(index_2)
    j0, j1, fj = lookup(index_2, second)
    at = lambda i, j: values[i * width + j]
    low = at(i0, j0) + fj * (at(i0, j1) - at(i0, j0))
    high = at(i1, j0) + fj * (at(i1, j1) - at(i1, j0))
    return low + fi * (high - low)


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    templates = {"scalar": ({}, {"index_1": [0.0]})}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():block(text, match.start())]
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[match.group(1)] = (variables, indexes)

    arcs = []
    for match in re.finditer(r"\n\s*pin\(\"([^\"]+)\"\)\s*\{", text):
        pin = match.group(1)
        pin_end = block(text, match.start() + 1)
        pin_body = text[match.end():pin_end]
        for timing in re.finditer(r"timing\(\)\s*\{", pin_body):
            body = pin_body[timing.end():block(pin_body, timing.start())]
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            kind = kind.group(1) if kind else "combinational"
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", body)
            related = related.group(1) if related else pin
            early = "sdf_cond" in body
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{", body):
                table_body = body[table.end():block(body, table.start())]
                variables, indexes = templates[table.group(2)]
                own = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", table_body)}
                indexes = {**indexes, **own}
                values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1))
                point = []
                for variable in ("variable_1", "variable_2"):
                    name = variables.get(variable)
                    point.append({None: 0.0,
                                  "related_pin_transition": CLOCK_SLEW_NS,
                                  "input_net_transition": CLOCK_SLEW_NS,
                                  "constrained_pin_transition": DATA_SLEW_NS,
                                  "total_output_net_capacitance": LOAD_PF}[name])
                value = interpolate((indexes["index_1"], indexes.get("index_2", []), values), *point)
                arcs.append((pin, related, kind, early, table.group(1), value))
    return arcs


def interface(pin):
    for prefix, name in INTERFACES:
        if pin.startswith(prefix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+", help="one Liberty view for each corner")
    parser.add_argument("--pins", help="a regular expression: report only the ports it matches, as one row")
    args = parser.parse_args()
    rows = {}
    insertion = {}
    for path in args.liberty:
        corner = re.search(r"txseq_(\w+?)\.lib$", path)
        if not corner:
            print(f"port_timing: no corner in the name {path}")
            return 2
        try:
            arcs = read_liberty(path)
        except (OSError, ValueError, AttributeError, KeyError) as error:
            print(f"port_timing: cannot read {path}: {error}")
            return 2
        if not arcs:
            print(f"port_timing: no timing arc in {path}")
            return 2
        for pin, related, kind, early, table, value in arcs:
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                slot = (pin, corner.group(1), kind[:3])
                pick = min if kind.startswith("min") else max
                insertion[slot] = pick(insertion.get(slot, value), value)
                continue
            name = interface(pin)
            if args.pins:
                name = args.pins if re.fullmatch(args.pins, pin) else None
            if name is None:
                continue
            if kind.startswith("setup"):
                key, pick = "setup", max
            elif kind.startswith("hold"):
                key, pick = "hold", max
            elif kind in ("rising_edge", "falling_edge"):
                key, pick = ("output min", min) if early else ("output max", max)
            else:
                continue
            slot = (name, related, corner.group(1), key)
            rows[slot] = pick(rows.get(slot, value), value)

    print(f"Operating point: clock and data slew {CLOCK_SLEW_NS} ns, output load {LOAD_PF * 1000:.0f} fF")
    print(f"{'interface':16} {'clock':6} {'corner':16} {'setup':>7} {'hold':>7} {'out min':>8} {'out max':>8}")
    for name, clock, corner in sorted({slot[:3] for slot in rows}):
        cells = [rows.get((name, clock, corner, key)) for key in ("setup", "hold", "output min", "output max")]
        text = " ".join(f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in cells)
        print(f"{name:16} {clock:6} {corner:16} {text}")
    for clock, corner in sorted({slot[:2] for slot in insertion}):
        print(f"insertion {clock:6} {corner:16} min {insertion.get((clock, corner, 'min'), float('nan')):6.3f}"
              f" max {insertion.get((clock, corner, 'max'), float('nan')):6.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
