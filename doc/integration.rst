=================
Integration notes
=================

The block is one flat hard macro, ``dup``, with one instance in the vision
SoC between the pixel DMA and the 3D measurement pipeline. Its stream ports
run on ``fab_clk`` and its solver on ``core_clk``. The two clocks are
asynchronous, and both must run whenever the block is used or reset.

These notes describe the block that the flow builds from ``rtl/``, the
layout of a4bec25 that run 030 signed off, with its views in ``views/``. Its
RTL holds the confidence floor (register 4) and rounds each quotient N / D
exactly. Its base layers carry spare cells and local tie cells (section
Spare cells and late changes). Each table names the run, commit or command
behind its figures.

Outline
=======

The outline is set in the flow's settings so that the synthesised cells,
each flip-flop at the area of its scan twin, and the SRAMs fill 68% of the
core at the floorplan, at an aspect of 1.5. Run 012 found 68% the smallest
utilisation at which the tightest area of the global route stays within what
detailed routing can fill. The floorplan check fails on a die or core other
than the settings', on another aspect, and on a utilisation over 69%.

.. list-table:: Outline (flow settings, make check-floorplan and make flow-checks, layout of a4bec25)
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,257.76 x 2,181.06 um (7,105,370 um2), origin at the lower left corner
   * - core
     - 3,237.60 x 2,158.38 um (571 rows), from (10.08, 11.34) to (3,247.68,
       2,169.72) um
   * - die to core
     - 10.08 um on the west and east edges, 11.34 um on the south and north edges
   * - cells and SRAMs at the floorplan
     - 4,751,528 um2, 68.00% of the core
   * - routed cells and SRAMs
     - 72.15% of the core

Pins
====

The LEF abstract in ``views/dup.lef`` is the place of record for every pin.
Each signal pin is one rectangle at the die edge, 0.72 um deep and 0.2 um
wide. The positions below are pin centres along the edge, in die
coordinates.

.. list-table:: Signal pins (abstract of a4bec25)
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
     - y 1,050.84 to 1,089.06
   * - west
     - Metal3
     - ``tof_tdata[0]`` to ``[31]``, ``tof_tlast``, ``tof_tready``,
       ``tof_tvalid``
     - 35
     - y 1,090.32 to 1,128.54
   * - east
     - Metal3
     - ``depth_tdata[0]`` to ``[31]``, ``depth_tlast``, ``depth_tready``,
       ``depth_tuser``, ``depth_tvalid``
     - 36
     - y 1,051.26 to 1,128.12
   * - south
     - Metal2
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, chains 0 to 31
     - 64
     - x 733.92 to 834.24
   * - south
     - Metal2
     - ``scan_mode``, ``core_rst_n``, ``core_clk``, ``fab_clk``,
       ``fab_rst_n``, ``scan_en``
     - 6
     - x 1,586.40 to 1,671.36
   * - south
     - Metal2
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, chains 32 to 63
     - 64
     - x 2,423.52 to 2,523.84

The west and east pins lie in the gap between the two edge banks on each
side, and the south pins in the three gaps between the lower depth banks.
The north edge has no pin.

On the pin's own layer the abstract cuts its obstruction back around each
signal pin by the layer's spacing to a wide shape (0.21 um on Metal2 and
Metal3), and the cut runs out to the die edge. A chip router therefore
reaches each pin through a channel 0.62 um wide and 0.93 um deep, straight
in from outside the edge.

Supply
======

The supply pins are the vertical TopMetal1 straps of the block's grid. Each
runs the full height of the die, and every strap must be fed.

.. list-table:: Supply straps (abstract of a4bec25)
   :header-rows: 1

   * - pin
     - straps
     - width
     - centres (um)
   * - ``VDD``
     - 90
     - 2.2 um
     - x = 34.08 + 36 k, k = 0 to 89 (last at 3,238.08)
   * - ``VSS``
     - 90
     - 2.2 um
     - x = 16.08 + 36 k, k = 0 to 89 (last at 3,220.08)

