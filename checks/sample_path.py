#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sample_path.py  Two flop stages on every sample bit
# -----------------------------------------------------------------------------

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, read_liberty(options.liberty))
        faults, flops = [], set()
        for source, sink in BITS:
            try:
                flops.update(check_bit(netlist, source, sink))
            except NetlistError as error:
                faults.append(str(error))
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
    print(f"sample_path: PASS, {len(BITS)} bits through {len(flops)} clk flops, two per bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
