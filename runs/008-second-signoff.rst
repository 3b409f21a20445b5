=====================
008: second sign-off
=====================

.. image:: 008-second-signoff.png
   :width: 480

The layout was rebuilt from synthesis at b26a654, after four changes that run
007 called for:

- The drain reads its row buffer through a multiplexer over its 14 pairs
  (8cfca12), so the RTL holds no unknown word on the two index codes past the
  end. This is the last RTL change before the freeze.
- The SRAM clock branch nets are named apart from their buffers (59d8503), so
  the final netlist loads.
- The reset pins count from the mean clock arrival, and their bound into the
  reset control holds the pin's own budget: the pin budget plus one mission
  ``core_clk`` period in func, the shift period in shift (b26a654).
- After the repair that follows the clock tree, hold is repaired once more
  with ``scan_mode`` high, where the reset pins bypass their synchronisers
  (b26a654). It found nothing to repair at the flow's estimate.

A clone of b26a654 with an empty home folder and an empty build folder
rebuilt every stage, from the synthesised netlist to the final DEF and
netlist, with the same checksums as the working build, at eight threads in
about eight minutes.

Layout
======

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (16d1324)
     - run 008 (b26a654)
   * - synthesised cells
     - 202,761
     - 201,196
   * - core, um
     - 3,498.24 x 2,332.26
     - 3,492.96 x 2,328.48
   * - utilisation, floorplan / routed
     - 55.9% / 58.35%
     - 56.00% / 58.35%
   * - global route, gcell edges over the adjusted capacity
     - 28
     - 12, each by one track, all with free tracks
   * - router violations after the last pass
     - 0
     - 0
   * - ``core_clk`` skew at slow, insertion
     - 0.195 ns
     - 0.202 ns, 2.309 to 2.511 ns
   * - SRAM clock pins ahead of the register mean, slow
     - 0.451 to 0.575 ns
     - 0.453 to 0.553 ns

Global routing still ends with a few edges over the adjusted capacity, and
detailed routing was started on it. The router cleared every violation, so
this was not pursued further.

Sign-off
========

A run without DRC, bench, coverage and mutants (``--only``, 25 checks) on the
new layout took 26 minutes. Every check that failed in run 007 passed, apart
from the rows of ``signoff/pending`` that were then empty and the two ToF
input bits that no beat reads, which are now listed as unread inputs. Its
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, slow / typical / fast
     - +0.147 / +1.948 / +2.603 ns
     - +2.193 / +3.829 / +4.764 ns
   * - hold slack, slow / typical / fast
     - +0.249 / +0.150 / +0.053 ns
     - +0.249 / +0.150 / +0.053 ns

Power on the sustained workload is 217.5 mW, of it 51.1 mW in the SRAMs and
37.3 mW in the clock network, and the IR drop is 0.78 mV (0.07%) with the
supply fed at every strap of the block's own grid.

The first whole run with ``--record`` was ended by the kernel for lack of
memory after 16 minutes, at 16:01, while the strict antenna deck ran beside
it (10 GB) and a process of the sign-off command held 16.5 GB. A second whole
run, alone at eight cores, was ended the same way at 16:43, when DRC and LVS
started beside the IR drop analysis. The third, alone at four cores
(``-j 4``), peaked at 45.1 GB of the machine's 47 GB and took 2 hours 9
minutes, most of it in one DRC deck of 2 hours 6 minutes.

Whole run
=========

The whole sign-off of 9300674 on the layout of b26a654, at four cores and
with ``--record``, ended in SIGNOFF PASS::

    SIGNOFF PASS dup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, bench (16 runs, 4,655 tile cycles),
coverage, structure, placement, antenna, crossings, grid, equiv, electrical,
parasitics, slack, corners, lvs, macros, power, rtl, constrained, clocks,
exceptions, sdc, ir, gatesim, routing, mutants, drc and goals. The record
check wrote its 18 figures to ``runs/signoff.csv``, which later runs are
compared against. The check lines are kept in ``008/signoff-excerpt.txt``.
Five mutants survive, as in earlier runs (22, 25, 27 and 30 of all, 99 of
the control logic), within the specification's bars.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - pass: 64 chains, 28,001 scan flip-flops, longest 442 of 500
   * - idle power ratio
     - pass: 15.671 mW idle, 241.167 mW full load, 6.50% of 15%, with the
       final parasitics
   * - equivalence of the routed netlist with the RTL
     - equivalent, in 1 minute 46 s
   * - four-state check, 12 runs
     - pass
   * - clock trees, both corners
     - pass
   * - routed design (constraints, endpoints, macros, supply, router DRC,
       antenna, nothing on TopMetal2)
     - pass
   * - strict antenna deck on the GDS
     - pass: no marker in 31 rules, in 50 minutes
   * - hand-off views, read back
     - written and read back: abstract and GDS 3,513.12 x 2,351.16 um, 240
       pins, both timing models with 134 setup, 134 hold and 202
       clock-to-output arcs
