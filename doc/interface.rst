=========
Interface
=========

All stream ports are AXI4-Stream on ``fab_clk``. A beat is transferred on a
rising edge of ``fab_clk`` with ``tvalid`` and ``tready`` both high.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - solver clock, 155 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - stream clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, resets the whole block
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: reset synchronisers bypassed, SRAMs disabled
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 64
     - own chain's
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     - own chain's
     - scan chain outputs (low in the RTL, connected when the chains are stitched)
   * - ``guide_tdata``
     - in
     - 32
     - ``fab_clk``
     - RGB888 in bits 23:0 (R 23:16, G 15:8, B 7:0), tile index in 31:24
   * - ``guide_tvalid``, ``guide_tlast``
     - in
     - 1
     - ``fab_clk``
     -
   * - ``guide_tready``
     - out
     - 1
     - ``fab_clk``
     -
   * - ``tof_tdata``
     - in
     - 32
     - ``fab_clk``
     - ToF beat, see below
   * - ``tof_tvalid``, ``tof_tlast``
     - in
     - 1
     - ``fab_clk``
     -
   * - ``tof_tready``
     - out
     - 1
     - ``fab_clk``
     -
   * - ``depth_tdata``
     - out
     - 32
     - ``fab_clk``
     - two depth pixels, or the status word
   * - ``depth_tvalid``, ``depth_tlast``, ``depth_tuser``
     - out
     - 1
     - ``fab_clk``
     - ``tuser`` marks the status packet
   * - ``depth_tready``
     - in
     - 1
     - ``fab_clk``
     -

Guide stream
============

The guide stream carries the 2,560 pixels of a tile in raster order, one pixel
a beat. Bits 31:24 of every beat carry the tile index modulo 256.

A guide packet starts with the first beat accepted when no guide packet is
open. Its tile index is bits 31:24 of that beat; the index bits of later beats
are ignored. The packet ends at its 2,560th beat or at a beat with ``tlast``,
whichever comes first.

- A packet that ends by ``tlast`` before its 2,560th beat is short. Its
  missing pixels are padded, so that every edge that touches one has code 15.
  One guide error is counted.
- A packet that ends at its 2,560th beat without ``tlast`` is complete, and a
  lost ``tlast`` is not an error in itself. Beats that follow it with the same
  tile index are discarded up to and including the next beat with ``tlast``.
  If there are any, one guide error is counted. A beat with another index
  starts the next packet.

ToF stream
==========

Every ToF beat carries its kind in bits 31:30.

.. list-table::
   :header-rows: 1

   * - bits 31:30
     - kind
     - fields
   * - 00
     - sample
     - z (depth, 0.125 mm a step) in 15:0, confidence c in 23:16, 29:24 ignored
   * - 01
     - header
     - tile index in 7:0, 29:8 ignored
   * - 10
     - configuration
     - register in 27:24, value in 15:0, 29:28 and 23:16 ignored
   * - 11
     - reserved
     - the beat is discarded and counted as a ToF error

A ToF tile is a header, any number of configuration beats, then 160 samples
in raster order of the coarse grid (sample 16j + i at coarse pixel (i, j)).
The ToF packet of a tile opens at its header and ends at its 160th sample or at
a beat with ``tlast``, whichever comes first.

- A configuration beat names register 0 to 4. It takes effect when it is
  accepted, also inside an open packet, and counts no error (see the
  configuration registers in :doc:`spec`). A beat that names register 5 to 15
  is discarded and counted as one ToF error.
- A packet that ends by ``tlast`` before its 160th sample is short. The missing
  samples get c = 0 and z = 0, and one ToF error is counted.
- A header that arrives while a packet is open ends that packet as short, and
  opens the next one.
- Samples that arrive with no packet open are discarded. After a packet has
  ended, whether complete or short, all such samples before the next header
  count one ToF error together (a long packet), whatever beats lie among them.
  A sample with no packet open before any header was seen counts one ToF error
  for each beat.
- ``tlast`` ends an open packet on any beat, also on a header (which then
  opens and closes a packet with no samples), a configuration beat, a reserved
  beat or a beat with an unknown register. A configuration beat with ``tlast``
  is applied and then closes the packet. A value of registers 0 to 3 applies
  to the tile that it closes, and a confidence floor (register 4) applies from
  the next sample accepted, which belongs to a later packet. A reserved or
  unknown beat with ``tlast`` counts its own error as well as the short
  packet.

Release 1.1 knew registers 0 to 3 only. It discarded a register 4 beat and
counted one ToF error for it, or two with ``tlast`` inside an open packet (its
own and the short packet). Release 1.2 counts no error of the beat's own, so
the short packet alone is counted with ``tlast``. The floor is 0 after either
reset, so a stream that never names register 4 sees exactly the behaviour of
release 1.1. A stream that writes register 4 with F = 0 differs from release
1.1 only in the ToF error count of the status word.

