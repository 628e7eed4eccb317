#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_port.py  Netlist copy with one output port made internal
# -----------------------------------------------------------------------------

import re
import sys


def strip(text, port, top):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"module {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def main(argv):
    if len(argv) != 4:
        print("usage: strip_port.py PORT NETLIST OUTPUT")
        return 2
    port, source, target = argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    try:
        text = strip(text, port, "txseq")
    except ValueError as error:
        print(f"strip_port: {error}")
        return 1
    with open(target, "w") as netlist:
        netlist.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
