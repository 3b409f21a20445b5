======================================================
017: sign-off of the 1.2 base, sign-off command killed
======================================================

``make signoff VARIANT=base`` ran in a fresh clone of 7cbc0d1 (the base with
the tie-net names of 3b5d3ea), with an empty build folder, at eight threads
for the flow and four cores for the sign-off command. It started at 17:39 and
ended at 19:47. The flow, the GDS and the views were done by 17:45.

Sign-off command
================

The command passed the checks below in its first 13 minutes. Then the
kernel's out-of-memory killer ended it (14.8 GB resident), at about 18:08,
while two more sign-off sessions ran in the working tree (the change's
timing and ``[frozen]`` checks); no verdict was written, so ``make signoff``
counts the step as failed. The lines are in ``017/signoff-excerpt.txt``::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  placement    3 of 3 items passed, 159 s
    PASS  structure    7 of 7 items passed, 250 s
    PASS  antenna      1 of 1 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  crossings    6 of 6 items passed, 460 s
    PASS  grid         7 of 7 items passed, 484 s
    PASS  equiv        6 of 6 items passed, 762 s

Since then one sign-off session at a time runs on this machine.

Own checks
==========

The project's own steps ran to the end on the same layout
(``017/own-checks-excerpt.txt``). Twelve passed: GDS, view files, scan shift
(64 chains, longest 467 of 500), flow checks (setup +0.392 ns, hold +0.188 ns
slow and +0.090 ns fast), clock report (``core_clk`` skew 0.157 ns at the
slow corner), floorplan (29,978 checks), strict antenna deck (no marker in 31
rules), four-state check, update latency (15 / 13 / 12), equivalence of the
routed netlist with the RTL (the checker's lines are in the tools folder,
``logs/017-equivalence.txt``), the views' self-test and the chip-level
harness with its self-test. Three failed, each on something that the spare
cells brought:

- idle power: 477 nets stayed unknown through the window. The spare
  flip-flops have no reset and are clocked only in scan shift, so the
  simulation from an unknown state never settles them, nor the shift inputs
  that follow them. The workload simulation now starts every register at a
  random value of a fixed draw, as a chip powers up (bc5be51); on the
  change's layout the check then passed at 2.07%.
- IR drop with the chip's feed: it reads the idle power check's activity,
  which was not written.
- views: the parasitics check of the view netlist asked for the net of each
  open output of the spare cells and printed 1,000 warnings. It now passes
  over outputs that have no net (201228f).

Run 018 signs the base off again at 201228f.
