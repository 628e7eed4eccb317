#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sample_path.py  Two flop stages on every sample bit
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist, NetlistError, read_liberty

BITS = [(f"smp_in_data[{index}]", f"smp_out_data[{index}]") for index in range(192)]
BITS.append(("smp_in_valid", "smp_out_valid"))


def stage(netlist, net, what):
    """The clk flop that drives a net through repeaters, with no inversion."""
    driver, pin, parity = netlist.source(net)
    if driver in (None, "PORT") or netlist.kind(driver) != "flop" or pin != "Q":
        raise NetlistError(f"{what} is driven by {driver}/{pin}, not by a flop's Q")
    if parity:
        raise NetlistError(f"{what} is inverted on its way from {driver}")
    if netlist.clock(driver) != "clk":
        raise NetlistError(f"{driver} ({what}) is not clocked by clk")
    return driver


def check_bit(netlist, source, sink):
    last = stage(netlist, sink, sink)
    first = stage(netlist, netlist.instances[last][1]["D"], f"D of {last}")
    driver, port, parity = netlist.source(netlist.instances[first][1]["D"])
    if driver != "PORT" or port != source or parity:
        raise NetlistError(f"D of {first} comes from {driver}/{port}, not straight from {source}")
    return first, last


def placed(path):
    """Cell origins and pin places of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cells, pins = {}, {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    ports = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not components or not ports:
        raise NetlistError(f"{path} has no COMPONENTS or PINS section")
    for entry in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)", entry, re.S)
        if found:
            cells[found.group(1).replace("\\", "")] = (int(found.group(2)) / units, int(found.group(3)) / units)
    for entry in ports.group(1).split(";"):
        found = re.search(r"-\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", entry, re.S)
        if found:
            pins[found.group(1).replace("\\", "")] = (int(found.group(2)) / units, int(found.group(3)) / units)
    return cells, pins


def check_band(stages, layout, margin):
    """Every stage flop lies in the band of the bus pins, the first stage west of the second."""
    cells, pins = placed(layout)
    heights = [pins[port][1] for port, _ in BITS if port in pins]
    if len(heights) != len(BITS):
        raise NetlistError(f"{len(BITS) - len(heights)} sample input pins have no place")
    low, high = min(heights) - margin, max(heights) + margin
    faults = []
    for (source, sink), (first, last) in zip(BITS, stages):
        for flop in (first, last):
            if flop not in cells:
                faults.append(f"{flop} ({source}) has no place")
            elif not low <= cells[flop][1] <= high:
                faults.append(f"{flop} ({source}) stands at {cells[flop][1]:.1f} um, outside {low:.1f} to {high:.1f}")
        if first in cells and last in cells and cells[first][0] > cells[last][0]:
            faults.append(f"{first} ({source}) lies east of its second stage {last}")
    return faults, (low, high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="layout", help="placed layout whose stage flops are held to the bus band")
    parser.add_argument("--margin", type=float, default=20.0,
                        help="distance in um that a stage flop may stand above or below the bus pins")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, read_liberty(options.liberty))
        faults, flops, stages = [], set(), []
        for source, sink in BITS:
            try:
                stage_pair = check_bit(netlist, source, sink)
                flops.update(stage_pair)
                stages.append(stage_pair)
            except NetlistError as error:
                faults.append(str(error))
                stages.append((None, None))
        band = None
        if options.layout and not faults:
            band_faults, band = check_band(stages, options.layout, options.margin)
            faults.extend(band_faults)
    except (OSError, NetlistError) as error:
        print(f"sample_path: FAIL, {error}")
        return 1

    for fault in faults[:10]:
        print(f"sample_path: {fault}")
    if faults:
        print(f"sample_path: FAIL, {len(faults)} of {len(BITS)} sample bits")
        return 1
    if len(flops) != 2 * len(BITS):
        print(f"sample_path: FAIL, {len(BITS)} bits share {len(flops)} flops")
        return 1
    where = f", all within {band[0]:.1f} to {band[1]:.1f} um" if band else ""
    print(f"sample_path: PASS, {len(BITS)} bits through {len(flops)} clk flops, two per bit{where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
