===================================================================
030: sign-off of the new layout in the outline at 68%, ``--record``
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of a4bec25 with
an empty build folder, at eight threads for the flow and four cores for the
sign-off command, from 01:57 to 05:50 on 27 December (233 minutes). It
rebuilt the layout from synthesis of ``rtl/`` (the confidence floor in the
RTL, the exact quotient) through routing in the outline derived anew at 68%
(f66a210), the GDS and the views, then ran the sign-off command with
``signoff/dup.toml`` and every check of the project's own. No other sign-off
session ran beside it; CI of a4bec25 ran beside it from 02:03 to 02:33. The
routed DEF equals that of the flow's layout of f66a210 built in another
build folder at the same thread count, from which the pictures
``030-units.png``, ``030-congestion.png`` and ``030-spares.png`` were drawn
(``make unit-picture``, ``make spare-map``).

Sign-off
========

SIGNOFF OPEN with 29 checks passed and one open: the size check's cell count
of 200,730 cells, buffers and ties aside, is over the bar of 172,500, and
``signoff/pending`` lists it (``dup:size``). frozen, levels and faults were
not applicable, and record wrote 18 figures to ``runs/signoff.csv`` under the
name ``dup`` (the figures of ``dup_eco``, release 1.2.1, stay). The committed
views equal the rebuilt ones (rebuilt, 3 of 3). The kit's extra DRC rules
were not run (``decks.extra_rules`` is false for a design of over 10,000
cells), and density was not checked. The lines are in
``030/signoff-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1, run 024
     - this run
   * - setup slack, slow corner / hold slack, fast corner
     - +0.366 / +0.044 ns
     - +0.147 / +0.060 ns
   * - power at full load, sign-off power check
     - 205.6 mW
     - 223.2 mW
   * - synthesised cells
     - 197,569 (patched RTL)
     - 208,457
   * - die area
     - 6,764,421 um2
     - 7,105,370 um2
   * - cell area, sign-off figure
     - not recorded under ``dup_eco``
     - 3,898,780 um2
   * - wire length
     - 12.273 m
     - 12.550 m
   * - timed endpoints / excepted endpoints
     - not compared
     - 131,388 / 1,071
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 27 of 30 / 19 of 20 (survivors 8, 21 and 25; control 100)

Mutant 8, a stuck bit of the reciprocal's error term in the E·E product of
lane 6, survives the locked bench; the lane's unit bench catches it.

Own checks
==========

Of the 20 steps of ``make signoff``, 19 passed on the same build
(``030/own-checks-excerpt.txt``); the step ``sign-off`` failed, since the
command's verdict was OPEN rather than PASS. The steps that passed: GDS,
view files, scan shift (64 chains, longest 500 of 500, 1,256 cycles
shifted), idle power (1.82%, idle 4.629 mW, full load 254.198 mW from the
bench's workload), IR drop with the chip's feed every 500 um (0.934% VDD,
1.045% VSS), flow checks (setup +0.524 ns, hold +0.087 ns at the fast
corner), clock report (``core_clk`` skew 0.191 ns at the slow corner, 0.119
ns at the fast one; insertion 2.115 to 2.306 ns), floorplan (32,258 checks),
strict antenna deck (no marker in 31 rules, about 95 minutes), four-state
check (12 of 12), update latency (15 / 13 / 12), equivalence of the routed
netlist with ``rtl/`` (the checker's lines in the tools folder,
``logs/030-equivalence.txt``), views and their self-test, the chip-level
harness (740 nets routed, no violation, every budget held at the 233 ports
on harness registers) and its self-test, the floor runs on the RTL (6 of 6),
the probe on ``floor_held``, and the floor runs on the routed netlist (6 of
6).

Not run: the kit's extra DRC rules and the density rules; no scan test
patterns.

Layout
======

Utilisation 68.00% at the floorplan and 72.15% routed; setup +0.524 ns at
the slow corner and hold +0.087 ns at the fast corner (flow checks, flow
extraction); no antenna violation; the router's DRC clean; global routing
with 26 gcell edges one track over the adjusted capacity, all with free
tracks, its tightest area 102% of what detailed routing can fill near the
centre; 208,457 synthesised cells and 239,476 routed cells without fill and
antenna diodes.
