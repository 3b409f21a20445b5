========================
Release 1.2.1 of ``dup``
========================

Release 1.2.1 makes release 1.2's change, the ToF confidence floor
(register 4), again on the same base layers in metal and via layers alone,
without the later capture clock that kept release 1.2 from two of the
project's own checks. The base (release 1.1 with spare cells and local tie
cells, signed off by run 018), the function at the ports, the reference
model, the tests, the outline, the pins and the abstract are release 1.2's.

Run 024, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
6152ee9 with an empty build folder, rebuilt the base and the change and ended
in SIGNOFF PASS with 30 checks of ``signoff/dup_eco.toml``: ``[frozen]``
against the base's final layout (base layers, ports, pins and outline kept)
with no cell added, removed, resized or moved and 487 nets rerouted; it
renewed ``runs/signoff.csv``. All 21 of the project's own checks passed,
the clock report and the chip-level harness among them. The release run,
run 027, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
0fddcfc with empty build and home folders, rebuilt the same layout and ended
in SIGNOFF PASS with 31 checks under the release bars; its record check
found the figures equal to run 024's, and all 21 own checks passed again.
Release 1.2.1 is the layout that 0fddcfc builds, the change of 6b3748a on
the base of 201228f with the views of 6152ee9. The first release run, run
025, lost its sign-off command to the out-of-memory killer while another
sign-off session ran beside it, and was stopped.

What changed
============

- The change's logic (``eco/rtl.patch``, ``eco/floor_delta.sv``, 6b3748a):
  the comparison c >= F no longer joins the select that zeroes a padded
  sample. Two keep flags take it beside the halves of a word, ``keep_low``
  with the low sample and ``keep_word`` with the word, and 48 spare AND
  gates (or a NAND2 with an inverter, or a MUX2) clear a half whose flag is
  clear: the low half on its way from ``low_sample`` into the word, and the
  word's sample field (bits 55:32) on its way to the edge store's write port.
  Every path through those gates or from the flags has at least 3.2 ns
  of slack at the slow corner (flow extraction). The sample
  select keeps the base's padding alone. The ToF loader's word output is
  named ``word_out`` in the patched RTL, because ``word_data`` is now the
  register behind it.
- Clocks: no register of the base is clocked later. The keep flags are
  spare flip-flops on the clock branches of the halves they belong to
  (``keep_word`` on a leaf with room, ``keep_low`` on a spare inverter beside
  the driver of the level above its leaves); the floor register takes two
  spare buffers one level above the loader branch's leaf buffers. The
  layout stage lost its useful-skew step, and needed no hold buffer.
- Views: the timing models are rebuilt (6152ee9). The slow model's latest
  ``core_clk`` insertion is 2.095 ns at zero pin slew (release 1.2: 3.080
  ns; the base: 2.047 ns); the abstract is unchanged.
- The planner's check compares every register and macro input that the
  patch does not name with the base, the word's functional loads given the
  cleared value; the equivalence copy of the netlist names the two flags as
  the RTL's registers (``eco/floor_names.py``).

Figures
=======

Release 1.2 from run 020 at ff4f647 (found again by the release run 021);
release 1.2.1 from run 024 at 6152ee9 (found again by the release run 027 at
0fddcfc). The base is run 018's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - die, placed cells
     - 3,178.56 x 2,128.14 um, 226,874 cells
     - the same (none added, removed, resized or moved)
   * - spare cells in use
     - 219 (6 buffers of useful skew and 74 hold buffers among them)
     - 233 (10 flip-flops, 48 gates clearing the word's halves, no hold
       buffer)
   * - nets rerouted by the change, sign-off count
     - 507
     - 487, on Metal1 to Metal5 and Via1 to Via4
   * - setup slack, slow corner / hold slack, fast corner
     - +0.337 / +0.044 ns
     - +0.366 / +0.044 ns
   * - power at full load, sign-off power check
     - 205.7 mW
     - 205.6 mW
   * - idle power ratio
     - 2.07%
     - 2.07%
   * - IR drop, every strap fed / chip's TopMetal2 straps every 500 um
     - 0.06% / 0.977% and 0.951%
     - 0.06% / 0.977% and 0.950%
   * - ``core_clk`` skew, sign-off clocks check / own clock report (slow)
     - 1.244 / 1.249 ns
     - 0.190 / 0.215 ns
   * - ``core_clk`` insertion of the registers, slow corner; slow model's
       latest insertion at zero pin slew
     - 2.050 to 3.299 ns; 3.080 ns
     - 2.050 to 2.265 ns; 2.095 ns
   * - chip-level harness
     - 32 ``scan_out`` budgets missed, up to 4.051 ns
     - every budget held; 715 nets routed
   * - tile time, RTL and final netlist
     - 4,655 core cycles
     - 4,655
   * - update latency, fine / middle / coarse
     - 15 / 13 / 12
     - 15 / 13 / 12
   * - scan chains
     - 64, longest 467
     - 64, longest 467
   * - coverage, lines / branches (locked bench)
     - 99.71% / 99.38%
     - 99.71% / 99.38%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - floor runs, patched RTL / base RTL / routed netlist
     - 5 of 5 / each fails / 5 of 5 (``floor_held`` later: 6 of 6, run 022)
     - 6 of 6 / each fails / 6 of 6
   * - own checks
     - 19 of 21 (clock report and harness failed)
     - 21 of 21

Known weaknesses
================

- The change's slowest path, from the ToF buffer's read pointer through the
  comparison to ``keep_low``, has +0.687 ns with the flow's extraction (run
  023); sign-off's slow corner reads wires about 12% more capacitive. The
  worst setup path of the block is the base's.
- The keep flags, like the word's registers, have no reset: until the first
  word, a flag holds any value, as the word does; the word is not valid
  before then.
- Global routing of the base ends with 8 gcell edges one track over the
  adjusted capacity, all with free tracks (release 1.1: 9); the router
  clears every violation (``signoff/pending``).
- The change's planner checks its edits against its own reading of the
  patched design; the floor runs on the routed netlist and both equivalence
  checks are the checks that do not share it. The first version of this
  patch cleared bits 63:56 of the word output too, which the base drives
  from registers with a constant input; both equivalence checks failed on
  it and the planner's check did not see it (run 023).
- The floor runs are not among the locked bench's runs; coverage and mutants
  are the sign-off's on the locked runs alone, so the floor's branches count
  as unreached there.
- Mutants 21 and 25 survive the sign-off bench as in 1.1 (the idle power
  check catches both), and control mutant 100 survives.
- The spare flip-flops have no reset and are clocked only in scan shift,
  except the ten that the change uses; test pattern generation must treat
  the others as cells that shift but never capture.
- The timing models carry the flow's one extraction model at both corners
  and leave out the crossing exceptions, as in 1.1.

Not run
=======

- The kit's extra DRC rules in full and the density rules (``[decks]``), as
  in release 1.2; release 1.1's layout passed the extra rules in run 013.
  Run 026 ran the extra rules on this layout: the main decks and five of the
  six parts ended without a marker, and the sixth was stopped unfinished
  after 1 h 58 min. DRC and LVS treat the SRAMs as black boxes.
- No scan test patterns, so no fault coverage.
- Timing of the views in a chip netlist other than the project's harness.
