==================================
027: release run of release 1.2.1
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of 0fddcfc
with an empty build folder and an empty home folder, at eight threads for the
flow and four cores for the sign-off command, from 12:45 to 15:50 (3 h 5 min). It
rebuilt the base from synthesis through routing, the change on the base's
final database, the GDS, the patched sources and their synthesis and the
views, ran the sign-off command with ``signoff/dup_eco.toml`` and the release
bars, and then every check of the project's own. No other session of the
sign-off command or the flow ran beside it, after run 025 had lost its
sign-off command to the out-of-memory killer. 0fddcfc builds the layout of
6152ee9, which run 024 recorded.

Sign-off
========

SIGNOFF PASS with 31 checks; lock, levels and faults were not applicable
(the clone had no lock copy beside it). The record check found the run's 20
figures equal to ``runs/signoff.csv`` (run 024), the committed views equal
the rebuilt ones, and ``[frozen]`` and the goals passed as in run 024: no
cell added, removed, resized or moved, and 487 nets rerouted. Under the
release bars the sign-off leaves out the kit's extra DRC rules for a design
of over 10,000 cells and the density rules, as its notes say. The lines are
in ``027/signoff-excerpt.txt``::

    PASS  frozen       4 of 4 items passed, 1075 s
    PASS  slack        42 of 42 items passed, 1092 s
    PASS  lvs          11 of 11 items passed, 2629 s
    PASS  drc          3 of 3 items passed, 3353 s
    PASS  rtl          7 of 7 items passed, 3792 s
    PASS  mutants      2 of 2 items passed, 4476 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dup_eco: 31 passed; not applicable: lock, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 024 (``--record``)
     - this run
   * - setup slack, slow corner / hold slack, fast corner
     - +0.366 / +0.044 ns
     - +0.366 / +0.044 ns
   * - power at full load, sign-off power check
     - 205.6 mW
     - 205.6 mW
   * - ``core_clk`` skew, sign-off clocks check
     - 0.190 ns
     - 0.190 ns
   * - cells added, removed, resized, moved / nets rerouted
     - 0 / 487
     - 0 / 487
   * - coverage, lines / branches (locked bench)
     - 99.71% / 99.38%
     - 99.71% / 99.38%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Own checks
==========

All 21 of the project's own steps passed after the sign-off command, with
the figures of run 024 (``027/own-checks-excerpt.txt``): GDS, view files,
sign-off, scan shift (64 chains, longest 467 of 500), idle power (2.07%),
IR drop with the chip's feed (0.977% VDD, 0.950% VSS), flow checks (setup
+0.394 ns, hold +0.072 ns at the fast corner), clock report (``core_clk``
skew 0.215 ns and insertion 2.050 to 2.265 ns at the slow corner),
floorplan, strict antenna deck (no marker in 31 rules), four-state check,
update latency (15 / 13 / 12), equivalence of the routed netlist with the
patched RTL (the checker's lines in the tools folder,
``logs/027-equivalence.txt``), views and their self-test, the chip-level
harness (715 nets routed, every budget held) and its self-test, and the
floor runs on the patched RTL (6 of 6), on the base RTL (each fails, as it
must), in the unit benches and on the routed netlist (6 of 6).

Not run: the kit's extra DRC rules in full (run 026 ran five of their six
parts on this layout) and the density rules; no scan test patterns.
