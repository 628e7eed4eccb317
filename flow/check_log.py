#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_log.py  Stage log scan for unmatched constraints
# -----------------------------------------------------------------------------

import re
import sys

FAULTS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found"),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"^Error: "),
]


def main(paths):
    if not paths:
        print("check_log: no log named")
        return 2
    failed = 0
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as log:
                lines = log.readlines()
        except OSError as error:
            print(f"check_log: {error}")
            return 2
        if not lines:
            print(f"check_log: {path} is empty")
            failed += 1
        for number, line in enumerate(lines, 1):
            if any(fault.search(line) for fault in FAULTS):
                print(f"{path}:{number}: {line.rstrip()}")
                failed += 1
    if failed:
        print(f"check_log: FAIL, {failed} finding(s)")
        return 1
    print(f"check_log: PASS, {len(paths)} log(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
