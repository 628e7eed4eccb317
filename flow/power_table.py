# -----------------------------------------------------------------------------
# power_table.py  Power of a signed-off layout by unit and by kind
# -----------------------------------------------------------------------------
"""Power by unit and by kind from a sign-off power run.

Reads the sign-off run's per-instance power (power/instances.tsv), the pin
activity that it was computed with (activity/activity.tcl) and the final
netlist, and writes a table of each unit's power split into flip-flop clock
pins, flip-flop data, clock-tree buffers, clock gates, SRAMs and
combinational cells, with the unit's flip-flops (gated or free) and the
share of cycles in which their clock runs and their data change.

  power_table.py RUN_DIR NETLIST LIB... [--period-ns 7.14] [--json OUT]

Kinds:
  flop clock    a flip-flop's internal power that follows its clock pin,
                from a least-squares fit per cell master of internal power
                against clock-pin and output toggle rates (fit printed)
  flop data     the rest of a flip-flop's power, output switching included
  tree          clock buffers and inverters found by tracing clk and pclk
                from their ports through repeaters and clock gates; above
                the gates they form a unit of their own, below a gate they
                belong to the gate's unit
  gates         the clock gates (their latch runs with every clock edge)
  SRAM          the macros
  comb          every other cell; a cell without a unit in its name takes
                the unit of the nearest register, gate or macro that its
                output reaches
The script fails if a file is missing, a line cannot be read or the kinds
do not add up to the run's total.
"""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from netlist import Netlist, read_liberty  # noqa: E402

UNITS = [
    (r"(^u_mbist\.|\.u_collar\.)", "self-test"),
    (r"^u_seq\.couplant\[\d+\]\.u_engine\.", "couplant engines"),
    (r"^u_table\.", "table strips"),
    (r"^u_seq\.u_part_engine\.", "part engine and row file"),
    (r"^lane\[\d+\]\.u_lane\.entry\[\d+\]\.", "part engine and row file"),
    (r"^u_row_file_gate\.", "part engine and row file"),
    (r"^lane\[\d+\]\.", "lanes"),
    (r"^(sum_beat|u_beat_gate\.|u_leg_gate\.)", "lanes"),
    (r"^u_min_tree\.", "compare tree"),
    (r"^u_law\.", "law buffer"),
    (r"^u_regs\.", "register file"),
    (r"^u_surface\.", "surface store"),
    (r"^u_sample\.", "sample pipe"),
    (r"^u_bridge\.", "APB bridge"),
    (r"^u_seq\.", "sequencer"),
    (r"^u_(core|apb)_rst\.", "reset synchronizers"),
    (r"^spare_", "spare cells"),
]
UNIT_ORDER = [unit for _, unit in UNITS if unit] + ["clock tree above the gates", "other"]
UNIT_ORDER = list(dict.fromkeys(UNIT_ORDER[1:] + UNIT_ORDER[:1]))
UNIT_ORDER.insert(UNIT_ORDER.index("spare cells"), UNIT_ORDER.pop())
KINDS = ["flop clock", "flop data", "tree", "gates", "SRAM", "comb"]
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tiehi|tielo)")


