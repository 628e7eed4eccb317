#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bank_activity.py  Release 1.6 activity given to both table banks
# -----------------------------------------------------------------------------
"""Copy a sign-off activity script of release 1.6 so that every entry of
u_table.strip[k] also stands for u_table.bank[0].strip[k] and
u_table.bank[1].strip[k], and the surface store's port A pins for its port
B pins too. Layout estimates of release 1.7 then give both banks and both
ports the pin activity of release 1.6's strips and store rather than what
the timer propagates from unknown registers, which differs from one
placement to the next. Each bank and port thus counts as busy as in release
1.6, which is more than the overlapped schedule gives, so the figure serves
comparisons only.

  bank_activity.py ACTIVITY.tcl OUT.tcl
"""

import re
import sys

ENTRY = re.compile(r'^set "::so::activity\(u_table\.strip(\\\[\d\\\]\..*)\)" (\{.*\})$')
PORT_A = re.compile(r'^set "::so::activity\(u_surface\.u_sram\.u_macro\.A_((?!BIST)\w+.*)\)" (\{.*\})$')


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        with open(sys.argv[1]) as source:
            lines = source.read().splitlines()
    except OSError as error:
        print(f"bank_activity: FAIL, {error}")
        return 1
    copied = 0
    out = []
    for line in lines:
        out.append(line)
        found = ENTRY.match(line)
        if found:
            rest, value = found.groups()
            for bank in (0, 1):
                out.append(f'set "::so::activity(u_table.bank\\[{bank}\\].strip{rest})" {value}')
            copied += 1
        found = PORT_A.match(line)
        if found:
            pin, value = found.groups()
            out.append(f'set "::so::activity(u_surface.u_sram.u_macro.B_{pin})" {value}')
    if not copied:
        print(f"bank_activity: FAIL, no u_table.strip entries in {sys.argv[1]}")
        return 1
    with open(sys.argv[2], "w") as target:
        target.write("\n".join(out) + "\n")
    print(f"bank_activity: {copied} strip entries copied to both banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
