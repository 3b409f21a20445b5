=====================================================
019: sign-off of the change, stopped for its sources
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 31598ac (the
change on the 1.2 base, with its views committed), with an empty build
folder, from 21:47. The flow rebuilt the base and the change, the GDS and
the views in about 7 minutes, and the sign-off command of
``signoff/dup_eco.toml`` started.

The checks that need the layout alone passed: the committed views equal the
rebuilt ones (rebuilt, 3 of 3), the ``[frozen]`` comparison with the base's
final layout (4 of 4), slack (42 of 42), electrical, corners, parasitics,
placement, structure, grid, antenna and crossings. Every check that reads the
patched RTL or the patched RTL's synthesis could not run, since a clean build
folder holds neither: ``make signoff`` built only the layout, and the copy of
the sources and its synthesis had come from earlier targets in the working
tree. The lines are in ``019/signoff-excerpt.txt``::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 33 named files do not exist: build/dup/eco/src/rtl/dup_pkg.sv, ...
            error run: files.synth: there is no file build/dup/eco/synth.v
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 696 s
    PASS  frozen       4 of 4 items passed, 706 s

The run was stopped at 22:05. ``make signoff`` of the change now builds the
patched sources and their synthesis ahead of the sign-off command (ff4f647),
and run 020 signs the change off again.
