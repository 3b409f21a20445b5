======================
Release 1.1 of ``dup``
======================

Release 1.1 hands chip integration the same block as release 1.0 (the same
function, tile schedule, ports, constraints and timing targets) in a smaller
die and at lower power, with an abstract that a chip router can enter and a
harness that shows it doing so. It rests on run 015, a ``make signoff``
from a clean checkout of afbaeb0 under the release bars, with empty build
and home folders, that ended in SIGNOFF PASS with every check of the
project's own passing. The layout is the one that the flow of 43c0489 builds
from the RTL of 0501fba; afbaeb0 builds the same layout, with the views of
3d23cc8 committed.

What changed
============

- RTL (0501fba): clock gates on each word of the three crossing buffers and
  on the write and read address registers of each depth bank. Each port
  keeps its cycle behaviour: the locked bench passes 16 of 16 with a tile
  time of 4,655 cycles, and the routed netlist is proved equal to the RTL.
  The reason was power: the layout alone gave back about 2 mW of the 10 mW
  needed. ``scan_en`` reaches the new gates as their test enable.
- Outline (43c0489): 68% at the floorplan by the rule of the frozen outline,
  die 3,178.56 x 2,128.14 um, 18% smaller than 1.0. The cells of the window,
  the ToF sample file and the depth store are padded by three sites so that
  the centre keeps room for the wires that cross it; each side's pin banks
  stand at least 120 um apart; the SRAM clock branches use smaller delay
  stages; the layout keeps slews under 0.9 ns at the slow corner; and a
  routed repair on extracted wires follows detailed routing. Run 012 gives
  the attempts behind each setting.
- Abstract (28d33bb, 0466807): the obstruction is cut back around each signal
  pin on its layer, with an access channel to the die edge, and kept off the
  TopMetal1 supply straps; TopMetal2 and TopVia2 stay free. The abstract
  check reads pin sides and layers from the floorplan's pin script.
- Chip-level harness (28d33bb): ``make harness`` places the abstract in a
  larger die, joins a TopMetal2 grid to its straps, routes every signal pin
  to a harness register and times the harness with the slow and fast
  models against every port budget. ``make harness-selftest`` shows it
  failing on spoiled abstracts and budgets. Both run in ``make signoff``.
- IR drop with the chip's feed (9942747): ``make ir-chip-feed`` adds the
  chip's TopMetal2 straps every 500 um, fed at their ends alone, and
  analyses the static drop; it runs in ``make signoff``.
- Views (3d23cc8): rebuilt from the 1.1 layout; each timing model is written
  in a session of its own corner.
- Checks: ``make views-selftest`` joins ``make signoff`` and ``make test``;
  the idle power check also fails where the root clock gate passes an edge
  while the core is idle (8998fc1), which catches the two clock-gate mutants
  that survive the bench.
- Sign-off configuration (b763f69): the words of the crossing buffers are
  listed as retimed for the register check, since synthesis and the
  sign-off's reader name them differently now that each word has its own
  gate.
- ``runs/signoff.csv`` renewed by run 013 on this layout.

Sign-off
========

Run 015 rebuilt every stage from synthesis to the GDS and the views in a
fresh clone of afbaeb0, in 2 h 19 min. The sign-off command passed 31 checks
(three not applicable: frozen, levels and faults), among them the comparison
of the committed LEF and timing models with the rebuilt ones (3 of 3) and of
the run's figures with ``runs/signoff.csv`` (20 of 20). All 17 steps of the
project's own passed: scan shift, idle power, IR drop with the chip's feed,
flow checks, clock report, floorplan, strict antenna deck, four-state check,
update latency, equivalence, the views' read-back and self-test, and the
chip-level harness and its self-test. The run record gives the check lines.

Views
=====

``make views`` writes every view from the final layout and reads each one
back; the abstract and the two timing models are committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout with the SRAMs merged
     - ``build/dup/views/dup.gds``
     - no
   * - LEF abstract, obstruction cut back around each signal pin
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

The integration notes give the outline, pin spans, supply straps, insertion
delays, power, both IR drop figures and the harness of 1.1, and what each
view leaves out (section Hand-off views).

Figures
=======

Release 1.0 from run 011 at 3be1414; release 1.1 from run 015 at afbaeb0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - die
     - 3,513.12 x 2,351.16 um, 8,259,907 um2
     - 3,178.56 x 2,128.14 um, 6,764,421 um2
   * - utilisation at the floorplan / routed
     - 56% / 58.35%
     - 68% / 71.29%
   * - synthesised / placed cells
     - 201,196 / 226,293
     - 197,026 / 224,186
   * - setup slack, slow corner / hold slack, fast corner
     - +0.147 ns / +0.053 ns
     - +0.364 ns / +0.050 ns
   * - power at full load, sign-off power check
     - 217.5 mW
     - 205.4 mW
   * - idle power ratio, final netlist
     - 6.50%
     - 2.02%
   * - IR drop, every strap fed / chip's TopMetal2 straps every 500 um
     - 0.07% / not analysed
     - 0.07% / 0.90% (VDD), 0.92% (VSS)
   * - global route, edges one track over the adjusted capacity
     - 12
     - 9
   * - ``core_clk`` skew, slow corner
     - 0.202 ns
     - 0.146 ns
   * - tile time, sustained stream, RTL and final netlist
     - 4,655 core cycles (limit 7,400)
     - 4,655 core cycles
   * - update latency, fine / middle / coarse
     - 15 / 13 / 12 cycles
     - 15 / 13 / 12 cycles
   * - scan chains
     - 64, longest 442 flip-flops
     - 64, longest 442 flip-flops
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - chip-level harness
     - not run
     - 730 nets routed with no violation, every port budget held

Known weaknesses
================

- Global routing ends with 9 gcell edges one track over the adjusted
  capacity, all with free tracks, where the wires from the sample file,
  window and depth store to the ring of lanes cross at the centre
  (``signoff/pending``). Detailed routing ends with no violation. The best
  attempt of run 012 gave 1 edge, at an outline of 65% whose tightest area
  detailed routing could not be shown to fill.
- The loader and the stream interfaces lie on the east side, away from the
  west stream pins. Fences that hold them by their pins cost 500 to 3,000
  edges of overflow (run 012); the input pins carry 2.7 times less wire than
  in 1.0.
- The lanes are placed freely, not in the rows of the architecture.
- The register check pairs the crossing-buffer words by no name, so they are
  listed as retimed and what they feed rests there on 20,000 random cycles.
  The equivalence checker proves the routed netlist equal to the RTL.
- Mutants 21 and 25 survive the sign-off bench. Mutant 21 is proved to change
  no output given the interface's reset length; for 25 the first four edges
  after a reset are argued, not proved (run 014). The idle power check
  catches both.
- The timing models carry the flow's one extraction model at both corners
  and leave out the crossing exceptions.
- The block's own hold slack at ``scan_in[23]`` in the harness is 0.025 ns
  at the fast corner, the smallest of the port budgets.

Not run
=======

- No scan test patterns, so no fault coverage. The SRAMs have no test access
  from the chip.
- The release run's DRC leaves out the kit's extra rules and the density
  rules; run 013 ran the extra rules on the same layout and passed them.
  Density was not checked. DRC and LVS treat the SRAMs as black boxes.
- Timing of the views in a chip netlist other than the project's harness.
- ``runs/signoff.csv`` was renewed by run 013, not by the release run, which
  cannot record; the release run compared its figures with it.
