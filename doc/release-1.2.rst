======================
Release 1.2 of ``dup``
======================

Release 1.2 gives the block of release 1.1 spare cells in its base layers and
makes one functional change on that base in metal and via layers alone: the
ToF confidence floor, register 4. The base keeps release 1.1's outline, pins,
supply straps and RTL (0501fba). The change's RTL, model and test changes
are patches in ``eco/`` that make applies to a copy; ``rtl/`` is unchanged.

@STATUS@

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

@FIGURES@

Known weaknesses
================

- Global routing of the base ends with 8 gcell edges one track over the
  adjusted capacity, all with free tracks (release 1.1: 9); the router
  clears every violation (``signoff/pending``).
- The change's planner (``eco/plan_floor.py``) checks the edited netlist
  against its own reading of the patched design. That reading had two
  errors, both shared by the check: a register that resets to one held
  inverted, and the loader's running state missing from the take condition.
  The floor runs on the routed netlist found the first, the equivalence
  check the second. The floor runs do not reach a register 4 beat at the
  head of the ToF buffer while the loader is stopped; the equivalence check
  covers it.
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
  change (``[decks]`` of ``signoff/dup.layout.toml``); release 1.1's layout
  passed the extra rules in run 013. DRC and LVS treat the SRAMs as black
  boxes.
- No scan test patterns, so no fault coverage.
- Timing of the views in a chip netlist other than the project's harness.
