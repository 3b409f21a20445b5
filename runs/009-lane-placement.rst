=======================
009: lane placement
=======================

.. image:: 009-lane-placement.png
   :width: 600

The architecture places lanes 0 to 7 in a row under depth banks 0 to 3, each
pair 2j and 2j+1 under bank j, and lanes 8 to 15 in a row over banks 4 to 7,
with the window, gather network, prolongation and sequencer in the band
between. Run 008 placed every cell freely and ended global routing with 12
gcell edges one track over the adjusted capacity, over the window. This run
tried the plan's rows at global route, from the floorplan of 5f34c96 (the
frozen outline), at four threads, with the scripts of a52c593. Free
placement is the committed flow at eight threads, as ``make signoff`` runs it.

``flow/regions.tcl`` gives each lane a region of its own (``make grt
PRE_GLOBAL_PLACE_SKIP_IO_TCL=$PWD/flow/regions.tcl LANE_ROW_HEIGHT=...``, and
``LANE_FEEDERS="sample_file window"`` for the third attempt, each in a build
folder of its own). The
lanes are found by ``flow/units.tcl``: a unit is its named registers and the
logic cones that feed their data pins up to the next register, so each lane
takes its own part of the gather network. The four columns split the width
between the edge banks' keep-outs evenly, and each row starts at the depth
banks' keep-out. The layout tool keeps other cells out of a region, so the
regions act as fences. A region of the suggested type gave the same placement
to the micrometre, so a soft guide is not available.

Results
=======

.. list-table::
   :header-rows: 1

   * - placement
     - wirelength after global placement, um
     - largest legalisation move, um
     - overflow of the first routes
     - end of global route
     - slack after the tree, setup / hold, ns
   * - free (the flow as committed)
     - 12,273,353
     - 151
     - 16,635 tracks on 10,025 edges
     - 12 edges one track over, all with free tracks
     - +0.49 / +0.10
   * - 1: rows 560 um tall
     - 18,085,096
     - 525
     - 325,202 tracks on 84,157 edges
     - stopped at round 14 of 30 with 73,601 tracks on 43,665 edges
     - +0.16 / +0.10
   * - 2: rows 400 um tall
     - 17,162,552
     - 419
     - 332,415 tracks on 75,477 edges
     - ended after 30 rounds with 38,949 tracks on 17,858 edges, routed wire 27,180,787 um against 17,297,009 um free; stopped before its repairs
     - +0.24 / +0.10
   * - 3: rows 400 um tall, with the registers of the sample file and window
       that feed one lane alone in that lane (3,068 registers)
     - 17,909,798
     - 413
     - 373,716 tracks on 79,468 edges
     - failed after 24 rounds with 76,459 tracks on 39,321 edges (GRT-0116)
     - +0.31 / +0.10

The first attempt left the band between the rows with every other unit, and
the legaliser moved cells up to half a millimetre. The second made the rows
as compact as the lanes allow at the flow's placement density and gave the
band 25% more room. The third followed the nets that the first two stretched.
Timing was met after the tree in every case, so the rows fail on wiring alone.

.. image:: 009-lane-rows.png
   :width: 600

The third attempt after the clock tree: the lanes fill their fences, the
sample registers that feed one lane sit at the fence's inner edge, and the
rest of the sample file stays in the band.

Cause
=====

The signal nets between units at the floorplan (``make unit-picture``, which
also counts them) show where the lanes' operands come from:

.. list-table::
   :header-rows: 1

   * - units joined
     - nets
   * - lanes and the ToF sample file
     - 5,104
   * - lanes and logic that several lanes share
     - 3,788
   * - lanes and the window
     - 1,096
   * - lanes and the depth store
     - 272

The sample file's registers feed the lanes' confidence operands through
multiplexers that several lanes share, and the plan's floorplan does not place
the sample file. Free placement rings the lanes around the sample file and the
window, which the picture above shows (lanes in blue, the sample file in
yellow, the window in red). In the plan's rows every lane is up to 1.5 mm from
the sample file, and the wirelength grows by 40 to 47%. Moving the sample
registers that feed one lane into that lane (attempt 3) did not help, since
most of them feed several lanes and the shared multiplexers stay in the band.

The remaining overflow of free placement lies where the sample file, window
and depth store meet. Of the cells in the area x 1,520 to 1,770 um and y 930
to 1,310 um, 44% of the area is the sample file, 21% the window and 20% the
depth store, at 55% utilisation. The wires are those that fan out from there
to the ring of lanes, as the congestion map shows:

.. image:: 009-congestion.png
   :width: 600

The map is drawn from the route guides against the tracks of Metal2 to Metal5
less the flow's layer adjustments, without the blockages of straps and pins,
so it shows where demand gathers rather than the router's own figure. The
router puts the tightest area (1,569.6, 1,252.8) to (1,598.4, 1,281.6) um at
100% of what detailed routing can fill, and 0.0% of the die above it.

Decision
========

Free placement stays. The plan's rows were missed by three attempts, each
with the overflow of the first routes at about 20 times that of free
placement. The 12 edges over the adjusted capacity are listed in
``signoff/pending`` with this cause. Run 004's attempts on the router's
settings stand. Detailed routing clears them, as it did in runs 005 and 008.

Not done
========

The sample file was not split by lane in the RTL, which is frozen, and no
floorplan that places it between two lane rows was tried.
