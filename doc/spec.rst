=========================================
Dvina-DUP guided depth upsampler: design
=========================================

The block refines a low-resolution time-of-flight (ToF) depth map to the
resolution of an RGB guide image, one tile at a time. Each tile is solved as a
Markov random field by red-black Gauss-Seidel iteration on a three-level
pyramid. Colour edges in the guide image weaken the coupling between
neighbouring depth pixels, so depth discontinuities follow object outlines.

The block is one flat hard macro, ``dup``, in IHP SG13G2. It runs its solver on
``core_clk`` (155 MHz) and its stream ports on ``fab_clk`` (100 MHz). Ports,
packet formats and reset behaviour are given in :doc:`interface`. The internal
units and their contracts are given in :doc:`units`.

Tile and pyramid
================

A tile is 64 x 40 output pixels. The 56 x 32 interior (columns 4 to 59, rows 4
to 35) is delivered, and the 4-pixel border overlaps the neighbouring tiles. A 1280 x 960 frame is 23 x 30
= 690 tiles.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - size (W x H)
     - default sweeps
     - ToF sample at pixel
   * - fine
     - 64 x 40
     - 12
     - (4i, 4j)
   * - middle
     - 32 x 20
     - 24
     - (2i, 2j)
   * - coarse
     - 16 x 10
     - 32
     - (i, j)

Sample (i, j), with 0 <= i < 16 and 0 <= j < 10, is the ToF sample number
16j + i of the tile. Every coarse pixel holds exactly one sample. A pixel that
holds no sample has c = 0 and z = 0 at that level.

Pixel (x, y) is red when x + y is even and black when it is odd.

Guide unit: edge codes
======================

Colours
-------

The fine colour of pixel (x, y) is guide beat 64y + x of the tile (R in bits
23:16, G in 15:8, B in 7:0). A middle colour is the rounded mean of its 2 x 2
fine pixels, per channel: (a + b + c + d + 2) >> 2. A coarse colour is the same
mean over its 2 x 2 middle pixels.

A fine pixel is missing when its guide packet ended before its beat. A middle
or coarse pixel is missing when any of its four source pixels is missing.

Code of an edge
---------------

The distance between two pixels is the L1 colour distance
``dist = |R1 - R2| + |G1 - G2| + |B1 - B2|`` (0 to 765). Its half-octave logarithm is
h = 0 for dist < 2, and otherwise h = 2m + b, where m is the index of the
leading one of dist and b is bit m - 1 of dist. The edge code is

    k = min(15, max(0, h - 3))

.. list-table:: Edge code by distance
   :header-rows: 1

   * - dist
     - k
   * - 0 to 3
     - 0
   * - 4, 5 / 6, 7
     - 1 / 2
   * - 8 to 11 / 12 to 15
     - 3 / 4
   * - 16 to 23 / 24 to 31
     - 5 / 6
   * - 32 to 47 / 48 to 63
     - 7 / 8
   * - 64 to 95 / 96 to 127
     - 9 / 10
   * - 128 to 191 / 192 to 255
     - 11 / 12
   * - 256 to 383 / 384 to 511
     - 13 / 14
   * - 512 to 765
     - 15

The edge weight is w = 2^-k, and code 15 means that the edge is uncoupled
(w = 0).

Each pixel owns two codes: R, for the edge to its east neighbour (x + 1, y), and
D, for the edge to its south neighbour (x, y + 1). R of the last column and D of
the last row are 15. An edge with a missing pixel at either end is 15.

Update rule
===========

A half-sweep of colour c updates every pixel of colour c at the current level
from the current depths of its four neighbours, which all have the other
colour. The result does not depend on the order of pixels within a half-sweep.

For pixel (x, y) the neighbour codes are

.. list-table::
   :header-rows: 1

   * - neighbour
     - pixel
     - code
   * - west
     - (x - 1, y)
     - R(x - 1, y), or 15 when x = 0
   * - east
     - (x + 1, y)
     - R(x, y)
   * - north
     - (x, y - 1)
     - D(x, y - 1), or 15 when y = 0
   * - south
     - (x, y + 1)
     - D(x, y)

The smoothness weight is lambda = 2^e, with the exponent e from -4 to 3. Each
neighbour n gets one quantised term, in units of 1/256:

    t_n = 2^(8 + e - k_n)  when k_n < 15 and 8 + e - k_n >= 0, else 0

The same term feeds the denominator and the numerator. A neighbour whose term
is zero contributes nothing, whatever depth it holds. This covers pixels
outside the tile, whose code is 15 by position.