The TopMetal1 obstruction stops 1.64 um, the layer's spacing, short of each
strap on either side, so the chip can land TopVia2 anywhere along a strap.

The static IR drop below was analysed on the layout of a4bec25 with the
activity of the full-load window of the sustained workload, at the slow
corner (1.08 V). The first row feeds the grid at every
TopMetal1 strap, as sign-off does. The other rows add the chip's TopMetal2
straps across the block, 30 um wide in ``VDD`` and ``VSS`` pairs 5 um apart
(rule TM2.bR), joined by a TopVia2 array at each crossing with a strap of
their net, and feed them only at their two ends on the west and east edges.
The limit of 3% a rail is the block's share, and the drop of the chip's own
grid adds to it.

.. list-table:: Static IR drop (make ir-chip-feed on the layout of a4bec25: run 030, and IR_STRAP_PITCH set to 250, 1000 and edges with run 030's activity)
   :header-rows: 1

   * - feed
     - ``VDD``
     - ``VSS``
   * - at every TopMetal1 strap
     - 2.26 mV (0.21%)
     - 3.51 mV (0.33%)
   * - TopMetal2 straps every 250 um
     - 6.60 mV (0.61%)
     - 7.82 mV (0.72%)
   * - TopMetal2 straps every 500 um
     - 10.08 mV (0.93%)
     - 11.28 mV (1.04%)
   * - TopMetal2 straps every 1,000 um
     - 15.47 mV (1.43%)
     - 16.42 mV (1.52%)
   * - TopMetal2 straps at the south and north edges only
     - 24.50 mV (2.27%)
     - 25.70 mV (2.38%)

The worst drop lies near the centre of the block in each case, farthest from
the feeds. The chip should cross the block with ``VDD`` and ``VSS`` TopMetal2
straps at most 500 um apart, which keeps the block near 1% a rail and leaves
21.1 mV of the 32.4 mV limit to the chip's grid. A feed from the south and
north edges alone uses 79% of the limit before any drop of the chip's grid.
The analysis joins every TopMetal1 strap at each crossing, and the figures do
not hold for a chip grid that leaves straps unconnected.

Power
=====

.. list-table::
   :header-rows: 1

   * - state
     - power
     - analysis
   * - full load, sustained workload
     - 223.2 mW, of which 51.1 mW in the SRAMs and 36.4 mW in the 5,637
       cells of the clock network
     - sign-off power check, run 030
   * - full load and idle, standard cells only
     - 254.2 mW at full load, 4.63 mW idle (1.82% of full load)
     - idle power script, run 030, typical corner (1.20 V, 25 C), final
       parasitics, full load from the first to the fourth status packet of
       the sustained workload, idle for 10 us with both clocks running after
       the last tile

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
the slew at the pin (``min_clock_tree_path`` and ``max_clock_tree_path``),
read below at 0.1 ns. The earliest sinks of ``core_clk`` are the SRAM clock
pins, which are clocked about 0.5 ns ahead of the register mean at the slow
corner. The register insertion below is that of the clock tree report, with
the sg13g2_buf_4 that the block's constraints place on every input driving
the pin, and includes the 5% late derate.

.. list-table:: Insertion delay (models of a4bec25, make clock-report on its layout, run 030)
   :header-rows: 1

   * - pin
     - corner
     - model, at 0.1 ns pin slew, earliest / latest
     - registers, earliest to latest (mean)
     - SRAM clock pins
   * - ``core_clk``
     - slow
     - 1.551 / 2.145 ns
     - 2.115 to 2.306 ns (2.216 ns)
     - 1.682 to 1.768 ns
   * - ``core_clk``
     - fast
     - 0.710 / 0.983 ns
     - 0.924 to 1.043 ns (0.995 ns)
     - 0.756 to 0.803 ns
   * - ``fab_clk``
     - slow
     - 1.162 / 1.197 ns
     - 1.236 to 1.272 ns (1.253 ns)
     -
   * - ``fab_clk``
     - fast
     - 0.559 / 0.578 ns
     - 0.575 to 0.595 ns (0.587 ns)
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
   * - 4
     - confidence floor
     - 0

Register 4 lets the DMA drop weak ToF returns without rewriting samples. A
sample whose confidence is below the floor is solved as a missing sample. The
floor acts from the next sample accepted, also inside a packet, whereas
registers 0 to 3 take effect for a whole tile at the end of its ToF packet.
A stream that never writes register 4 behaves as in release 1.1, and release
1.1 counted a register 4 beat as a ToF error (:doc:`interface`, section ToF
stream).

A 1280 x 960 frame is 690 tiles, so 30 frames/s leaves 48.3 us a tile. With
the default sweeps the block takes 4,655 ``core_clk`` cycles (30.0 us) a tile
in the sustained run, on the RTL and on the final netlist (run 030), so the
input streams set the frame rate.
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
     - 18.6 M beats/s on average
     - 19%

The DMA must therefore sustain at least 53.0 M guide beats/s, one beat in
every 1.89 ``fab_clk`` cycles, averaged over each tile, and at that rate the
guide sets the tile time. It may deliver faster, up to one beat a cycle, and
while ``depth_tvalid`` is high the consumer must be ready in at least one of
every three ``fab_clk`` cycles. The next tile's fine level waits until the
drain has read this tile's depth, so a slower or burstier consumer lengthens
every tile.

Test
====

Scan shift runs at 25 MHz on both clock pins with ``scan_mode`` and
``scan_en`` high. Capture keeps ``scan_mode`` high with ``scan_en`` low. In
mission mode the chip must hold both low. Each chain lies within one clock
domain, and no chain inverts its data.

.. list-table:: Scan chains (netlist of the layout of a4bec25, run 030, 30,547 flip-flops)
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
     - 479 to 500
     - south, west group
   * - 32 to 63
     - ``core_clk``
     - 479 to 493
     - south, east group

Synthesis stitches the 30,267 flip-flops of the RTL into chains of 479 or 480
on ``core_clk``, and layout stitches each of the 280 spare flip-flops into
the chain of its nearest chain flip-flop, while that chain stays within the
limit of 500. The longest chain holds 500.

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

The abstract obstructs Metal1, Metal4 and Metal5 over the whole outline. On
Metal2 and Metal3 it leaves only the channel of each signal pin open (section
Pins), and on TopMetal1 only the supply straps with their spacing (section
Supply). TopMetal2 and TopVia2 are not obstructed. A chip router thus reaches
the signal pins from outside the edge alone, lands TopVia2 on the supply
straps from above, and may cross the block on TopMetal2 alone. The pin spans
above need a free routing channel on Metal2 and Metal3 along the edge.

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
back. The abstract's check fails where a signal pin lies under the
obstruction on its layer or a supply strap under the TopMetal1 obstruction.
``make views-selftest`` shows that each read-back check fails on a spoiled
copy. The LEF and both timing models are committed in ``views/`` by ``make
views-commit``, and the sign-off compares them with those written from the
layout that it signs off. The GDS, netlist, SPEF and SDC are built, not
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
       on Metal1 to TopMetal1 that leaves a channel from the edge to each
       signal pin on its layer and each supply strap clear on TopMetal1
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

Chip-level harness
==================

``make harness`` places the abstract and timing models of ``views/`` in a
chip of its own and routes and times them as a chip would. It first checks
the abstract. Each signal pin must lie on its side and layer of the
floorplan with a clear way in from the edge, each supply strap must be clear
on TopMetal1, and nothing may be obstructed on TopMetal2 or TopVia2.

The harness die is about 100 um larger than the block on each side, with the
block on the block's own tracks. A TopMetal2 grid of 10 um straps, 10 um
apart at a pitch of 200 um, crosses the whole die and feeds the block's
straps through TopVia2. Each signal pin on one clock gets a harness register
beside it, just outside a 10 um halo. An input is driven by a toggling
register through the driving cell that the limits give its port, and an
output is captured by a register. The clock trees are built to the block's
insertion delay from its models, and the harness routes on Metal2 to Metal5.
Each path through a pin is timed with the block's models, for setup at the
slow corner and for hold at the fast corner, and split at the pin. The
harness's side must stay within the port's budget, and the block's side
within the rest of the period less the uncertainty. ``make
harness-selftest`` shows each check failing on a spoiled abstract, grid or
budget, and both targets run in ``make signoff``.

.. list-table:: Harness (make harness on the views of a4bec25)
   :header-rows: 1

   * - item
     - result
   * - die
     - 3,458.40 x 2,381.82 um, block at (100.32, 100.38) um
   * - abstract
     - 240 signal pins on their sides with a clear way in, 180 supply straps
       clear on TopMetal1
   * - ports
     - 233 on harness registers, 7 on top-level ports (the two clock pins
       and the five ports named below)
   * - routing
     - 740 nets routed, none unrouted, no routing or antenna violation
   * - grid
     - all 180 block straps fed, each by 11 or more TopVia2 arrays at most
       200 um apart, TM2.bR held with 10 um between the closest wide lines

The worst slack of each group of ports is given below on each side of the
block's pin. The harness's slack is what the port's budget leaves over the
harness's own wire and cells, so the stream inputs use less than 0.9 ns of
their 4.0 ns.

.. list-table:: Port budgets in the harness (make harness on the views of a4bec25)
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block (ns)
     - setup slack at the slow corner, harness / block (ns)
     - hold slack at the fast corner, harness / block (ns)
   * - guide and ToF inputs, ``fab_rst_n``, ``scan_in[0]`` to ``[3]`` (71)
     - ``fab_clk``
     - 0 to 4.0
     - 3.186 / 3.520
     - 0.189 / 0.048, with ``depth_tready``
   * - ``depth_tready``
     - ``fab_clk``
     - 0 to 5.0
     - 4.473 / 1.870
     - as above
   * - depth outputs (35)
     - ``fab_clk``
     - 0 to 5.0
     - 3.934 / 2.762
     - 0.085 / 0.434, with the six below
   * - ``guide_tready``, ``tof_tready``, ``scan_out[0]`` to ``[3]``
     - ``fab_clk``
     - 0 to 4.0
     - 2.966 / 4.091
     - as above
   * - ``scan_in[4]`` to ``[63]``
     - ``core_clk``
     - 0 to 2.58
     - 1.715 / 1.922
     - 0.176 / 0.015
   * - ``scan_out[4]`` to ``[63]``
     - ``core_clk``
     - 0 to 2.58
     - 1.075 / 1.833
     - 0.158 / 0.318

Some ports are left out. ``core_rst_n``, which the models time against both
clocks, ``scan_en`` and ``scan_mode``, which mission mode holds constant, and
``tof_tdata[28]`` and ``[29]``, which the block does not read, go to
top-level ports of the harness with no budget check. The harness times
mission mode alone, with its registers beside the pins, so neither the shift
mode nor the long wires of a real chip (such as those to a depth consumer
across the die) are covered. No drop is analysed on its grid, and its
routing is checked by the router alone, with no DRC deck run on it.

Spare cells and late changes
============================

Spare cells
-----------

The base layers carry spare cells, so that a later change of the logic can
be made in metal and via layers alone. They stand in a grid of 20 x 14
groups over the core (``SPARE_GRID`` in the flow's settings), 161.88 um apart
in x and 154.17 um in y, so that every point of the core lies within 81 um in
x and 78 um in y of a group's nominal point. They are placed after global
placement. A group whose point falls on an SRAM or its halo moves to the
nearest free point. Every group holds the cells below (``SPARE_CELLS``).

.. list-table:: Spare cells (flow settings, and make spare-map on the layout of a4bec25)
   :header-rows: 1

   * - kind
     - cell
     - a group
     - in 280 groups
   * - NAND2, NOR2, AND2, OR2
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``,
       ``sg13g2_or2_2``
     - 1 each
     - 1,120
   * - XOR2
     - ``sg13g2_xor2_1`` (the kit's only XOR2)
     - 1
     - 280
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - 560
   * - MUX2
     - ``sg13g2_mux2_2``
     - 1
     - 280
   * - buffer, small and big
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - 560
   * - scan flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 280, of them 10 sized up to ``sg13g2_sdfrbpq_2`` by repair
   * - tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 2
     - 840

The layout of a4bec25 holds 3,920 spare cells, 1.6% of its 239,476 routed
cells. No other standard cell lies farther than 160 um (Manhattan) from the
centre of a group, and 99% lie within 145 um.

Every input of a spare is tied through a tie cell of its own group, at most
eight pins a cell, and every logic output is left open. The flip-flop's reset
and data input go to the tie-high cell, so its reset is never asserted. The
spare gates, the tie cells and the tie nets are marked don't-touch, so that
repair and filling keep them.

The spare flip-flops are clocked from a branch of ``core_clk`` of their own,
behind one clock gate whose enable and test enable are both ``scan_en``. The
branch therefore runs only in scan shift, and the spare flip-flops toggle in
no functional mode and in no capture cycle. Each one is stitched into the
``core_clk`` chain of the nearest chain flip-flop, right after it, in a chain
that stays within 500. Test pattern generation must treat the spare
flip-flops as cells that shift but never capture.

The reset pins of registers without reset are tied high, because every
flip-flop of the kit has one. Each eight such pins, taken in order along a
space-filling curve over the core, share a local tie cell at their centre
(``flow/ties.tcl``), in place of one tie net that repair would buffer across
the die. The layout of a4bec25 holds 3,248 of these tie cells.

Late changes
------------

A later change of the logic can be made on the routed layout in metal and via
layers alone, from the spare cells. Release 1.2.1 made the confidence floor
this way. Its scripts and patches (``eco/``, ``eco.mk``, ``eco_layout.mk``,
``signoff/dup_eco.toml``, ``signoff/dup_eco_decks.toml``) stay in the tree,
outside the build and CI, and run at c6ec322 (tag ``v1.2.1``). The floor is
now in ``rtl/``, and the release notes of 1.2 and 1.2.1 describe how it was
wired in metal. Its cases, which the locked testbench does not send, run on
the RTL (``make floor-bench``, and ``make floor-probe`` for a register 4 entry
held at the head of the ToF buffer) and on the routed netlist (``make
floor-netlist``).

Such a change leaves ``rtl/`` and the flow as they are, so that make
rebuilds the routed database that it starts from. Its RTL, reference model
and test changes are patches in ``eco/`` that make applies to a copy of the
sources. Its new logic is a small module of its own, synthesised from the
spare kinds alone. A planner reads the connections of the routed database,
finds by random simulation the nets whose function the change needs, maps
each gate of the change onto a free spare, and checks by simulation that
every register and macro input of the edited netlist follows the patched
design and that no other one changes. The gates on the change's critical
path are placed first, and a weak cell on that path hands its load to the
big buffer of its own group.

A layout stage on a copy of the routed database makes the planned
connections and puts a spare buffer in front of every register or
clock-gate input that the change leaves short of the hold margin at the fast
corner. It removes the wires of every touched net, routes only those nets
again, and checks antennas. No cell is added, removed, resized or moved, and
no clock pin is moved. The change should end its new logic in new registers
with a whole cycle rather than delay the clock of registers that the layout
already times, because the timing models and the chip's clock tree would
carry that delay.

The change has its own sign-off configuration with the limits of the block.
Its ``[frozen]`` table compares the base layers, ports, pins and outline of
the changed layout with those of the layout that it starts from, and its
goals hold the cells added, removed and moved at 0 and bound the nets routed
again. Its equivalence check takes the patched RTL, synthesised in full, as
the reference. The change's own runs of the testbench pass on the patched
RTL and on its routed netlist, and each fails on the RTL without the change.
