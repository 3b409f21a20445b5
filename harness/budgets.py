#!/usr/bin/env python3
"""Writes the clocks and port budgets of one mode from the block's limits as Tcl for the harness."""
import argparse
import sys
import tomllib


def budget(entry, direction):
    for unit in ("ns", "pct"):
        values = entry.get(f"{direction}_{unit}")
        if values is not None:
            return [unit, *values]
    return ["none", 0, 0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("limits")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        timing = tomllib.load(handle).get("timing", {})

    lines = [f"# written by harness/budgets.py from {args.limits}, mode {args.mode}"]
    clocks = 0
    for clock in timing.get("clock", []):
        if args.mode not in clock.get("modes", [args.mode]):
            continue
        hold, setup = clock["uncertainty_ns"]
        for name in clock["name"]:
            lines.append(f"set clock_period({name}) {clock['period_ns']}")
            lines.append(f"set setup_uncertainty({name}) {setup}")
            lines.append(f"set hold_uncertainty({name}) {hold}")
            clocks += 1

    # in the order of the limits, where the first entry that matches binds
    lines.append("set port_budgets {")
    ports = 0
    for entry in timing.get("port", []):
        if args.mode not in entry.get("modes", [args.mode]):
            continue
        names = " ".join(entry["name"])
        fields = [f"{{{names}}}", *map(str, budget(entry, "input")), *map(str, budget(entry, "output")),
                  entry.get("driver", "none")]
        lines.append(f"    {{{' '.join(fields)}}}")
        ports += 1
    lines.append("}")

    if not clocks or not ports:
        print(f"harness: FAIL {args.limits} gives {clocks} clocks and {ports} port entries in mode {args.mode}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"harness: {clocks} clocks and {ports} port entries of mode {args.mode} from {args.limits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
