#!/usr/bin/env python3
"""Proof that mutant 99 of the sign-off draw (the condition group == 3 inverted
in the logic of write_tile in the drain) changes no output of the drain, given
that the first flag marks the first of every 128 groups after reset."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

ORIGINAL = """        if (row == 5'(TILE_ROWS - 1)) begin
          write_tile <= !write_tile;
        end
      end else begin
        row_in_tile <= row;
      end
"""

# the mutant as the sign-off draw gives it, and a copy with the same condition
# inverted for write_slot, which must fail
CHANGES = {
    "write_tile": """      end else begin
        row_in_tile <= row;
      end
      if (group != 2'd3 && row == 5'(TILE_ROWS - 1)) begin
        write_tile <= !write_tile;
      end
""",
    "write_slot": """        if (row == 5'(TILE_ROWS - 1)) begin
          write_tile <= !write_tile;
        end
      end else begin
        row_in_tile <= row;
      end
      if (group != 2'd3) begin
        write_slot <= !write_slot;
      end else begin
        write_slot <= write_slot;
      end
""",
}

SBY = """[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang dup_pkg.sv dup_clock_gate.sv dup_drain.sv dup_drain_mutant.sv sg13g2_slgcp_1.sv drain_write_tile.sv --top drain_write_tile_proof
prep -top drain_write_tile_proof

[files]
{root}/rtl/dup_pkg.sv
{root}/rtl/dup_clock_gate.sv
{root}/rtl/dup_drain.sv
{build}/dup_drain_mutant.sv
{root}/tests/unit/loader/sg13g2_slgcp_1.sv
{root}/tests/formal/drain_write_tile.sv
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "formal" / "drain_write_tile"))
    parser.add_argument("--change", choices=sorted(CHANGES), default="write_tile")
    options = parser.parse_args()
    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    text = (ROOT / "rtl" / "dup_drain.sv").read_text()
    if text.count(ORIGINAL) != 1:
        sys.exit("drain_write_tile: the drain no longer holds the mutated lines")
    mutant = text.replace(ORIGINAL, CHANGES[options.change]).replace("module dup_drain", "module dup_drain_mutant", 1)
    (build / "dup_drain_mutant.sv").write_text(mutant)
    (build / "drain_write_tile.sby").write_text(SBY.format(root=ROOT, build=build))

    result = subprocess.run(["sby", "-f", "drain_write_tile.sby"], cwd=build,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / "sby.log").write_text(result.stdout)
    last = [line for line in result.stdout.splitlines() if "DONE" in line]
    print(last[-1] if last else "drain_write_tile: no verdict, see %s" % (build / "sby.log"))
    return 0 if result.returncode == 0 and last and "DONE (PASS" in last[-1] else 1


if __name__ == "__main__":
    sys.exit(main())
