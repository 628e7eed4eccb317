#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlation.py  Flow slack against sign-off slack
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

LINE = re.compile(r"^finish: slack (\w+)\s+(\S+)\s+setup\s+(\S+) hold\s+(\S+)")
LIMIT_NS = 0.025


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("finish_log", help="log of the finish stage")
    parser.add_argument("report", help="report.json of a sign-off run")
    args = parser.parse_args()
    try:
        with open(args.finish_log) as log:
            flow = {(mode, corner): (float(setup), float(hold))
                    for mode, corner, setup, hold in (LINE.match(line).groups()
                                                      for line in log if LINE.match(line))}
        with open(args.report) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"correlation: {error}")
        return 2
    if not flow:
        print(f"correlation: no slack line in {args.finish_log}")
        return 2

    worst = 0.0
    print(f"{'mode':6} {'corner':16} {'check':6} {'flow':>8} {'signoff':>8} {'delta':>8}")
    for (mode, corner), values in sorted(flow.items()):
        for check, value in zip(("setup", "hold"), values):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                print(f"correlation: {key} missing in {args.report}")
                return 2
            delta = value - figures[key]
            worst = max(worst, abs(delta))
            print(f"{mode:6} {corner:16} {check:6} {value:8.3f} {figures[key]:8.3f} {delta * 1000:+6.0f} ps")
    verdict = "PASS" if worst <= LIMIT_NS else "FAIL"
    print(f"correlation: {verdict}, largest difference {worst * 1000:.0f} ps against {LIMIT_NS * 1000:.0f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
