===================================
005: scan shift through every chain
===================================

``make scan-shift`` ran on the final layout of the RTL of 306ba46 (final.def
of ``make final``, 226,310 cells and macros without fill, 28,001 flip-flops).
The check writes the layout's netlist, traces each chain from ``scan_in[i]``
through buffers, inverters and scan flip-flops to ``scan_out[i]``, and then
shifts a pseudo-random sequence through all 64 chains in a zero-delay
gate-level simulation with the kit's cell and SRAM models. Both clocks run at
25 MHz, ``fab_clk`` 13 ns behind ``core_clk``, with ``scan_mode`` and
``scan_en`` high and both resets released. Each ``scan_out`` must repeat its
``scan_in`` exactly the traced number of cycles later, from the first cycle at
which the chain is full, over 1,256 cycles::

    scan: 64 chains, 28001 of 28001 scan flip-flops, longest chain 442 of 500
    SCAN PASS 64 chains, 1256 cycles shifted, longest chain 442 of 500
    scan: shift simulation took 6 s

The whole target took 22 s, of which writing the netlist took about 10 s.

Chains
======

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
   * - 0, 2
     - ``fab_clk``
     - 376
   * - 1, 3
     - ``fab_clk``
     - 377
   * - 25 of 4 to 63
     - ``core_clk``
     - 441
   * - 35 of 4 to 63
     - ``core_clk``
     - 442

No chain inverts, every flip-flop of a chain is clocked from its chain's clock
pin, and no scan flip-flop is left off the chains. The same lengths were traced
in the routed layout and in two clock tree layouts before it.

Bad inputs
==========

Copies of the netlist with one fault each, made by
``tests/scan/broken_copies.py``, were run through the same target with
``CHECK_NETLIST`` pointing at the copy. Each failed with exit status 2 and
named its chain.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - result
   * - broken
     - the 100th flip-flop of chain 17 shifts in its own functional input
     - trace: chain 17 broken after the 99th flip-flop, 343 flip-flops on no
       chain; simulation: chain 17 never repeats its input
   * - held
     - one flip-flop of chain 30 has its shift enable tied low
     - trace passes; simulation: chain 30 never repeats its input (475
       mismatches)
   * - lengthened
     - chain 18 appended to chain 17, ``scan_in[18]`` wired to ``scan_out[18]``
     - trace: chain 17 has 883 flip-flops, over 500, and chain 18 none;
       simulation: the same

A chain table with chain 5 one shorter and chain 6 one longer than traced, run
on the clock tree layout one build earlier, gave "the input appears after 442
cycles, the netlist traces 441 flip-flops" for chain 5 and the converse for
chain 6, so the comparison is exact to the cycle.

Not checked
===========

Shift alone is simulated. Capture, the resets under ``scan_mode`` and the
SRAMs' disable are not. The simulation has no delays, so shift
timing and hold rest on the timing sign-off of the ``shift`` mode. Sampling
once a cycle cannot tell a direct wire from a chain of one flip-flop, and the
trace is what rejects a chain without flip-flops. The RTL has changed since
306ba46 (clock gates held open through reset in b4098a0 and 37c022d), so the
check must be repeated on the next layout.
