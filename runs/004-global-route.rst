==========================
004: global route overflow
==========================

The design of run 003 was routed globally with the layer adjustments of 0.65
on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, and signals on Metal2
to Metal5. Use was 36% of the die's capacity, but the route ended with edges
over their adjusted capacity, every one of them by a single track and all
within the centre of the die, over the window registers::

    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1800.0, 1195.2) (1828.8, 1224.0) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion report places the 15 edges of the first route between x 1,771
and 1,930 um and y 1,159 and 1,390 um. Their nets are mostly unnamed logic and
repair buffers, with the prolongation's write data, the window's south rows
and lane results among the named ones. This is where about 1,300 gather bits
fan out from the window to the sixteen lanes. The placement picture of the
area shows no crowding of cells, so the demand is wires crossing it.

Attempts
========

Each attempt reran the stages it touched and was judged at the global route.

.. list-table::
   :header-rows: 1

   * - attempt
     - edges over at the end
     - outcome
   * - as above
     - 13
     - kept
   * - 100 rounds of congestion removal in place of 30
     - 13
     - the router stops at round 26 once every edge left has free tracks
   * - Metal2 adjustment 0.6
     - 9
     - the overflow moved to Metal3
   * - Metal2 0.6 and Metal3 0.45
     - 8
     - the overflow moved to Metal4 and Metal5
   * - partial placement blockage of 45% over the window's first placement
     - 1,208
     - cells piled up along the blockage's edges (tightest area 114%)
   * - placement density 0.55 in place of 0.60
     - 19
     - no gain
   * - region adjustment over the window
     - 1,208
     - the command only takes capacity away, so wires detoured round the
       window

The layer settings of the first line stayed. The overflow follows from the
wires that cross the window and is not a shortage of tracks, since the
router's own measure puts the tightest area at 95 to 99% of what detailed
routing can fill. Detailed routing was therefore started with it, and that
route ended with no violation in 12 seconds (run 005). After the estimates
were taken from the extraction rules (run 003) the final route has 28 edges
over by one track each.

Timing at the global route, with the repairs of the stage: setup slack
+0.29 ns and hold slack +0.10 ns, the hold margin of the flow.

Not done
========

Zero overflow against the adjusted capacity was not reached. A floorplan that
places the lanes in the rows of the plan, under their depth banks, may relieve
the window, and was not tried.
