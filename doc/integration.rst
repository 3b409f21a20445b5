=================
Integration notes
=================

The block is one flat hard macro, ``dup``, with one instance in the vision
SoC between the pixel DMA and the 3D measurement pipeline. Its stream ports
run on ``fab_clk`` and its solver on ``core_clk``. The two clocks are
asynchronous, and both must run whenever the block is used or reset.

Figures are those of run 011, the clean-checkout sign-off of release 1.0 at
3be1414, whose layout and figures equal those of run 008. Figures marked
*rebuild* were read from a rebuild of the committed flow at 5f34c96, whose
views are byte-identical to those committed and compared in run 011.

Outline
=======

The outline was frozen at RTL freeze, and the floorplan check fails on any
other die or core.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,513.12 x 2,351.16 um (8,259,907 um2), origin at the lower left corner
   * - core
     - 3,492.96 x 2,328.48 um, from (10.08, 11.34) to (3,503.04, 2,339.82) um
   * - die to core
     - 10.08 um on the west and east edges, 11.34 um on the south and north edges
   * - routed cells and SRAMs
     - 4,745,752 um2, 58.35% of the core

Pins
====

The LEF abstract in ``views/dup.lef`` is the place of record for every pin.
Each signal pin is one rectangle at the die edge, 0.72 um deep and 0.2 um
wide. The positions below are pin centres along the edge, in die
coordinates, from the rebuild.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - ports, in order from south to north or west to east
     - pins
     - span along the edge (um)
   * - west
     - Metal3
     - ``guide_tdata[0]`` to ``[31]``, ``guide_tlast``, ``guide_tready``,
       ``guide_tvalid``
     - 35
     - y 1,115.10 to 1,173.90
   * - west
     - Metal3
     - ``tof_tdata[0]`` to ``[31]``, ``tof_tlast``, ``tof_tready``,
       ``tof_tvalid``
     - 35
     - y 1,175.58 to 1,233.96
   * - east
     - Metal3
     - ``depth_tdata[0]`` to ``[31]``, ``depth_tlast``, ``depth_tready``,
       ``depth_tuser``, ``depth_tvalid``
     - 36
     - y 1,115.94 to 1,233.12
   * - south
     - Metal2
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, chains 0 to 31
     - 64
     - x 734.40 to 918.24
   * - south
     - Metal2
     - ``scan_mode``, ``core_rst_n``, ``core_clk``, ``fab_clk``,
       ``fab_rst_n``, ``scan_en``
     - 6
     - x 1,678.08 to 1,834.56
   * - south
     - Metal2
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, chains 32 to 63
     - 64
     - x 2,594.40 to 2,778.24

The west and east pins lie in the gap between the two edge banks on each
side, and the south pins in the three gaps between the lower depth banks.
The north edge has no pin.

Supply
======

The supply pins are the vertical TopMetal1 straps of the block's grid. Each
runs the full height of the die, and every strap must be connected.

.. list-table:: Supply straps (rebuild)
   :header-rows: 1

   * - pin
     - straps
     - width
     - centres (um)
   * - ``VDD``
     - 97
     - 2.2 um
     - x = 34.08 + 36 k, k = 0 to 96 (last at 3,490.08)
   * - ``VSS``
     - 97
     - 2.2 um
     - x = 16.08 + 36 k, k = 0 to 96 (last at 3,472.08)

The static IR drop of run 011 is 0.78 mV (0.07%), with the supply fed at
every TopMetal1 strap of the block. The limit of 3% a rail is the block's
share, and the drop of the chip's own grid adds to it.

The chip feeds the straps from its TopMetal2 grid through TopVia2 at each
crossing with a strap of the same net. A strap draws about 2.1 mA (217.5 mW at
1.08 V over 97 straps) and has 22.4 ohm end to end at the 0.021 ohm/sq of
TopMetal1 in the technology LEF. With a load spread evenly along a strap,
feeds P apart on a strap of length L add a drop of about I R (P/L)^2 / 8 at
the midpoint between two feeds. The table gives that estimate. It was
calculated, not analysed, and leaves the SRAMs' concentrated current out.
OpenROAD's grid analysis was tried on the rebuild with sources on the straps
at a pitch of 10, 219, 439 and 2,000 tracks. It gave the same worst drop each
time, so the setting did not thin the sources, and the analysis gives no
figure here.

.. list-table:: Added drop with fewer feeds (estimate)
   :header-rows: 1

   * - feeds on each strap
     - added drop
   * - every 250 um
     - 0.07 mV
   * - every 500 um
     - 0.26 mV
   * - every 1,000 um
     - 1.05 mV
   * - at the south and north edges only
     - 5.8 mV (0.54%)
   * - at one edge only
     - 23.3 mV (2.16%)

The chip should cross every ``VDD`` and ``VSS`` strap with TopMetal2 straps
at most 500 um apart, which keeps the block near 1.0 mV. Leaving every second
strap of a net unconnected doubles the current of each fed strap and so
doubles the added drop. A feed from one edge alone uses 72% of the block's
share before any drop of the chip's grid.

