#!/usr/bin/env python3
"""Holds the block's netlist to the LEFs of its cells and macros: one flat module, every master and pin known."""
import argparse
import collections
import sys

from view_files import ViewError, read_lef, netlist_instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--top", default="dup")
    args = parser.parse_args()

    failures = []
    try:
        masters = {}
        for path in args.lef:
            masters.update(read_lef(path))
        instances = list(netlist_instances(args.netlist))
    except (ViewError, OSError) as error:
        print(f"FAIL netlist: {error}")
        sys.exit(1)

    modules = {module for module, _, _, _ in instances}
    if modules != {args.top}:
        failures.append(f"instances lie in the modules {sorted(modules, key=str)}, not in {args.top} alone")

    by_master = collections.Counter(master for _, master, _, _ in instances)
    unknown = sorted(master for master in by_master if master not in masters)
    for master in unknown:
        failures.append(f"{by_master[master]} instances of {master}, which no LEF holds")
    # a bus connects by its base name
    pin_names = {name: set(macro.pins) | {pin.split("[")[0] for pin in macro.pins} for name, macro in masters.items()}
    bad_pins = collections.Counter()
    example = {}
    for _, master, instance, pins in instances:
        if master in masters:
            for pin in pins:
                if pin not in pin_names[master]:
                    bad_pins[(master, pin)] += 1
                    example.setdefault((master, pin), instance)
    for (master, pin), count in sorted(bad_pins.items()):
        failures.append(f"{count} instances of {master} connect {pin}, which its LEF lacks, such as {example[(master, pin)]}")

    macros = sorted(master for master in by_master if master.startswith("RM_"))
    print(f"netlist: {len(instances)} instances of {len(by_master)} masters, "
          + ", ".join(f"{by_master[m]} {m}" for m in macros))
    for failure in failures:
        print(f"FAIL netlist: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS netlist: every master and pin is in the {len(args.lef)} LEFs")


if __name__ == "__main__":
    main()
