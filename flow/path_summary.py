#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_summary.py  Short account of the worst path in a report
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

LINE = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[-\d.]+)\s+)?(?P<slew>[-\d.]+)\s+"
    r"(?P<delay>[-\d.]+)\s+(?P<time>[-\d.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
VALUE = re.compile(r"^\s*(?P<delay>[-\d.]+)\s+(?P<time>[-\d.]+)\s+(?:[\^v] )?(?P<what>[a-z].*)$")


class Path:
    def __init__(self, text):
        self.start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
        self.end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
        self.group = re.search(r"^Path Group: (.+)$", text, re.M).group(1)
        self.kind = re.search(r"^Path Type: (\S+)", text, re.M).group(1)
        self.slack = float(re.search(r"^\s*([-\d.]+)\s+slack \(", text, re.M).group(1))
        arrival, required = text.split("data arrival time", 1)
        self.arrival = self.parse(arrival)
        self.required = self.parse(required.split("data required time", 1)[0])
        self.external = None

    @staticmethod
    def parse(block):
        rows = []
        for line in block.splitlines():
            match = LINE.match(line)
            if match:
                row = match.groupdict()
                row["driver"] = row["fanout"] is not None
                rows.append(row)
                continue
            match = VALUE.match(line)
            if match:
                rows.append({"what": match.group("what").strip(), "delay": match.group("delay"),
                             "time": match.group("time")})
        return rows

    def split_launch(self):
        """Clock part up to the start point's clock pin, then the data part."""
        rows = self.arrival
        for index, row in enumerate(rows):
            if row.get("what") == "input external delay":
                self.external = float(row["delay"])
                return rows[:index + 1], rows[index + 1:], float(row["time"])
            pin = row.get("pin", "")
            if pin.startswith(self.start + "/") or pin == self.start:
                if row.get("cell") not in ("in", "out") and not row["driver"]:
                    return rows[:index + 1], rows[index + 1:], float(row["time"])
        raise ValueError(f"no clock pin of {self.start} in the arrival")

    def summary(self, title):
        launch, data, start_time = self.split_launch()
        cells = [row for row in data if "pin" in row and row["driver"] and row["cell"] not in ("in", "out")]
        logic = sum(float(row["delay"]) for row in cells)
        wires = sum(float(row["delay"]) for row in data if "pin" in row and row not in cells)
        capture = [row for row in self.required if "pin" in row]
        edge = next((float(row["time"]) for row in self.required if row.get("what", "").startswith("clock ")), None)
        capture_latency = float(capture[-1]["time"]) - edge if capture and edge is not None else 0.0
        extras = {row["what"]: float(row["delay"]) for row in self.required if "what" in row}
        counts = collections.Counter(row["cell"] for row in cells)
        top = sorted(cells, key=lambda row: -float(row["delay"]))[:3]
        kind = "setup" if self.kind == "max" else "hold"
        lines = [
            f"{title} {kind}: slack {self.slack:+.3f} ns, group {self.group}",
            f"  from {self.start}",
            f"  to   {self.end}",
            (f"  input at {start_time:.3f} ns (clock {start_time - self.external:.3f} + external {self.external:.3f})"
             if self.external is not None else f"  launch clock {start_time:.3f} ns") +
            f", data {logic + wires:.3f} ns "
            f"(cells {logic:.3f} in {len(cells)} stages, wires {wires:.3f}), "
            f"capture clock {capture_latency:.3f} ns",
            "  " + ", ".join(f"{name} {value:+.3f}" for name, value in extras.items()
                             if name.startswith(("clock uncertainty", "clock reconvergence", "library",
                                                 "output external", "max_delay", "min_delay"))),
            "  cells: " + ", ".join(f"{count} x {cell}" for cell, count in counts.most_common(4)),
            "  largest: " + ", ".join(f"{row['pin']} {float(row['delay']):.3f} ({row['cell']})" for row in top),
        ]
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("title")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        with open(args.report) as file:
            text = file.read()
    except OSError as error:
        print(f"path_summary: {error}")
        return 2
    chunks = [chunk for chunk in re.split(r"(?=^Startpoint: )", text, flags=re.M) if chunk.startswith("Startpoint:")]
    if not chunks:
        print(f"path_summary: no path in {args.report}")
        return 2
    try:
        paths = [Path(chunk) for chunk in chunks]
        worst = min(paths, key=lambda path: path.slack)
        print(worst.summary(args.title))
    except (AttributeError, ValueError, StopIteration) as error:
        print(f"path_summary: cannot read {args.report}: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
