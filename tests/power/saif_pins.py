#!/usr/bin/env python3
"""Turn the net activity of a flat netlist's simulation into activity at the cell pins."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from netlist import read_directions, read_netlist  # noqa: E402

ENTRY = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)")
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def read_activity(path):
    durations = {}
    timescale = duration = None
    depth = 0
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            match = ENTRY.match(line)
            if match:
                name, t0, t1, tx, toggles = match.groups()
                durations[name.replace("\\", "")] = (int(t0), int(t1), int(tx), int(toggles))
                continue
            if line.startswith("(TIMESCALE"):
                value, unit = line[len("(TIMESCALE"):].strip(" )").split()
                timescale = float(value) * UNITS[unit]
            elif line.startswith("(DURATION"):
                duration = int(line[len("(DURATION"):].strip(" )"))
            elif line.startswith("(INSTANCE"):
                depth += 1
            elif line.startswith("(") and line != ")" and not line.startswith("(NET"):
                if not line.startswith(("(SAIF", "(DIRECTION", "(DESIGN", "(PROGRAM", "(DIVIDER", "(VERSION", "(DATE", "(VENDOR")):
                    raise SystemExit(f"power: unparsed line in {path}: {line}")
    if timescale is None or duration is None:
        raise SystemExit(f"power: {path} gives no TIMESCALE or DURATION")
    return durations, timescale, duration


def saif_name(name):
    if re.search(r"[\s()/\\]", name):
        raise SystemExit(f"power: the name {name} cannot be written to SAIF")
    return name.replace("[", "\\[").replace("]", "\\]")


def entry(pin, values):
    t0, t1, tx, toggles = values
    return f"({saif_name(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {toggles}))"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="net activity of the design's scope")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--window-ps", type=int, required=True, help="length of the window that the activity covers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    durations, timescale, duration = read_activity(args.saif)
    covered = duration * timescale
    if abs(covered - args.window_ps) > 1.0:
        print(f"power: {args.saif} covers {covered:.0f} ps, the window is {args.window_ps} ps")
        return 1

    cells, outputs = read_directions(args.lef)
    instances, loads, drivers, ports = read_netlist(args.netlist, cells, outputs)

    # every net of the netlist must have its activity, and an unknown value
    # on a standard cell pin leaves its power unknown
    def on_standard_cell(net):
        cells_on_net = [name for name, _ in loads.get(net, []) if name]
        if net in drivers:
            cells_on_net.append(drivers[net][0])
        return any(not instances[name][0].startswith("RM_") for name in cells_on_net)

    missing = sorted(net for net in set(drivers) | set(loads) if net not in durations and not re.match(r"^\d+'[bh]", net))
    unknown = sorted(net for net, values in durations.items() if values[2] > 0 and on_standard_cell(net))
    if missing:
        print(f"power: {len(missing)} nets have no activity in {args.saif}, the first {missing[0]}")
        return 1
    if unknown:
        print(f"power: {len(unknown)} nets on standard cells are unknown for part of the window, the first {unknown[0]}")
        return 1

    pins = 0
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale:g} ps)\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {args.design}\n(NET\n")
        for port in sorted(ports):
            if port in durations:
                out.write(entry(port, durations[port]) + "\n")
                pins += 1
        out.write(")\n")
        for name, (master, connections) in sorted(instances.items()):
            rows = [entry(pin, durations[net]) for pin, net in sorted(connections.items()) if net in durations]
            if not rows:
                continue
            pins += len(rows)
            out.write(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        out.write(")\n)\n")
    print(f"power: {pins} pins of {len(instances)} instances and the ports over {covered / 1e3:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