Tile pairing
============

A tile is solved once both of its packets are complete. The two streams are
paired by tile index. When the guide and ToF packets waiting for the loading
slot carry different indices, the one with the older index is discarded and
its stream continues with its next packet. Index a is older than b when
(b - a) mod 256 is between 1 and 127; when the difference is 128 the guide
packet is discarded. Each discarded packet is counted. While one stream waits
for its partner, its ``tready`` falls once the input buffer is full. No error
stops a stream, but a stream can wait while a short packet is padded.

Depth stream
============

For each solved tile the block sends a depth packet and then a status packet.

The depth packet has 896 beats: the interior rows 4 to 35 in order, each as 28
beats for columns 4 and 5, 6 and 7, up to 58 and 59. A beat carries the pixel
with the even column in bits 15:0 and the next one in bits 31:16, with
``tuser`` low. ``tlast`` is high on the 896th beat.

The status packet is one beat with ``tuser`` and ``tlast`` high.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tile index
   * - 15:8
     - guide errors, saturating at 255
   * - 23:16
     - ToF errors, saturating at 255
   * - 31:24
     - packets discarded by tile pairing, saturating at 255

A stream whose packet has ended frames no further beat until that packet is
paired or discarded, although its port takes up to 20 more beats into the
input buffer, not counting beats that are dropped without an error of their
own. An error is therefore counted in the status of the first solved tile
whose packet on the same stream ends with or after the beat that shows the
error, so the extra beats of a long packet count with the next tile. A
discarded packet is counted in the status of the next tile that is paired.
The short error of a packet that a ToF header closes counts with the tile of
that packet, and the empty packet of a header with ``tlast`` counts its own
short error with its own tile. Events after the last solved tile of a stream
are reported with the next one.

Tiles are delivered in the order in which they were paired. ``depth_tvalid``
may fall between beats, and ``depth_tdata``, ``tlast`` and ``tuser`` hold while
``tvalid`` is high and ``tready`` is low.

Resets
======

Both resets are active low and asserted asynchronously. Both clocks must run
during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - The whole block is reset. The ports go to their reset values at once:
       ``guide_tready``, ``tof_tready`` and ``depth_tvalid`` low.
   * - ``core_rst_n``
     - 8 ``fab_clk`` cycles and 8 ``core_clk`` cycles
     - The solver side is reset at once. The stream side sees the reset
       through a synchroniser and, on ``fab_clk`` edges only, drops every
       ``tready`` and ``depth_tvalid`` within 4 ``fab_clk`` cycles of the
       assertion and empties the crossing buffers. Its framing state is kept.
       Every tile not yet delivered and every ended packet that waits for its
       partner is abandoned without counting a discard, and the error and
       discard counts not yet reported are cleared. Beats accepted after the
       assertion and before ``tready`` falls are abandoned as well. A packet
       that they open is interrupted, and a configuration beat among them is
       not applied.

After either reset the stream side raises ``tready`` only once the solver side
is out of reset, within 16 ``fab_clk`` cycles of the later release. No port
accepts or offers a beat while the logic behind it is in reset.

An output packet that a reset cuts is not completed; the consumer sees it end
without ``tlast``. After a reset of ``core_rst_n`` alone, the rest of an input
packet that the reset interrupted is accepted and discarded, so that its later
beats are not taken as a new tile. Those beats have no effect: they are not
counted as errors, and a configuration beat among them is not applied. The
rest ends where the packet would have ended, and the beats after it are framed
as after that packet. The configuration registers return to their defaults on
either reset.

Scan
====

With ``scan_mode`` high the reset synchronisers are bypassed, so both resets
act directly, and every SRAM is disabled. ``scan_en`` high shifts the 64
chains, each of at most 500 flip-flops and within one clock domain, and holds
every clock gate open. Chains 0 to 3 hold the ``fab_clk`` flip-flops and
chains 4 to 63 the ``core_clk`` flip-flops. Shift runs at 25 MHz on both clock
pins.

Resources shared between requests
=================================

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - depth bank, ports A and B
     - read and write of one word in one cycle
     - never issued: the sequencer spaces a read one cycle after the last write
       of its word
   * - edge bank
     - solve read and next-tile write
     - the write waits for the end of the half-sweep; the input is held off
       while the write buffer is full
   * - depth port A
     - drain read and solve read
     - the drain read waits for the end of the half-sweep
   * - loading slot
     - guide and ToF packets of different tiles
     - the older packet is discarded (tile pairing)
