======================
Release 1.2 of ``dup``
======================

Release 1.2 gives the block of release 1.1 spare cells in its base layers and
makes one functional change on that base in metal and via layers alone: the
ToF confidence floor, register 4. The base keeps release 1.1's outline, pins,
supply straps and RTL (0501fba). The change's RTL, model and test changes
are patches in ``eco/`` that make applies to a copy; ``rtl/`` is unchanged.

Run 021, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
d9c4e4d with empty build and home folders, rebuilt the base and the change
and ended in SIGNOFF PASS with 31 checks of ``signoff/dup_eco.toml`` under
the release bars; its record check found the figures equal to those of run
020 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
ff4f647), which renewed ``runs/signoff.csv``. 19 of the 21 own checks
passed. Two failed, in both runs: the project's own clock report (the
intended useful skew exceeds its 0.3 ns skew bound) and the chip-level
harness on the change's abstract (32 ``scan_out`` output budgets missed on
the harness's side). Release 1.2 is therefore signed off by the sign-off
command but not at every target of its own. The base layers alone were
signed off by run 018 (``make signoff VARIANT=base`` from a clean checkout
of 201228f: SIGNOFF PASS with 29 checks, every own check passing).
Release 1.2.1 makes the same change on the same base without the later
capture clock (``doc/release-1.2.1.rst``).

What changed
============

- Spare cells (0ec1136, 3b5d3ea): 280 groups of 14 cells on a 20 x 14 grid
  over the core, placed after global placement and kept through repair and
  filling: NAND2, NOR2, AND2, OR2 and MUX2 at twice the smallest drive, XOR2,
  two inverters, a small and a big buffer, a scan flip-flop with reset and
  the group's tie cells, 3,920 cells in all (1.7% of the placed cells). No
  standard cell lies farther than 155 um (Manhattan) from the nearest group's
  centre (99th percentile 142 um). The spare flip-flops shift in the
  ``core_clk`` chains on a branch that only ``scan_en`` opens; the
  integration notes give the kinds, the map and the reasons.
- Local tie cells (0ec1136): the reset pins of the registers without reset,
  which release 1.1 tied through one net that repair buffered across the die
  (4,353 repair cells on that net in run 012), are tied by one tie cell for
  each eight pins, placed at their centre (2,966 tie cells).
- Confidence floor (b0a0d5b and later): register 4, bits 7:0, sets a floor F
  (default 0, reset by either reset). A sample accepted while its confidence
  is below F is taken as a padded sample (c = 0, z = 0), counts no error and
  still counts as one of the 160. A register 4 beat is a configuration beat
  and crosses to the core side as ToF entry kind 7 (DR-14); it no longer
  counts a ToF error (DR-16). ``doc/spec.rst``, ``doc/interface.rst`` and the
  integration notes describe it.
- The change in metal (``eco/``, ``eco.mk``, ``eco_layout.mk``): the change's
  own logic (``eco/floor_delta.sv``) is synthesised from the spare kinds and
  mapped by ``eco/plan_floor.py`` onto spares of the routed base; the layout
  stage ``eco/floor.tcl`` connects them, clocks the ToF loader's sample and
  word registers later through spare buffers (useful skew), buffers the
  inputs that this leaves short of hold with spares, and routes the touched
  nets. It has its own sign-off configuration, ``signoff/dup_eco.toml``, with
  the locked limits, a ``[frozen]`` table against the base's final layout
  (base layers, ports, pins and outline kept) and goals of no cell added,
  removed or moved.
- Checks: the route check fails on a net named as a cell (run 016); the idle
  power simulation starts its registers at random, as a chip powers up (run
  017); the views' netlist check passes over open outputs; ``make
  spare-map`` counts and draws the spares; the floor runs of the testbench
  run on the patched RTL, must fail on the base RTL, and run on the change's
  routed netlist.
- Sign-off configuration: the kit's extra DRC rules are left out of release
  1.2's runs, as the release bars leave them out (see Not run).
- CI (``.ci/run``) runs the floor runs on the patched RTL, the base's layout
  with its checks, and the change's layout stage with its flow checks,
  equivalence check, scan shift and the floor runs on its routed netlist:
  25 min 53 s from a clean clone of 1f1fb73 with an empty home folder.
- ``make signoff`` signs off the change (``VARIANT=eco``, the default) and
  ``make signoff VARIANT=base`` the base layers; ``runs/signoff.csv`` holds
  the figures of both configurations.

Figures
=======

