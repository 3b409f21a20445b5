#!/usr/bin/env python3
import argparse
import math
import re


def package_constants(path):
    constants = {}
    for line in open(path):
        found = re.match(r"\s*localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*(?:\d+'d)?(\d+)\s*;", line)
        if found:
            constants[found.group(1)] = int(found.group(2))
    return constants


def level_cycles(pixels_per_row, rows, rows_per_slot, lanes, sweeps, raw_gap):
    # a slot holds pixels of one row, or two whole rows where both fit in the lanes.
    # a row is written one row of slots after it is read, and the next half-sweep
    # reads it in the same slot, so half-sweeps start at least raw_gap and that lag apart.
    if rows_per_slot > 1 and pixels_per_row * rows_per_slot <= lanes:
        slots_per_row = 1
        slot_rows = rows // rows_per_slot
    else:
        slots_per_row = math.ceil(pixels_per_row / lanes)
        slot_rows = rows
    slots = (slot_rows + 1) * slots_per_row
    period = max(slots, raw_gap + slots_per_row)
    return slots, period, (2 * sweeps - 1) * period + slots


def main():
    parser = argparse.ArgumentParser(description="tile time of the default schedule by lane count")
    parser.add_argument("--package", default="rtl/dup_pkg.sv")
    parser.add_argument("--measured", type=int, required=True, help="tile cycles of the sustained run at 16 lanes")
    parser.add_argument("--budget", type=int, default=7400)
    args = parser.parse_args()

    c = package_constants(args.package)

    # sequencer stages, counted from the edge store address record
    depth_read_stage = c["LANE_WEIGHT_LEAD"]
    window_stage = depth_read_stage + 3
    result_stage = window_stage + 1 + c["LANE_DEPTH_STAGES"]
    raw_gap = result_stage - depth_read_stage + 1
    pipe_gap = result_stage + 2

    # handshake, sample records, five start waits, both prolongations, pipeline drain
    prolong_records = 2 + 4 * c["COARSE_HEIGHT"] + 2 + 8 * c["MIDDLE_HEIGHT"]
    sample_records = c["COARSE_WIDTH"] * c["COARSE_HEIGHT"] // 8
    fixed = 1 + sample_records + 5 * (raw_gap - 1) + prolong_records + pipe_gap

    levels = [
        ("coarse", c["COARSE_WIDTH"] // 2, c["COARSE_HEIGHT"], 2, c["SWEEPS_COARSE_DEFAULT"]),
        ("middle", c["MIDDLE_WIDTH"] // 2, c["MIDDLE_HEIGHT"], 1, c["SWEEPS_MIDDLE_DEFAULT"]),
        ("fine", c["FINE_WIDTH"] // 2, c["FINE_HEIGHT"], 1, c["SWEEPS_FINE_DEFAULT"]),
    ]

    schedule = {}
    for lanes in range(8, 17):
        total = fixed
        for _, pixels, rows, rows_per_slot, sweeps in levels:
            total += level_cycles(pixels, rows, rows_per_slot, lanes, sweeps, raw_gap)[2]
        schedule[lanes] = total
    stall = args.measured - schedule[c["LANES"]]

    print(f"read-after-write gap {raw_gap} cycles, fixed part {fixed} cycles, stalls at {c['LANES']} lanes {stall} cycles")
    print(f"{'lanes':>5} " + " ".join(f"{name + ' slots/period/cycles':>28}" for name, *_ in levels)
          + f" {'schedule':>9} {'estimate':>9} {'reserve':>8}")
    for lanes in range(8, 17):
        parts = []
        for _, pixels, rows, rows_per_slot, sweeps in levels:
            slots, period, cycles = level_cycles(pixels, rows, rows_per_slot, lanes, sweeps, raw_gap)
            parts.append(f"{slots:>12d} {period:>6d} {cycles:>8d}")
        estimate = schedule[lanes] + stall
        print(f"{lanes:>5} " + " ".join(f"{p:>28}" for p in parts)
              + f" {schedule[lanes]:>9d} {estimate:>9d} {args.budget - estimate:>8d}")


if __name__ == "__main__":
    main()
