=====
Units
=====

The block is split into units that meet at the interfaces below. Each unit is
one or more modules, one module a file, in ``rtl/``. Widths and constants come
from ``dup_pkg``. A unit below the root clock gate runs on ``core_clk_gated``;
the power control, the read sides of the input buffers and the write side of
the output buffer run on the free ``core_clk``.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``dup``
     - both
     - top level: ports, unit instances, scan ports
   * - ``dup_fab_input``
     - ``fab_clk``
     - guide and ToF port registers, packet framing, error events, discard after
       a core reset
   * - ``dup_fab_output``
     - ``fab_clk``
     - depth port register stage
   * - ``dup_crossing``, ``dup_async_fifo``
     - both
     - the three asynchronous buffers with Gray pointers
   * - ``dup_reset_ctrl``, ``dup_reset_sync``, ``dup_sync``
     - both
     - reset synchronisers, reset hand-shake between the domains
   * - ``dup_power_ctrl``, ``dup_clock_gate``
     - ``core_clk``
     - idle detection, root clock gate; the gate wrapper for every unit
   * - ``dup_loader`` (``dup_guide_unit``, ``dup_tof_loader``, ``dup_tile_pairing``)
     - ``core_clk``
     - edge codes, samples and configuration into the loading slot, tile pairing
   * - ``dup_solver`` (``dup_sequencer``, ``dup_edge_store``, ``dup_sample_file``,
       ``dup_depth_store``, ``dup_window``, ``dup_gather``)
     - ``core_clk``
     - the solve of a tile and the drain reads
   * - ``dup_lane``
     - ``core_clk``
     - one update lane, 16 instances
   * - ``dup_drain``
     - ``core_clk``
     - raster order, depth beats and the status beat into the output buffer
   * - ``dup_sram_2p``, ``dup_sram_1p``
     - ``core_clk``
     - SRAM wrappers

Wrappers
========

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - cell
   * - ``dup_clock_gate``
     - ``clk``, ``enable``, ``test_enable`` (``scan_en``), ``gated_clk``
     - sg13g2_slgcp_1
   * - ``dup_sync #(WIDTH)``
     - ``clk``, ``rst_n``, ``d``, ``q``: two flip-flops a bit
     - flip-flops
   * - ``dup_reset_sync``
     - ``clk``, ``rst_in_n``, ``scan_mode``, ``rst_out_n``: asserted at once,
       released after two edges, bypassed in scan mode
     - flip-flops
   * - ``dup_sram_2p``, ``dup_sram_1p``
     - the solver's SRAM wrappers; ``A_DLY`` and ``B_DLY`` tied to 1, BIST
       inputs inactive, the macro disabled while ``scan_mode`` is high
     - RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist

Every clock gate over registers that have a reset stays open while that
reset is asserted, so that the registers see the reset level on a clock edge
also where a simulation starts with the reset already low.

Each word of an asynchronous buffer has its own clock gate, which opens only
for a write to that word. In each depth bank the write address, data and mask
registers are gated by the bank's write, and the read address register by its
read enable. The read data register is clocked in every cycle, because an
enable would put a hold multiplexer into the SRAM access path.

Input buffer entries
====================

The stream side frames both input streams and writes one entry for each event
into the guide or ToF buffer. An entry is a 3-bit kind and 32 bits of data.

.. list-table:: Guide entries
   :header-rows: 1

   * - kind
     - name
     - meaning
   * - 0
     - ``PIXEL``
     - a pixel; the first pixel of a packet carries the tile index in 31:24
   * - 1
     - ``PIXEL_LAST``
     - the 2,560th pixel of a packet
   * - 2
     - ``PIXEL_SHORT``
     - a pixel with ``tlast`` before the 2,560th; the rest is padded, one guide error
   * - 3
     - ``ERROR``
     - one guide error (beats of a long packet were discarded)

