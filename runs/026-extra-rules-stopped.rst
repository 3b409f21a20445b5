==================================================
026: the kit's extra DRC rules on release 1.2.1
==================================================

Release 1.2's sign-off configurations leave the kit's extra DRC rules out, as
the release bars do at this size, so they had not run on a layout with spare
cells. ``signoff/dup_eco_decks.toml`` holds the change's files with the extra
rules on, and ``signoff run signoff/dup_eco_decks.toml --only drc -j 4`` ran
on run 024's build of 6152ee9 from 10:39. It was stopped at 12:45, unfinished.

Result
======

The main decks and five of the six parts of the extra rules ended without a
marker. The sixth part (``extra0``) ran alone for 1 h 58 min on one core and
had written no report when it was stopped. The lines are in
``026/drc-excerpt.txt``::

    back: 0 markers; KLayout DRC run for tables 'main' completed in 1123.86 seconds
    wells: 0 markers; KLayout DRC run for tables 'nwell nbulay' completed in 961.61 seconds
    extra1: 0 markers; KLayout DRC run for maximum ruleSet completed in 834.43 seconds
    extra4: 0 markers; KLayout DRC run for maximum ruleSet completed in 3291.7 seconds
    extra5: 0 markers; KLayout DRC run for maximum ruleSet completed in 1348.87 seconds
    extra0: killed at 12:45 after 1 h 58 min, report not written

Why it was stopped
==================

Its six KLayout decks held about 23 GB while the release run 025 started its
sign-off command, and the kernel's out-of-memory killer ended that command.
Once run 025 had been stopped, this run was stopped too, so that the repeated
release run (027) could start alone. The extra rules therefore stay not run
on the layouts of releases 1.2 and 1.2.1; the part that did not end needs a
run of its own of at least two hours with no sign-off session beside it.
