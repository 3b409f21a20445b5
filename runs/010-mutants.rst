=======================
010: surviving mutants
=======================

The mutation check of run 008 (9300674) left five survivors: 22, 25, 27 and 30
of the draw over all modules and 99 of the control draw. Two of them now fail a
bench run. The configuration run loads one tile with ``scan_mode`` high (27),
and the workload run bounds the span of its status beats (30). The other three
change no output of the block, for the reasons given below, and stay in the
count. The RTL is unchanged.

The bench and mutation checks of the sign-off command ran on 5f34c96 with the
bench changes, at five cores, into a build folder of their own. The commits up
to a932317 change neither the RTL nor the bench and its cases::

    PASS  bench        16 of 16 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 447 s
            note: survivor 22 (all): rtl/dup_loader.sv:176: u_loader.u_tof.idle inverted in '!tof_idle', in the logic of u_loader.loader_busy
            note: survivor 25 (all): rtl/dup_power_ctrl.sv:38: 'idle_count != 3'd0' inverted in 'busy || idle_count != 3'd0', in the logic of u_power_ctrl.u_root_gate.enable
            note: survivor 99 (control): rtl/dup_drain.sv:91: 'group == 2'd3' inverted as the condition of 'if (group == 2'd3) begin', in the logic of u_drain.write_tile

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (9300674)
     - run 010
   * - mutants caught, all modules (bar 26 of 30)
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 19 of 20
     - 19 of 20
   * - survivors
     - 22, 25, 27, 30, 99
     - 22, 25, 99
   * - bench check, items passed (12 runs)
     - 16 of 16
     - 16 of 16
   * - line / branch coverage
     - 100% / 99.4% (6d7ebd8)
     - 100% / 99.8%, 1,354 lines and 487 of 488 branches

The five survivors of run 008 keep their numbers and places in this draw. Two
mutants that a proof showed to change no output were replaced (10 of all, 96
of control). Coverage comes from a separate run of the bench and coverage
checks on the same tree. The branch that it misses is the ``sweeps == 6'd0``
arm of ``last_half`` in the sequencer, which the ToF loader never passes on
because it reads a sweep count of 0 as 1.

Mutant 27: SRAM enable in scan mode
===================================

Every SRAM has its enable gated by ``~scan_mode``, as the interface requires
(Interface, section Scan). No run raised ``scan_mode``, so the enable of the
edge store could lose that term unseen.

The configuration case now ends with tiles 57 and 58. Tile 58 carries the flags
HOLD and SCAN_LOAD, and enters only after tile 57 has been delivered, when the
solver is idle. The bench raises ``scan_mode`` 300 ``fab_clk`` cycles after the
last beat of tile 57, sends the whole guide packet and all but the last ToF
beat of tile 58, and lowers ``scan_mode`` 300 cycles after the last beat taken.
The last ToF beat follows. Only the last sample word (samples 158 and 159)
reaches the loading slot, and the tile is solved on the guide codes and samples
of tile 56, which was loaded into the same slot. ``make_cases.py`` gives tile
58 the samples of tile 56 and a different guide image, takes tile 56's pixels
as the expected ones, and keeps tile 58's own status word. It checks that tile
58 solved on its own data would differ from tile 56 in at least half of its
beats. Given tile 56's guide image instead, the generator stopped as it
should. Both the generator and the bench number the tiles by their position in
the run, so tile 7 is index 58 and tile 5 is index 56::

    make_cases: config: tile 7 differs from tile 5 in only 0 beats

With the mutant, the edge store takes tile 58's words and the configuration
run fails from the first beat of that tile::

    ERROR at 231301.300 ns: tile 7 depth beat 0 (row 4, columns 4 and 5): expected 09709bb6a, got 096f6bb5b
    BENCH FAIL: 5 errors in test config

The interface treats ``scan_mode`` as static. The run changes it only while
no tile is in flight and both resets are released, where the bypassed reset
synchronisers pass the same high level that they hold. The depth store is
disabled as well, but it is idle during that window.

Mutant 30: pipeline wait of the sequencer
=========================================

``pipe_wait`` holds off the next tile for 16 cycles after the last record that
feeds the lanes. With bit 2 inverted at its output the counter reads 20, 23,
18, 21, 16, 11, 14, 9, 12, 15, 10, 13, 8, 3, 6, 1, 4, 7, 2, 5 and 0 after a
reload with 16, so it reaches zero after 20 cycles. At rest it repeats 4, 7, 2,
5 and 0, and ``tile_ready`` can rise only one cycle in five. The next tile is
accepted a little later and every beat is the same, so no check of the beats
can see it.

The workload run now bounds the span from its first to its last status beat at
32,004 core cycles, the span of the frozen RTL in this run. Counting from the
first status beat keeps the reset and the start state out of it. The mutation
check runs each bench run from a start of all ones, and the run without a
mutant met the bound there as well. With the mutant the workload run fails::

    ERROR at 271871.300 ns: the status beats span 32072 core cycles, more than the 32004 of the tile schedule
    BENCH FAIL: 1 errors in test workload

The bound is on the whole span rather than on each interval. In a copy with the
register input inverted instead, the mutant delivered tiles 1 and 2 six and nine
cycles early, because a later handshake moves the edge store writes against the
half-sweeps. The largest interval, which gives the tile time figure, fell from
4,655 to 4,652 cycles, while the span grew by 56. The bound fixes the schedule
exactly, so any later change that slows it must give a new figure.

Mutant 22: ToF loader in the loader's busy term
===============================================

With ``!tof_idle`` inverted, ``loader_busy`` holds in every cycle in which the
ToF loader is idle. ``tof_idle`` is low only while the loader holds padding or
a completed sample word. Padding occurs only inside an open packet, and
``tof_open`` is a term of its own. The root gate is open in the first cycle
after reset, because the idle count is reset to four. Take a later cycle in
which the loader holds a sample word and no other term of ``loader_busy``
holds, and assume the gate open in every cycle before. The write port is then
empty and no guide word is waiting, since a guide word keeps the guide unit
busy. Had the same held in the cycle before, the write port would have taken
the word at that edge, and no new word can be completed outside an open packet.
The cycle before was therefore busy, the idle count stands at four, and the
gate is open. By induction the root gate never closes after reset, and the
mutant is the root gate held open.

A copy of the RTL that counts the cycles in which the root gate enable is low
after reset gave these figures over the twelve runs:

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles with the root gate closed, per run
   * - as frozen
     - 4,678 to 10,113
   * - mutant 22
     - 0 in every run

A copy with the root gate enable tied high passed all twelve runs, with the
same status span of 32,004 cycles. Holding the root gate open costs idle
power only. The idle power check fails on it, at 15.33% against 15% (run 006,
section Bad input), but that check is not a bench run and does not count here.

Mutant 25: hold time of the root gate
=====================================

The inverted term gives the root gate the enable ``busy || idle_count == 0``.
While ``busy`` is high the gate is the same. After ``busy`` falls, the mutant
closes the gate for the four cycles of the idle count and then opens it for the
rest of the idle time, the converse of the design. In reset the idle count
stays at four and the gate follows ``busy``. Every register below the gate that
has a reset takes it asynchronously, and a simulation from zeros starts with an
idle count of 0, so that its first edge in reset still passes.

The mutant therefore shows only if a unit below the gate changes state on an
edge while ``busy`` is low, or needs an edge after its busy term has fallen.
The loader's term covers open packets, pending words, a paired tile and a
closed pair. The sequencer's term covers every task but idle, the drain rows,
the write buffer, a waiting tile and 16 cycles after its last record, which
empties the lane pipeline. The drain's term covers held rows, an unsent beat
and a pending status beat. The input buffers are terms of their own.

Mutant 25 passes all twelve runs with the same status span, and so does the
copy with the gate held open. The unit bench of the drain (``tests/unit/infra``)
counts gated edges at rest and catches this change (``broken_copies.py``), but
it is not a bench of the top level and does not count at sign-off.

Mutant 99: tile toggle of the drain
===================================

With the condition inverted, ``write_tile`` toggles on groups 0, 1 and 2 of the
last interior row of a tile instead of on group 3. Three toggles leave it where
one does, so after group 3 the two agree again. They differ only after groups 0
and 2 of that row. ``write_tile`` is read at one place only, when the first
group of a tile stores its status word in ``status[write_tile]``.

The sequencer drains each tile as 32 rows of four groups in consecutive records
(``drain_active`` carries groups 1 to 3 after group 0) and flags only group 0
of row 4, the first interior row, as the first. The next tile's drain cannot
start before the last row of the previous one, because the prolongation to the
fine level waits until ``drain_pending`` has fallen. A core reset clears the
sequencer and the drain together. The first group of a tile therefore always
arrives after the 128 groups of the tile before it, when both values agree.

``tests/formal/drain_write_tile.py`` proves the drain's part of this. It
places the drain and a copy with the mutant side by side, with the same inputs
from reset on, and the first flag on the first of every 128 groups after reset.
The outputs of the two copies are asserted equal in every step, together with
their state apart from ``write_tile`` in the last row. The proof uses the
project's behavioural model of the clock gate cell, with each clock edge and
latch phase as a step of the solver. It passed by k-induction at depth 4 in
9 minutes 43 s on one core::

    SBY 22:31:25 [drain_write_tile] summary: successful proof by k-induction.
    SBY 22:31:25 [drain_write_tile] DONE (PASS, rc=0)

With the same condition inverted for ``write_slot`` instead (``--change
write_slot``), the proof failed in its base case at step 3, on the assertion
that the write slots agree::

    SBY 22:22:19 [drain_write_tile] DONE (FAIL, rc=2)

The sequencer's part, that the first flag falls on the first of every 128
groups, rests on the argument above. A copy of the drain that keeps the
original ``write_tile`` beside the mutant's gave these counts over the twelve
bench runs: 128 first groups, all at a tile boundary and none with a different
``write_tile``, and 244 groups with a different ``write_tile``, two in every
tile drained in full.

Gate-level simulation
=====================

The gate-level check of the sign-off command ran the new bench on the netlists
of the working build (``build/dup``, synthesis of 21:33 and final DEF of
22:03), from three random starts and from all ones::

    PASS  gatesim      24 of 24 items passed, 492 s

The workload run gave a span of 32,004 core cycles from each start on both
netlists, and the configuration run passed with its tile loaded in scan mode.

Bench run time
==============

The configuration run grew from 200 to 270 us of simulated time, and the twelve
runs from 10.09 to 10.16 ms. Run one after another on a machine busy with
other jobs, the twelve runs took 17.3 to 21.8 s, against 18.9 to 25.4 s before
the change. The bench check reported 16.3 and 17.4 s of simulation in the two
sign-off runs.

Not checked
===========

- Mutants 22 and 25 are argued, not proved. No proof covers the claim that
  edges at rest change nothing below the root gate, and the sign-off's own
  proof of each stayed undecided.
- The proof of mutant 99 covers the drain alone. The sequencer's part is argued
  and seen in the bench runs, not proved.
- The whole sign-off was not run on this tree.
