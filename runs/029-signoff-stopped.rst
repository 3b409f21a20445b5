=======================================================
029: sign-off of 2ba8896, stopped by a restart
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 2ba8896 with
an empty build folder, at eight threads for the flow and four cores for the
sign-off command, from 00:57 on 27 December, to repeat run 028. 2ba8896 builds
the same layout as 48c3421 (its later commits change documents alone).

Before the machine was restarted at about 01:30, which ended every run on it
and lost the build folder and log, the command had passed rebuilt, lock,
design, bench, structure, coverage, placement, antenna, equiv and grid, as
the session's notes give them. No verdict was written.

The run is superseded. CI of 6d33bbd (a clone of that commit with an empty
home folder, ``.ci/run``) failed in the flow's own floorplan check on this
layout: ``FAIL utilisation at the floorplan 71.45 %, over 69.0 %``. The lanes
of the exact quotient fill the outline of release 1.1 beyond the floorplan
check's ceiling, so run 029's layout could not have passed the project's own
checks. Every step of CI before it passed. f66a210 re-derives the outline at
68% for the new cells, and run 030 signs off that layout.
