===============================
015: release run of release 1.1
===============================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of afbaeb0,
with an empty build folder and an empty home folder, at four cores for the
sign-off command and eight threads for the flow. It rebuilt every stage from
synthesis to the GDS and the hand-off views, ran the sign-off command under
the release bars, and then the project's own checks. The run started at
12:17 and ended 2 h 19 min later, at 14:37; the sign-off command took about
63 minutes of it, from 12:22 to 13:25.

The rebuilt layout is the one of run 012 and run 013: the routed DEF has the
same checksum as that of the working tree at 3d23cc8, and the rebuilt LEF is
byte-identical to the committed ``views/dup.lef``. afbaeb0 differs from
43c0489, the flow of the layout, only in records, documents, the committed
views, the project's checks, the pending list and the sign-off
configuration's ``[[retimed]]`` entry (b763f69).

Sign-off
========

The sign-off command ended in SIGNOFF PASS with 31 checks passed and three
not applicable (frozen, levels and faults). Under the release bars it
compared the committed LEF and timing models with the rebuilt ones (rebuilt,
3 of 3) and the run's figures with ``runs/signoff.csv`` as run 013 recorded
it (record, 20 of 20). The register check, which failed in run 013 on the
naming of the crossing buffer words, passed 7 of 7 with the ``[[retimed]]``
entry. The check lines, with their notes, are in ``015/signoff-excerpt.txt``::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 990 s
    PASS  power        4 of 4 items passed, 2486 s
    PASS  lvs          11 of 11 items passed, 2560 s
    PASS  drc          3 of 3 items passed, 3024 s
    PASS  rtl          7 of 7 items passed, 3469 s
    PASS  ir           2 of 2 items passed, 3481 s
    PASS  mutants      2 of 2 items passed, 3791 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dup: 31 passed; not applicable: frozen, levels, faults

Own checks
==========

Every own check of ``make signoff`` passed after it, on the same layout. The
figure lines are in ``015/own-checks-excerpt.txt``, and the equivalence
checker's closing lines in the tools folder (``logs/015-equivalence.txt``)::

      PASS  gds
      PASS  view-files
      PASS  sign-off
      PASS  scan-shift
      PASS  idle-power
      PASS  ir-chip-feed
      PASS  flow-checks
      PASS  clock-report
      PASS  check-floorplan
      PASS  antenna-strict
      PASS  xcheck
      PASS  latency
      PASS  equivalence
      PASS  views
      PASS  views-selftest
      PASS  harness
      PASS  harness-selftest

Figures
=======

Every figure equals that of run 013, since the committed flow builds the
same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (3d23cc8)
     - run 015 (afbaeb0, clean clone)
   * - die
     - 3,178.56 x 2,128.14 um, 6,764,421 um2
     - 3,178.56 x 2,128.14 um, 6,764,421 um2
   * - synthesised / placed cells
     - 197,026 / 224,186
     - 197,026 / 224,186
   * - setup slack, slow corner / hold slack, fast corner
     - +0.364 / +0.050 ns
     - +0.364 / +0.050 ns
   * - power, sustained workload (sign-off power check)
     - 205.42 mW
     - 205.42 mW
   * - idle power ratio, final netlist
     - 2.02% (4.627 of 228.639 mW)
     - 2.02% (4.627 of 228.639 mW)
   * - IR drop, every strap fed / chip's TopMetal2 straps every 500 um
     - 0.07% / 0.90% VDD, 0.92% VSS
     - 0.07% / 0.90% VDD, 0.92% VSS
   * - ``core_clk`` registers, insertion and skew, slow corner
     - 26,495, 2.088 to 2.234 ns, 0.146 ns
     - 26,495, 2.088 to 2.234 ns, 0.146 ns
   * - scan chains
     - 64, longest 442, 1,256 cycles shifted
     - 64, longest 442, 1,256 cycles shifted
   * - tile time, bench
     - 4,655 cycles
     - 4,655 cycles
   * - update latency, fine / middle / coarse
     - 15 / 13 / 12 cycles
     - 15 / 13 / 12 cycles
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - strict antenna deck
     - no marker in 31 rules
     - no marker in 31 rules
   * - chip-level harness
     - 730 nets, no violation, every budget held
     - 730 nets, no violation, every budget held (worst hold slack 0.025 ns on the block's side, ``scan_in[23]``)
   * - register check
     - FAIL on the crossing buffer words' naming
     - PASS, 7 of 7 (2,255 of 87,617 points on 20,000 random cycles)

Not run or left out
===================

- The sign-off's DRC left out the kit's extra rules and the density rules, as
  its notes say ("this is a release of over 10,000 cells"); run 013, without
  the release bars, ran the extra rules on the same layout and passed them.
  DRC and LVS treat the SRAMs as black boxes.
- The release run cannot record (the command refuses ``--release`` with
  ``--record``); ``runs/signoff.csv`` is run 013's, and the record check
  found all 20 figures equal to it.
- The register check rests 2,255 of 87,617 compare points on 20,000 random
  cycles rather than a proof; the equivalence check of the project proves the
  routed netlist against the RTL.
- Global routing ends with 9 edges one track over the adjusted capacity, as
  in run 012 (``signoff/pending``).
- CI was not run beside this run; the CI of the release commit is the next
  one.
