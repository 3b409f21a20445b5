=====================================================
025: release run of 1.2.1, sign-off command killed
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of 0fddcfc
with an empty build folder and an empty home folder, at eight threads for the
flow and four cores for the sign-off command, from 10:38. The base, the
change, the GDS, the patched sources and the views were rebuilt by 10:48.

Sign-off command
================

The command passed the checks below in its first six minutes. Then the
kernel's out-of-memory killer ended it (15.3 GB resident), at about 10:51,
while a second sign-off session ran beside it on the same machine: the kit's
extra DRC rules on run 024's layout (run 026), whose KLayout decks held about
23 GB at that moment. No verdict was written. The lines are in
``025/signoff-excerpt.txt``::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  structure    7 of 7 items passed, 187 s
    PASS  antenna      1 of 1 items passed, 230 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  crossings    6 of 6 items passed, 378 s

Own checks
==========

``make signoff`` went on with the own checks after the failed step. Scan
shift (64 chains, longest 467), idle power (2.07%, full load 228.882 mW on
the netlist) and the IR drop with the chip's feed (0.977% VDD, 0.950% VSS)
passed with run 024's figures. The run was stopped at 12:20, in the floor
runs, since it could no longer be a release run.

Cause
=====

Run 017 was lost the same way. The sign-off command alone peaks near 19 GB
on this 47 GB machine, and the extra DRC rules run six KLayout decks at
once. Run 027 repeats the release run with no other sign-off session beside
it.
