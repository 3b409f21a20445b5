#!/usr/bin/env python3
"""Update latency of the solver at each level: from the edge at which a depth
bank samples the read address of a pixel's north neighbour row to the edge at
which a bank samples the write of the pixel."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
LIMIT = 17
LEVELS = ("fine", "middle", "coarse")
SOLVER_RTL = ["dup_pkg.sv", "dup_clock_gate.sv", "dup_sram_1p.sv", "dup_sram_2p.sv",
              "dup_edge_store.sv", "dup_depth_store.sv", "dup_sample_file.sv", "dup_window.sv",
              "dup_gather.sv", "dup_prolong.sv", "dup_sequencer.sv", "dup_solver.sv",
              "dup_lane.sv", "dup_lane_reciprocal.sv"]


def models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    files = [os.path.join(sram, name) for name in (
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    options = []
    for path in files:
        options += ["-v", path]
    return options


def sources(replacements):
    by_name = {os.path.basename(path): os.path.abspath(path) for path in replacements}
    files = []
    for name in SOLVER_RTL:
        files.append(by_name.pop(name, os.path.join(ROOT, "rtl", name)))
    return files + list(by_name.values())


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("failed (%d): %s, see %s" % (result.returncode, " ".join(command[:2]), log))


def level_of(address):
    if address < 160:
        return "fine"
    if address < 200:
        return "middle"
    if address < 210:
        return "coarse"
    return None


def north_word(bank, address):
    """Bank and address of the north neighbour row's word, or None on the first row."""
    if address < 160:
        row, chunk, colour = address // 4, (address // 2) % 2, address % 2
        if row == 0:
            return None
        return bank, 4 * (row - 1) + 2 * chunk + 1 - colour
    if address < 200:
        row, colour = (address - 160) // 2, address % 2
        if row == 0:
            return None
        return bank, 160 + 2 * (row - 1) + 1 - colour
    pair, colour = (address - 200) // 2, address % 2
    if bank < 4:
        if pair == 0:
            return None
        return bank + 4, 200 + 2 * (pair - 1) + 1 - colour
    return bank - 4, 200 + 2 * pair + 1 - colour


def measure(trace_path):
    last_read = {}
    worst = {level: None for level in LEVELS}
    counts = {level: 0 for level in LEVELS}
    with open(trace_path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if fields[0] == "R" and len(fields) == 4:
                cycle, bank, address = (int(field) for field in fields[1:])
                last_read[(bank, address)] = cycle
            elif fields[0] == "W" and len(fields) == 5:
                cycle, bank, address, update = (int(field) for field in fields[1:])
                level = level_of(address)
                if level is None:
                    sys.exit("%s:%d: write outside the depth store regions" % (trace_path, number))
                if not update:
                    continue
                north = north_word(bank, address)
                if north is None:
                    continue
                if north not in last_read:
                    sys.exit("%s:%d: north row never read" % (trace_path, number))
                latency = cycle - last_read[north]
                counts[level] += 1
                if worst[level] is None or latency > worst[level]:
                    worst[level] = latency
            else:
                sys.exit("%s:%d: unreadable line: %r" % (trace_path, number, line))
    return worst, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "latency"))
    parser.add_argument("--replace", nargs="*", default=[],
                        help="files that stand in for the RTL files of the same name")
    options = parser.parse_args()

    os.makedirs(options.build, exist_ok=True)
    vectors = os.path.join(options.build, "vectors")
    run([sys.executable, os.path.join(ROOT, "tests", "unit", "solver", "gen_tiles.py"),
         "--case", "lambda", "--out", vectors], os.path.join(options.build, "vectors.log"))
    objects = os.path.join(options.build, "obj")
    run(["verilator", "--binary", "--timing", "--assert", "-j", "4", "-DFUNCTIONAL",
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "solver_tb", "-Mdir", objects] + models() + sources(options.replace)
        + [os.path.join(ROOT, "tests", "unit", "solver", "solver_tb.sv"),
           os.path.join(HERE, "latency_monitor.sv")],
        os.path.join(options.build, "verilator.log"))
    trace = os.path.join(options.build, "latency.trace")
    simulation = os.path.join(options.build, "simulation.log")
    run([os.path.join(objects, "Vsolver_tb"), "+vectors=" + vectors, "+trace=" + trace], simulation)
    with open(simulation) as stream:
        if "BENCH PASS" not in stream.read():
            sys.exit("the bench failed, see %s" % simulation)

    worst, counts = measure(trace)
    failed = False
    for level in LEVELS:
        if worst[level] is None:
            print("latency %s not measured" % level)
            failed = True
            continue
        print("latency %s %d (%d writes)" % (level, worst[level], counts[level]))
        failed = failed or worst[level] > LIMIT
    if failed:
        print("update latency above %d cycles or not measured" % LIMIT)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
