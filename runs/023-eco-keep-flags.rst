=====================================================================
023: the change with keep flags, without a later capture clock
=====================================================================

Release 1.2's change (run 020) takes the comparison with the floor into the
select that zeroes a padded sample, so that the comparison ends at the ToF
loader's 48 sample and word registers within one ``core_clk`` cycle after
the ToF buffer's read select. It meets timing only because those registers
are clocked about 0.9 ns later through spare buffers, which breaks the
project's clock report and the chip-level harness (runs 020 to 022). This
attempt, the fourth, changes where the floor acts instead of the clock.

The change
==========

The patched RTL (``eco/rtl.patch``) registers the comparison beside each half
of a word as a keep flag and clears a half whose flag is clear after its
registers, where the paths have several nanoseconds to spare:

- ``keep_low`` takes ``c >= F`` with the low sample (on ``low_clk``), and the
  word's low half takes ``low_sample`` only while ``keep_low`` is set;
- ``keep_word`` takes ``c >= F`` with the word (on ``word_clk``), and the
  loader's word output (``word_out``, the port formerly named ``word_data``)
  carries the word's sample field (bits 55:32) only while ``keep_word`` is
  set;
- the sample select keeps the base's padding alone, so that the base's
  padding gates are not touched.

The function at the block's ports is that of release 1.2: a sample below the
floor reaches the edge store as zeros, in the same word and the same cycle.
The reference model and the tests are unchanged.

The change's own logic (``eco/floor_delta.sv``) is the comparison tree of
release 1.2, ending in an inverter that drives the two flags' ``D``, and 48
AND gates with two buffer trees of three spare buffers each. The planner maps
an AND gate onto an AND2, a NAND2 with an inverter, or a MUX2 whose select and
``A0`` take the same input. The two flags are spare flip-flops taken before
the floor register's, nearest the top of their clock branch: ``keep_word``
joins a leaf net of the word gate's branch that has room, and ``keep_low``
hangs on a spare inverter beside the driver of the level above the low
gate's leaves (all three leaves of that branch drive eight registers). Their
resets stay tied high, as the word's registers have none. The floor register
takes two spare buffers one level above the loader branch's leaf buffers, as
attempt C1 of run 022 did. No clock gate is delayed, and no hold buffer was
needed. The layout stage (``eco/floor.tcl``) lost its useful-skew step.

A first sign-off equivalence check failed on 8 of 28,012 registers,
``u_loader.u_write_port.edge_wr_data[56]`` to ``[63]``, and the project's
own equivalence check ended at its budget without a proof, naming the same
eight points: the first version of the patch cleared bits 63:56 of the word
output too, which the base drives from registers whose input is constant
zero (they hold any value until the first word), and the layout clears only
the sample field. The patch now clears bits 55:32 alone, which gives the
same words at the ports; both checks then passed (sign-off's in 139 s, the
project's in about 150 s).

Results
=======

On the sources of this run's commit, in a build folder copied from ``main``'s
(the base's final layout equal to run 021's byte for byte), the change's
layout stage ran in 23 s and rerouted 469 nets.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (run 020)
     - this run
   * - spare cells used
     - 219
     - 233: 32 AND2, 32 NAND2, 23 NOR2, 12 OR2, 35 MUX2, 7 XOR2, 44
       inverters, 11 small and 27 big buffers, 10 flip-flops
   * - nets rerouted, layout stage / sign-off count
     - 480 / 507
     - 469 / 487
   * - sign-off ``slack`` (``--only``), setup slow / hold fast
     - +0.337 / +0.044 ns
     - PASS, +0.366 / +0.044 ns; the worst setup path is the base's
       (``u_solver.u_edge_store.read_data[195]``)
   * - the change's slowest path, flow extraction
     - +0.675 ns with the later clock
     - +0.687 ns, ``rd_binary[3]`` to ``keep_low``
   * - sign-off ``clocks``, ``electrical``, ``frozen`` (``--only``)
     - pass; ``core_clk`` skew 1.244 ns
     - pass; skew 0.190 ns, latency 2.181 ns, clock slew 87.8 ps; no cell
       added, removed, resized or moved
   * - sign-off ``lock``, ``design``, ``bench``, ``coverage``,
       ``mutants`` (``--only``)
     - pass; mutants 28 of 30, control 19 of 20
     - pass; the same mutant figures
   * - own clock report, slow corner
     - fails: skew 1.249 ns, insertion 2.050 to 3.299 ns
     - passes: skew 0.215 ns, insertion 2.050 to 2.265 ns (mean 2.140 ns);
       fast corner 0.106 ns
   * - slow model's latest ``core_clk`` insertion, zero pin slew
     - 3.080 ns
     - 2.095 ns (the base: 2.047 ns)
   * - chip-level harness
     - fails: 32 ``scan_out`` budgets missed, up to 4.1 ns
     - passes: every budget at all 233 ports; worst slack 1.038 ns on the
       harness's side at the slow corner, 0.079 ns at the fast corner
   * - scan shift
     - 64 chains, longest 467
     - 64 chains, longest 467, both flags in their chains
   * - floor runs, patched RTL / routed netlist
     - 6 of 6 / 6 of 6
     - 6 of 6 / 6 of 6

The planner's own check was seen to fail on a bad input: with one gate of
the word's sample field given the low half's flag, it reported
``edge_wr_data[32]`` changed and ended with ``plan: FAIL``.

.. image:: 023-spares.png
   :width: 600

The map (``make spare-map``) shows the 280 spare groups in blue and the 40
groups whose cells the change uses in red; the 233 spares in use lie in the
right half of the core, around the ToF loader, the ToF buffer and the edge
store's write port.

The sign-off figures come from ``signoff run signoff/dup_eco.toml --only``
runs with their own ``--out`` folders at four cores; their ``goals`` check
reports the figures of the checks that did not run as missing, as a partial
run does. The excerpts are in ``023/signoff-excerpts.txt`` and
``023/own-checks-excerpt.txt``; the equivalence checker's verdicts are in
the tools folder (``logs/023-equivalence.txt``).

Not run here: the whole sign-off, idle power, IR drop, the strict antenna
deck, the four-state check and the views' read-back checks. Run 024 runs them
all on the committed sources.