def fail(message):
    print(f"power_table: FAIL: {message}")
    sys.exit(1)


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def read_power(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unreadable line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable number")
            table[fields[0]] = (fields[1], *values)
    if not table:
        fail(f"{path}: no instances")
    return table


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unreadable line")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
        else:
            fail(f"{path}: no closing loop after the activity lines")
    return rates


def fit(rows):
    """Least squares of internal power against clock and output toggles,
    no intercept: returns the two coefficients (J per toggle)."""
    sxx = sxy = syy = sx_p = sy_p = 0.0
    for clock, data, power in rows:
        sxx += clock * clock
        sxy += clock * data
        syy += data * data
        sx_p += clock * power
        sy_p += data * power
    det = sxx * syy - sxy * sxy
    if det <= 0:
        if sxx <= 0:
            return 0.0, 0.0
        return sx_p / sxx, 0.0
    return (sx_p * syy - sy_p * sxy) / det, (sy_p * sxx - sx_p * sxy) / det


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--period-ns", type=float, default=7.14)
    parser.add_argument("--pclk-ns", type=float, default=20.0)
    parser.add_argument("--json")
    args = parser.parse_args()

    for path in [args.netlist, *args.libs]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    report = json.load(open(os.path.join(args.run, "report.json")))
    total_mw = report.get("figures", {}).get("power_mw")
    if total_mw is None:
        fail("report.json has no power_mw")

    cells = read_liberty(args.libs)
    net = Netlist(args.netlist, cells)

    # Clock network: every repeater and gate reached from the clock ports.
    tree_unit = {}           # repeater -> unit (above the gates: own unit)
    gate_root = {}
    clock_of = {}            # flop or macro -> root clock
    gated = set()
    stack = [(f"{port}", port, None) for port in ("clk", "pclk")]
    seen = set()
    while stack:
        bit, root, gate = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, pin in net.loads.get(bit, []):
            if instance == "ASSIGN":
                stack.append((pin, root, gate))
                continue
            if instance == "PORT":
                continue
            cell, pins = net.instances[instance]
            if REPEATER.match(cell) and pin == "A":
                tree_unit[instance] = (unit_of(gate) or "other") if gate else "clock tree above the gates"
                stack.append((pins.get("X", pins.get("Y")), root, gate))
            elif cells.get(cell, {}).get("kind") == "gate" and pin == "CLK":
                gate_root[instance] = root
                stack.append((pins["GCLK"], root, instance))
            elif pin in ("CLK", "A_CLK"):
                clock_of[instance] = root
                if gate:
                    gated.add(instance)

    # Units of named cells, then of unnamed cells by their nearest sink.
    unit = {}
    for name in net.instances:
        if name in tree_unit:
            unit[name] = tree_unit[name]
        else:
            found = unit_of(name)
            if found:
                unit[name] = found
    frontier = collections.deque(sorted(name for name in net.instances if name in unit))
    while frontier:
        name = frontier.popleft()
        cell, pins = net.instances[name]
        for pin, bit in sorted(pins.items()):
            if net.cells.get(cell, {}).get("pins", {}).get(re.sub(r"\[\d+\]$", "", pin)) != "input":
                continue
            driver, _ = net.driver.get(bit, (None, None))
            while driver == "ASSIGN":
                driver, _ = net.driver.get(_, (None, None))
            if driver in (None, "PORT") or driver in unit:
                continue
            unit[driver] = unit[name]
            frontier.append(driver)

    # Flop clock share by master.
    flops = [name for name, (cell, _) in net.instances.items() if cells.get(cell, {}).get("kind") == "flop"]
    by_master = collections.defaultdict(list)
    for name in flops:
        if name not in power:
            fail(f"{name} has no power line")
        cell = power[name][0]
        clock = rates.get(f"{name}.CLK")
        data = rates.get(f"{name}.Q")
        if clock is None or data is None:
            fail(f"{name} has no activity on CLK or Q")
        by_master[cell].append((clock, data, power[name][1]))
    coefficients = {cell: fit(rows) for cell, rows in by_master.items()}

    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.Counter())
    shares = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        owner = unit.get(name)
        kind_cell = cells.get(cell, {}).get("kind")
        if cell.startswith("RM_IHPSG13"):
            kind = "SRAM"
        elif name in tree_unit:
            kind = "tree"
        elif kind_cell == "gate":
            kind = "gates"
        elif kind_cell == "flop":
            kind = "flop"
        else:
            kind = "comb"
        if owner is None:
            owner = "other"
        if kind == "flop":
            clock_rate = rates[f"{name}.CLK"]
            data_rate = rates[f"{name}.Q"]
            a, _ = coefficients[cell]
            clock_part = min(max(a * clock_rate, 0.0), internal)
            rows[owner]["flop clock"] += clock_part
            rows[owner]["flop data"] += total - clock_part
            counts[owner]["flops"] += 1
            counts[owner]["gated" if name in gated else "free"] += 1
            period = args.pclk_ns if clock_of.get(name) == "pclk" else args.period_ns
            cycles_per_s = 1e9 / period
            shares[owner]["clock"] += min(clock_rate / (2 * cycles_per_s), 1.0)
            shares[owner]["data"] += min(data_rate / cycles_per_s, 1.0)
        else:
            rows[owner][kind] += total
        counts[owner]["cells"] += 1
        if kind == "tree":
            counts[owner]["tree"] += 1
        if kind == "gates":
            counts[owner]["gates"] += 1

    sum_mw = sum(sum(kinds.values()) for kinds in rows.values()) * 1e3
    if not math.isclose(sum_mw, total_mw, rel_tol=2e-3):
        fail(f"instances add up to {sum_mw:.3f} mW, the run gives {total_mw:.3f} mW")

    print(f"power_table: {args.run}: {total_mw:.3f} mW over {len(power)} instances")
    print("flop clock-pin fit (J per clock-pin toggle, J per output toggle, flops):")
    for cell in sorted(coefficients):
        a, b = coefficients[cell]
        print(f"  {cell:20s} {a:.3e} {b:.3e} {len(by_master[cell])}")
    header = f"{'unit':28s} {'total':>7s} " + " ".join(f"{k:>10s}" for k in KINDS) + \
        f" {'flops':>6s} {'gated':>6s} {'free':>5s} {'clock%':>6s} {'data%':>6s} {'tree':>5s} {'gates':>5s}"
    print(header)
    result = {"run": args.run, "power_mw": total_mw, "units": {}}
    totals = collections.defaultdict(float)
    for owner in UNIT_ORDER + sorted(set(rows) - set(UNIT_ORDER)):
        if owner not in rows:
            continue
        kinds = rows[owner]
        flop_count = counts[owner]["flops"]
        clock_share = 100 * shares[owner]["clock"] / flop_count if flop_count else 0.0
        data_share = 100 * shares[owner]["data"] / flop_count if flop_count else 0.0
        line = f"{owner:28s} {sum(kinds.values()) * 1e3:7.3f} " + " ".join(
            f"{kinds[k] * 1e3:10.3f}" for k in KINDS)
        line += f" {flop_count:6d} {counts[owner]['gated']:6d} {counts[owner]['free']:5d}"
        line += f" {clock_share:6.1f} {data_share:6.1f} {counts[owner]['tree']:5d} {counts[owner]['gates']:5d}"
        print(line)
        for k in KINDS:
            totals[k] += kinds[k]
        result["units"][owner] = {
            "mw": {k: kinds[k] * 1e3 for k in KINDS},
            "flops": flop_count, "gated": counts[owner]["gated"], "free": counts[owner]["free"],
            "clock_pct": clock_share, "data_pct": data_share,
            "tree_cells": counts[owner]["tree"], "gates": counts[owner]["gates"]}
    print(f"{'all':28s} {sum(totals.values()) * 1e3:7.3f} " + " ".join(f"{totals[k] * 1e3:10.3f}" for k in KINDS))
    result["kinds_mw"] = {k: totals[k] * 1e3 for k in KINDS}
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
