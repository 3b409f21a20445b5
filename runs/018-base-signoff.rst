=============================================
018: sign-off of the release 1.2 base layers
=============================================

``make signoff VARIANT=base`` ran in a fresh clone of 201228f with an empty
build folder, at eight threads for the flow and four cores for the sign-off
command, from 19:54 to 22:36 (2 h 41 min). It rebuilt every stage from
synthesis to the GDS and the views of the base, ran the sign-off command
with ``signoff/dup.toml``, and then every check of the project's own. No
other sign-off session ran beside it.

The base is release 1.1 (RTL of 0501fba, outline, pins and supply straps of
43c0489) with 280 groups of spare cells placed after global placement and
the reset pins of the registers without reset tied by local tie cells.

Sign-off
========

SIGNOFF PASS with 29 checks passed; lock, frozen, rebuilt, levels and faults
were not applicable (the clone has no lock copy beside it; the base freezes
nothing and lists no view; it holds no hardened block and no fault list).
The kit's extra DRC rules were left out (``[decks]``), as a note of the drc
check says. The record check found the run's 20 figures equal to
``runs/signoff.csv`` (run 013, release 1.1). The lines are in
``018/signoff-excerpt.txt``::

    PASS  bench        16 of 16 items passed, 81 s
    PASS  slack        42 of 42 items passed, 717 s
    PASS  clocks       16 of 16 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 2412 s
    PASS  power        4 of 4 items passed, 2431 s
    PASS  rtl          7 of 7 items passed, 3087 s
    PASS  lvs          11 of 11 items passed, 3220 s
    PASS  gatesim      24 of 24 items passed, 3613 s
    PASS  mutants      2 of 2 items passed, 4089 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dup: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
==========

All 17 steps passed (``018/own-checks-excerpt.txt``): GDS, view files,
sign-off, scan shift (64 chains, longest 467 of 500), idle power (2.06%),
IR drop with the chip's TopMetal2 feed (0.976% VDD, 0.950% VSS), flow checks,
clock report, floorplan (29,978 checks), strict antenna deck (no marker in 31
rules), four-state check, update latency (15 / 13 / 12), equivalence of the
routed netlist with the RTL (the checker's lines in the tools folder,
``logs/018-equivalence.txt``), views, the views' self-test, and the
chip-level harness (721 nets routed, every port budget held) with its
self-test.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, run 015 (afbaeb0)
     - 1.2 base, run 018 (201228f)
   * - placed cells / cell area
     - 224,186 / 3,598,150 um2
     - 226,874 / 3,649,940 um2
   * - utilisation, routed
     - 71.29%
     - 72.07%
   * - setup slack, slow corner / hold slack, fast corner
     - +0.364 / +0.050 ns
     - +0.364 / +0.044 ns
   * - power at full load, sign-off power check
     - 205.4 mW
     - 205.5 mW
   * - idle power ratio
     - 2.02%
     - 2.06%
   * - IR drop, every strap fed / chip's TopMetal2 straps every 500 um
     - 0.07% / 0.90% and 0.92%
     - 0.06% / 0.976% and 0.950%
   * - global route, edges one track over the adjusted capacity
     - 9
     - 8
   * - ``core_clk`` skew, slow corner (clock report)
     - 0.146 ns
     - 0.157 ns
   * - longest scan chain
     - 442
     - 467
   * - bench, mutants (all / control), coverage (lines / branches)
     - 16 of 16, 28 of 30 / 19 of 20, 100% / 99.79%
     - 16 of 16, 28 of 30 / 19 of 20, 100% / 99.79%

Spare cells
===========

``make spare-map VARIANT=base`` on this run's final layout (the map is
``018-spares.png``)::

    spare sg13g2_and2_2: 280
    spare sg13g2_buf_2: 280
    spare sg13g2_buf_8: 280
    spare sg13g2_inv_2: 560
    spare sg13g2_mux2_2: 280
    spare sg13g2_nand2_2: 280
    spare sg13g2_nor2_2: 280
    spare sg13g2_or2_2: 280
    spare sg13g2_sdfrbpq_1: 273
    spare sg13g2_sdfrbpq_2: 7
    spare sg13g2_tiehi: 280
    spare sg13g2_tielo: 560
    spare sg13g2_xor2_1: 280
    spare cells: 3920 in 280 groups
    distance of a cell to the nearest group (Manhattan): largest 155 um, 99th percentile 142 um, over 222954 cells

The 280 spare flip-flops are in the ``core_clk`` chains; the base's hold
repair sized seven of them up to ``sg13g2_sdfrbpq_2``. The spare cells are
1.7% of the placed cells.

.. image:: 018-spares.png
   :width: 600

Local tie cells
===============

Run 012 traced 4,353 repair cells of release 1.1 to the one tie-high net of
the reset pins of the registers without reset. The base ties them by 2,966
tie cells, one for each eight pins at their centre, with no repair buffer on
those nets: 1,387 cells fewer, and the placed cells grow by 2,688 although
3,920 spare cells were added. The global route ends one edge lower (8
against 9), and setup slack is unchanged.
