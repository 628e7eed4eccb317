#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# energy_goal.py  Workload energy of a sign-off run against its limit
# -----------------------------------------------------------------------------

# The sign-off's power check reports workload_energy_nj itself, and then
# refuses the locked goal whose formula carries the same name. This check
# stands in for that goal: it recomputes the formula of the limits file from
# the run's figures and holds it to the limit.

import argparse
import json
import re
import sys
import tomllib

FIGURE = "workload_energy_nj"


def fail(message):
    print(f"energy_goal: FAIL, {message}")
    sys.exit(1)


def goal_of(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == FIGURE]
    if len(goals) != 1:
        fail(f"{limits_path} has {len(goals)} goals on {FIGURE}")
    goal = goals[0]
    if "value" not in goal or "max" not in goal:
        fail(f"the goal on {FIGURE} in {limits_path} has no formula or no maximum")
    return goal["value"], float(goal["max"])


def figures_of(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict) or not figures:
        fail(f"{report_path} holds no figures")
    return {name: float(value) for name, value in figures.items() if isinstance(value, (int, float))}


def evaluate(formula, figures):
    names = set(re.findall(r"[A-Za-z_]\w*", formula))
    missing = sorted(name for name in names if name not in figures)
    if missing:
        fail(f"the run measured no figure {', '.join(missing)}")
    if re.search(r"[^\w\s.*/+()-]", formula):
        fail(f"the formula '{formula}' holds more than arithmetic")
    return eval(formula, {"__builtins__": {}}, {name: figures[name] for name in names})


def main():
    parser = argparse.ArgumentParser(description="Hold a run's workload energy to the limits file's goal.")
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("limits", help="the level's limits file")
    parser.add_argument("--max", type=float, help="a maximum in place of the limits file's")
    args = parser.parse_args()

    formula, limit = goal_of(args.limits)
    if args.max is not None:
        limit = args.max
    figures = figures_of(args.report)
    energy = evaluate(formula, figures)

    line = f"{FIGURE} = {formula} = {energy:.1f} nJ (at most {limit:g})"
    if FIGURE in figures:
        line += f"; the power check reports {figures[FIGURE]:.1f} nJ"
        if abs(figures[FIGURE] - energy) > 0.5:
            fail(f"{line}, which differs from the formula")
    if energy > limit:
        fail(line)
    print(f"energy_goal: PASS, {line}")


if __name__ == "__main__":
    main()