With the pixel's sample confidence c (0 to 255, a weight of c/256) and sample
depth z:

    D = c + sum(t_n)                 (0 to 8,447, 14 bits)
    N = c * z + sum(t_n * d_n)       (below 2^30)

When D = 0 the pixel keeps its depth. Otherwise its new depth is the quotient
q below, saturated to 65,535.

Reciprocal and quotient
-----------------------

All quantities are non-negative integers except E. Shifts are floor divisions
by powers of two, also for negative E.

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - width
   * - exponent
     - p = index of the leading one of D (0 to 13)
     -
   * - normalised D
     - M = D << (23 - p)
     - 24 bits, bit 23 set
   * - table index
     - i = (M >> 17) & 63
     - 6 bits
   * - seed
     - R0 = TABLE[i] = (2^24 + 129 + 2i) // (2 (129 + 2i))
     - 16 bits
   * - error
     - E = (2^39 - M R0) >> 15
     - signed, ``|E| < 2^17``
   * - correction factor
     - F = 2^24 + E + ((E E) >> 24)
     - 25 bits
   * - reciprocal
     - R = (R0 F) >> 20
     - 20 bits, about 2^20 / (M / 2^23)
   * - truncated quotient
     - s = (N R) >> (20 + p)
     - 16 bits, larger values saturate
   * - quotient
     - q = s + 1 when 2 (N - s D) >= D, else q = s
     - 17 bits before saturation

TABLE[i] is 2^23 / (129 + 2i) rounded to nearest, the reciprocal of the middle
of the i-th of 64 intervals of the normalised denominator. F applies one Newton
step and its second-order term, (1 + e + e^2) with e = 1 - m r0, so the error
left is about e^3 (below 6e-8) and the truncations. For every D from 1 to
8,447, R D / 2^(20 + p) lies between 1 - 2.0e-6 and 1 + 3.3e-7.

For N / D up to 65,535, N R / 2^(20 + p) therefore lies less than 0.13 below
and 0.03 above N / D, so N / D rounded to nearest, ties up, is s or s + 1, and
the remainder test chooses between them. The new depth is thus exactly
min(floor((2N + D) / 2D), 65,535) for every N and D. A flat region, in which every
neighbour and sample holds one depth d, keeps d. The lane forms 2 (N - s D) - D
modulo 2^16 in its rounding stage and adds one when the result is not
negative. This is exact because the value lies within 1.3 D of zero.

Schedule
========

Each tile is solved in this order:

1. Coarse initialisation: every coarse pixel (i, j) is set to z of sample
   (i, j), also when its c is 0.
2. Coarse level: S_c sweeps, each a red half-sweep followed by a black one.
3. Prolongation to the middle level.
4. Middle level: S_m sweeps.
5. Prolongation to the fine level.
6. Fine level: S_f sweeps.
7. Drain: the 56 x 32 interior of the fine level is delivered.

Prolongation
------------

Prolongation doubles a level. With the coarser level a of width W_a and height
H_a, the finer level b is