Release 1.1 from run 015 at afbaeb0; the 1.2 base from run 018 at 201228f;
release 1.2 with the change from run 020 at ff4f647, which the release run
021 at d9c4e4d found again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2 base
     - 1.2 with the change
   * - die
     - 3,178.56 x 2,128.14 um
     - the same
     - the same
   * - placed cells
     - 224,186
     - 226,874
     - 226,874 (none added, removed, resized or moved)
   * - spare cells, in use
     - none
     - 3,920 in 280 groups
     - 219 in use
   * - setup slack, slow corner / hold slack, fast corner
     - +0.364 / +0.050 ns
     - +0.364 / +0.044 ns
     - +0.337 / +0.044 ns
   * - power at full load, sign-off power check
     - 205.4 mW
     - 205.5 mW
     - 205.7 mW
   * - idle power ratio
     - 2.02%
     - 2.06%
     - 2.07%
   * - IR drop, every strap fed / chip's TopMetal2 straps every 500 um
     - 0.07% / 0.90% and 0.92%
     - 0.06% / 0.976% and 0.950%
     - 0.06% / 0.977% and 0.951%
   * - global route, edges one track over the adjusted capacity
     - 9
     - 8
     - the base's (the change routes its own nets)
   * - nets rerouted by the change, layers
     - not applicable
     - not applicable
     - 507 (sign-off count), on Metal1 to Metal5 and Via1 to Via4
   * - ``core_clk`` skew, sign-off clocks check
     - not recorded
     - 0.184 ns
     - 1.244 ns (useful skew on the ToF loader's registers)
   * - tile time, RTL and final netlist
     - 4,655 core cycles
     - 4,655
     - 4,655
   * - update latency, fine / middle / coarse
     - 15 / 13 / 12
     - 15 / 13 / 12
     - 15 / 13 / 12
   * - scan chains
     - 64, longest 442
     - 64, longest 467
     - 64, longest 467
   * - coverage, lines / branches (locked bench)
     - 100% / 99.79%
     - 100% / 99.79%
     - 99.71% / 99.38%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - floor runs, patched RTL / base RTL / routed netlist
     - not applicable
     - not applicable
     - 5 of 5 / each fails / 5 of 5

Known weaknesses
================

- The project's own clock report fails on the change: ``core_clk`` skew
  1.249 ns and insertion 3.299 ns at the slow corner, over its bounds of
  0.3 and 3.2 ns, from the intended useful skew (run 020).
- The chip-level harness on the change's abstract misses 32 ``scan_out``
  output budgets by up to 4.1 ns on the harness's side (run 020). The
  harness balances its clock to the slow timing model's latest ``core_clk``
  insertion, which the useful skew raised from 2.047 ns to 3.080 ns; a chip
  that does the same meets the same misses. The timing models thus carry
  the useful skew of the ToF loader's registers.

- Global routing of the base ends with 8 gcell edges one track over the
  adjusted capacity, all with free tracks (release 1.1: 9); the router
  clears every violation (``signoff/pending``).
- The change's planner (``eco/plan_floor.py``) checks the edited netlist
  against its own reading of the patched design. That reading had two
  errors, both shared by the check: a register that resets to one held
  inverted, and the loader's running state missing from the take condition.
  The floor runs on the routed netlist found the first, the equivalence
  check the second. The floor runs of run 020 did not reach a register 4
  beat at the head of the ToF buffer while the loader is stopped; the
  equivalence check covers it there. The floor run ``floor_held``, added
  after the release, reaches it on the patched RTL and on the release's
  routed netlist (run 022) and fails on the base RTL.
- The change clocks the ToF loader's sample and word registers about 0.9 ns
  later (slow corner) through spare buffers, and 74 spare buffers delay
  shift, data and clock-gate enable inputs for hold. The hold slack of the
  change's layout at the fast corner is as small as the base's.
- The floor runs are not among the locked bench's runs, which the locked
  limits hold at their 12 names; they run through make (``make eco-bench``,
  ``make eco-bench-netlist``), and coverage and mutants are the sign-off's
  on the locked runs alone, so the floor's branches count as unreached
  there.
- Mutants 21 and 25 survive the sign-off bench as in 1.1 (the idle power
  check catches both), and control mutant 100 survives.
- The spare flip-flops have no reset and are clocked only in scan shift;
  test pattern generation must treat them as cells that shift but never
  capture. Seven of them were sized up by the base's repair.
- The timing models carry the flow's one extraction model at both corners
  and leave out the crossing exceptions, as in 1.1.

Not run
=======

- The kit's extra DRC rules and the density rules, on the base and on the
  change (``[decks]`` of ``signoff/dup.layout.toml``, and the release bars
  leave them out for a design of over 10,000 cells); release 1.1's layout
  passed the extra rules in run 013. DRC and LVS treat the SRAMs as black
  boxes.
- No scan test patterns, so no fault coverage.
- Timing of the views in a chip netlist other than the project's harness.