Power
=====

.. list-table::
   :header-rows: 1

   * - state
     - power
     - analysis
   * - full load, sustained workload
     - 217.5 mW, of which 51.1 mW in the SRAMs and 37.3 mW in the clock
       network
     - sign-off power check, run 011
   * - full load, standard cells only
     - 241.167 mW
     - idle power script, run 011, typical corner (1.20 V, 25 C), final
       parasitics, first to fourth status packet of the sustained workload
   * - idle, standard cells only
     - 15.671 mW (6.50% of full load)
     - idle power script, run 011, 10 us with both clocks running after the
       last tile

The two full-load figures come from different analyses and windows and are
not expected to agree.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``core_clk``
     - 155 MHz
     - solver, memories
   * - ``fab_clk``
     - 100 MHz
     - the three stream ports

The timing models give the insertion delay of each clock pin as a table over
the slew at the pin (``min_clock_tree_path`` and ``max_clock_tree_path``).
The earliest sinks of ``core_clk`` are the SRAM clock pins, which are clocked
about 0.5 ns ahead of the registers. The register insertion below is that of
the clock tree report, with the sg13g2_buf_4 that the block's constraints
place on every input driving the pin, and includes the 5% late derate.

.. list-table:: Insertion delay (rebuild)
   :header-rows: 1

   * - pin
     - corner
     - model, at 0.1 ns pin slew, earliest / latest
     - registers, earliest to latest (mean)
     - SRAM clock pins
   * - ``core_clk``
     - slow
     - 1.744 / 2.373 ns
     - 2.309 to 2.511 ns (2.404 ns)
     - 1.851 to 1.951 ns
   * - ``core_clk``
     - fast
     - 0.800 / 1.082 ns
     - 1.037 to 1.127 ns (1.084 ns)
     - 0.831 to 0.878 ns
   * - ``fab_clk``
     - slow
     - 1.082 / 1.095 ns
     - 1.175 to 1.188 ns (1.183 ns)
     -
   * - ``fab_clk``
     - fast
     - 0.506 / 0.522 ns
     - 0.529 to 0.545 ns (0.538 ns)
     -

The chip's clock tree should treat each clock pin as one sink with the
block's mean register insertion, because every port budget counts from the
mean register clock arrival.

Port timing
===========

The guide and ToF streams come from the adjacent DMA with 4.0 ns of the
``fab_clk`` period used outside the block on inputs and outputs. The depth
consumer sits across the die and is given 5.0 ns, with a load of 20 fF on
each depth output and 10 fF on the other outputs. Each ``tready`` is timed
with its own stream. ``scan_en``, ``scan_mode``, the
scan ports and the reset pins are given 0.4 of their clock's period outside
the block.

Resets
======

The effect of each reset is defined in :doc:`interface` (section Resets). The
chip sequences them as follows.

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - clocks
     - Both clocks run before a reset is asserted and throughout it.
   * - assertion
     - Either pin, asynchronously, in any order.
   * - length
     - ``fab_rst_n`` at least 8 ``fab_clk`` cycles. ``core_rst_n`` at least
       8 ``fab_clk`` and 8 ``core_clk`` cycles.
   * - release
     - In any order. Each ``tready`` rises within 16 ``fab_clk`` cycles of
       the later release.
   * - after a reset
     - The configuration is back at its defaults, so the DMA must send it
       again. A depth packet that the reset cut ends without ``tlast``, and
       the consumer must drop it.

In mission mode each reset pin reaches only its synchronisers. With
``scan_mode`` high the synchronisers are bypassed, and the release must then
meet the port budget above at every register of its domain.

Configuration and frame rate
============================

Configuration travels in-band on the ToF stream ahead of the samples of the
first tile that should use it, and persists until it is changed or a reset
restores the defaults.

.. list-table::
   :header-rows: 1

   * - register
     - setting
     - default
   * - 0
     - lambda exponent
     - 0
   * - 1
     - coarse sweeps
     - 32
   * - 2
     - middle sweeps
     - 24
   * - 3
     - fine sweeps
     - 12

A 1280 x 960 frame is 690 tiles, so 30 frames/s leaves 48.3 us a tile. With
the default sweeps the block takes 4,655 ``core_clk`` cycles (30.0 us) a tile
in the sustained run of run 011, so the input streams set the frame rate.
Raising the sweep counts beyond the defaults can exceed the 7,400 cycles a
tile (47.7 us) that the specification allows.

.. list-table:: Stream rates at 30 frames/s
   :header-rows: 1

   * - stream
     - beats a tile
     - rate
     - share of ``fab_clk`` cycles
   * - guide in
     - 2,560
     - 53.0 M beats/s
     - 53%
   * - ToF in
     - 161, and any configuration beats
     - 3.3 M beats/s
     - 3.3%
   * - depth out
     - 897
     - 18.6 M beats/s
     - 19%

