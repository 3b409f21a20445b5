#!/usr/bin/env python3
"""Proof that a surviving mutant of the root gate enable (21 in the loader's
busy term, 25 in the power control) stops no clock edge at which the core is
busy, and that the loader has seen its first edge before any input arrives."""

import argparse
import json
import sys
from pathlib import Path

from gated_model import Netlist, elaborate, gates_as_enables, run_sby

ROOT = Path(__file__).resolve().parents[2]

LOADER_BUSY = ("  assign loader_busy = guide_open || !guide_idle || tof_open || !tof_idle || edge_wr_valid"
               " || tile_valid || (guide_closed && tof_closed);\n")
ROOT_ENABLE = "    .enable(busy || idle_count != 3'd0),\n"

# Each mutant as the sign-off draw gives it, and beside it a nearby change
# that makes the core lose work, on which the proof must fail within the
# given number of edges. The bad change of 21 shows only once a ToF packet
# has been padded to its end and its last word waits for the edge store.
MUTANTS = {
    "21": ("dup_loader.sv", LOADER_BUSY, LOADER_BUSY.replace("|| !tof_idle ||", "|| tof_idle ||")),
    "25": ("dup_power_ctrl.sv", ROOT_ENABLE, ROOT_ENABLE.replace("idle_count != 3'd0", "idle_count == 3'd0")),
}
BAD = {
    "21": (("dup_loader.sv", LOADER_BUSY, LOADER_BUSY.replace("|| edge_wr_valid ||", "|| !edge_wr_valid ||")), 190),
    "25": (("dup_power_ctrl.sv", ROOT_ENABLE, ROOT_ENABLE.replace("(busy ||", "(!busy ||")), 12),
}

TOP = "root_gate_proof"

SBY = """[options]
mode {mode}
depth {depth}

[engines]
{engine}

[script]
read_json model.json
prep -top {top}

[files]
{model}
"""


def copies(rtl, build, mutation):
    """The loader and the power control, one of them with the mutation.

    The loader gains the original busy term as a port of its own, so that
    the harness can compare against it whichever copy is mutated.
    """
    name, original, changed = mutation
    texts = {file_name: (rtl / file_name).read_text() for file_name in ("dup_loader.sv", "dup_power_ctrl.sv")}

    loader = texts["dup_loader.sv"]
    if loader.count(LOADER_BUSY) != 1 or loader.count("  output logic        loader_busy\n);") != 1:
        sys.exit("root_gate: the loader no longer holds its busy term")
    loader = loader.replace("  output logic        loader_busy\n);",
                            "  output logic        loader_busy,\n  output logic        loader_busy_original\n);")
    loader = loader.replace(LOADER_BUSY, LOADER_BUSY + LOADER_BUSY.replace("loader_busy =", "loader_busy_original ="))
    texts["dup_loader.sv"] = loader

    if texts[name].count(original) != 1:
        sys.exit(f"root_gate: {name} no longer holds the mutated line")
    texts[name] = texts[name].replace(original, changed, 1)

    paths = []
    for file_name, text in texts.items():
        path = build / file_name
        path.write_text(text)
        paths.append(path)
    return paths


def model(rtl, build, mutation):
    build.mkdir(parents=True, exist_ok=True)
    changed = copies(rtl, build, mutation)
    used = ["dup_pkg.sv", "dup_clock_gate.sv", "dup_guide_unit.sv", "dup_loader_level.sv", "dup_tof_loader.sv",
            "dup_loader_write_port.sv", "dup_tile_pairing.sv"]
    sources = [rtl / name for name in used] + changed + [ROOT / "tests" / "formal" / "root_gate.sv"]
    design = elaborate(build, sources, TOP)
    gates_as_enables(design["modules"][TOP], Netlist(design["modules"][TOP]))
    (build / "model.json").write_text(json.dumps(design))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--build", default=None)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under proof")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--engine", default="smtbmc yices")
    options = parser.parse_args()
    build = Path(options.build or ROOT / "build" / "formal" / f"root_gate_{options.mutant}").resolve()
    rtl = Path(options.rtl).resolve()
    label = f"root_gate: mutant {options.mutant}"

    # proof
    model(rtl, build / "proof", MUTANTS[options.mutant])
    verdict, step, seconds = run_sby(build / "proof", "root_gate", SBY.format(
        mode="prove", depth=options.depth, engine=options.engine, top=TOP, model=build / "proof" / "model.json"))
    print(f"{label}: proof {verdict} with {options.engine} at depth {options.depth} in {seconds:.0f} s"
          + (f", counterexample at step {step}" if step is not None else ""))

    # bad change, which must give a counterexample
    mutation, depth = BAD[options.mutant]
    model(rtl, build / "bad", mutation)
    bad, bad_step, bad_seconds = run_sby(build / "bad", "root_gate", SBY.format(
        mode="bmc", depth=depth, engine="abc bmc3", top=TOP, model=build / "bad" / "model.json"))
    print(f"{label}: bad change {BAD[options.mutant][0][2].strip()} {bad} in {bad_seconds:.0f} s"
          + (f", counterexample at step {bad_step}" if bad_step is not None else ""))

    if verdict == "PASS" and bad == "FAIL" and bad_step is not None:
        print(f"ROOT GATE {options.mutant} PASS")
        return 0
    print(f"ROOT GATE {options.mutant} FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
