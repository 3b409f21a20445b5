=================================================================
024: sign-off of release 1.2.1 (the keep-flag change), ``--record``
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 6152ee9 with
an empty build folder, at eight threads for the flow and four cores for the
sign-off command, from 06:46 to 09:35 (169 minutes). It rebuilt the base
from synthesis through routing, the change on the base's final database
(``eco/floor.tcl`` as flow variant ``eco``), the GDS, the patched sources and
their synthesis, and the views, then ran the sign-off command with
``signoff/dup_eco.toml`` and every check of the project's own. No other
sign-off session ran beside it; CI of 7991e5c ran beside it for its first
half hour. The base's and the change's final DEF equal those of run 023 byte
for byte.

Sign-off
========

SIGNOFF PASS with 30 checks passed; lock, levels and faults were not
applicable, and record wrote 18 figures to ``runs/signoff.csv`` under the
name ``dup_eco`` (the 20 figures of ``dup``, release 1.1's base, stay). The
committed views equal the rebuilt ones (rebuilt, 3 of 3), ``[frozen]``
passed against the base's final layout of the same run, and the goals held
no cell added, removed, resized or moved and 487 nets rerouted (at most
600). The kit's extra DRC rules were left out (``[decks]``). The lines are
in ``024/signoff-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, run 020
     - this run
   * - setup slack, slow corner / hold slack, fast corner
     - +0.337 / +0.044 ns
     - +0.366 / +0.044 ns
   * - power at full load, sign-off power check
     - 205.7 mW
     - 205.6 mW
   * - ``core_clk`` skew / latency, sign-off clocks check
     - 1.244 ns / not recorded
     - 0.190 ns / 2.181 ns
   * - nets rerouted, sign-off count
     - 507
     - 487
   * - synthesised cells of the patched RTL
     - 196,082
     - 197,569
   * - wire length
     - 12.320 m
     - 12.273 m
   * - coverage, lines / branches (locked bench)
     - 99.71% / 99.38%
     - 99.71% / 99.38%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Own checks
==========

All 21 of the project's own steps passed after the sign-off command, on the
same build (``024/own-checks-excerpt.txt``): GDS, view files, sign-off, scan
shift (64 chains, longest 467 of 500, the floor register's and both keep
flags' spares among them), idle power (2.07%, full load 228.882 mW from the
bench's workload), IR drop with the chip's feed (0.977% VDD, 0.950% VSS),
flow checks (setup +0.394 ns, hold +0.072 ns at the fast corner), clock
report (``core_clk`` skew 0.215 ns at the slow corner, 0.106 ns at the fast
one; insertion 2.050 to 2.265 ns), floorplan (29,978 checks), strict
antenna deck (no marker in 31 rules), four-state check on the patched RTL,
update latency (15 / 13 / 12), equivalence of the routed netlist with the
patched RTL (the checker's lines in the tools folder,
``logs/024-equivalence.txt``), views and their self-test, the chip-level
harness (715 nets routed, no violation, every budget held at the 233 ports
on harness registers) and its self-test, the floor runs on the patched RTL
(6 of 6), on the base RTL (each fails, as it must), the unit benches of
kind 7, and the floor runs on the routed netlist (6 of 6).

Against release 1.2 (runs 020 and 021), the clock report and the harness
now pass: the change clocks no register of the base later.

Not run: the kit's extra DRC rules and the density rules (``[decks]``); no
scan test patterns.
