=========================
001: first full synthesis
=========================

The first synthesis of the whole block at full size, 16 lanes, made with
``make synth`` and counted by unit with ``make unit-counts``. The RTL was
``rtl/`` at 91c31bd with the top level (``dup.sv``) and the drain
(``dup_drain.sv``) taken from the working tree, where they stood uncommitted at
the time. Constraints were those of 67fc597 (mission mode), at the slow corner
of the kit with the two SRAM views last, registers kept by name and polarity
and the instantiated clock gates kept.

Result
======

The flat netlist has 202,761 cells, of which 28,013 are registers and 30,991
are buffers or inverters. The cells cover 3.019 mm2 and the twelve SRAMs
1.143 mm2, 4.162 mm2 together. Synthesis times the netlist without wires at a
worst slack of -1.161 ns and a total of -982 ns on ``core_clk``, and meets the
clock with 0.22 ns to spare by its own estimate of the layout. Its worst path
runs inside a lane, from ``numerator`` to ``product_low`` of the multiplier:

::

    Note: [FLOW-040] 202773 cells, 28013 of them registers, area 4161648.8; the clock of 6.45 ns
          is met with 0.22 ns to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_solver.g_lane[2].u_lane.numerator[7]$_DFF_P_/Q
          to u_solver.g_lane[2].u_lane.product_low[26]$_DFF_P_/D

Counts by unit
==============

The counts come from a second build of the same sources in which the unit
borders are kept for naming only. It has 201,625 cells, 0.6% fewer than the
flat netlist. Area is cell area without the SRAMs. Buffers include inverters.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - buffers
     - area (um2)
   * - lanes, 16 together
     - 128,864
     - 8,960
     - 13,824
     - 1,566,180
   * - solver glue and gather
     - 10,563
     - 0
     - 2,681
     - 101,131
   * - prolongation
     - 11,254
     - 1,280
     - 2,570
     - 154,225
   * - sample file
     - 9,893
     - 5,365
     - 592
     - 306,632
   * - guide unit
     - 8,704
     - 4,438
     - 912
     - 258,063
   * - drain
     - 8,681
     - 1,917
     - 3,058
     - 153,631
   * - crossing buffers, three together
     - 6,327
     - 1,694
     - 2,141
     - 122,070
   * - window
     - 4,614
     - 1,702
     - 1,041
     - 108,737
   * - depth store
     - 4,528
     - 920
     - 1,381
     - 78,523
   * - edge store
     - 2,158
     - 592
     - 894
     - 42,044
   * - sequencer
     - 1,607
     - 458
     - 255
     - 32,624
   * - stream side (input, output)
     - 1,801
     - 411
     - 486
     - 32,644
   * - ToF loader, pairing, write port, loader glue
     - 2,274
     - 260
     - 621
     - 31,540
   * - top level, reset, power control, gates
     - 357
     - 16
     - 179
     - 3,629
   * - total
     - 201,625
     - 28,013
     - 30,635
     - 2,991,672

Findings
========

The block is 1.75 times the 115,000 cells of the plan's budget. One lane is
8,054 cells against the 5,000 planned, so the lanes alone come to 129,000.
The total lies above the about 150,000 synthesised cells at which sign-off
still fits this machine on IHP, so a whole sign-off run may run out of memory
or time. The cell ceiling of the locked limits (230,000) is not reached. The
architecture keeps 16 lanes and meets area by recovery, so the lane is where a
reduction pays most.

An earlier trial in the same hour, on an older solver revision and before the
crossings had their bounds, gave 226,155 cells and 27,538 registers.

Synthesis warned of RTL constructs that the owners should look at:

- SV-265 in ``dup_sync``, ``dup_reset_sync`` and most units: a change of
  ``scan_mode`` reaches the reset of the registers by two paths that act against
  each other, so the bypass multiplexer can glitch while ``scan_mode`` moves.
  ``scan_mode`` is static in both modes, which is why the constraints accept it.
- SV-276 at ``dup_drain.sv`` line 143: a read of ``pairs`` can pass the end of
  ``[0:13]``, where simulation gives x and the netlist any value.

Not checked
===========

Equivalence of the netlist with the RTL was not run. The counts by unit rest
on the second build, not on the flat netlist itself.
