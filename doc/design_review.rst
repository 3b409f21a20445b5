=============
Design review
=============

The plan was reviewed before any design work by reading it against the
requirements, working concrete cases through it. A second review of the plan
added five cases (R2-1 to R2-5), and the review of the plan of release 1.2
(spare cells, and the confidence floor as a change in metal alone) added
DR-14 to DR-17. Each finding below held for the plan as written. The fix is
now part of the specification, and the last column names the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A sample slot holding only c z and c cannot initialise the coarse level
       from z. A sample with z = 8,000 and c = 0 stored zeros, and an isolated
       pixel kept stale SRAM data through every sweep.
     - high
     - The slot stores z and c. The coarse level starts from z of every
       sample, also with c = 0, and c z is formed at tile start.
     - model test of an isolated c = 0 pixel; bench numeric run
   * - DR-2
     - Terms that the fraction bits of the weight sum turn to zero were kept in
       the numerator. With c = 0, lambda = 1, neighbours at 10,000 and codes
       8, 9, 9, 9 the update gave 25,000.
     - high
     - One quantised term feeds numerator and denominator. Edges that leave
       the tile get code 15 and a zero term by position.
     - model tests; bench numeric run with codes 9 to 14 and border words at
       65,535
   * - DR-3
     - Streams paired by order only. A lost guide ``tlast`` shifted every later
       tile and the last tile was never output.
     - high
     - Packets end at their length or ``tlast``, short packets are padded,
       both streams carry the tile index and the older packet is discarded.
     - bench packet-error run
   * - DR-4
     - One Newton step leaves the reciprocal low, so flat regions without
       samples drifted down by about 4 LSB a half-sweep.
     - medium
     - A second-order correction term (see R2-1).
     - model test of flat regions; bench numeric run
   * - DR-5
     - The drain found no port A cycle during the middle level, delaying the
       fine prolongation by about 425 cycles.
     - medium
     - The sequencer grants the drain read cycles between half-sweeps when its
       buffer runs low.
     - bench sustained run (tile cycles)
   * - DR-6
     - The update latency was counted from the last neighbour row, not from
       the north row, which is read up to 4 cycles earlier.
     - medium
     - The budget counts from the north row: 15, 13 and 12 cycles by level.
     - update latency check
   * - DR-7
     - The turned edge banks have horizontal Metal4 supply pins that the
       Metal5 straps never crossed.
     - high
     - A macro grid joins TopMetal1 straps to the Metal4 pins through Metal5.
     - unconnected-supply check of the flow; sign-off grid check
   * - DR-8
     - At 3.0 mm2 and 56% the core could not hold four depth banks in a row.
     - medium
     - The area, the minimum core and the fallback arrangement are stated;
       the utilisation is never changed.
     - floorplan check in CI; outline at RTL freeze
   * - DR-9
     - The cell budget left out clock, repair and hold buffers and the
       machine limit of sign-off.
     - medium
     - The budget is restated and the first synthesis counts cells by unit.
     - first synthesis record
   * - DR-10
     - Eight lanes need about 7,240 cycles a tile, with no reserve.
     - medium
     - ``LANES`` is 16.
     - goal on the tile cycles of the sustained run
   * - DR-11
     - The SRAM address hold of 0.85 ns at the slow corner needed a hold buffer
       on each of about 1,200 macro inputs.
     - medium
     - The macros are clocked about 0.5 ns ahead of their registers.
     - hold slack at both corners; hold buffer count in the run records
   * - DR-12
     - Coarse D words packed by row pair needed five words a step from four
       banks, and all landed in one bank.
     - low
     - Red coarse D words in bank 2, black in bank 3, read in two cycles.
     - coarse sweeps against the model; slot capacity in the specification
   * - DR-13
     - Fine D words in bank 2 + row mod 2 put a guide row's four words in one
       bank.
     - low
     - Bank 2 + (row + chunk) mod 2.
     - sustained run tile cycles
   * - R2-1
     - A constant correction of the reciprocal only halves its error. With
       lambda = 1, no samples, codes 0 and depth 20,000, inner pixels lost
       about 1 LSB a half-sweep.
     - high
     - The reciprocal includes the second-order term e^2 of the Newton error.
       Flat regions are held exactly for every denominator and depth.
     - model test at 1, 8,000, 20,000 and 65,535; bench numeric run
   * - R2-2
     - A reset of ``core_rst_n`` alone, asserted asynchronously into both
       domains, could drop ``tready`` and ``depth_tvalid`` at any phase of
       ``fab_clk``.
     - high
     - The stream side sees the core reset through a synchroniser and stops
       its ports on ``fab_clk`` edges only.
     - bench reset runs with a port-edge assertion
   * - R2-3
     - After a core-only reset the rest of an interrupted guide packet was
       taken as a new tile with displaced edges.
     - high
     - The stream side keeps the packet position in state that only
       ``fab_rst_n`` clears and discards the rest of the interrupted tile.
     - bench reset runs; framing unit test
   * - R2-4
     - A configuration packet carried by a discarded ToF tile was either lost
       or applied, depending on the reading of the plan.
     - medium
     - Configuration takes effect in stream order and persists, also when its
       tile is discarded.
     - bench configuration run
   * - R2-5
     - Edge store writes and drain reads taken inside a half-sweep could
       lengthen the update latency to 17 and beyond, leaving no reserve.
     - medium
     - Those cycles are taken only between half-sweeps.
     - update latency check with the next tile loading
   * - DR-14
     - The core side of release 1.1 reads only bits 25:24 of a configuration
       entry, so the base netlist keeps no buffer flip-flop for bit 26.
       Decoded from the register bits after the crossing, the beat
       0x84000020 reached the loader as register 0 and set lambda, and the
       patched RTL kept 16 flip-flops that the base lacks.
     - high
     - Register 4 crosses as the unused ToF entry kind 7, whose three kind
       bits are all stored and read, and the loader writes F on kind 7. For
       release 1.2.1's metal-only change, every net that it needed was found
       in the routed base netlist before the patch was fixed.
     - the change's routed netlist proved equal to the patched RTL (``make
       equivalence``, runs 020 and 024) and the sign-off's equivalence check
       against the patched RTL resynthesised (``signoff/dup_eco.toml``, runs
       020 and 024);
       floor run ``floor_order`` (register 0 and register 4 beats
       interleaved) on the RTL (``make floor-bench``) and the routed netlist
       (``make floor-netlist``)
   * - DR-15
     - Spare scan flip-flops with tied inputs and no chain fail the chain
       check, and leaving them out of the chains breaks full scan.
     - medium
     - The spare flip-flops sit in the ``core_clk`` chains on a branch behind
       a clock gate that only ``scan_en`` opens. Release 1.2.1's change
       moved the floor register's flip-flops and the two keep flags onto the
       loader's gated clocks by metal. Every functional flip-flop stays in a
       chain of its domain of at most 500.
     - scan shift through all 64 chains and the chain check, on the base
       (run 018, longest 467) and on the change's layouts (runs 020 and
       024); idle power check on the base (run 018)
   * - DR-16
     - With F = 0 a stream that writes register 4 still differs from release
       1.1, because the beat counted one ToF error there (two with ``tlast``)
       and counts none now (one with ``tlast``).
     - low
     - Only streams that never name register 4 are said to behave as in
       release 1.1, and the interface description states the changed count.
     - floor run ``floor_status`` (status word with F = 0 written with and
       without ``tlast``), on the RTL (``make floor-bench``) and the routed
       netlist (``make floor-netlist``). Up to release 1.2.1 (runs 020 to
       027) it also failed on the RTL without the floor. That run no longer
       exists, since no RTL without the floor remains.
   * - DR-17
     - With the specification change kept in the ECO patch, the delivered
       interface description would describe release 1.1.
     - medium
     - Only the RTL, model and test changes were a patch, which release
       1.2.1 applied to a copy. The specification, interface description and
       integration notes describe the released block, and the floor is now
       in ``rtl/``.
     - the patches in ``eco/`` touch ``rtl/``, ``model/`` and ``tests/``
       alone; ``doc/spec.rst``, ``doc/interface.rst`` and
       ``doc/integration.rst`` name register 4 directly (26c3d90)
