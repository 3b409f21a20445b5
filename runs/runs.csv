run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_mm2,note
001-first-synthesis,67fc597,synthesis,-1.161,-982.0,,,,202761,4.162,synthesis timing without layout; cells 3.019 mm2 and macros 1.143 mm2; RTL of 91c31bd with the top level and drain from the working tree
002-first-placement,67fc597,placement,0.021,0.00,-0.66,0.098,not routed,221068,4.699,slow corner with ideal clocks and estimated parasitics; hold before the clock tree
002-first-placement,67fc597,clock tree (trial),-0.010,-0.01,0.10,,not routed,,,estimated parasitics after the tree and its repair; not a target of this run
003-clock-tree,272bab8,clock tree,0.49,0.00,0.10,,not routed,,,estimated parasitics after the tree and its repair; SRAM clock pins 0.451 to 0.575 ns ahead of the register mean once routed; skew 0.195 ns at slow
004-global-route,272bab8,global route,0.29,0.00,0.10,28,not routed,,,overflow counts gcell edges one track over the adjusted capacity; six attempts to remove it in the record
005-first-route,272bab8,GDS,0.180,0.00,0.037,28,0,226357,4.746,timing sign-off of func mode at its worst corners; shift mode fails on reset pins (setup -14.796 ns and hold -0.121 ns) as listed in signoff/pending; cells without fill; area of cells and macros
007-first-signoff,16d1324,signoff,0.180,0.00,0.037,,0,,,whole sign-off: functional timing met; shift-mode reset paths and the clock branch naming fault open
008-second-signoff,b26a654,signoff without DRC,0.147,0.00,0.053,12,0,226293,4.745,sign-off of 25 checks on the rebuilt layout: timing met in both modes at every corner; overflow counts gcell edges one track over the adjusted capacity; cells placed without fill
008-second-signoff,9300674,signoff,0.147,0.00,0.053,,0,,,whole sign-off at four cores on the layout of b26a654: SIGNOFF PASS with 29 checks passed
009-lane-placement,a52c593,global route,0.40,0.00,0.10,12,not routed,,,"free placement of the committed flow; the plan's lane rows in three attempts ended with 38,949 tracks on 17,858 edges and more over the adjusted capacity (see the record)"
010-mutants,186e47a,bench and mutants,,,,,,,,sign-off bench 16 of 16 and mutants 28 of 30 (all) and 19 of 20 (control); coverage 100% lines and 99.8% branches
011-clean-signoff,3be1414,signoff,0.147,0.00,0.053,12,0,226293,4.745,make signoff from a clean checkout with the release bars: SIGNOFF PASS with 31 checks and every own check passing; figures equal to run 008
012-smaller-outline,43c0489,sign-off slack electrical and power,0.364,0.00,0.050,9,0,224186,4.741,outline at 68% of the core (die 6.764 mm2); power 205.4 mW; the attempts at the global route and their figures are in the record
013-record,3d23cc8,signoff with record,0.364,0.00,0.050,9,0,224186,4.741,make signoff with --record: 29 checks passed and rtl failed on the naming of the crossing buffer words (passes with the retimed entry of b763f69); every own check passed; runs/signoff.csv renewed
014-idle-mutants,8998fc1,proofs and idle power of mutants,,,,,,,,mutants 21 and 25: root gate enable proofs pass at depth 8 and idle edges by k-induction (572 s); mutant 21 proved to change no output given the reset length and 25 argued for its first four edges after a reset; idle power check catches both on the 1.1 layout (ratio 9.32% and 1550 root gate edges while idle)
015-release-1.1,afbaeb0,signoff with release bars,0.364,0.00,0.050,9,0,224186,4.741,make signoff from a clean clone of afbaeb0 with the release bars: SIGNOFF PASS with 31 checks (rtl 7 of 7 with the retimed entry; record 20 of 20 against run 013) and every own check passing; figures equal to run 013
016-base-names,0199956,signoff (stopped),,,,8,,,,first sign-off of the 1.2 base: the checks that read the layout's Verilog stopped on tie nets named as their cells; the route check now fails on such names
017-base-stopped,7cbc0d1,signoff (command killed),,,,8,,,,sign-off command killed for memory after 10 passing checks; 12 own checks passed and idle power / chip-feed IR / views failed on the spare cells (fixed in bc5be51 and 201228f)
018-base-signoff,201228f,signoff,0.364,0.00,0.044,8,0,226874,4.793,make signoff VARIANT=base from a clean checkout: SIGNOFF PASS with 29 checks and every own check passing; 3920 spare cells and 2966 local tie cells; power 205.5 mW; extra DRC rules left out
019-eco-sources,31598ac,signoff (stopped),,,,,,,,sign-off of the change in a clean checkout: the patched sources and their synthesis were not built (fixed in ff4f647); rebuilt 3 of 3; frozen 4 of 4 and slack 42 of 42 passed before the stop
020-eco-record,ff4f647,signoff with record,0.337,0.00,0.044,8,0,226874,4.793,make signoff --record of the change from a clean checkout: SIGNOFF PASS with 30 checks ([frozen]: 0 cells added/removed/resized/moved; 507 nets rerouted); 19 of 21 own checks passed; clock report (useful skew over the own 0.3 ns bound) and harness (32 scan_out budgets) failed; runs/signoff.csv renewed
021-release,d9c4e4d,signoff with release bars,0.337,0.00,0.044,8,0,226874,4.793,make signoff SIGNOFF_FLAGS=--release from a clean clone of d9c4e4d with empty build and home folders: SIGNOFF PASS with 31 checks (record 20 of 20 against run 020); 19 of 21 own checks passed; clock report (useful skew over the own 0.3 ns bound) and harness (32 scan_out budgets) failed as in run 020
022-eco-clocking,efa15a0,flow and sign-off timing checks (--only),,,,,,,,three attempts at the change without the later capture clock (no skew / capture skew to need / earlier read pointer): sign-off setup -0.246 / +0.209 / -0.298 and -0.506 ns; the capture skew fails the harness and the earlier read pointer loses hold; none adopted; floor runs with floor_held 6 of 6 on the released routed netlist
023-eco-keep-flags,6b3748a,flow and sign-off checks (--only),0.366,,0.044,,,226874,,the change with two keep flags and no later capture clock: sign-off slack / clocks / electrical / frozen / bench / coverage / mutants / equiv pass (skew 0.190 ns; 487 nets rerouted; 233 spares); own clock report (skew 0.215 ns) and harness pass; equivalence passes after the patch clears bits 55:32 alone
024-keep-flags-record,6152ee9,signoff with record,0.366,0.00,0.044,8,0,226874,4.793,make signoff --record of release 1.2.1 (keep flags) from a clean clone: SIGNOFF PASS with 30 checks ([frozen]: 0 cells added/removed/resized/moved; 487 nets rerouted); 21 of 21 own checks passed (clock report skew 0.215 ns; harness every budget held); power 205.6 mW; runs/signoff.csv renewed; extra DRC rules left out
025-release-stopped,0fddcfc,signoff with release bars (stopped),,,,,,226874,,make signoff SIGNOFF_FLAGS=--release from a clean clone with empty build and home folders: the sign-off command was killed by the out-of-memory killer after 6 minutes (10 checks passed) while run 026 ran beside it; scan shift / idle power 2.07% / IR 0.977% and 0.950% passed; stopped in the floor runs
026-extra-rules-stopped,6152ee9,drc with the kit's extra rules (--only),,,,,,226874,,signoff/dup_eco_decks.toml --only drc on run 024's layout: main decks and extra parts 1 to 5 without a marker; extra part 0 unfinished after 1 h 58 min and stopped for the release run; extra rules stay not run
027-release,0fddcfc,signoff with release bars,0.366,0.00,0.044,8,0,226874,4.793,make signoff SIGNOFF_FLAGS=--release from a clean clone of 0fddcfc with empty build and home folders and no other sign-off session beside it: SIGNOFF PASS with 31 checks (record 20 of 20 against run 024; [frozen]: 0 cells added/removed/resized/moved; 487 nets rerouted); 21 of 21 own checks passed
028-signoff-stopped,48c3421,signoff with record (stopped),0.422,0.00,0.086,20,0,241906,5.06,make signoff --record of the new layout from rtl/ (floor in the RTL; exact quotient) in a clean clone: 16 sign-off checks passed (slack 42 of 42) before a machine restart ended the run and lost its log; slack and hold here are the flow checks of the identical layout; no verdict
029-signoff-stopped,2ba8896,signoff with record (stopped),,,,,,,,make signoff --record of the layout of 48c3421 in a clean clone of 2ba8896: rebuilt to grid passed before a machine restart ended the run and lost its log; superseded: CI of 6d33bbd failed the own floorplan check on this layout (71.45% at the floorplan over the ceiling of 69%)
030-outline-68-record,a4bec25,signoff with record,0.147,0.00,0.060,26,0,239476,5.05,make signoff --record of the new layout (floor in the RTL; exact quotient; outline derived anew at 68%) from a clean clone of a4bec25: SIGNOFF OPEN with 29 checks passed and size open (200730 cells counted against 172500; listed in signoff/pending); 19 of the 20 make signoff steps passed (sign-off itself OPEN); CI of a4bec25 passed in 30 min 9 s beside it