The DMA must therefore sustain at least 53.0 M guide beats/s, one beat in
every 1.89 ``fab_clk`` cycles, averaged over each tile. It may deliver faster,
up to one beat a cycle, and the consumer must accept depth beats at the rate
in the table.

Test
====

Scan shift runs at 25 MHz on both clock pins with ``scan_mode`` and
``scan_en`` high. Capture keeps ``scan_mode`` high with ``scan_en`` low. In
mission mode the chip must hold both low. Each chain lies within one clock
domain, and no chain inverts its data.

.. list-table:: Scan chains (rebuild, 28,001 flip-flops)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops a chain
     - pins
   * - 0 to 3
     - ``fab_clk``
     - 376, 377, 376, 377
     - south, west group
   * - 4 to 31
     - ``core_clk``
     - 441 or 442
     - south, west group
   * - 32 to 63
     - ``core_clk``
     - 441 or 442
     - south, east group

Of the 60 ``core_clk`` chains, 35 hold 442 flip-flops and 25 hold 441. The
limit is 500.

The SRAMs have no test access from the chip. Their built-in test ports are
tied inactive, no test controller is in the block, and ``scan_mode`` holds
every macro disabled. They are exercised only functionally, by tiles whose
depth output is compared with the reference model. The chains leave these
parts uncovered:

- the SRAM arrays, and the address, data and mask logic that feeds only the
  macros,
- the capture path from each macro's output into its read data register,
  since the macro is disabled in scan test,
- the reset synchronisers and the SRAM enables on the mission side of their
  ``scan_mode`` selection,
- the timing of the crossing synchronisers between the two clocks.

No test patterns have been generated for the block, so its fault coverage is
not known.

Edge and keep-outs
==================

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline,
so the chip routes to the pins from outside the edge only, and may cross the
block on TopMetal2 alone. The pin spans above need a free routing channel on
Metal2 and Metal3 along the edge.

The block draws nothing on TopMetal2 or TopVia2, and ``make gds`` and
``make views`` both fail on a shape there. The kit's rule TM2.bR (5 um
between TopMetal2 lines where one is wider than 5 um and they run side by
side for more than 50 um) is therefore the chip's own over the block and at
its edge. It applies between the chip's straps that cross the block, and
between those straps and any ring or strap that the chip runs beside the
block's edge.

Hand-off views
==============

``make views`` writes the views from the final layout and reads each one
back. ``make views-selftest`` shows that each read-back check fails on a
spoiled copy. The LEF and both timing models are committed in ``views/`` by
``make views-commit``, and the sign-off compares them with those written from
the layout that it signs off. The GDS, netlist, SPEF and SDC are built, not
committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - leaves out
     - the chip must add
   * - ``dup.gds``
     - the final layout with the twelve SRAM layouts merged
     - metal fill, and all of TopMetal2 and TopVia2
     - fill over the block to the kit's density rules, and the TopMetal2
       grid and its TopVia2 onto the supply straps
   * - ``views/dup.lef``
     - outline, pins with their antenna areas, supply straps, an obstruction
       on every layer from Metal1 to TopMetal1
     - everything inside the outline
     - antenna diodes where the chip's wires to a pin exceed the ratio that
       the pin's antenna areas give. The merged GDS is checked with the
       kit's antenna deck.
   * - ``views/dup_slow_1p08V_125C.lib``, ``views/dup_fast_1p32V_m40C.lib``
     - mission mode arcs of every port (setup and hold to its clock, clock
       to output, clock tree insertion, minimum period and pulse width), with
       the block's 5% on-chip variation inside
     - the shift mode, the input drivers, power, and the crossing bounds
       (the ``set_max_delay`` and hold false paths between the clocks), which
       a timing model cannot carry
     - ``core_clk`` and ``fab_clk`` as asynchronous clock groups,
       ``scan_mode`` and ``scan_en`` held at 0, its own drivers and loads,
       and the shift mode timed flat from the netlist, SPEF and shift
       constraints
   * - ``dup.v``
     - the scan-inserted, stitched netlist of the final layout
     - the fill cells, which hold no devices, and the supply connections
     - ``VDD`` and ``VSS`` of every cell for LVS and power-aware simulation,
       and ``scan_mode`` and ``scan_en`` tied low in mission mode
   * - ``dup_slow_1p08V_125C.spef``, ``dup_fast_1p32V_m40C.spef``
     - the flow's extraction of the final layout
     - corner variation of the wires, because both files hold the same
       single extraction model
     - one extraction model for every corner, from the GDS or by scaling the
       wire parasitics at each corner
   * - ``dup_func.sdc``, ``dup_shift.sdc``
     - each mode's block constraints with sourced files and port reference
       points resolved
     - the chip's own clocks, drivers and loads, for which it holds the
       block's assumptions
     - the crossing exceptions, re-rooted under the instance, when the
       block is timed flat, and clocks defined at the chip's sources in place
       of the block's ports

The timing models were made one corner a session, with no driving cell on
the inputs. Their ``area`` attribute is the writing tool's sum and not the
outline, for which the LEF is the record.
