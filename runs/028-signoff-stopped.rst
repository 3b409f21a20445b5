=====================================================
028: sign-off of the new layout, stopped by a restart
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 48c3421
with an empty build folder, at eight threads for the flow and four cores for
the sign-off command, from 23:45 on 26 December. It rebuilt the layout from
synthesis of ``rtl/`` (the confidence floor in the RTL, the exact quotient)
through routing, the GDS and the views, and started the sign-off command
with ``signoff/dup.toml``.

Sign-off
========

The machine was restarted between 00:23 and 00:56 on 27 December, and every
run on it ended; the build folder and the log were lost with it. No verdict
was written. Before the restart the command had passed rebuilt (3 of 3), lock
(3 of 3), design (14 of 14), bench (16 of 16), structure (7 of 7), placement
(3 of 3), antenna (1 of 1), coverage (3 of 3), grid (7 of 7), crossings (6 of
6), equiv (6 of 6), macros (11 of 11), electrical (19 of 19), parasitics (3 of
3), corners (12 of 12) and slack (42 of 42, at 1,565 s). These lines are taken
from the session's notes, since the log is lost; run 029 repeats the run.

Layout
======

The flow's layout of 48c3421 built in an earlier build folder at the same
thread count was identical to this clone's (the same synthesised netlist,
routed DEF and final DEF), and its figures are the layout's: utilisation
76.05%; setup +0.422 ns at the slow corner, hold +0.086 ns at the fast corner
and +0.174 ns at the slow corner (flow checks); no antenna violation; the
router's DRC clean; global routing with 20 gcell edges one track over the
adjusted capacity, all with free tracks; 208,469 synthesised cells with the
12 SRAMs, 30,267 of them registers.

The pictures of this layout: ``028-units.png`` (cells coloured by unit,
``make unit-picture``), ``028-congestion.png`` (the global route's
congestion) and ``028-spares.png`` (the spare-cell groups, ``make
spare-map``).
