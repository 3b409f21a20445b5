#!/usr/bin/env python3
"""Copies of a netlist with one fault each, on which the scan shift check must fail."""

import argparse
import os
import re
import sys

from netlist import read_directions, read_netlist
from trace_chains import trace


def rewire(text, instance, pin, net, ports=()):
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = text.index(f" {escaped} ")
    end = text.index(";", start)
    body = text[start:end]
    if not net.isidentifier() and net not in ports and not re.match(r"^\d+'b[01]$", net):
        net = "\\" + net + " "
    changed = re.sub(r"\.%s\((\\\S+ |[^()]*)\)" % pin, lambda _: f".{pin}({net})", body, count=1)
    if changed == body:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, outputs = read_directions(args.lef)
    instances, loads, drivers, ports = read_netlist(args.netlist, cells, outputs)
    with open(args.netlist) as netlist:
        text = netlist.read()
    chains = {chain: trace(chain, instances, loads, drivers, ports, 500)[0] for chain in (17, 18, 30)}
    os.makedirs(args.out, exist_ok=True)

    def port_driver(port):
        return drivers[next(net for net, found in loads.items() if (None, port) in found)]

    # chain 17 broken: its 100th flop shifts in its own functional input
    victim = chains[17][99]
    broken = rewire(text, victim, "SCD", instances[victim][1]["D"])

    # chain 30 held: one flop loses its shift enable
    held = rewire(text, chains[30][200], "SCE", "1'b0")

    # chain 17 lengthened by chain 18, which is left without flip-flops
    out_17, pin_17 = port_driver("scan_out[17]")
    out_18, pin_18 = port_driver("scan_out[18]")
    first_18 = chains[18][0]
    input_18 = instances[first_18][1]["SCD"]
    long = rewire(text, first_18, "SCD", instances[chains[17][-1]][1]["Q"], ports)
    long = rewire(long, out_17, "A", instances[out_18][1]["A"], ports)
    long = rewire(long, out_18, "A", input_18, ports)

    for name, copy in (("broken", broken), ("held", held), ("long", long)):
        with open(os.path.join(args.out, f"{name}.v"), "w") as out:
            out.write(copy)
    print(f"broken: chain 17 at {victim}; held: chain 30 at {chains[30][200]}; "
          f"long: chain 18 behind chain 17 through {out_17}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
