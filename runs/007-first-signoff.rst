=====================
007: first sign-off
=====================

The whole sign-off command ran once on the routed layout of the flow at
16d1324 (final DEF and GDS of 09:02, RTL of 306ba46), with eight cores, in
about two and a half hours, most of it in DRC. It ended in SIGNOFF FAIL with
19 checks passed.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, size, placement, antenna, grid, mutants,
       macros, electrical, corners, constrained, exceptions, clocks, lvs,
       routing, drc, goals
   * - open
     - slack and sdc, shift mode only
   * - fail or error
     - rtl, structure, equiv, crossings, gatesim, power, ir, parasitics, record

Cause of the failures
=====================

Every failing check but record stops at one line of the final netlist::

    final.v:973708: ERROR: Cannot add cell `\u_solver.u_depth_store.g_bank[0].u_sram.u_macro__clock_branch_0'
    because a signal with the same name was already created

The SRAM clock branch script names each buffer and the net it drives alike.
The same names leave 71 branch nets without parasitics. The fix is to give the
branch nets names of their own and rebuild from the clock tree stage.

Shift mode
==========

Functional timing is met at every corner (setup +0.180 ns at the slow corner,
hold +0.037 ns at the fast corner). In shift mode the reset pins miss by up to
14.8 ns: the constraints give them 40% of the 40 ns shift period as input
delay while the crossing bound of one mission ``core_clk`` period also holds
in shift mode, and with ``scan_mode`` high ``fab_rst_n`` reaches ``core_clk``
flip-flops with removal misses of up to 0.121 ns that the flow's hold repair
never sees. Both are listed in ``signoff/pending``.
