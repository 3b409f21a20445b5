=============================
014: the two idle mutants
=============================

Two mutants of the sign-off draw over all modules survive the bench, and were
only argued in run 010. The RTL change of 0501fba renumbered them:

.. list-table::
   :header-rows: 1

   * - number, 0501fba (release 1.0)
     - mutation
   * - 21 (22)
     - ``rtl/dup_loader.sv:176``: ``u_loader.u_tof.idle`` inverted in
       ``!tof_idle``, in the logic of ``u_loader.loader_busy``
   * - 25 (25)
     - ``rtl/dup_power_ctrl.sv:38``: ``idle_count != 3'd0`` inverted in the
       enable of the root clock gate

Both change only when the root clock gate opens. Mutant 21 counts the ToF
loader busy while it is idle, so the root gate stays open while the core has
nothing to do, and mutant 25 keeps it open once the idle count has run
down.

Proofs
======

``make -f tests/formal/Makefile root-gate-mutants`` runs three proofs on the
RTL of 0501fba, each with every clock gate modelled as its enable qualifying
the registers' update, and each seen to fail on a nearby change:

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - bad variant
   * - an edge that the root gate passes while the core is idle changes no
       register below it and enables no SRAM (loader, solver and drain; 9,403
       register bits directly and 17,264 below 21 closed gates)
     - PASS by k-induction, 572 s
     - the guide buffer left out of busy: FAIL at step 17, 347 s
   * - mutant 21's root gate passes every edge at which the design is busy,
       and the loader runs before any input arrives
     - PASS at depth 8, 1 s
     - ``!edge_wr_valid`` in the busy term: FAIL at step 172, 107 s
   * - the same for mutant 25
     - PASS at depth 8, 1 s
     - ``!busy`` in the enable: FAIL at step 5, 1 s

The second and third proofs take the input buffers to be empty during a core
reset and for the five ``core_clk`` edges after it, which the stream side's
synchronisers give unless ``fab_clk`` runs at more than about six times
``core_clk``. With the reset length of the interface description, mutant 21
is then proved to change no output. Mutant 25 keeps the root gate shut
through a reset and for four edges after it, so its registers without a reset
settle later than the design's. That window is argued (a tile needs thousands
of edges before those registers are read) and not proved.

Idle power
==========

``tests/power/mutant_netlist.py`` builds a copy of a routed layout with a
mutant in the logic of the root gate, found by tracing the netlist from the
named registers and the gate, and ``make -f tests/formal/Makefile
mutant-idle-power-21`` (and ``-25``) runs the idle power check on it:

.. list-table::
   :header-rows: 1

   * - layout
     - idle, mW
     - full load, mW
     - ratio
     - root gate edges while idle
   * - release 1.0 (3be1414)
     - 15.671
     - 241.167
     - 6.50%
     - not counted
   * - release 1.0, mutant 22 or 25
     - 40.472
     - 241.167
     - 16.78%
     - not counted
   * - release 1.1 (43c0489)
     - 4.627
     - 228.639
     - 2.02%
     - 0
   * - release 1.1, mutant 21 or 25
     - 21.314
     - 228.639
     - 9.32%
     - 1,550

On release 1.0 either mutant took the ratio over the 15% limit. With the
clock gates of 0501fba most registers stay quiet below an open root gate, and
the ratio stays under the limit. The specification has the root gate stop
the solver side while nothing is in flight, so the idle power check now also
fails where the root gate's output moves in the idle window. It catches both
mutants on the layout of release 1.1 (``MUTANT 21 CAUGHT``, ``MUTANT 25
CAUGHT``) and passes the layout itself.

Not done
========

The sign-off's mutation check runs only the bench, so 21 and 25 stay
survivors there, within its bars. No proof closes mutant 25's first edges
after a reset.
