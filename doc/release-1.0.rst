======================
Release 1.0 of ``dup``
======================

Release 1.0 hands the ToF-RGB guided depth upsampler to chip integration as a
flat hard macro in IHP SG13G2, with 16 update lanes, 12 SRAMs, ``core_clk``
at 155 MHz and ``fab_clk`` for the stream ports. It rests on run 011, a
``make signoff`` from a clean checkout of 3be1414 that ended in SIGNOFF PASS
under the release bars, with every check of the project's own passing. The
layout is the one that the committed flow builds at 3be1414, identical to
that of run 008.

Views
=====

``make views`` writes every view from the final layout, and reads each one
back. The abstract and the two timing models are committed in ``views/``,
where the sign-off compares them with the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout with the SRAMs merged
     - ``build/dup/views/dup.gds``
     - no
   * - LEF abstract
     - ``views/dup.lef``
     - yes
   * - timing model, slow corner (1.08 V, 125 C)
     - ``views/dup_slow_1p08V_125C.lib``
     - yes
   * - timing model, fast corner (1.32 V, -40 C)
     - ``views/dup_fast_1p32V_m40C.lib``
     - yes
   * - scan-inserted netlist
     - ``build/dup/views/dup.v``
     - no
   * - parasitics, one a corner
     - ``build/dup/views/dup_*.spef``
     - no
   * - constraints of the func and shift modes
     - ``build/dup/views/dup_func.sdc``, ``dup_shift.sdc``
     - no

What each view leaves out, and what the chip's constraints must add for it,
is given in the integration notes (section Hand-off views).

Figures
=======

All from run 011 at 3be1414.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,513.12 x 2,351.16 um
   * - placed cells, routed utilisation
     - 226,293, 58.35%
   * - setup slack, slow corner / hold slack, fast corner
     - +0.147 ns / +0.053 ns
   * - tile time, sustained stream, RTL and final netlist
     - 4,655 core cycles (limit 7,400)
   * - power at full load / idle ratio
     - 217.5 mW / 6.50%
   * - static IR drop, every strap fed
     - 0.78 mV (0.07%)
   * - scan chains
     - 64, longest 442 flip-flops
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20

Known weaknesses
================

- Global routing ends with 12 gcell edges one track over the adjusted
  capacity (``signoff/pending``). Detailed routing ends with no violation.
- The lanes are placed freely, not in the rows of the architecture, which
  cost 40 to 47% of wirelength in run 009.
- The timing models carry the flow's one extraction model at both corners and
  leave out the crossing exceptions.
- The abstract obstructs the whole outline on Metal1 to TopMetal1, pins
  included.
- Mutants 22 and 25 survive with an argued, not proved, equivalence, and 99
  with a proof (run 010).
- The IR drop with fewer feeds than every strap is a hand estimate.

Not run
=======

- No scan test patterns, so no fault coverage. The SRAMs have no test access
  from the chip.
- The kit's extra DRC rules and density rules. DRC and LVS treat the SRAMs as
  black boxes.
- A chip-level route against the abstract, and timing of the views in a chip
  netlist.
- ``make views-selftest`` is not part of ``make signoff``. It passed on views
  byte-identical to the released ones.
- ``runs/signoff.csv`` was not renewed by the release run, which cannot
  record. Its 20 figures were compared and found equal.
