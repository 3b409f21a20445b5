========================
012: a smaller outline
========================

.. image:: 012-smaller-outline.png
   :width: 600

Release 1.0 holds 4.75 mm2 of cells and SRAMs in a die of 8.26 mm2, from the
56% utilisation of the RTL freeze. This run looked for a smaller die at the
same timing targets, with the input side by its pins, no global route edge
over the adjusted capacity and full-load power of at most 207 mW. Each attempt
was judged at the global route, with the congestion map, the picture of cells
by unit, the worst paths and the count of repair cells, in a build folder of
its own. Attempts A to R start from the netlist of release 1.0 at four
threads. Attempts U to Z start from the netlist of 0501fba, whose RTL gained
the clock gates of the power section, at eight threads as the committed flow
runs. The candidates were routed and judged by the sign-off command's slack,
electrical and power checks. The layout that the committed flow builds at
43c0489 is attempt X, and the picture above shows it.

Input and output sides
======================

Release 1.0 placed the stream interfaces, the input buffers and the loader in
the north-east and along the east edge, while the stream inputs enter on the
west edge. Free placement puts the loader and the stream interfaces along one
of the two sides that hold edge banks, and the side changes from run to run:
west in attempts A to N and U, east in the committed layout (picture above:
loader in purple, input buffers in pink, interfaces in brown). The drain and
the depth output buffer follow the depth banks and the loader, and lie by the
east pins in the committed layout.

