==================
005: first GDS
==================

The full block went from the RTL of the day (``rtl/`` as of 6bb09dd, with
``dup_drain.sv`` of the working tree at 08:47) through ``make gds``: the tree
of run 003, the global route of run 004, detailed routing, antenna repair,
fill cells without decaps, the flow's final report and the KLayout merge.
The timing sign-off was run on the final DEF with ``make so-timing``.

.. image:: 005-first-route.png

The picture is ``make picture`` (``flow/picture.tcl``) on ``build/dup/final.def``
with the supply nets hidden.

Routing
=======

Detailed routing took 12 seconds on 8 threads. The router's first pass left
2,094 violations, the fourth 13, and after the cure of 945 antenna faults and
a last pass none were left::

    [INFO DRT-0199]   Number of violations = 2094.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO GRT-0012] Found 945 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

It placed 59 antenna diodes. The GDS carries pin shapes and labels on Metal2,
Metal3 and TopMetal1 (datatypes 2 and 25), so no pin copy was needed. The
flow's own IR report gave a worst drop of 15.9 mV on VDD and 17.7 mV on VSS.

Checks of the flow
==================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (``make check-floorplan``)
     - 29,755 passed, 0 failed
   * - clock trees (``make clock-report``)
     - passed, figures in run 003
   * - routed design (``make flow-checks``)
     - every check passed; utilisation 58.35%; 0 router violations; 0
       antenna violations; setup +0.211 ns and hold +0.221 ns at the slow
       corner, +2.137 and +0.085 ns at the fast one, with the flow's
       constraints and extracted wires
   * - TopMetal2 (``scripts/check_top_metal.py``)
     - nothing drawn, in the route DEF and in the GDS (350 cells)
   * - early sign-off on the placed DEF
     - SIGNOFF PARTIAL; lock, sdc, constrained and exceptions passed
   * - equivalence of the routed netlist with the RTL (``make equivalence``)
     - EQUIVALENT in 114 s

The routed design check lists ``tof_tdata[28]`` and ``tof_tdata[29]`` as
inputs that drive nothing. The interface ignores bits 29:28 in every kind of
ToF beat, so they are listed and not counted. Before that rule, the check
failed on them as unconstrained endpoints.

Each own check was seen to fail once: the clock check on the wires without
their capacitance (run 003), the routed design check on hold from the same
reading and on a utilisation limit of 50%, and the TopMetal2 check on a copy
of the DEF with one supply strap moved to TopMetal2::

    FAIL hold/slow: negative slack of -0.424 ns ...
    FAIL utilisation: 58.35% over the limit of 50%
    FAIL SPECIALNETS VDD uses TopMetal2

Equivalence took three runs. With x of the RTL held to any value the netlist
might take, the first two ended with no answer after 597 and 1,538 s. The
reference's findings name the drain's read of ``pairs`` past the end of its
table, where the RTL gives x. With x as don't-care, both resets held and
registers without reset chosen after it, the proof took 114 s. What that
leaves out is stated by the checker: glitches on clocks and resets are not
looked for (``control_rule: off``) and ``scan_en`` is held at 0.

Timing sign-off
===============

``signoff run signoff/dup.toml --only slack,electrical,clocks,constrained,sdc,exceptions``
took 649 s and gave SIGNOFF FAIL: electrical, clocks, constrained and
exceptions passed, slack passed 34 of 42 items and sdc 20 of 21.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow_1p08V_125C
     - +0.180
     - +0.235
   * - func
     - typ_1p20V_25C
     - +1.959
     - +0.137
   * - func
     - fast_1p32V_m40C
     - +2.122
     - +0.037
   * - shift
     - slow_1p08V_125C
     - -14.796
     - +0.033
   * - shift
     - typ_1p20V_25C
     - -12.762
     - -0.074
   * - shift
     - fast_1p32V_m40C
     - -11.599
     - -0.121

Clock latency 2.515 ns, clock skew 0.161 ns, port skew 0.098 ns at most
(limit 0.5) and clock pin slew 80 ps at the typical corner (limit 150). Every
failing item is on a reset pin in shift mode::

    fail recovery/shift/slow_1p08V_125C: -14.796 ns, fab_rst_n to u_reset_ctrl.u_core_side_sync.stage2$_DFF_PP0_/RESET_B
    fail setup/shift/slow_1p08V_125C: -11.841 ns, core_rst_n to u_reset_ctrl.u_core_pin_sync.stage1$_DFF_PP0_/D
    fail removal/shift/fast_1p32V_m40C: -0.12068 ns, fab_rst_n to u_crossing.u_depth_buffer.memory[15][12]$_DFFE_PP0P_/RESET_B
    fail input_delay/shift: core_rst_n: [-2.515, 13.48] ns against the mean clock arrival

The constraints give the reset pins 40% of the 40 ns shift period (16 ns) as
input delay from the clock source, while the crossing bound of 6.451 ns holds
in every mode, so the setup and recovery misses cannot be met by layout. The
same delays count from the source, not the mean register clock, which the sdc
check wants. The removal misses come from the reset bypass of scan mode:
``fab_rst_n`` reaches ``core_clk`` flops with a minimum delay of 0, and the
flow's constraints hold ``scan_mode`` at 0, so hold repair never saw these
paths. All four stand in ``signoff/pending``.

CI
==

``make ci-flow`` from an empty build folder (synthesis, the flow to detailed
routing, the floorplan check, the clock and routed design checks and the early
sign-off) took 471 s, and ``make equivalence`` 114 s more plus the reference.

Not done
========

The layout, decks and power groups of sign-off were not run. Global route
ends 28 edges over the adjusted capacity by one track each (run 004). The
shift-mode reset paths are open as above. The clock check does not load the
typical corner.
