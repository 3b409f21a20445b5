=================================
021: release run of release 1.2
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of d9c4e4d
with an empty build folder and an empty home folder, at eight threads for the
flow and four cores for the sign-off command, from 01:13 to 04:12 (2 h 59
min). It rebuilt the base from synthesis through routing, the change on the
base's final database, the GDS, the patched sources and their synthesis and
the views, ran the sign-off command with ``signoff/dup_eco.toml`` and the
release bars, and then every check of the project's own. No other sign-off
session ran beside it; layout experiments of four threads did, in another
build folder (run 022). d9c4e4d builds the layout of ff4f647, which run 020
recorded.

Sign-off
========

SIGNOFF PASS with 31 checks; lock, levels and faults were not applicable.
The record check found the run's 20 figures equal to ``runs/signoff.csv``
(run 020), the committed views equal the rebuilt ones, and ``[frozen]`` and
the goals passed as in run 020 (no cell added, removed, resized or moved).
Under the release bars the sign-off leaves out the kit's extra DRC rules for
a design of over 10,000 cells, as its note says. The lines are in
``021/signoff-excerpt.txt``::

    PASS  bench        16 of 16 items passed, 186 s
    PASS  slack        42 of 42 items passed, 925 s
    PASS  frozen       4 of 4 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 3423 s
    PASS  rtl          7 of 7 items passed, 3574 s
    PASS  mutants      2 of 2 items passed, 4177 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dup_eco: 31 passed; not applicable: lock, levels, faults

Own checks
==========

19 of the 21 own checks passed and two failed, with the figures of run 020
(``021/own-checks-excerpt.txt``):

- passed: GDS, view files, sign-off, scan shift (64 chains, longest 467 of
  500), idle power (2.07%), IR drop with the chip's feed (0.977% VDD, 0.951%
  VSS), flow checks, floorplan, strict antenna deck (no marker in 31 rules),
  four-state check, update latency (15 / 13 / 12), equivalence, views and
  their self-test, harness self-test, and the floor runs on the patched RTL,
  on the base RTL (each fails, as it must), in the unit benches and on the
  routed netlist (5 of 5).
- clock report: ``core_clk`` skew 1.249 ns and insertion 3.299 ns at the slow
  corner, over the project's bounds of 0.3 and 3.2 ns, from the useful skew
  of the ToF loader's sample and word registers.
- harness: 32 ``scan_out`` output budgets missed by up to 4.051 ns on the
  harness's side, because the harness balances its clock to the timing
  model's latest ``core_clk`` insertion, which the useful skew raised.

Both failures are the ones that run 020 found, and both stay open in release
1.2. Run 022 records the attempts to remove their cause.
