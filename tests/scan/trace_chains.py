#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import deque

from netlist import read_directions, read_netlist

PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")


def is_scan_flop(instance):
    return instance[0].startswith("sg13g2_sdf")


def next_stops(net, instances, loads):
    """Scan inputs and output ports reached from net through buffers and inverters."""
    stops = []
    seen = {net}
    queue = deque([(net, 0)])
    while queue:
        current, inverted = queue.popleft()
        for name, pin in loads.get(current, ()):
            if name is None:
                if pin.startswith("scan_out["):
                    stops.append((None, pin, inverted))
                continue
            master, pins = instances[name]
            if is_scan_flop(instances[name]) and pin == "SCD":
                stops.append((name, pin, inverted))
            elif PASS_CELLS.match(master) and pin == "A":
                output = pins.get("Y") or pins.get("X")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inverted ^ master.startswith("sg13g2_inv")))
    return stops


def clock_root(net, instances, drivers, ports, cache):
    path = []
    while net not in cache:
        path.append(net)
        if ports.get(net) == "input":
            cache[net] = net
            break
        if net not in drivers:
            cache[net] = f"undriven net {net}"
            break
        name, pin = drivers[net]
        master, pins = instances[name]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif PASS_CELLS.match(master):
            net = pins.get("A")
        else:
            cache[net] = f"{master} {name}"
            break
        if net is None or net in path:
            cache[path[-1]] = f"open clock at {name}"
            break
    root = cache[net] if net in cache else cache[path[-1]]
    for visited in path:
        cache[visited] = root
    return root


def trace(chain, instances, loads, drivers, ports, limit):
    port_in = f"scan_in[{chain}]"
    net = port_in
    inverted = 0
    members = []
    on_chain = set()
    while True:
        stops = next_stops(net, instances, loads)
        last = members[-1] if members else port_in
        if not stops:
            return members, None, inverted, f"broken after {last}: no scan input or scan_out reached"
        if len(stops) > 1:
            names = ", ".join(name or pin for name, pin, _ in stops[:4])
            return members, None, inverted, f"forks after {last} into {names}"
        name, pin, flip = stops[0]
        inverted ^= flip
        if name is None:
            if pin != f"scan_out[{chain}]":
                return members, None, inverted, f"ends on {pin}"
            return members, pin, inverted, None
        if name in on_chain:
            return members, None, inverted, f"loops back to {name}"
        if len(members) > 4 * limit:
            return members, None, inverted, f"runs past {4 * limit} flip-flops without reaching scan_out[{chain}]"
        members.append(name)
        on_chain.add(name)
        master, pins = instances[name]
        if "Q" in pins:
            net = pins["Q"]
        elif "Q_N" in pins:
            net = pins["Q_N"]
            inverted ^= 1
        else:
            return members, None, inverted, f"broken at {name}: no output connected"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fab-chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, outputs = read_directions(args.lef)
    instances, loads, drivers, ports = read_netlist(args.netlist, cells, outputs)
    chains = sum(1 for port in ports if port.startswith("scan_in["))
    if chains == 0:
        print("scan: the netlist has no scan_in ports")
        return 1

    failures = []
    lines = []
    covered = set()
    clock_cache = {}
    for chain in range(chains):
        expected = "fab_clk" if chain < args.fab_chains else "core_clk"
        members, _, inverted, fault = trace(chain, instances, loads, drivers, ports, args.limit)
        covered.update(members)
        length = len(members)
        if fault:
            failures.append(f"chain {chain}: {fault}")
        elif length == 0:
            failures.append(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flip-flop")
        elif length > args.limit:
            failures.append(f"chain {chain}: {length} flip-flops, over the limit of {args.limit}")
        foreign = {}
        for name in members:
            root = clock_root(instances[name][1].get("CLK"), instances, drivers, ports, clock_cache)
            if root != expected:
                foreign.setdefault(root, name)
        for root, name in foreign.items():
            failures.append(f"chain {chain}: {name} is clocked from {root}, not {expected}")
        lines.append(f"{chain} {0 if fault else length} {expected} {inverted}")

    flops = [name for name, instance in instances.items() if is_scan_flop(instance)]
    missing = [name for name in flops if name not in covered]
    if missing:
        failures.append(f"{len(missing)} scan flip-flops are on no chain, the first {missing[0]}")
    longest = max(int(line.split()[1]) for line in lines)
    print(f"scan: {chains} chains, {len(covered)} of {len(flops)} scan flip-flops, longest chain {longest} of {args.limit}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
