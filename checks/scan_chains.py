#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through the final netlist
# -----------------------------------------------------------------------------

import argparse
import json
import sys

from netlist import Netlist, NetlistError, read_liberty

CHAINS = 9
CLOCKS = {index: "clk" for index in range(8)} | {8: "pclk"}


def scan_loads(netlist, net):
    """Loads of a net, passing the AND gate that holds a scan_out port at 0
    outside shift: its other input must come from the scan_en port."""
    found = []
    for instance, pin, inverted in netlist.through_repeaters(net):
        if instance != "PORT" and netlist.instances[instance][0].startswith("sg13g2_and2_"):
            pins = netlist.instances[instance][1]
            other = pins["B" if pin == "A" else "A"]
            if netlist.source(other)[:2] == ("PORT", "scan_en"):
                found += [(load, load_pin, inverted ^ more)
                          for load, load_pin, more in netlist.through_repeaters(pins["X"])]
                continue
        found.append((instance, pin, inverted))
    return found


def idle_spares(netlist, flops):
    """Spare flops that no change has taken: clock held by a tie cell."""
    idle = set()
    for name in flops:
        if not name.startswith("spare"):
            continue
        driver = netlist.driver.get(netlist.instances[name][1].get("CLK"), (None, None))[0]
        if driver not in (None, "PORT", "ASSIGN") and netlist.instances[driver][0].startswith("sg13g2_tie"):
            idle.add(name)
    return idle


def trace(netlist, index):
    """Stages from scan_in[index] to a scan_out port, with the parity."""
    stages, on_chain = [], set()
    outputs, parity, where = [(f"scan_in[{index}]", 0)], 0, f"scan_in[{index}]"
    while True:
        ends = [(instance, pin, parity ^ flip ^ inverted)
                for net, flip in outputs for instance, pin, inverted in scan_loads(netlist, net)
                if instance == "PORT" and pin.startswith("scan_out[")
                or instance != "PORT" and (pin == "SCD" and netlist.kind(instance) == "flop"
                                           or pin == "D" and netlist.kind(instance) == "latch")]
        if len(ends) != 1:
            raise NetlistError(f"chain {index} forks or stops after {where}: {len(ends)} scan loads {ends[:3]}")
        instance, pin, parity = ends[0]
        if instance == "PORT":
            return stages, pin, parity, on_chain
        if instance in on_chain:
            raise NetlistError(f"chain {index} meets {instance} twice")
        on_chain.add(instance)
        if netlist.kind(instance) == "flop":
            stages.append(instance)
        pins = netlist.instances[instance][1]
        outputs = [(pins[name], flip) for name, flip in (("Q", 0), ("Q_N", 1)) if name in pins]
        where = instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, read_liberty(options.liberty))
        flops = {name for name in netlist.instances if netlist.kind(name) == "flop"}
        spares = idle_spares(netlist, flops)
        chains, stitched = [], set()
        for index in range(CHAINS):
            stages, end, parity, on_chain = trace(netlist, index)
            if end != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} from scan_in[{index}] ends at {end}")
            if not stages:
                raise NetlistError(f"chain {index} holds no flop")
            spares_on = [stage for stage in stages if stage in spares]
            if spares_on:
                raise NetlistError(f"chain {index} passes idle spare flop {spares_on[0]}")
            clocks = {netlist.clock(stage) for stage in stages}
            if clocks != {CLOCKS[index]}:
                raise NetlistError(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {CLOCKS[index]}")
            chains.append({"chain": index, "length": len(stages), "inverted": parity, "clock": CLOCKS[index],
                           "first": stages[0], "last": stages[-1], "flops": stages})
            stitched |= on_chain
    except (OSError, NetlistError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    # Idle spare flops have every input tied, so they are counted apart from
    # the chains. A spare flop that a change clocks is an ordinary register.
    loose = sorted(flops - spares - stitched)
    core_lengths = [chain["length"] for chain in chains if chain["clock"] == "clk"]
    with open(options.json, "w") as report:
        json.dump({"netlist": options.netlist, "flops": len(flops), "spares": sorted(spares),
                   "unstitched": loose, "chains": chains}, report, indent=1)
    with open(options.plusargs, "w") as plusargs:
        for chain in chains:
            plusargs.write(f"+chain_length{chain['chain']}={chain['length']} "
                           f"+chain_inverted{chain['chain']}={chain['inverted']}\n")

    lengths = " ".join(str(chain["length"]) for chain in chains)
    if loose:
        print(f"scan_chains: FAIL, {len(loose)} of {len(flops) - len(spares)} flops on no chain, such as {loose[0]}")
        return 1
    if max(core_lengths) - min(core_lengths) > 1:
        print(f"scan_chains: FAIL, the clk chains differ by more than one flop ({lengths})")
        return 1
    used = len([name for name in flops if name.startswith("spare")]) - len(spares)
    print(f"scan_chains: PASS, {len(flops) - len(spares)} flops in {CHAINS} chains of {lengths}, "
          f"{used} spare flops in use, {len(spares)} idle on none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
