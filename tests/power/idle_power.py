#!/usr/bin/env python3
"""Standard-cell power of the workload's full-load and idle windows, their ratio, and
the edges that the root clock gate passes while idle."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import saif_pins

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+\S+%\s*$")


def run(command, log, env=None):
    with open(log, "w") as out:
        return subprocess.Popen(command, shell=True, stdout=out, stderr=subprocess.STDOUT, env=env)


def wait_all(jobs, what):
    failed = [log for log, job in jobs if job.wait() != 0]
    for log in failed:
        print(f"power: {what} failed, see {log}")
    return not failed


def figures(log):
    found = {}
    with open(log) as text:
        for line in text:
            match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def read_power(report):
    groups = {}
    annotated = None
    unmatched = 0
    with open(report) as text:
        for line in text:
            if "STA-1652" in line:
                unmatched += 1
            if line.startswith("[ERROR"):
                raise SystemExit(f"power: {report}: {line.strip()}")
            match = ROW.match(line.strip())
            if match and match.group(1) in GROUPS:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
            match = re.match(r"^Annotated (\d+) pin activities", line)
            if match:
                annotated = int(match.group(1))
    missing = [group for group in GROUPS if group not in groups]
    if missing or annotated is None:
        raise SystemExit(f"power: {report} lacks {', '.join(missing) or 'the annotation count'}")
    return groups, annotated, unmatched


ROOT_GATE = "u_power_ctrl.u_root_gate.u_cell"


def root_gate_edges(saif):
    """Rising edges at the root gate's output in a pin activity file."""
    inside = False
    with open(saif) as text:
        for line in text:
            if line.startswith("(INSTANCE "):
                inside = line.split()[1] == ROOT_GATE
            elif inside:
                found = re.match(r"\(GCLK \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)", line)
                if found:
                    return int(found.group(1)) // 2
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="workload simulation of the netlist")
    parser.add_argument("--activity", required=True, help="options that record activity; {saif}, {from_ps} are filled in")
    parser.add_argument("--power", required=True, help="power analysis command, given its inputs in the environment")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # the whole workload, which must pass and gives the windows
    workload_log = os.path.join(args.out, "workload.log")
    if not wait_all([(workload_log, run(args.simulate, workload_log))], "the workload simulation"):
        return 1
    with open(workload_log) as text:
        if not any(line.startswith("BENCH PASS") for line in text):
            print(f"power: the workload did not pass on the netlist, see {workload_log}")
            return 1
    found = figures(workload_log)
    windows = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
    missing = [name for pair in windows.values() for name in pair if name not in found]
    if missing:
        print(f"power: {workload_log} gives no {', '.join(missing)}")
        return 1
    print(f"power: workload passed on the netlist in {time.time() - started:.0f} s, "
          f"tile_cycles {found.get('tile_cycles', 0):.0f}")

    # activity of each window, both runs at once
    jobs = []
    for window, (start, end) in windows.items():
        saif = os.path.join(args.out, f"{window}_nets.saif")
        activity = args.activity.format(saif=shlex.quote(saif), from_ps=round(found[start] * 1000))
        command = f"{args.simulate} {activity} +stop_ns={found[end]}"
        log = os.path.join(args.out, f"{window}_activity.log")
        jobs.append((log, run(command, log)))
    if not wait_all(jobs, "the activity run"):
        return 1
    for window in windows:
        log = os.path.join(args.out, f"{window}_activity.log")
        with open(log) as text:
            lines = text.readlines()
            if not any(line.startswith("POWER WINDOW END") for line in lines) or any("ERROR" in line for line in lines):
                print(f"power: the {window} window did not end cleanly, see {log}")
                return 1
    print(f"power: activity recorded by {time.time() - started:.0f} s")

    # activity at the cell pins, then power at the typical corner
    jobs = []
    pins = {}
    for window, (start, end) in windows.items():
        pin_saif = os.path.join(args.out, f"{window}.saif")
        convert = [sys.executable, saif_pins.__file__, "--saif", os.path.join(args.out, f"{window}_nets.saif"),
                   "--netlist", args.netlist, "--design", args.design, "--out", pin_saif,
                   "--window-ps", str(round((found[end] - found[start]) * 1000))]
        for lef in args.lef:
            convert += ["--lef", lef]
        result = subprocess.run(convert, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            return 1
        pins[window] = int(re.search(r"(\d+) pins of", result.stdout).group(1))
        env = dict(os.environ, POWER_DEF=args.layout, POWER_SPEF=args.spef, POWER_SAIF=pin_saif, POWER_SCOPE=args.design)
        log = os.path.join(args.out, f"{window}_power.rpt")
        jobs.append((log, run(args.power, log, env)))
    if not wait_all(jobs, "the power analysis"):
        return 1

    power = {}
    unmatched = 0
    for window in windows:
        groups, annotated, missed = read_power(os.path.join(args.out, f"{window}_power.rpt"))
        unmatched = max(unmatched, missed)
        if annotated != pins[window]:
            print(f"power: {window} window annotates {annotated} of the {pins[window]} pins it was given")
            return 1
        # the report's total differs from the sum of its groups by a few parts in a million
        cells = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))
        rest = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        if abs(cells - rest) > 1e-4 * groups["Total"][3]:
            print(f"power: {window} window groups do not add up to the total")
            return 1
        power[window] = (cells, groups)

    print(f"{'window':8} {'sequential':>12} {'combinational':>14} {'clock':>10} {'cells':>10} {'SRAM':>10}  (mW)")
    for window, (cells, groups) in power.items():
        print(f"{window:8} {1e3 * groups['Sequential'][3]:12.3f} {1e3 * groups['Combinational'][3]:14.3f} "
              f"{1e3 * groups['Clock'][3]:10.3f} {1e3 * cells:10.3f} {1e3 * groups['Macro'][3]:10.3f}")
    # The root clock gate stops the solver side while nothing is in flight, so
    # it passes no edge in the idle window.
    gate_edges = root_gate_edges(os.path.join(args.out, "idle.saif"))
    if gate_edges is None:
        print(f"power: no toggle count of {ROOT_GATE}/GCLK in the idle window's activity")
        return 1
    print(f"power: the root clock gate passed {gate_edges} edges in the idle window")

    ratio = 100.0 * power["idle"][0] / power["full"][0]
    verdict = "PASS" if ratio <= args.limit_pct and not unmatched and gate_edges == 0 else "FAIL"
    if unmatched:
        print(f"power: {unmatched} warnings of parasitic nodes that the layout lacks (the analysis stops printing at 1000), "
              "so the parasitics of those nets are incomplete")
    print(f"IDLE POWER {verdict} idle {1e3 * power['idle'][0]:.3f} mW, full load {1e3 * power['full'][0]:.3f} mW, "
          f"ratio {ratio:.2f}% (limit {args.limit_pct:g}%), SRAM macros excluded, {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
