#!/usr/bin/env python3
"""Proof that a clock edge which the root gate passes while the core is idle
changes no register below the gate and enables no SRAM."""

import argparse
import json
import re
import sys
from pathlib import Path

from gated_model import Netlist, active, elaborate, gates_above, gates_as_enables, model_srams, rtl_files, run_sby

ROOT = Path(__file__).resolve().parents[2]
TOP = "idle_edges_proof"

# The loader's running flag is set by the first edge after a reset, whatever
# the rest of the core does, so it is not checked here.
RUNNING = "u_loader.running"

# Gates whose enable comes from registers outside them. The registers below
# them are checked through the gate alone.
SEALED = (r"u_solver\.g_lane\[\d+\]\.u_gate\.u_cell|u_solver\.u_window\.u_(code|depth)_gate\.u_cell"
          r"|u_solver\.u_prolong\.u_gate\.u_cell|u_solver\.u_sample_file\.u_(held|file)_gate\.u_cell")

# The bad input leaves the guide buffer out of the busy term, so that the
# loader can take an entry at an edge that the root gate may stop.
BAD_BUSY = ("assign busy = loader_busy || solver_busy || drain_busy || guide_valid || tof_valid;",
            "assign busy = loader_busy || solver_busy || drain_busy || tof_valid;")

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


def register_names(module, registers, ports):
    """A public name for each register, preferably one below the units."""
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("u_"), -len(item[0]))):
        if not net.get("hide_name"):
            for bit in net["bits"]:
                names[bit] = name
    return {cell_name: cell_name if cell_name in ports else names.get(cell["connections"]["Q"][0], "unnamed")
            for cell_name, cell in registers.items()}


def add_checks(module, netlist, checked_edge, registers, ports):
    """A settled idle edge must leave every register below the root gate as it is."""
    exempt = netlist.logic("$not", (checked_edge,))
    checked = 0
    names = register_names(module, registers, ports)
    if list(names.values()).count(RUNNING) != 1:
        sys.exit("idle_edges: the loader's running flag is not a register of its own")
    for cell_name, cell in registers.items():
        pins = cell["connections"]
        name = names[cell_name]
        if name == RUNNING:
            continue
        following = netlist.mux(pins["Q"], pins["D"], pins["EN"])
        if cell["type"] == "$adffe":
            value = list(reversed(cell["parameters"]["ARST_VALUE"]))[:len(pins["Q"])]
            following = netlist.mux(following, value, active(netlist, cell, "ARST"))
        elif cell["type"] == "$aldffe":
            following = netlist.mux(following, pins["AD"], active(netlist, cell, "ALOAD"))
        same = netlist.logic("$eq", (following, pins["Q"]))
        holds = netlist.logic("$or", (exempt, same))
        netlist.add("$assert", {"A": holds, "EN": ["1"]}, {}, (), f"holds.{name}.{netlist.count}")
        checked += len(pins["Q"])
    return checked


def seal(module, registers, clocks, gates):
    """The units behind the gates of SEALED lose their registers.

    Such a gate must be closed at every checked edge, so the registers below
    it hold there and need no check of their own. Their outputs, now
    undriven, take any value, which only widens what the proof covers.
    """
    sealed = {pins["name"]: pins for pins in gates.values() if re.fullmatch(SEALED, pins["name"])}
    removed = 0
    for name in list(registers):
        if set(gates_above(gates, clocks[name])) & set(sealed):
            removed += len(registers[name]["connections"]["Q"])
            del module["cells"][name]
            del registers[name]
    return sealed, removed


def model(rtl, build, harness):
    """The flat model with a check of every register below the root gate."""
    build.mkdir(parents=True, exist_ok=True)
    (build / "idle_edges.sv").write_text(harness)
    design = elaborate(build, rtl_files(rtl) + [build / "idle_edges.sv"], TOP)
    module = design["modules"][TOP]
    netlist = Netlist(module)
    registers, clocks, gates, enable = gates_as_enables(module, netlist)
    srams = model_srams(module, netlist, enable)
    sealed, removed = seal(module, registers, clocks, gates)
    registers.update(srams)
    checked_edge = netlist.logic("$and", (module["netnames"]["idle_edge"]["bits"], module["netnames"]["settled"]["bits"]))
    bits = add_checks(module, netlist, checked_edge, registers, srams)
    for name, pins in sealed.items():
        closed = netlist.logic("$not", ([pins["GATE"]],))
        holds = netlist.logic("$or", (netlist.logic("$not", (checked_edge,)), closed))
        netlist.add("$assert", {"A": holds, "EN": ["1"]}, {}, (), f"closed.{name}")
    (build / "model.json").write_text(json.dumps(design))
    return (f"{bits} register bits checked in {len(registers)} registers, {removed} more below {len(sealed)} "
            f"closed gates, {len(gates)} clock gates, {len(srams)} SRAM ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "formal" / "idle_edges"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under proof")
    parser.add_argument("--engine", default="smtbmc --nopresat yices")
    parser.add_argument("--depth", type=int, default=6, help="depth of k-induction, where the engine uses it")
    parser.add_argument("--bad-depth", type=int, default=20)
    options = parser.parse_args()
    build = Path(options.build).resolve()
    rtl = Path(options.rtl).resolve()
    harness = (ROOT / "tests" / "formal" / "idle_edges.sv").read_text()
    if harness.count(BAD_BUSY[0]) != 1:
        sys.exit("idle_edges: the harness no longer holds the busy term")

    # proof
    print(f"idle_edges: {model(rtl, build / 'proof', harness)}")
    verdict, step, seconds = run_sby(build / "proof", "idle_edges", SBY.format(
        mode="prove", depth=options.depth, engine=options.engine, top=TOP, model=build / "proof" / "model.json"))
    print(f"idle_edges: proof {verdict} with {options.engine} in {seconds:.0f} s"
          + (f", counterexample at step {step}" if step is not None else ""))

    # bad input, which must give a counterexample
    print(f"idle_edges: {model(rtl, build / 'bad', harness.replace(*BAD_BUSY))}")
    bad, bad_step, bad_seconds = run_sby(build / "bad", "idle_edges", SBY.format(
        mode="bmc", depth=options.bad_depth, engine="abc bmc3", top=TOP, model=build / "bad" / "model.json"))
    print(f"idle_edges: bad input (guide buffer not busy) {bad} in {bad_seconds:.0f} s"
          + (f", counterexample at step {bad_step}" if bad_step is not None else ""))

    if verdict == "PASS" and bad == "FAIL" and bad_step is not None:
        print("IDLE EDGES PASS")
        return 0
    print("IDLE EDGES FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
