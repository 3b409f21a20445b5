#!/usr/bin/env python3
"""Cells, registers, buffers and area of a flat netlist by unit, from the instance names."""
import argparse
import collections
import re
import sys

# units below these instances are counted one level deeper
SPLIT = {"u_solver", "u_loader", "u_crossing"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))
    if len(parts) == 1:
        return "dup (top level)"
    if parts[0] in SPLIT and len(parts) > 2:
        return re.sub(r"\[\d+\]$", "[*]", parts[0] + "." + parts[1])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = collections.defaultdict(collections.Counter)
    missing = set()
    for line in open(args.netlist):
        found = re.match(r"\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\w+)\s*\(", line)
        if not found:
            continue
        cell, name = found.groups()
        if cell not in areas:
            missing.add(cell)
            continue
        unit = unit_of(name)
        macro = cell.startswith("RM_")
        counts[unit]["macros" if macro else "cells"] += 1
        counts[unit]["macro_area" if macro else "area"] += areas[cell]
        if re.match(r"sg13g2_s?df", cell):
            counts[unit]["registers"] += 1
        if re.match(r"sg13g2_(buf|inv)_", cell):
            counts[unit]["buffers"] += 1
    if missing:
        sys.exit("cells without a Liberty area: " + " ".join(sorted(missing)))

    total = collections.Counter()
    print(f"{'unit':28} {'cells':>8} {'registers':>9} {'buffers':>8} {'area um2':>10} {'macros':>6}")
    for unit in sorted(counts):
        row = counts[unit]
        total.update(row)
        print(f"{unit:28} {row['cells']:8d} {row['registers']:9d} {row['buffers']:8d} {row['area']:10.0f} {row['macros']:6d}")
    print(f"{'total':28} {total['cells']:8d} {total['registers']:9d} {total['buffers']:8d} {total['area']:10.0f} {total['macros']:6d}")
    print(f"macro area {total['macro_area']:.0f} um2")


if __name__ == "__main__":
    main()