.. list-table:: ToF entries
   :header-rows: 1

   * - kind
     - name
     - meaning
   * - 0
     - ``SAMPLE``
     - a sample of the open packet
   * - 1
     - ``SAMPLE_LAST``
     - the 160th sample
   * - 2
     - ``SAMPLE_SHORT``
     - a sample with ``tlast`` before the 160th; the rest is padded, one ToF error
   * - 3
     - ``HEADER``
     - a header, tile index in 7:0
   * - 4
     - ``CONFIG``
     - a configuration beat for register 0 to 3
   * - 5
     - ``CLOSE_SHORT``
     - the open packet ends with fewer samples (``tlast`` on a beat that is
       not a sample, or a new header); the rest is padded, one ToF error
   * - 6
     - ``ERROR``
     - one ToF error (reserved kind, unknown register, long packet, stray sample)
   * - 7
     - ``FLOOR``
     - a configuration beat for register 4, the confidence floor in 7:0

``HEADER``, ``CONFIG`` and ``FLOOR`` entries carry the whole beat as it
arrived. Register 4 has a kind of its own because the buffer stores no bit
above 25 of a configuration entry, so the register number of a ``CONFIG``
entry is read from bits 25:24 alone.
An open packet that ends by ``CLOSE_SHORT`` because of a new header is
followed by the ``HEADER`` entry of that header. A header with ``tlast`` gives
``HEADER`` then ``CLOSE_SHORT``. A reserved beat or unknown register with
``tlast`` inside an open packet gives ``ERROR`` then ``CLOSE_SHORT``, and a
configuration beat with ``tlast`` gives ``CONFIG`` then ``CLOSE_SHORT``. The output buffer entry is
``depth_tdata``, ``depth_tlast`` and ``depth_tuser``.

Loader to solver
================

.. list-table::
   :header-rows: 1

   * - signal
     - dir (loader)
     - meaning
   * - ``edge_wr_valid``, ``edge_wr_ready``
     - out, in
     - one edge store write
   * - ``edge_wr_bank[1:0]``, ``edge_wr_offset[6:0]``, ``edge_wr_data[63:0]``
     - out
     - bank and offset within the loading slot, as in the edge store layout
   * - ``tile_valid``, ``tile_ready``
     - out, in
     - a paired tile is complete in the loading slot; the solver takes it
       when its solving slot is free, and the slots swap
   * - ``tile_status[31:0]``
     - out
     - the status word of the tile (index and counts)
   * - ``tile_lambda_exp[2:0]``, ``tile_sweeps_coarse[5:0]``,
       ``tile_sweeps_middle[5:0]``, ``tile_sweeps_fine[5:0]``
     - out
     - the configuration latched with the tile; sweeps already read 0 as 1
   * - ``loader_busy``
     - out
     - a packet is open or a write is pending

The loader writes only between the swap that frees a slot and ``tile_valid``.
All writes of a tile have been accepted before ``tile_valid`` rises.

Solver to drain
===============

The solver reads the fine level of each solved tile in groups of 16 pixels
(one port A read of all eight depth banks). A tile gives 128 groups: rows 4 to
35, and in each row the groups (chunk 0, red), (chunk 0, black), (chunk 1,
red), (chunk 1, black). Group pixel n (bits 16n + 15 to 16n) is word n / 2,
half n mod 2 of the chunk, that is column 32h + 2n + ((r + c) mod 2) for row r,
chunk h and colour c.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (drain)
     - meaning
   * - ``drain_row_request``
     - out
     - the drain has room for one more row of four groups
   * - ``drain_row_grant``
     - in
     - one-cycle pulse: the solver has issued the reads of one row
   * - ``drain_group_valid``, ``drain_group_data[255:0]``
     - in
     - one group, in the order above
   * - ``drain_group_first``, ``drain_status[31:0]``
     - in
     - with the first group of a tile, its status word

Lane
====

``dup_lane`` registers its operands. The weight operands of a pixel are
presented ``LANE_WEIGHT_LEAD`` cycles before its depth operands, and the result
is registered ``LANE_DEPTH_STAGES`` cycles after the depth operands are
presented.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``lambda_exp[2:0]``
     - in
     - sampled with the weight operands; static for a tile
   * - ``weight_valid``, ``codes[15:0]``, ``conf[7:0]``
     - in
     - codes of west (3:0), east (7:4), north (11:8) and south (15:12), already
       15 at the tile border; sample confidence
   * - ``depth_valid``, ``neighbours[63:0]``, ``conf_depth[23:0]``
     - in
     - neighbour depths in the same order as the codes; c z of the sample
   * - ``result_valid``, ``result[15:0]``, ``result_write``
     - out
     - the new depth; ``result_write`` is low when D = 0
