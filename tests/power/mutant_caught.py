#!/usr/bin/env python3
"""Verdict on an idle power run of a layout copy with a mutant: the mutant is
caught only where the analysis completed and either the ratio is over the
limit or the root clock gate passed edges while idle."""

import argparse
import os
import re
import sys

RESULT = re.compile(r"^IDLE POWER (PASS|FAIL) idle ([\d.]+) mW, full load ([\d.]+) mW, ratio ([\d.]+)% \(limit ([\d.]+)%\)")
GATE = re.compile(r"^power: the root clock gate passed (\d+) edges in the idle window$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--copy", required=True, help="folder of the layout copy with the mutant")
    args = parser.parse_args()

    with open(args.log) as text:
        lines = text.read().splitlines()
    # a run on any other layout says nothing of the mutant
    copy = os.path.join(args.copy, "layout.def") + " with " + os.path.join(args.copy, "layout.spef")
    if [line for line in lines if line.startswith("checks: netlist of ")] != [f"checks: netlist of {copy}"]:
        print(f"MUTANT {args.mutant} NOT CAUGHT: the idle power run did not read {copy}, see {args.log}")
        return 1
    results = [RESULT.match(line) for line in lines if RESULT.match(line)]
    incomplete = [line for line in lines if "warnings of parasitic nodes" in line]
    for line in lines:
        if line.startswith(("power:", "IDLE POWER")):
            print(line)
    if len(results) != 1 or incomplete:
        print(f"MUTANT {args.mutant} NOT CAUGHT: the idle power run gave no complete result, see {args.log}")
        return 1
    gates = [GATE.match(line) for line in lines if GATE.match(line)]
    if len(gates) != 1:
        print(f"MUTANT {args.mutant} NOT CAUGHT: the idle power run gave no count of root gate edges, see {args.log}")
        return 1
    idle, full, ratio, limit = (float(value) for value in results[0].groups()[1:])
    edges = int(gates[0].group(1))
    if ratio <= limit and edges == 0:
        print(f"MUTANT {args.mutant} NOT CAUGHT: ratio {ratio:.2f}% within the limit of {limit:g}% "
              "and the root clock gate stopped while idle")
        return 1
    print(f"MUTANT {args.mutant} CAUGHT: idle {idle:.3f} mW, full load {full:.3f} mW, ratio {ratio:.2f}% "
          f"(limit {limit:g}%), {edges} root gate edges while idle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
