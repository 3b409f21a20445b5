============================================================
020: sign-off of release 1.2 (the change), with ``--record``
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ff4f647 with
an empty build folder, at eight threads for the flow and four cores for the
sign-off command, from 22:08. It rebuilt the base from synthesis through
routing, the change on the base's final database (``eco/floor.tcl`` as flow
variant ``eco``), the GDS, the patched sources and their synthesis, and the
views, then ran the sign-off command with ``signoff/dup_eco.toml`` and every
check of the project's own. No other sign-off session ran beside it.

Sign-off
========

SIGNOFF PASS with 30 checks passed; lock, levels and faults were not
applicable, and record wrote 18 figures to ``runs/signoff.csv`` under the
name ``dup_eco`` (the 20 figures of ``dup``, release 1.1's base, stay). The
committed views equal the rebuilt ones (rebuilt, 3 of 3), ``[frozen]``
passed against the base's final layout of the same run, and the goals held
no cell added, removed, resized or moved and 507 nets rerouted (at most
600). The kit's extra DRC rules were left out (``[decks]``). The lines are
in ``020/signoff-excerpt.txt``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 623 s
    PASS  slack        42 of 42 items passed, 909 s
    PASS  frozen       4 of 4 items passed, 981 s
    PASS  equiv        6 of 6 items passed, 1169 s
    PASS  power        4 of 4 items passed, 1330 s
    PASS  clocks       16 of 16 items passed, 1476 s
    PASS  lvs          11 of 11 items passed, 2050 s
    PASS  rtl          7 of 7 items passed, 3138 s
    PASS  gatesim      24 of 24 items passed, 3543 s
    PASS  drc          3 of 3 items passed, 3549 s
    PASS  mutants      2 of 2 items passed, 3978 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dup_eco: 30 passed; not applicable: lock, levels, faults, record

The locked bench (16 of 16) and its gate-level runs (24 of 24) pass on the
patched RTL and on the change's final netlist. The register check rests 2,261
of 87,641 compare points on random cycles, as its note gives; the
equivalence check against the patched RTL resynthesised passed.

Own checks
==========

The project's own steps ran after the sign-off command on the same build
(``020/own-checks-excerpt.txt``). The strict antenna deck took about an hour,
so that the steps after it could not end within the session: they ran on a
copy of the run's build folder in a second clone of ff4f647 (``xcheck`` to
``floor-netlist``), with the same files, while the antenna deck went on. Of
the 21 steps, 19 passed and two failed:

- passed: GDS, view files, sign-off, scan shift (64 chains, longest 467 of
  500, the floor register's spares among them), idle power (2.07%, full load
  229.020 mW from the bench's workload), IR drop with the chip's feed
  (0.977% VDD, 0.951% VSS), flow checks (setup +0.390 ns, hold +0.072 ns at
  the fast corner), floorplan (29,978 checks), strict antenna deck (no
  marker in 31 rules), four-state check on the patched RTL, update latency
  (15 / 13 / 12), equivalence of the routed netlist with the patched RTL
  (the checker's lines in the tools folder, ``logs/020-equivalence.txt``),
  views and their self-test, the harness self-test, the floor runs on the
  patched RTL (5 of 5), on the base RTL (each fails, as it must), the unit
  benches of kind 7, and the floor runs on the routed netlist (5 of 5).
- clock report: the project's own bound on ``core_clk`` skew (0.3 ns) and
  insertion (3.2 ns) fails, at 1.249 ns and 3.299 ns at the slow corner. The
  loader's sample and word registers are clocked later on purpose (useful
  skew); the check knows no intended offset. The sign-off's clocks check,
  whose bound is on the registers of port paths, passed. Open.
- harness: the chip-level harness built on the change's abstract routed
  1,064 nets (the base's run 018: 721) and missed the output budget of 32
  ``scan_out`` ports by up to 4.1 ns on the harness's side, at the slow
  corner. Its clock reaches the harness's registers at 3.435 ns, because
  the harness builds its clock tree to the latest ``core_clk`` insertion of
  the block's slow timing model, which the useful skew raised from 2.047 ns
  (run 018) to 3.080 ns. The useful skew thus reaches the block's views; a
  chip that balances its clock to the model's latest insertion meets the
  same. Open.


Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 base, run 018 (201228f)
     - 1.2 with the change, run 020 (ff4f647)
   * - setup slack, slow corner / hold slack, fast corner
     - +0.364 / +0.044 ns
     - +0.337 / +0.044 ns
   * - power at full load, sign-off power check
     - 205.5 mW
     - 205.7 mW
   * - placed cells / cell area
     - 226,874 / 3,649,940 um2
     - the same cells in the same places
   * - wire length
     - 12,195,624 um
     - 12,320,194 um
   * - IR drop, every strap fed
     - 0.06%
     - 0.06%
   * - ``core_clk`` clock skew, sign-off clocks check
     - 0.184 ns
     - 1.244 ns, the loader's sample and word registers clocked later on
       purpose
   * - coverage, lines / branches, locked bench
     - 100% / 99.79% (RTL)
     - 99.71% / 99.38% (patched RTL; the floor's branches are reached by the
       floor runs, which are outside the locked bench)
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

The change
==========

The change's own logic (``eco/floor_delta.sv``) is mapped onto spares of the
base by ``eco/plan_floor.py`` (139 spare cells, the floor register's eight
flip-flops among them); ``eco/floor.tcl`` then
clocks the sample and word registers of the ToF loader later through three
spare buffers in front of each of their two clock gates and puts spare
buffers in front of 74 register and clock-gate inputs that the later clock
leaves short of hold (``build/dup/eco/plan.txt`` and ``floor.log`` of the
run). ``make spare-map`` (with ``--base``) counts the spare cells whose
connections differ from the base's::

    spare cells in use: 219 (and2 13, buffer_big 19, buffer_small 89, flop 8, inv0 8, inv1 9, mux2 16, nand2 15, nor2 17, or2 18, xor2 7)

.. image:: 020-spares.png
   :width: 600

The map shows in red each group with a spare cell in use, the others in
blue. The 480 nets that the layout stage touched are routed on Metal1 to Metal5
and Via1 to Via4 alone; no TopMetal layer, cell or fill changed (``[frozen]``
base layers). The sign-off counts 507 rerouted nets, the router having
moved some wires of neighbouring nets.