.. list-table::
   :header-rows: 1

   * - finer pixel
     - value
   * - b(2x, 2y)
     - a(x, y)
   * - b(2x + 1, 2y)
     - (a(x, y) + a(x', y) + 1) >> 1
   * - b(2x, 2y + 1)
     - (a(x, y) + a(x, y') + 1) >> 1
   * - b(2x + 1, 2y + 1)
     - (a(x, y) + a(x', y) + a(x, y') + a(x', y') + 2) >> 2

where x' = min(x + 1, W_a - 1) and y' = min(y + 1, H_a - 1), so the last
column and row repeat the coarser edge value. The rounding is to nearest with
ties up, and the result can never exceed 65,535.

Configuration
=============

Configuration arrives in-band on the ToF stream (:doc:`interface`). It takes
effect in stream order and persists until it is changed, also when the tile
that carried it is discarded. A tile is solved with the values of registers 0
to 3 in effect when its ToF packet ends. Register 4 acts on each sample as it
is accepted (section Confidence floor).

.. list-table::
   :header-rows: 1

   * - register
     - field
     - range
     - default
   * - 0
     - lambda exponent e, bits 2:0, two's complement (15:3 ignored)
     - -4 to 3
     - 0
   * - 1
     - coarse sweeps S_c, bits 5:0 (15:6 ignored)
     - 1 to 63 (0 is read as 1)
     - 32
   * - 2
     - middle sweeps S_m, bits 5:0 (15:6 ignored)
     - 1 to 63 (0 is read as 1)
     - 24
   * - 3
     - fine sweeps S_f, bits 5:0 (15:6 ignored)
     - 1 to 63 (0 is read as 1)
     - 12
   * - 4
     - confidence floor F, bits 7:0 (15:8 ignored)
     - 0 to 255
     - 0

Confidence floor
----------------

A sample whose confidence c is below the floor F in effect when the sample is
accepted is taken as a missing sample. It enters the tile with c = 0 and
z = 0, as a sample padded after a short packet does, so the coarse level also
starts from 0 at its pixel. Such a sample counts no error and is still one of
the 160 samples of its packet. With F = 0 no sample is dropped.

F acts on each sample as it is accepted, in stream order. A register 4 beat
inside a packet therefore applies to the samples after it and not to those
before it, while a value of registers 0 to 3 written at the same place applies
to the whole tile.

F returns to 0 on either reset. Like the other registers, a register 4 beat
among the discarded rest of a packet that a core reset cut is not applied.

Memories
========

Depth store
-----------

Eight two-port 256x32 SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) hold the three
levels in separate regions, so the fine level of one tile can be drained while
the next tile solves its coarse and middle levels. A word holds two pixels of
one colour in one row: the lower half holds the pixel with the smaller column.
Port A reads and port B writes with a per-bit mask. Lane i writes bank i / 2,
half i mod 2.

.. list-table:: Depth store layout
   :header-rows: 1

   * - level
     - words a colour and row
     - bank of word w
     - words a bank
     - region
   * - fine
     - 16, in two chunks of 8
     - w mod 8
     - 160
     - 0 to 159
   * - middle
     - 8
     - w
     - 40
     - 160 to 199
   * - coarse
     - 4, two rows a cycle
     - w + 4 (row mod 2)
     - 10
     - 200 to 209

A read of a word follows its last write by at least one cycle, because the
macro does not resolve a collision between its ports.

Edge store
----------

Four single-port 256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist) hold two tile
slots: slot s is addresses 128s to 128s + 124 of every bank. One slot is
loaded while the other is solved.

An R word holds the 16 R codes of columns 16j to 16j + 15 of one row (code n in
bits 4n + 3 to 4n). A D word holds 16 D codes of one colour: at the fine and
middle levels the colour-c pixels of row r in columns 32h to 32h + 31, where h
is the chunk; code n belongs to column 32h + 2n + ((r + c) mod 2). At the
coarse level a D word holds the colour-c codes of the row pair q: codes 0 to 7
are row 2q (column 2n + c), codes 8 to 15 are row 2q + 1 (column
2(n - 8) + 1 - c). A sample word holds two samples: sample 2w in bits 31:0 and
2w + 1 in bits 63:32, each as c in bits 23:16 and z in bits 15:0, with the
other bits zero.

.. list-table:: Edge store layout within a slot (offset 0 to 124)
   :header-rows: 1

   * - word
     - bank
     - offset
   * - fine R, row r, word j (0 to 3)
     - j mod 2
     - 2r + j / 2
   * - middle R, row r, word j (0, 1)
     - j
     - 80 + r
   * - coarse R, row r
     - r mod 2
     - 100 + r / 2
   * - fine D, row r, chunk h, colour c
     - 2 + (r + h) mod 2
     - 2r + c
   * - middle D, row r, colour c
     - 2 + r mod 2
     - 80 + 2 (r / 2) + c
   * - coarse D, row pair q, colour c
     - 2 + c
     - 100 + q
   * - sample word w (0 to 79)
     - w mod 4
     - 105 + w / 4

Each bank holds 125 words a slot. The solve reads all four banks in every
full-rate cycle, so the words of the next tile are written one word a bank at
a time, each write taking one cycle from the solve.

Timing
======

Update latency
--------------

The update latency is counted from the clock edge at which a depth bank
samples the read address of the north neighbour row of a pixel to the edge at
which a bank samples the write of that pixel. It is at most 17 core cycles at
every level. The pipeline of the architecture gives 15 cycles at the fine
level, 13 at the middle and 12 at the coarse level. Edge store writes and
drain reads are taken between half-sweeps, never inside one, so they do not
lengthen it.

Tile time
---------

With 16 lanes and the default sweeps a tile takes at most 7,400 core cycles
between consecutive status packets in a sustained stream (both inputs offering
a beat in every ``fab_clk`` cycle and the consumer always ready). The guide
input alone takes 2,560 fab_clk cycles (3,968 core cycles) a tile.

Idle power
----------

With no tile in flight and both clocks running, standard-cell power must be
at most 15% of that at full load. The root clock gate stops the whole solver
side while no tile is loading, solving or draining and both input buffers are
empty, so only the power control, the buffer synchronisers and the stream side
are clocked. The ratio is measured at the typical corner on the final netlist,
with the activity of the sustained testbench run: full load is the interval
between the status beats of the first and the fourth tile, and idle is a
window of 10 us with both clocks running after the last tile. SRAM power is
reported apart and not counted in the ratio.

RTL freeze
==========

The RTL was frozen at commit 8cfca12, and a later change needs a reason from a
report, a review finding or a failing test. Release 1.0 took its outline from
the synthesised area at freeze: 3,411,694 um2 of cells, with flip-flops at the
area of their scan twins, and 1,142,855 um2 of SRAMs give at 56% utilisation
and an aspect of 1.5 a core of 3,492.96 x 2,328.48 um and a die of 3,513.12 x
2,351.16 um (8,259,907 um2).

Release 1.1 changes the RTL once, at 0501fba, for power. The sign-off power
report of a smaller layout gave 216 mW against the 207 mW target, and showed
the words of the three crossing buffers and the write and read address
registers of the depth banks clocked in every cycle behind hold multiplexers.
Each of them now has a clock gate, and no port behaves differently. The
synthesised area is then 3,378,244 um2 of cells as scan twins, and the
outline of release 1.1 fills 68% of its core: a core of 3,158.40 x 2,105.46 um
and a die of 3,178.56 x 2,128.14 um (6,764,421 um2). Run 012 gives the reason
for 68%. The macro arrangement of the architecture is kept, with the gap
between the two edge banks of a side widened to 120 um for its pins.

The RTL has changed twice since release 1.1. The confidence floor (register
4, section Confidence floor) was added for release 1.2, because a sample of
low confidence still pulls the solution with its weight c, however small, and
has been part of ``rtl/`` since c5d8a81. Since 153898c the lanes round the
quotient N / D exactly, to nearest with ties up and bit-exact to the
reference model (section Reciprocal and quotient), because rounding N r
missed that rounding near ties. Both changes reach a new layout of the whole
block that the flow builds from ``rtl/``. The mended lanes fill the outline
of release 1.1 to 71.45% at the floorplan, so the outline is derived anew at
68%: a core of 3,237.60 x 2,158.38 um (571 rows) and a die of 3,257.76 x
2,181.06 um (7,105,370 um2) for 4,751,528 um2 of cells as scan twins and
SRAMs. The block keeps the macro arrangement, the pin order and the supply
grid pitch, and the spare cells of the base layers of release 1.2
(:doc:`integration`, section Spare cells), which were added for changes in
metal alone and carried the floor in releases 1.2 and 1.2.1.

Size
====

The block is specified at about 115,000 cells and twelve SRAMs as placed,
with about 3.0 mm2 of cells and SRAMs. The limit is 115,000 cells, and
sign-off fails a synthesised netlist of more than 1.5 times that, 172,500
cells. The architecture (section Budgets) plans about 115,000 placed cells
before clock and repair buffers, about 5,000 of them in each of the 16 lanes,
and about 3.8 mm2 as placed rather than 3.0 mm2, since its scan flip-flops
alone take about 1.6 mm2.

The size target is missed. The flat synthesis of run 030 (a4bec25) gives
208,457 cells, 30,267 of them flip-flops, with 3,176,431 um2 of cell area,
which is 35,957 cells over the bar. The synthesis log counts the twelve SRAMs
as well (208,469 cells and 4,319,286 um2). Routed, the block holds 239,476
cells and 5.05 mm2 of cells and SRAMs. The miss comes from the lanes. The 16
lanes hold 140,400 cells, 60,400 more than planned, and with lanes of the
planned size the block would synthesise to about 148,000 cells. The design
keeps the 16 lanes of the architecture, and ``signoff/pending`` lists the
miss (``dup:size``).

Cells by unit
-------------

The counts by unit come from a second synthesis of the same sources that keeps
the unit borders for naming (``make unit-counts`` at 48c3421, counted by
``scripts/cell_counts.py``). It gives 206,391 cells, 1.0% fewer than the flat
netlist. Area is cell area as synthesised, before the flip-flops are replaced
by their scan twins. The planned cells are those of the architecture (section
Budgets), which gives one figure for all units outside the four named there.

.. list-table:: Cells by unit at 48c3421
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
     - planned cells
   * - update lanes, 16
     - 140,400
     - 11,216
     - 1,770,280
     - 80,000
   * - window and gather network
     - 15,039
     - 1,702
     - 208,304
     - 8,000
   * - ToF sample file
     - 9,834
     - 5,365
     - 305,720
     - 12,000
   * - guide unit
     - 8,696
     - 4,438
     - 257,798
     - 9,000
   * - prolongation
     - 11,007
     - 1,280
     - 152,599
     -
   * - drain and status
     - 8,697
     - 1,917
     - 153,912
     -
   * - depth store
     - 2,881
     - 912
     - 63,177
     -
   * - crossing FIFOs
     - 2,293
     - 1,694
     - 89,704
     -
   * - ToF loader, tile pairing, edge store write port
     - 2,284
     - 270
     - 32,186
     -
   * - stream interfaces
     - 1,766
     - 411
     - 32,446
     -
   * - sequencer
     - 1,596
     - 458
     - 32,459
     -
   * - edge store
     - 1,537
     - 588
     - 36,672
     -
   * - top level, reset and power control
     - 361
     - 16
     - 3,699
     -
   * - the last nine units together
     - 32,422
     - 7,546
     - 596,854
     - 6,000
   * - total
     - 206,391
     - 30,267
     - 3,138,954
     - 115,000

Synthesis exceeds the plan by 91,391 cells. The lanes account for 60,400 of
them and the units outside the four named for 26,422, most of it in the
prolongation and the drain. The gather network is 10,488 of the 15,039 cells
of its row. It places 1,280 operand bits (four depths and four codes for each
lane) by level, row parity and position, at about eight cells a bit. The ToF
sample file and the guide unit come within their estimates.

Update lane
-----------

A lane is 8,775 cells, 701 of them flip-flops, with 110,642 um2 of cell area,
against the 5,000 cells planned. Every lane synthesises to the same count.
The count by unit stops at the lane, so the reciprocal is not counted apart.

.. list-table:: Flip-flops of one lane (``make unit-counts`` at 48c3421)
   :header-rows: 1

   * - path
     - register
     - flip-flops
   * - weight
     - operands and their valid bit, term codes, denominator, write flag
     - 59
   * - weight
     - reciprocal, four stages
     - 134
   * - weight
     - term codes, exponent and write enable delayed to the depth path
     - 47
   * - depth
     - operands (four 16-bit neighbours, 24-bit c·z)
     - 88
   * - depth
     - carry-save sum and carry
     - 60
   * - depth
     - numerator N
     - 30
   * - depth
     - first product stage (low product, N, high bits of r)
     - 70
   * - depth
     - second product stage
     - 30
   * - depth
     - scaled quotient and overflow
     - 17
   * - depth
     - low 15 bits of N, three cycles
     - 45
   * - depth
     - D, seven cycles
     - 98
   * - depth
     - result and write bit
     - 17
   * - depth
     - valid bits
     - 6
   * - lane
     -
     - 701

The two delays of N and D bring them to the remainder test of the rounding
stage. Synthesis removes three flip-flops of the RTL: bit 0 of the second
product stage and of the scaled quotient, which the rounding does not read,
and the result valid bit, which only an assertion reads. As scan twins the
flip-flops take 44,770 um2, more than a third of the area of the lane after
the scan swap.

Besides its flip-flops and one clock gate, a lane holds 8,073 logic cells,
mostly arithmetic. Each lane has six multipliers, with about 1,590
partial-product bits together. N·r is formed as two 30 x 10 products in
consecutive cycles, the reciprocal forms M·R0 (14 x 16), E·E (18 x 18) and
R0·F (17 x 19, signed), and the remainder test forms the low 15 bits of s·D
(16 x 14). The E·E product is the cost of the second-order term of the
reciprocal (see Reciprocal and quotient). Besides the multipliers the lane
has four term shifters (a 16-bit depth shifted by 0 to 11 places into 30
bits), a three-level carry-save adder with a 30-bit adder behind it, the
normaliser and the 64-entry seed table, the 31-bit exponent shift, and the
16-bit remainder with rounding and saturation. Because the kit has no
full-adder cell, every adder bit is built from XOR and AND-OR-invert cells.
A lane holds 990 XOR and XNOR cells and 2,798 AND-OR-invert and OR-AND-invert
cells.

From synthesis to layout
------------------------

.. list-table:: Size of run 030 (a4bec25)
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
   * - synthesis, flat netlist
     - 208,457
     - 3,176,431
   * - routed, without fill
     - 239,476
     - 3,903,351

Layout adds 42,320 cells and removes 11,301 of the synthesised ones, nearly
all buffers and inverters that repair replaces. The added cells are 25,990 of
timing and electrical repair, 5,558 clock tree buffers, 836 hold buffers,
the 3,921 spare cells with the clock gate of their branch, 3,248 local
tie-high cells for the reset pins of registers without reset, and 2,767 other
tie cells, most of them at SRAM inputs. The 75 antenna diodes and the fill
cells are not counted. With the twelve SRAMs (1,142,855 um2) the routed block
holds 5,046,206 um2, and the flow checks report 72.15% of the core in use.
The macros of the kit are larger than the 0.07 and 0.08 mm2 of the first
estimate, and the SRAMs take 1.14 mm2 rather than 0.88 mm2. The 30,267
flip-flops take 1.93 mm2 as scan twins, against the 25,000 and 1.6 mm2 that
the architecture expected, and the remaining 1.97 mm2 is logic, spare cells
and layout buffers. The figures were read with ``scripts/cell_counts.py``
from the synthesised and routed netlists of run 030, and the added cells by
their instance names in the final netlist.

Lane count and tile time
------------------------

The lane count trades cells against tile time, and the architecture accepts 8
to 16 lanes. The RTL is built for 16 lanes only (the slot counts of the
sequencer, the gather network and the bank of each lane are fixed to 16), so
the tile time at other lane counts is estimated from the schedule of the
sequencer. ``scripts/tile_time.py`` generates the figures below from the RTL
of 8cfca12 (``python3 scripts/tile_time.py --measured 4655``). The estimate
rests on these assumptions:

- A half-sweep issues one slot a cycle. A slot holds up to L pixels of one
  colour in one row, or two whole rows where both fit in the lanes (the coarse
  level at 16 lanes). A row of p pixels of one colour (32, 16 and 8 at the
  fine, middle and coarse level) takes ⌈p/L⌉ slots.
- A row is updated one row of slots after it is read, once the row below it
  has been read. A half-sweep therefore lasts one row of slots longer than its
  reads.
- The next half-sweep reads each row in the same slot, and the read must
  follow the write of its word by the read-after-write gap of the sequencer
  (12 cycles). Half-sweeps start at least this gap plus one row of slots
  apart, or one half-sweep apart where that is longer.
- A level of S sweeps takes 2S − 1 of these periods plus one half-sweep.
- A tile adds 296 cycles that do not depend on the lane count. They are the 20
  sample records, the 42 and 162 prolongation records, a wait of 11 cycles
  before each level and each prolongation, 16 cycles for the pipeline to empty
  before the next tile is accepted and the handshake cycle. The sample file,
  the prolongation and the depth store ports keep their width at every lane
  count.
- Edge store writes of the next tile and drain reads of the previous tile are
  taken between half-sweeps. At 16 lanes they cost 558 cycles, the difference
  between the 4,655 cycles measured in run 008 (sign-off bench, 9300674) and
  the 4,097 of the schedule alone. The estimate keeps 558 cycles at every lane
  count, because the number of writes and reads does not depend on the lanes
  and fewer lanes leave fewer idle cycles at the coarse level to take them in.
- The estimate assumes a gather network and a bank mapping for L lanes that
  keep one slot a cycle. None is designed for 8 or 12 lanes.

.. list-table:: Tile time of the default schedule (core cycles)
   :header-rows: 1

   * - lanes
     - coarse
     - middle
     - fine
     - schedule
     - estimate
     - reserve to 7,400
   * - 8
     - 830
     - 2,016
     - 3,936
     - 7,078
     - 7,636
     - −236
   * - 12
     - 830
     - 2,016
     - 2,952
     - 6,094
     - 6,652
     - 748
   * - 16
     - 825
     - 1,008
     - 1,968
     - 4,097
     - 4,655 (measured)
     - 2,745

The coarse level takes 13 cycles a half-sweep at every lane count, because the
read-after-write gap is longer than its slots. Eight lanes miss the budget by
236 cycles, and their schedule alone leaves 322 cycles for the stalls, fewer
than the 558 seen at 16 lanes. The time changes only where ⌈32/L⌉ or ⌈16/L⌉
does. Nine and 10 lanes therefore take as long as 8, and 11 to 15 lanes as
long as 12. Within the accepted range, 11 to 16 lanes meet the budget. Twelve
lanes would leave 748 cycles (10%) and hold 35,100 fewer lane cells. The
design keeps 16 lanes.
