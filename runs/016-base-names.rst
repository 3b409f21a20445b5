=================================================
016: first sign-off of the 1.2 base, stopped
=================================================

``make signoff VARIANT=base`` ran in a fresh clone of 0199956, the base of
release 1.2 (spare groups and local tie cells on the layout of release 1.1),
with an empty build folder, at eight threads for the flow and four cores for
the sign-off command. It started at 17:14. The flow, the GDS and the views
were done by about 17:21; the sign-off command started then and was stopped
at 17:33, after the checks below, since every check that reads the layout's
Verilog netlist could not run.

Sign-off, as far as it ran
==========================

The lines are in ``016/signoff-excerpt.txt``::

    PASS  design       14 of 14 items passed, 2 s
    ERROR rtl          0 of 1 items passed, 49 s
            error run: yosys exited with 1: .../layout/final.v:974369: ERROR: Failed to detect width for identifier \_169738__tie1396!
    ERROR structure    0 of 1 items passed, 49 s
    ERROR crossings    0 of 1 items passed, 49 s
    ERROR equiv        0 of 1 items passed, 50 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  placement    3 of 3 items passed, 108 s
    PASS  grid         7 of 7 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  antenna      1 of 1 items passed, 273 s
    ERROR power        0 of 1 items passed, 642 s
    ERROR ir           0 of 1 items passed, 642 s

Cause
=====

The local tie cells of the registers without reset (``flow/ties.tcl``) and
the tie cells of the spare groups (``flow/spares.tcl``) gave each new net the
name of the cell that drives it. A Verilog module has one name space for
nets and instances, so the netlist written from the layout declares
``_169738__tie1396`` twice, and the sign-off's reader stops on it. The flow's
own timing and the sign-off's slack check read the DEF, where the two name
spaces are apart, so the earlier runs of the base in the working tree (flow
checks, slack 42 of 42, electrical 19 of 19) did not show it.

Fix and the check that now catches it
=====================================

Both scripts now name a tie net after its cell with ``_net`` appended. The
route check (``scripts/check_route.tcl``, run by ``make flow-checks``) now
fails on any net that has the name of a cell. Run on this run's layout, it
failed as it should (3,806 nets: 2,966 local tie cells and 840 spare tie
cells)::

      net and cell both named _169738__tie0
      net and cell both named _169738__tie1
    FAIL names: 3806 nets named as a cell

Nothing of this run's layout is used further. The base is signed off by run
017.
