==========================
003: clock tree and SRAMs
==========================

The clock tree stage was built on the placed design of run 002, rebuilt from
the RTL of the day. It had to meet the plan's SRAM clock lead (DR-11 of the
design review): each SRAM clock pin about 0.5 ns ahead of the mean register
clock pin of ``core_clk`` at the slow corner, where the trial of run 002 had
left some SRAMs 0.06 ns behind their aim and others on time with the leaves.
The figures below are at the slow corner unless stated.

Tree
====

The tree is built with a cluster of at most 8 sinks, the kit's fanout limit,
and a skew bound of 0.3 ns. No buffer distance is set. The SRAM clock pins are
off the net while the tree is built. ``core_clk`` got 4,606 buffers in 11 to
16 levels below the root clock gate and ``fab_clk`` 235 in 9::

    [INFO CTS-0901]  Latency 2285.7 - 2393.6 ps, skew 108.0 ps, largest slew at a register 113.2 ps
    [INFO CTS-0901]  Latency 1001.3 - 1016.9 ps, skew 15.6 ps, largest slew at a register 49.3 ps

SRAM branches
=============

Each SRAM gets its own chain of buffers from a point of the register tree, one
buffer every segment along an L-shaped path, with extra buffers at the SRAM end
where the chain arrives too early. A late chain moves to an earlier tree point.
The first attempts failed in three ways.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause
   * - taps anywhere from the root gate down, sg13g2_buf_8 every 250 um
     - mean register latency rose from 2.683 to 3.031 ns; depth bank 7 was
       0.08 ns behind the mean
     - branches on the root gate's output slowed the whole tree, since
       sg13g2_slgcp_1 is a weak driver
   * - one trunk buffer beside the root gate for the branches that reach that
       far
     - every bank but depth bank 7 within 0.1 ns; bank 7 0.28 ns ahead at best
     - a sg13g2_buf_8 stage took 0.14 ns for 250 um, so the 2,600 um from the
       centre to the south-east corner took 1.6 ns
   * - sg13g2_buf_16 every 700 um, the root gate's own net left out, stage
       delay measured on the built chains
     - all 20 SRAM clock pins 0.49 to 0.59 ns ahead, register mean unchanged
     - taken

Estimates
=========

The first routed design, read with the flow's layer values, had the register
clock pins 0.8 ns earlier than the placement estimate had given: the estimate
took every clock wire at the resistance of Metal2. Hold then looked 0.42 ns
short at the depth banks' write data. That reading was itself wrong, because
the extraction reached the timer only through a SPEF written and read back,
which the check scripts now do. With estimates taken from the kit's extraction
rules in every stage (``tools/parasitics.tcl``), the estimate and the
extraction of the routed design put the clock pin of one depth bank register
46 ps apart (2.122 and 2.076 ns).

.. list-table::
   :header-rows: 1

   * - estimate of the routed design
     - register clock pins, mean (ns)
     - SRAM clock pins (ns)
   * - the flow's layer values
     - 3.175
     - 2.359 to 2.753
   * - extraction rules
     - 2.395
     - 1.791 to 1.878

Routing moved the leads by up to 50 ps, and three SRAMs came out 0.60 to
0.65 ns ahead. The branches are now tuned to half the tolerance.

Result
======

From ``make clock-report`` on the routed design of this run, with extracted
wires, one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - insertion (ns)
     - skew (ns)
     - SRAM lead (ns)
   * - ``core_clk``
     - slow
     - 26,495
     - 2.319 to 2.514
     - 0.195
     - 0.451 to 0.575
   * - ``core_clk``
     - fast
     - 26,495
     - 1.048 to 1.149
     - 0.101
     - 0.21 to 0.29
   * - ``fab_clk``
     - slow
     - 1,506
     - 1.039 to 1.058
     - 0.019
     -
   * - ``fab_clk``
     - fast
     - 1,506
     - 0.495 to 0.516
     - 0.020
     -

The check's limits are a skew of 0.3 ns, an insertion of 3.2 ns and a lead of
0.5 +- 0.1 ns at the slow corner. Given the wires without their capacitance,
as the first routed reading had them, it failed as it should::

    FAIL core_clk at slow: skew 0.539 ns over 0.300 ns
    FAIL depth_store.g_bank[0]/A_CLK is 0.322 ns ahead at slow, not 0.50 +- 0.10 ns

The routed design of this run passes.

Repair after the tree, with the constraints read again and a hold margin of
0.1 ns, added 586 hold buffers and left a setup slack of +0.49 ns and a hold
slack of +0.10 ns by the estimate.

Not checked
===========

The clock pin slew here is read at the slow and fast corners. Sign-off's limit
of 150 ps is at the typical corner, which this check does not load.
