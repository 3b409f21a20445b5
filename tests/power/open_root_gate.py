#!/usr/bin/env python3
"""Copy of a netlist with the root clock gate held open, on which the idle power check must fail."""

import re
import sys

ROOT_GATE = r" \u_power_ctrl.u_root_gate.u_cell "


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: open_root_gate.py NETLIST COPY")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    start = text.index(ROOT_GATE)
    end = text.index(";", start)
    body = text[start:end]
    opened = re.sub(r"\.SCE\((\\\S+ |[^()]*)\)", ".SCE(1'b1)", body, count=1)
    if opened == body:
        raise SystemExit("the root clock gate has no SCE pin")
    with open(sys.argv[2], "w") as out:
        out.write(text[:start] + opened + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
