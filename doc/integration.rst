=================
Integration notes
=================

The block sits between the pixel DMA and the 3D measurement pipeline of the
vision SoC, with one instance. Its stream ports run on ``fab_clk`` and its
solver on ``core_clk``. The two clocks are asynchronous and both must run
whenever the block is used or reset.

Clocks and throughput
=====================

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

A 1280 x 960 frame is 690 tiles. At 30 frames/s a tile may take 7,400
``core_clk`` cycles, and the guide stream of a tile takes 2,560 ``fab_clk``
cycles, so the DMA must deliver guide beats at close to one a cycle to reach
the frame rate. The block holds about two tiles of input in flight: the tile
being solved and the one being loaded.

Port timing
===========

The guide and ToF streams come from the adjacent DMA with 4.0 ns of the
``fab_clk`` period used outside the block on inputs and outputs. The depth
consumer sits across the die and is given 5.0 ns, with a load of 20 fF. Each
``tready`` is timed with its own stream. Budgets count from the mean clock
arrival at the block's port registers, so the chip-level clock tree should
match the block's insertion delay at the ``fab_clk`` pin.

Resets
======

``fab_rst_n`` resets the whole block. ``core_rst_n`` resets the solver side
only and leaves the stream ports under ``fab_clk`` control, so neighbours on
``fab_clk`` never see a port change between ``fab_clk`` edges. The minimum
lengths and the behaviour of each reset are given in :doc:`interface`. A
depth packet that a reset cuts is not completed: the consumer sees the packet
stop without ``tlast`` and must drop it. After a reset of ``core_rst_n`` alone
the block discards the rest of any input packet that the reset interrupted, so
the DMA may simply continue. The configuration returns to its defaults after
either reset, and the host must send it again.

Configuration
=============

The host sends configuration beats on the ToF stream, ahead of the samples of
the first tile that should use them. Settings persist until changed. Lowering
the sweep counts shortens the tile time, and raising them beyond the defaults
can exceed the 7,400-cycle budget.

Physical
========

The block is a rectangular hard macro, 1.5 times as wide as it is tall. The
stream inputs are on the west edge, depth out on the east edge, and clocks,
resets and scan on the south edge. Signals use Metal1 to Metal5. The power
grid uses Metal5 and TopMetal1, and the supply pins are the TopMetal1 straps.
TopMetal2 is left free for the chip. The static IR drop limit of 3% a rail is
the block's share; the chip's own grid drop adds to it.

Test
====

The block has 64 scan chains of at most 500 flip-flops each, shifted at
25 MHz on both clock pins with ``scan_en`` high. ``scan_mode`` must be high
throughout scan test. It bypasses the reset synchronisers and disables the
SRAMs, whose contents are not tested through the chains.

Hand-off views
==============

``make views`` builds the GDS, the LEF abstract, the Liberty models at the
slow and fast corners, the scan-inserted netlist, the SPEF of each corner and
the SDC of each mode.