Fences that hold each side by its pins were tried with ``flow/sides.tcl``
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` or ``PRE_GLOBAL_PLACE_TCL``, with
``SIDE_FENCES``, ``SIDE_HEIGHT`` and ``SIDE_DENSITY``), with the centre
padded as below, at 65% (C to J) and at 68% (X to Z):

.. list-table::
   :header-rows: 1

   * - placement
     - wirelength after global placement, um
     - global route wirelength, um
     - edges over at the end
     - setup slack at global route, ns
   * - free (attempt C)
     - 11,659,545
     - 16,486,551
     - 4
     - +0.53
   * - input and output units in full-height strips on their edges (E)
     - 12,538,497
     - 18,591,085
     - 2,818
     - -0.07
   * - input units alone in a full-height strip (G)
     - 11,887,826
     - 17,471,717
     - 3,000
     - -0.01
   * - stream interfaces and buffers in 600 um boxes at their pins (J)
     - 12,010,583
     - 17,149,340
     - 906
     - +0.23

   * - the same two boxes, netlist of 0501fba, committed settings (Z)
     - 11,907,892
     - 17,123,021
     - 518
     - +0.05
   * - the stream interfaces and input buffers alone in a box by the west
       pins (Y)
     - 12,419,971
     - 17,791,564
     - 581
     - +0.02
   * - free, netlist of 0501fba, committed settings (X)
     - 11,349,732
     - 16,203,554
     - 9
     - +0.42

Every fence lengthened the wires and crowded the route. The loader writes all
four edge banks and reads the input buffers, and it settles along the edge
banks of one side. A fence on the interfaces alone moves the long wires from
the pins to the buffer's read side, and adds the detour of the cells that the
fence displaces. Free placement stays, for the block's own routing and
timing.

The cost of free placement lies at the chip's boundary. With the loader on
the east side the stream inputs cross the die, as in release 1.0, but the
layout's slew limit of 0.9 ns (see below) puts a repeater within a few hundred
micrometres of each input pin. The antenna data of the abstract show it:

.. list-table::
   :header-rows: 1

   * - metal area on a pin's net as the abstract gives it, um2
     - release 1.0
     - committed layout
   * - stream inputs, largest / median of 70
     - 684 / 485
     - 249 / 178
   * - depth outputs, largest / median of 36
     - 269 / 4.2
     - 35 / 2.5

The chip-level harness (``make harness``) routes every pin of the new abstract
with no antenna violation, and each input port keeps more than 3 ns of its
4.0 ns budget at the slow corner.

Density at the centre
=====================

The overflow of release 1.0 lies where the sample file, the window and the
depth store meet, and the same spot overflows at the smaller outline. The
cells there fill about half of the area, so the demand is wires that cross
it. ``flow/hotspot.tcl`` pads the cells of named units by some sites on each
side during global and detailed placement (``HOTSPOT_PADDING``), so that the
placer lowers the density there and raises it elsewhere:

.. list-table::
   :header-rows: 1

   * - attempt, 65%
     - padding, sites a side
     - edges over at the end
     - tightest area, share of what detailed routing can fill
     - setup slack at global route, ns
   * - A
     - none
     - 12
     - 104%
     - +0.25
   * - B
     - window, sample file, depth store 1
     - 10
     - 96%
     - +0.44
   * - C
     - the same, 2
     - 4
     - 91%
     - +0.53
   * - D
     - the same and the edge store and prolongation, 2
     - 7
     - 90%
     - +0.36
   * - H
     - window 4, sample file and depth store 2
     - 5
     - 91%
     - +0.29
   * - I
     - window, sample file, depth store 3
     - 1
     - 93%
     - +0.29
   * - K
     - the same, 4
     - 3
     - 96%
     - +0.23
   * - N
     - the same, and the cells that several lanes share, 3
     - 5
     - 95%
     - +0.22
   * - F
     - as C, with the placer's routing target at 0.9 of capacity
     - 5
     - 89%
     - +0.40

Padding took the tightest area from 104% to about 90%, and the overflow from
12 edges to 1 to 5, always within 150 um of the same spot and always one
track on each edge, with free tracks. Routing attempt I again with timing
left out of the router's choices gave 4 edges. The padding of attempt I is
committed. No attempt reached zero, and the overflow stays listed.

Outline
=======

With the padding of attempt I, the outline was made smaller in steps of about
3% utilisation, each with a width of 1.5 times the height. At 73% the gap
between the two edge banks of a side left 0.36 um a pin for the 70 stream
pins, so ``flow/macros.tcl`` now gives that gap at least ``EDGE_PIN_GAP``
(120 um), and the gaps above and below give way down to two keep-outs.

.. list-table::
   :header-rows: 1

   * - utilisation at the floorplan
     - die, um2
     - edges over at the end
     - tightest area
     - sign-off setup / hold slack, ns
     - sign-off electrical check
     - sign-off power, mW
   * - 65% (I)
     - 7,130,269
     - 1
     - 93%
     - +0.065 / +0.062
     - pass
     - 215.83
   * - 68% (L)
     - 6,812,029
     - 5
     - 93%
     - +0.475 / +0.063
     - pass
     - 215.07
   * - 70% (M)
     - 6,620,577
     - 7
     - 97%
     - +0.281 / +0.071
     - pass
     - 216.37
   * - 73% (R)
     - 6,360,878
     - 28
     - 103%
     - +0.185 / +0.008
     - fails: a clock leaf drives 16 pins against a limit of 8
     - not run
   * - 70%, RTL of 0501fba, eight threads
     - 6,572,637
     - 24
     - 101%
     - not run
     - not run
     - 204.56
   * - 68%, RTL of 0501fba, eight threads (U)
     - 6,764,421
     - 7
     - 99%
     - -0.036 / +0.058
     - pass
     - 205.50
   * - 68%, as U with the slew limit and the routed repair (X, committed)
     - 6,764,421
     - 9
     - 100%
     - +0.364 / +0.050
     - pass
     - 205.42

The route's own measure of its tightest area passes what detailed routing can
fill at 73%, and at 70% once the RTL of the power section is in. The committed
outline is 68%, the smallest at which it stays within that: a core of
3,158.40 x 2,105.46 um (557 rows) and a die of 3,178.56 x 2,128.14 um,
6,764,421 um2, 18% less than release 1.0. The router clears every edge at
each outline.

Slew limit and routed repair
============================

Attempt U missed setup at sign-off by 0.036 ns on one path, from the edge
store's read data to a depth bank's write data, while the flow's own timing of
the routed design gave it +0.59 ns. The wire capacitance of the path's nets
agrees between the two extractions to 2%, but sign-off times the slow corner
with 1.12 times the capacitance of the kit's nominal rules. Two of the path's
repeaters are ``sg13g2_buf_1`` driving 180 fF, with slews of 1.1 to 1.3 ns,
and on such stages the 12% costs 0.6 ns. At the slow corner 3,139 pins had a
slew over 1.0 ns and 9,249 over 0.75 ns.

The layout's constraints (``constraints/flow.sdc``) now keep every slew under
0.9 ns, so that repair drives long wires harder. A routed repair on extracted
wires follows detailed routing, with a setup margin of 0.1 ns and no hold
margin. A hold margin of 0.1 ns there added 2,367 hold buffers for ends that
met hold by 0.08 ns, and was dropped. Attempt X, which is the committed flow,
meets setup by 0.364 ns at sign-off. The slew limit added about 3,000 repair
cells, whose 1.9 mW the sharper edges won back in the flip-flops and logic
(205.42 against 205.50 mW in all).

Repair cells
============

Layout added about 28,000 repair cells to release 1.0, and adds about the
same at the smaller outline. The cells were traced to the net whose tree they
build, through other repair cells, on attempt I:

.. list-table::
   :header-rows: 1

   * - root of the tree
     - repair cells
   * - ``scan_en``
     - 5,225
   * - the tie-high net of the reset pins of registers that have no reset
     - 4,353
   * - 536 other nets with 20 or more repair cells each, mostly the sample
       file's depth registers, the sequencer's prolongation controls and the
       gather network's multiplexers, which feed all 16 lanes
     - 7,859
   * - 6,079 other nets
     - 10,176

A third of the cells buffer two nets that are constant in mission mode, so
they cost area and no switching power. The rest buffer broadcast nets to the
fan-out of 8 that the library allows. The placer's timing-driven repair
places most of them, before there is a clock tree. A smaller die shortened
the routed wire by 8% and changed the power of the repair cells by less than
0.3 mW. Power recovery after the clock tree (``repair_timing
-recover_power``) resized 875 cells and gave no measurable gain, so it is not
in the flow. The repair settings stay.

SRAM clock lead
===============

The worst setup paths of release 1.0 were SRAM reads into their registers.
Those of the committed layout run from the sample file's depth registers to
the lanes' operands (+0.364 ns at sign-off, run 013). The clock lead of 0.5 ns
was kept, and the branches reach it at the smaller outline with fewer
size-16 stages (43 of the committed layout's 71 branch cells, against 78 of
size 16 in release 1.0). The extra stages that delay a branch at the
SRAM's end now use ``sg13g2_buf_2`` in place of ``sg13g2_buf_16``
(``SRAM_CLOCK_DELAY_CELL``), since each drives only the next one, which saved
0.6 mW. Stages of ``sg13g2_buf_8`` along the whole branch saved 2 mW but left
depth bank 7 0.21 ns ahead, outside the tolerance of 0.1 ns, since no tap on
its tree was early enough. A clock tree without the size-16 cells saved 0.4
mW and was not taken.

Power
=====

The sign-off power check reads the sustained workload at the typical corner.
Split by kind of cell, from its report of each instance:

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.0
     - 65% (attempt Q)
     - 70%, RTL of 0501fba
     - committed layout (X)
   * - flip-flops
     - 90.17
     - 90.48
     - 83.23
     - 82.05
   * - SRAMs
     - 51.07
     - 51.07
     - 51.07
     - 51.07
   * - clock tree and gates
     - 37.34
     - 35.21
     - 32.11
     - 32.59
   * - other logic
     - 29.96
     - 30.21
     - 29.76
     - 29.31
   * - repair cells
     - 9.00
     - 8.29
     - 8.40
     - 10.41
   * - total
     - 217.54
     - 215.25
     - 204.56
     - 205.42

The layout alone gave about 2 mW. The flip-flops of the three crossing
buffers and the write and read address registers of the depth banks were
clocked in every cycle, behind hold multiplexers, though a buffer word is
written in 0.3 to 5% of cycles. They now have clock gates of their own
(0501fba), which took 7 mW from the flip-flops and 3 mW from the tree below
the gates.

Not done
========

Zero overflow against the adjusted capacity was not reached by padding, a
lower routing target, fences or outline, and it stays in ``signoff/pending``.
The outlines between 68% and 73% were tried once each, and their overflow and
slack vary from run to run by about as much as between neighbouring outlines.
The fences were judged at the global route only.
