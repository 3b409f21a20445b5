======================================================
022: the change's timing without a later capture clock
======================================================

Release 1.2's change meets timing because the ToF loader's sample and word
registers, which take the comparison with the floor, are clocked about 1 ns
later through spare buffers (run 020). That raises the latest ``core_clk``
insertion of the block's timing model from 2.047 to 3.080 ns, so that the
project's clock report and the chip-level harness fail. These attempts,
made on the sources of efa15a0 (whose design files equal release 1.2's) with
the layout stage changed as in ``022/attempts.patch``, looked for a layout of
the same change that keeps the model's insertion. Each was judged by the
router's extraction and by the sign-off command's timing checks alone
(``signoff run --only``, four cores, ``022/signoff-excerpts.txt``). None was
adopted, and ``main`` keeps the layout stage of run 020.

The slowest path of the change runs from the ToF buffer's read pointer
(``u_crossing.u_tof_buffer.rd_binary``) through the buffer's read select and
the comparison in spare gates to the loader's word registers. The spare
gates lie 150 to 460 um apart, and no spare buffer near the path is free
once the change is placed.

.. list-table::
   :header-rows: 1

   * - attempt
     - routed, flow extraction
     - sign-off setup / hold
     - clock report, harness
   * - A: no later clock; spare buffers where they gain on the slowest
       paths (three kept, after the two ``zero_sample`` nets of eight loads)
     - +0.052 ns
     - -0.246 / +0.044 ns
     - not run
   * - B: as A, then spare buffers in the capture gates' clock until the
       estimate reaches 0.45 ns (three on the word gate, one on the low gate)
     - +0.49 ns, estimated
     - +0.209 / +0.044 ns
     - skew 0.764 ns, insertion 2.812 ns; harness fails (60 ``scan_out``
       budgets, up to 3.0 ns on the harness's side)
   * - C1: as A, the read pointer clocked from a net three levels up its
       branch (``clknet_6_0__f_core_clk``), the floor register on two spare
       buffers one level higher than before
     - +0.205 ns
     - -0.298 / -0.042 ns; clock slew 443 ps at the read pointer (at most
       150)
     - passes with the read pointer listed as clocked early; harness passes
       (model insertion 2.107 ns)
   * - C2: as C1, through a spare buffer beside the read pointer
     - +0.061 ns
     - -0.506 / -0.047 ns
     - clock report passes as in C1; harness not run

What the attempts show:

- Sign-off reads the change's long spare wires 0.3 to 0.5 ns slower than the
  flow's extraction (A: +0.052 against -0.246 ns), so a margin judged in the
  flow does not carry over.
- A later capture clock of any useful size raises the model's latest
  insertion, and the harness, which balances its clock to it, pads its
  ``scan_out`` inputs for hold until their setup budget is lost (B).
- An earlier launch keeps the model and the harness whole (C1), but a tap
  on a trunk net loads the trunk, slows the clock edge at the tapped
  registers, delays the trunk's other leaves (new hold misses at the fast
  corner) and, in sign-off's extraction, gives back the gain (C1, C2).

Most of the gap between the flow and sign-off comes from the slow corner's
wiring: sign-off takes the kit's extraction rules, which are nominal, with
their capacitance times 1.12 (its note on the corners check), while the flow
and the change's layout stage read them as they are. On the released layout
the slowest path of the change (``rd_binary[3]`` to ``word_data[40]``) reads
+0.675 ns with the flow's extraction, +0.398 ns with every capacitance of
that extraction times 1.12 (``022/scale_spef.py`` and
``022/scaled_slack.tcl``), and +0.337 ns in sign-off (run 021). A later
change should judge its estimates with that factor.

A later change of this kind needs free spare buffers near the ToF loader and
a clock tap at an upper level of the tree in the base layers, which release
1.2's base does not hold. The change of release 1.2 therefore stays as run
020 made it, with the two own checks open.

Floor runs on the released layout
=================================

After the attempts, the same build folder rebuilt the layout stage of run
020 (its final DEF equal to run 021's byte for byte), and ``make
eco-bench-netlist`` ran the six floor runs, ``floor_held`` among them, on
its routed netlist: 6 of 6 passed (``022/floor-netlist.txt``).
