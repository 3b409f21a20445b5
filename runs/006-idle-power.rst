=====================
006: idle power ratio
=====================

``make idle-power`` ran on the final layout of the RTL of 306ba46, the same
layout as run 005. The check runs the testbench's sustained workload
(``+test=workload``, 8 tiles, unshortened) on the layout's netlist in a
zero-delay gate-level simulation, so the clock gates, the clock tree buffers
and the stopped clocks all count. The run must pass and gives the two windows
of the testbench: full load from the first to the fourth status packet, and
idle for 10 us starting 2 us after the last beat. Two more runs record the net
activity of each window as SAIF. The activity is carried to every cell pin of
the netlist, and OpenROAD's ``report_power`` gives the power of each window at
the typical corner (1.20 V, 25 C). Standard-cell power is the sum of the
sequential, combinational and clock groups. The twelve SRAM macros are
excluded from the ratio and shown apart.

::

    power: workload passed on the netlist in 10 s, tile_cycles 4655
    FIGURE full_start_ns 64881.3
    FIGURE full_end_ns 154691.3
    FIGURE idle_start_ns 273341.3
    FIGURE idle_end_ns 283341.3

Every pin given to the analysis was annotated (811,096 in each window). The
SRAMs' unused port B read data is unknown throughout, which is allowed because
no standard cell reads it. Any other net that is unknown for part of a window
fails the check.

Results
=======

.. list-table:: Power by window (mW)
   :header-rows: 1

   * - parasitics
     - window
     - sequential
     - combinational
     - clock
     - standard cells
     - SRAMs
     - ratio
   * - extracted (final SPEF)
     - full load
     - 126.332
     - 65.517
     - 46.894
     - 238.743
     - 76.987
     -
   * - extracted (final SPEF)
     - idle
     - 10.853
     - 0.023
     - 4.872
     - 15.749
     - 0.002
     - 6.60%
   * - estimated from placement
     - full load
     - 127.614
     - 67.139
     - 33.036
     - 227.789
     - 76.987
     -
   * - estimated from placement
     - idle
     - 10.853
     - 0.023
     - 3.875
     - 14.751
     - 0.002
     - 6.48%

The ratio is well under the 15% of the specification with either set of
parasitics. Of the idle power, 10.85 mW is sequential. It can only come from
the flip-flops that the root gate does not stop (the stream side on
``fab_clk``, and the crossing buffers and power control on the free
``core_clk``), and most of the rest is their clock tree.

The run with extracted parasitics fails nonetheless, because the check refuses
incomplete parasitics::

    power: 1001 warnings of parasitic nodes that the layout lacks (the analysis stops printing at 1000), so the parasitics of those nets are incomplete
    IDLE POWER FAIL idle 15.749 mW, full load 238.743 mW, ratio 6.60% (limit 15%), SRAM macros excluded, 401 s

The unmatched nodes all belong to the nets of the SRAM clock branch buffers,
whose names hold escaped brackets (``u_solver.u_depth_store.g_bank\[3\].u_sram.u_macro__clock_branch_3:5``).
The final parasitics name them in a form that the analysis cannot find in the
layout, so those clock nets are analysed with partial parasitics. The fix
belongs to the names that the SRAM clock branch gives its nets, and the check
will pass on extracted parasitics once they match. The estimated run shows
that the result does not hinge on those nets.

Bad input
=========

A copy of the routed netlist with the test enable of the root clock gate tied
high (``tests/power/open_root_gate.py``) was run with estimated parasitics::

    idle           23.575          0.023     11.322     34.920      1.194
    IDLE POWER FAIL idle 34.920 mW, full load 227.789 mW, ratio 15.33% (limit 15%), SRAM macros excluded, 313 s

Holding the root gate open costs 9 points of the ratio, while the unit gates
below it stay closed. The margin from the unit gates alone is therefore small.
A second copy, made from a netlist of an older layout than the one analysed,
failed on annotation (472,936 of 807,548 pins), which shows that a netlist
and layout that do not match are refused rather than measured.

Run time
========

The workload run takes about 10 s. Recording activity slows the simulator for
the whole run, so the two window runs, side by side with four threads each,
take 4 to 5 minutes. Each power analysis takes about a minute. The whole target
took 5 to 7 minutes.

Not checked
===========

The figures rest on the kit's typical Liberty of the cells and SRAMs and on a
zero-delay simulation, so glitch power is not counted. The SRAM figures are
shown for reference only. The RTL has changed since 306ba46 (clock gates held
open through reset in b4098a0 and 37c022d), so the check must be repeated on
the next layout.
