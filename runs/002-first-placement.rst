========================
002: first placed design
========================

The netlist of run 001 went through ``make place`` (floorplan, grid, scan,
placement and setup repair), with the flow of d057a00 and the constraints of
67fc597. The checks were ``make check-floorplan``, ``make timing`` and the
early sign-off run.

.. image:: 002-first-placement.png

Floorplan
=========

The outline script counted 3,430,845 um2 of cells, each flip-flop at the area
of its scan twin, and 1,142,855 um2 of SRAMs. At 56% and a width of 1.5 times
the height this gives a core of 3,498.24 x 2,332.26 um (617 rows) and a die of
3,518.40 x 2,354.94 um. The floorplan check reads 55.90% at the floorplan and
57.6% after placement, with port and repair buffers. The depth banks stand
229 um apart in each row, and the edge banks leave 163 um between each other
and the depth rows. Every SRAM supply pin and every cell reaches the grid, by
``check_power_grid`` on both nets of the placed design.

Scan
====

All 28,013 flip-flops became scan flops after the floorplan and were stitched
by location after the first global placement: chains 0 to 3 on ``fab_clk``
with 376 or 377 flops, chains 4 to 63 on ``core_clk`` with 441 or 442. No chain
ends on a synchroniser's first stage.

Timing
======

Placed timing is at the slow corner with estimated parasitics, ideal clocks,
5% derates and the setup uncertainty. Timing-driven global placement ended at
-0.320 ns. The setup repair after detailed placement started from 64 failing
endpoints and left none.

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - global placement, own estimate
     - -0.320
     -
     -
   * - detailed placement, before setup repair
     -
     -
     - 64
   * - after setup repair
     - +0.021
     - 0.00
     - 0

The worst endpoints by unit, ``core_clk`` unless noted:

.. list-table::
   :header-rows: 1

   * - unit
     - worst setup slack (ns)
     - path
   * - depth store
     - +0.021
     - SRAM ``A_DOUT`` to ``read_data``
   * - edge store
     - +0.09
     - SRAM ``A_DOUT`` to ``read_data``
   * - lane
     - +0.20
     - reciprocal ``error``
   * - sample file
     - +0.29
     - ``half_product``
   * - prolongation
     - +0.56
     - ``write_data``
   * - drain
     - +0.57
     - ``out_entry``
   * - sequencer
     - +0.59
     - ``edge_read_offset``
   * - window
     - +1.01
     - ``depth_north``
   * - stream side, ``fab_clk``
     - +1.40
     - depth buffer ``rd_empty``

::

    Startpoint: u_solver.u_depth_store.g_bank[6].u_sram.u_macro
    Endpoint: u_solver.u_depth_store.read_data[195]$_DFFE_PP_
       0.000    0.000 ^ u_solver.u_depth_store.g_bank[6].u_sram.u_macro/A_CLK
       5.555    5.555 ^ u_solver.u_depth_store.g_bank[6].u_sram.u_macro/A_DOUT[3]
       0.065    5.619 v rebuffer10541/Y (sg13g2_inv_4)
       0.062    5.681 ^ rebuffer10540/Y (sg13g2_inv_8)
       0.150    5.831 v remap42060/Y (sg13g2_nand2_2)
       0.068    5.899 ^ remap42061/Y (sg13g2_nand2_2)
                5.899   data arrival time
      -0.200    6.251   clock uncertainty
      -0.331    5.920   library setup time
                0.021   slack (MET)

The SRAM read paths bind. The macro's access is 5.56 ns at this load, against
the 5.32 ns of the plan, and the registers that take the read data in the
depth and edge stores have an enable, so a hold multiplexer (the two NAND
gates) stands between the pin and the flop. Registering the read data without
an enable in ``dup_depth_store`` and ``dup_edge_store`` would give these paths
about 0.2 ns. The SRAM clock branch of the clock tree is meant to give them
0.5 ns more.

Hold reads -0.66 ns with ideal clocks and is repaired after the tree.

Clock tree trial
================

One trial of ``make cts`` checked the SRAM clock branch. The register leaves
of ``core_clk`` arrive at 4.23 ns on average, and the SRAM clock pins were
aimed at 3.73 ns. They reached 3.67 to 4.25 ns, since within 300 um of some
banks no tree net was early enough. After the tree's repair the estimate read
a worst setup slack of -0.010 ns (edge bank 2 to ``read_data``) and a worst
hold slack of +0.10 ns. These figures rest on estimated parasitics and are no
result of this run.

Checks
======

``make check-floorplan`` passed 29,768 checks and failed none. Given a copy of
the placed DEF with edge bank 0 turned to E, it failed as it should::

    FAIL edge bank 0 is E, not W (R90, pins east)
    29767 checks passed, 1 failed

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL, with lock, sdc,
constrained and exceptions passing in both modes::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=1.2224e+05 exceptions=16 excepted_endpoints=1026 max_delays_ns=6.451

The crossings check of sign-off (``--only crossings``) on the placed netlist
first failed on two entries that matched nothing: a separate entry for
``core_rst_n`` into the stream side's synchroniser, whose path the reset entry
had already taken, and an entry for shift mode, which the check does not
search. With these folded into one reset entry it passed 6 of 6 items.

Not done
========

Nothing was routed, so congestion, DRC and antennas are unknown. Hold at the
fast corner, clock slew and skew, and the port budgets against the tree were
not judged. The scan chains were not shifted in simulation, and the netlist
after scan insertion was not compared with the RTL.
