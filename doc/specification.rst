==========================
Riberry-RAST specification
==========================

1 Design
========

Riberry-RAST is the multiview rasterizer of one shader slice of a mobile
headset GPU. The GPU contains two of them. Each block takes triangles from the
geometry front end, sets up each triangle once, holds up to 64 set-up
triangles and broadcasts them to eight tiles. A tile serves one view and an
interleaved share of that view's 32x32-pixel bins. It adjusts the broadcast
edge functions to its view, walks its bins, rejects empty 8x8 blocks and
covers one 4x4 stamp per cycle. The stamps of each tile pass through a
128-entry stamp queue to a valid/ready stream for that tile. Coverage is
bit-exact to the reference model.

The block has two levels. The tile (``rast_tile``) is hardened once and placed
eight times. The top (``rast_top``) contains setup, the triangle buffer,
dispatch, the configuration registers, the eight stamp queues and the port
logic. The core runs on ``core_clk`` at 1.1 GHz. The AHB-Lite configuration
slave runs on ``fabric_clk`` at 400 MHz, asynchronous to the core. The design
is implemented on ASAP7 with an estimated 238,000 placed cells (eight tiles of
28,000 and a top of 14,000) and twelve SRAM macros. The ports and registers
are specified in the interface specification.

2 Units
=======

Table 1 lists the units in data-flow order.

.. table:: Table 1. Units

   ================  =====  ==========================================================
   Unit              Level  Function
   ================  =====  ==========================================================
   link input        top    Input register at the west edge.
   setup             top    Stages S1 to S4. Edge coefficients, area, culling, fill-rule
                            bias, bounding box and tile mask.
   triangle buffer   top    64 entries of 256 bits in four 64x64 1R1W SRAMs. One write
                            and one read per cycle.
   dispatch          top    Issues the oldest triangle when each tile in its tile mask
                            holds a credit, and takes one credit from each.
   broadcast         top    Root register at the spine centre with a trunk to all eight
                            tiles and one valid per tile.
   view adjust       tile   Forms the view box, the first block of the walk and the three
                            edge values at that block.
   register file     tile   ``RF_ENTRIES`` entries of 230 bits, two write and four read
                            ports, flip-flops and standard-cell multiplexers.
   bin walker        tile   Steps through the blocks of the owned bins in walk order by
                            shifted adds.
   block rejecter    tile   Drops 8x8 blocks that no edge test can pass, one block per
                            cycle.
   stamp evaluator   tile   Tests the 16 pixel centres of one 4x4 stamp against three
                            edges per cycle and drops empty stamps.
   stamp queue       top    One 128x64 1R1W SRAM per tile, beside the stamp pins of that
                            tile, with a credit return to the tile.
   stream output     top    Per stream a pipeline register, a four-entry prefetch FIFO
                            and an output register at the east edge.
   ================  =====  ==========================================================

2.1 Register file
-----------------

The register file holds one entry per triangle in flight in the tile. Its
ports are assigned as shown in Table 2. W0 and W1 write disjoint fields, and no
field changes while the entry is allocated. Edge values and positions travel
down the pipeline with each block and stamp, and no reader depends on a field
that could be rewritten. Because the walker can run one triangle ahead of the
evaluator, the four read ports can address different entries in the same
cycle. Each read multiplexer tree is placed beside the unit that it feeds.

.. table:: Table 2. Register-file ports

   ====  ====================================  ==================
   Port  Fields                                Unit
   ====  ====================================  ==================
   W1    box, tag, scale                       tile ingress
   W0    steps A0, A1, B0, B1 and E0, E1, E2   view adjust
   R0    all fields but the tag                bin walker
   R1    steps and scale                       block rejecter
   R2    steps and scale                       stamp evaluator
   R3    tag                                   stamp evaluator
   ====  ====================================  ==================

Each read port has an address register. The addressed entry is valid from the
rising edge that loads the address until the next edge. A write is made at a
rising edge and is returned by any read whose address is loaded at that edge or
later. An entry is allocated when its triangle leaves the ingress register,
and it is freed in the cycle after its last read by any port. For a triangle
with stamps in the tile, the last read is R2 and R3 reading its last stamp
together. For a triangle without stamps in the tile, it is the last read by
the walker or the rejecter. The tag is read with each stamp and travels with
it to the output register.

3 Pipeline
==========

Table 3 gives the planned cycle of each stage for a triangle that meets no
contention. Cycle 0 is the period that begins with the rising edge at which
the triangle is transferred on the link. A row at cycle n means that the
stage register, SRAM or register-file entry captures the triangle at the edge
that begins cycle n.

.. table:: Table 3. Planned pipeline

   =====  =====  ================================================================
   Cycle  Level  Stage
   =====  =====  ================================================================
   0      top    link input register
   1      top    S1 (vertex differences, bounding box, effective view mask)
   2      top    S2 (six 16x16 cross products in carry-save form)
   3      top    S3 (final adds of C and of the area, orientation)
   4      top    S4 (culling, negation, fill-rule bias, tile mask)
   5      top    triangle buffer write
   6      top    triangle buffer read
   7      top    dispatch register, credit check
   8      top    broadcast root register
   9      tile   ingress register
   10     tile   view box, first block of the walk, W1 write
   11     tile   view-adjust products, first stage
   12     tile   view-adjust products, second stage
   13     tile   final adds of E0, E1, E2, W0 write
   14     tile   walker holds the first block (R0)
   15     tile   block rejecter (R1)
   16     tile   stamp edge values (R2, R3)
   17     tile   stamp coverage mask
   18     tile   stamp output register (``st_*``)
   19     top    stamp queue write
   =====  =====  ================================================================

The planned latency from the transfer to the first stamp in its queue is 19
cycles against a limit of 24. The 5 spare cycles can hold a repeater stage on
the broadcast or a registered register-file read, but both lie inside the
credit loop of Section 6.2, which bounds how many of them the entry count
allows. Because the sign-off testbench sees only the block ports, the latency
is measured at the stamp-queue write port by the project's latency test, and
its figure replaces the planned one.

From a queue the stamp is read into a pipeline register, runs east to the
prefetch FIFO of its stream and leaves from the output register. The
``stamp_*`` outputs come from flip-flops. On an empty stream with
``stamp_ready`` high, a stamp written into its queue at edge n is
transferred at edge n + 5.

4 Arithmetic
============

4.1 Edge functions
------------------

Canonical coordinates are unsigned 12.4 values, integers in 1/16 pixel from 0
to 65535. Vertex k is (x_k, y_k) for k = 0, 1, 2. Edge k joins vertex k to
vertex k+1 (modulo 3). Setup forms the following in two's complement::

   A_k   = y_k - y_(k+1)                            17 bits
   B_k   = x_(k+1) - x_k                            17 bits
   C_k   = x_k * y_(k+1) - x_(k+1) * y_k            33 bits
   area2 = C_0 + C_1 + C_2                          34 bits
   E_k(X, Y) = A_k * X + B_k * Y + C_k

The six unsigned 16x16 products in C are the setup cross products. area2 is
twice the signed area, formed from C before the fill-rule bias. E is evaluated
at integer points X, Y in 1/16 pixel, and all values are exact integers.

4.2 Orientation, negation and fill rule
---------------------------------------

A triangle with area2 > 0 is front-facing and one with area2 < 0 is
back-facing, with y growing downward. When area2 < 0, setup negates A, B and C
of all three edges. After this step a point is inside the triangle when
E_k >= 0 for each edge. The sums A_0 + A_1 + A_2 and B_0 + B_1 + B_2 are zero
before and after negation.

After negation, edge k is a top-left edge when A_k > 0, or when A_k = 0 and
B_k > 0. Setup subtracts 1 from C_k of each edge that is not top-left. Because
E is an integer, this turns the strict test of those edges into E_k >= 0, and
a pixel centre is covered when E_0 >= 0, E_1 >= 0 and E_2 >= 0 with the biased
C. The broadcast carries A, B and C after negation and bias.

4.3 Bounding box
----------------

The box is formed from the half-open extent of the vertices. With xmin and
xmax the least and greatest vertex x in 1/16 pixel, and ymin and ymax likewise,
it is stored in canonical 8x8 blocks (128 units)::

   cb0 = xmin >> 7    cb1 = (xmax - 1) >> 7
   rb0 = ymin >> 7    rb1 = (ymax - 1) >> 7

Each of the four values lies between 0 and 511 (9 bits). A triangle that
passes the zero-area test has xmax > xmin and ymax > ymin, so the box is never
empty. The box covers the canonical region X in [128 cb0, 128 (cb1 + 1)) and
Y in [128 rb0, 128 (rb1 + 1)).

The maximum is left out because a point on the greatest x or y of a triangle
is never covered under the top-left rule. If it were, a small step in +x would
keep every biased edge value non-negative, since every top-left edge has
A > 0, or A = 0 and B > 0, and so the triangle would reach further. Every
sample that can be covered, in any view, therefore lies in the region, and a
triangle with its vertices on block corners (an aligned 8x8 box) names exactly
one block.

4.4 Views
---------

View v (0 to 3) has an offset (ox_v, oy_v) in signed 12.4 and a scale code k_v
of 0, 1 or 2 (full, half or quarter scale). View pixel (px, py), with px and
py from 0 to 4095, samples the canonical point::

   X = (16 px + 8 - ox) << k
   Y = (16 py + 8 - oy) << k

One view pixel step in x changes E_k by A_k << (4 + k), and one step in y by
B_k << (4 + k).

The view box of a triangle is the set of view pixels whose sample lies in the
canonical region of Section 4.3. It is computed the same way in setup for the
tile mask and in the tile for the walk::

   px_min = ceil((((128 cb0) >> k) + ox - 8) / 16)
   px_max = ceil((((128 (cb1 + 1)) >> k) + ox - 8) / 16) - 1

The shift is exact because 128 cb0 is a multiple of 4. px_min is clipped to 0
or more and px_max to 4095 or less. Rows follow with rb0, rb1 and oy. The view
box is empty when px_max < px_min or py_max < py_min after clipping. The view
block box runs from block column vc0 = px_min >> 3 to vc1 = px_max >> 3 and
from block row vr0 = py_min >> 3 to vr1 = py_max >> 3, which widens the view
box to whole view blocks. Each view pixel inside the view block box is
sampled, and no other pixel is. At full scale with an offset that is a
multiple of 8 pixels the view block box is the canonical box moved by the
offset.

The widening to whole view blocks costs walk and reject cycles at reduced
scale or with an offset that is not a multiple of 8 pixels, but never
coverage, because every covered sample lies in the canonical region.

4.5 Culling
-----------

Setup culls a triangle by the tests below, in this order. A culled triangle
is dropped before the buffer and produces no stamps.

1. The effective view mask, ``tri_view_mask`` AND ((1 << N) - 1) for N
   configured views, is zero.
2. area2 is zero.
3. The cull mode removes it. Mode 0 culls nothing, mode 1 culls back-facing
   triangles, mode 2 front-facing ones and mode 3 both.
4. The tile mask of Section 4.6 is zero.

4.6 Bins and tile ownership
---------------------------

A bin is 32x32 view pixels. Bin (bx, by) = (px >> 5, py >> 5) holds 4x4 blocks
of 8x8 pixels, and a block holds 2x2 stamps of 4x4 pixels. Tiles 0 to 3 form
the north row and tiles 4 to 7 the south row. The view count N selects the
arrangement in Table 4. With three views, tiles 6 and 7 would serve view 3,
which the effective mask then excludes, and they are idle. The layer of a
stamp is the view of its tile.

.. table:: Table 4. Tile arrangement

   =====  =========  ===========  =======  ==================================
   N      cfg_mode   View         Slot     Tile t owns bin (bx, by) when
   =====  =========  ===========  =======  ==================================
   1      0          0            t        4 (by mod 2) + (bx mod 4) = slot
   2      1          t >> 2       t & 3    (bx + by) mod 4 = slot
   3, 4   2          t >> 1       t & 1    (bx + by) mod 2 = slot
   =====  =========  ===========  =======  ==================================

With two views each tile of a view owns every fourth diagonal of bins, so
any four neighbouring bins of a row or a column belong to four different tiles.
Triangles sent in bin-row or bin-column order therefore keep all four tiles of
the view busy, which an arrangement by the parity of bx and by would not.

Bit t of the tile mask is set when the view of tile t is in the effective
mask, the view box of that view is not empty, and tile t owns at least one
bin with bx from vc0 >> 2 to vc1 >> 2 and by from vr0 >> 2 to vr1 >> 2. Setup
completes the mask in S4, and the reference model targets tiles by the same
rule. A tile that receives a triangle without any
covered pixel emits nothing and returns the credit.

4.7 Walk order and stamp mask
-----------------------------

A tile takes triangles in dispatch order and emits the stamps of each triangle
in the order below, which is the order of its stream.

1. Owned bins that meet the view block box, bin rows from top to bottom
   (ascending by) and within a row from left to right (ascending bx).
2. Within a bin, the blocks of the view block box in row-major order.
3. Within a block, the stamps (0, 0), (1, 0), (0, 1), (1, 1) as (sx, sy), each
   at the block origin plus 4 (sx, sy) pixels.
4. A stamp is emitted only when its mask is not zero.

The first block of the walk is the first block in this order, the top-left
block of the first owned bin within the view block box. Bit 4 j + i of the
mask covers pixel (4 x + i, 4 y + j) of the stamp at stamp column x and row y,
with i and j from 0 to 3. Because the view is 4096 = 512 x 8 pixels square, no
block extends past it.

The block rejecter evaluates each edge at the pixel centre of the block where
E is greatest, which is column px0 + 7 when A_k > 0 (px0 otherwise) and row
py0 + 7 when B_k > 0 (py0 otherwise). A block is rejected when E_k < 0 there
for any edge. The test rejects only blocks without a covered pixel, and the
evaluator drops only empty stamps. The stream therefore holds the non-empty
stamps of the walk order and nothing else.

The walker visits the blocks of the walk and no others, one block per cycle,
with a fixed number of extra cycles for each move to another bin. The
evaluator takes four cycles for each block that passes the rejecter. When the
rejecter drops every block, the walker sets the pace, and the time that a
tile spends on a triangle depends only on the number of blocks and bins in
its walk, not on where the view block box starts within a bin. The directed
run of the testbench holds two batches of such triangles, which differ only
in that start, to the same time within 2%.

4.8 Widths
----------

The widths follow from exact bounds, as Table 5 shows. View adjust stores
E_k(X0, Y0), where (X0, Y0) is the sample point of the top-left pixel of the
first block of the walk. Steps and edge values stay in canonical units, and
the reader applies the scale as a shift.

.. table:: Table 5. Widths

   ===========  =====  ==============================================================
   Value        Bits   Bound
   ===========  =====  ==============================================================
   A_k, B_k     17     Differences of two values in [0, 65535] lie in [-65535, 65535],
                       and negation keeps that range.
   C_k          33     Each product is at most 65535^2 = 4,294,836,225 < 2^32, so
                       \|C_k\| <= 65535^2. The bias lowers the least value to
                       -65535^2 - 1, which is still above -2^32.
   area2        34     \|C_0 + C_1\| <= 2 x 65535^2 < 2^33, so the partial sum fits in
                       34 bits. The total is twice the triangle area, at most 65535^2.
   X0, Y0       20     16 px + 8 - ox lies in [-32759, 98296] for px in [0, 4095] and
                       ox in [-32768, 32767]. After the shift by k <= 2 the magnitude is
                       below 2^19.
   E_k          38     \|A X\| < 2^16 x 2^19 = 2^35, likewise \|B Y\|, and \|C\| <= 2^32,
                       so \|E\| < 2^36 + 2^32 < 2^37 at any view pixel.
   ===========  =====  ==============================================================

The bound on X holds for px up to 6143, and a walker step that lands one bin
past the view edge therefore also stays within 38 bits. The view-adjust
multiplies are 17x20 signed products of 37 bits.

5 Formats
=========

All formats are given least significant bit first.

5.1 Link triangle
-----------------

A link triangle has 110 bits on the ``tri_*`` ports. Table 6 gives the packed
order used by the reference model.

.. table:: Table 6. Link triangle

   ==========  ========================================
   Bits        Field
   ==========  ========================================
   [15:0]      x0, unsigned 12.4
   [31:16]     y0
   [47:32]     x1
   [63:48]     y1
   [79:64]     x2
   [95:80]     y2
   [105:96]    tag
   [109:106]   view mask, bit v for view v
   ==========  ========================================

5.2 Buffer entry and broadcast
------------------------------

The broadcast word ``bc_data`` has 247 bits, laid out in Table 7. A and B are
17 bits and C is 33 bits, after negation and bias.

.. table:: Table 7. Broadcast word

   ==========  ============================================
   Bits        Field
   ==========  ============================================
   [16:0]      A0
   [33:17]     B0
   [66:34]     C0
   [83:67]     A1
   [100:84]    B1
   [133:101]   C1
   [150:134]   A2
   [167:151]   B2
   [200:168]   C2
   [209:201]   cb0, first canonical block column
   [218:210]   cb1, last canonical block column
   [227:219]   rb0, first canonical block row
   [236:228]   rb1, last canonical block row
   [246:237]   tag
   ==========  ============================================

A triangle buffer entry has 256 bits. Bits [246:0] hold the broadcast word,
bits [254:247] the tile mask (bit t for tile t) and bit 255 is 0. Slice s (0
to 3), bits [64 s + 63 : 64 s], is held in buffer macro s. The trunk carries
the broadcast word and one valid for each tile, 255 wires in all.

5.3 Register-file entry
-----------------------

A register-file entry has 230 bits, laid out in Table 8. E0 to E2 are the
unscaled edge values of Section 4.8. The steps of edge 2 are not stored,
because A2 = -A0 - A1 and B2 = -B0 - B1 hold exactly. The bias touches only C.

.. table:: Table 8. Register-file entry

   ==========  =========================================  ====
   Bits        Field                                      Port
   ==========  =========================================  ====
   [16:0]      A0                                         W0
   [33:17]     A1                                         W0
   [50:34]     B0                                         W0
   [67:51]     B1                                         W0
   [105:68]    E0, 38 bits signed                         W0
   [143:106]   E1                                         W0
   [181:144]   E2                                         W0
   [190:182]   view block box, first block column         W1
   [199:191]   view block box, last block column          W1
   [208:200]   view block box, first block row            W1
   [217:209]   view block box, last block row             W1
   [227:218]   tag                                        W1
   [229:228]   scale code k                               W1
   ==========  =========================================  ====

The fields add up to 68 + 114 + 36 + 10 + 2 = 230 bits.

5.4 Stamp
---------

A stamp has 48 bits, laid out in Table 9. The same layout is used on the
``st_*`` ports of the tile, in the stamp queue word and on the ``stamp_*``
ports. Queue word bits [63:48] are written as 0.

.. table:: Table 9. Stamp

   ========  ==============================================
   Bits      Field
   ========  ==============================================
   [15:0]    coverage mask, bit 4 j + i for pixel (i, j)
   [25:16]   stamp column, view pixel x / 4 (0 to 1023)
   [35:26]   stamp row, view pixel y / 4
   [45:36]   tag
   [47:46]   layer (view)
   ========  ==============================================

6 Flow control
==============

6.1 Link and buffer
-------------------

The link input reserves a buffer entry for each triangle that it accepts.
``tri_ready`` is high only when the core is out of reset, no commit holds the
link, and the count of used buffer entries plus the triangles in the link
register and in setup is less than 64. A culled triangle frees its reservation
in S4. Each accepted triangle therefore has a buffer entry, and setup does not
stall.

6.2 Register-file credits
-------------------------

The top keeps one credit counter per tile, set to ``RF_ENTRIES`` at reset.
Dispatch issues the buffer head when each tile in its tile mask has a credit,
and takes one credit from each. The tile pulses ``bc_credit`` once for each
freed entry. The credit loop runs from the dispatch decision to the cycle in
which the returned credit can be used again. Table 10 gives its planned
length for a triangle of four stamps.

.. table:: Table 10. Planned credit loop

   =====  ==============================================
   Cycle  Event
   =====  ==============================================
   7      dispatch decision, credit taken
   19     R2 and R3 read the last stamp
   20     entry freed, ``bc_credit`` high
   21     credit registered in the top
   22     credit counted and available to dispatch
   =====  ==============================================

The planned loop L is 15 cycles. In the throughput case each tile receives one
triangle in four cycles and spends four cycles on it. Throughput therefore
holds while L <= 4 x ``RF_ENTRIES``. Four entries allow L up to 16, which
leaves room for one added stage between dispatch and the credit return. A
second stage (for example a broadcast repeater together with a registered
register-file read) needs five entries. Three entries would need L <= 12 and
are not planned. The project's latency test measures L, and its figure
replaces the planned one.

6.3 Queue credits and stream output
-----------------------------------

Each tile holds a queue credit count, set to 128 at reset. A stamp leaves the
tile output register only with a credit in hand, and each ``st_valid`` takes
one. The top pulses ``st_credit`` once for each queue entry that it reads out.
A stamp therefore always finds room in its queue. The loop takes a few cycles
against 128 entries and does not limit throughput.

The queue read logic sees ``stamp_ready`` through a register, and the stamp
read from the queue passes a pipeline register before it reaches the FIFO. A
read therefore follows a transfer three cycles later, and the pipeline stage
on the run east adds one more. With the four-entry prefetch FIFO covering this
round trip, a stream sustains one stamp per cycle while ``stamp_ready`` is
high.

6.4 Throughput and entry count
------------------------------

The throughput case uses triangles with aligned 8x8 boxes that cover at least
one pixel in each of the four stamps of their block, one triangle per bin. It
is measured in three bin orders: random bins chosen so that the tiles of each
view are visited in turn, bin-row order (32 bins a row) and bin-column order
(32 bins a column). Each view is at full scale with an offset of whole bins,
the input is always valid and each stream is always ready. The rate is
counted at the stamp outputs in steady state as triangles per 1000 core
cycles. The targets are 1000 with two views and 500 with four, and they hold
for every order. The workload run of the testbench prints the rate of each
order, fails when one of them is below its target, and gives the lowest of the
three as ``FIGURE triangles_per_kcycle_two_views`` and
``FIGURE triangles_per_kcycle_four_views``.

``RF_ENTRIES`` is the sizing parameter of the tile. Each entry adds about 600
cells (230 flip-flops and about 370 two-input multiplexers on the read ports,
an estimate). The planned value is 4, from the loop of Section 6.2. Trial
synthesis sets the final value, between 3 and 5, as the one nearest 28,000
tile cells that still holds the throughput of both cases.

7 Memories
==========

The block contains twelve SRAM macros and no other memory macro, as listed in
Table 11. Each macro sits behind a wrapper (``rast_sram_64x64``,
``rast_sram_128x64``). The project provides a simulation model with the
kit pin names. A write on a rising ``wclk`` with ``wen_in`` stores
(mem AND NOT wmask) OR (wdata AND wmask). A read on a rising ``rclk`` with
``ren_in`` loads ``rdata_out`` with the old contents when the same address is
written at that edge, and ``rdata_out`` holds while ``ren_in`` is low.

.. table:: Table 11. Memories

   ================  ====================  =====  ==============================
   Memory            Macro                 Count  Use
   ================  ====================  =====  ==============================
   triangle buffer   fakeregfile_64x64     4      one 64-bit slice each
   stamp queue       fakeregfile_128x64    8      128 stamps per tile
   register file     flip-flops            8      ``RF_ENTRIES`` x 230 per tile
   ================  ====================  =====  ==============================

The kit has only a typical Liberty view of each macro. Macro timing therefore
carries a 10% derate. Timing figures of paths that start or end at a macro,
and all IR-drop figures, are estimates.

8 Clocks, resets, test and configuration
========================================

8.1 Clocks
----------

The two clocks are asynchronous to each other. Table 12 gives their periods
and uncertainties in each mode. Setup is checked at SS (0.63 V, 100 C) and
hold at SS and FF, with a 5% derate on cells and nets.

.. table:: Table 12. Clocks

   ==============  ==========  ===========  ===============  =============
   Clock           Functional  Scan shift   Setup            Hold
                                            uncertainty      uncertainty
   ==============  ==========  ===========  ===============  =============
   ``core_clk``    909 ps      10 ns        27 ps            8 ps
   ``fabric_clk``  2.5 ns      10 ns        75 ps            8 ps
   ==============  ==========  ===========  ===============  =============

Clock gates are the kit ICG cell (``ICGx1_ASAP7_75t_R``) behind the
``rast_clock_gate`` wrapper, with the test enable tied to ``scan_en``.
Register-file entries, pipeline registers with a valid bit, and the write
paths of the buffer and the queues are gated. Each signal that crosses between
the clocks passes a two-flop synchronizer (``rast_sync``), except the holding
register, which is a held-data crossing qualified by the synchronized request.

8.2 Resets
----------

Each clock domain has a separate active-low reset. ``core_rst_n`` may change
at any time. Both of its edges pass a two-flop synchronizer
(``rast_reset_sync``) whose flip-flops have no asynchronous clear, so the
synchronized reset changes only on a rising ``core_clk`` edge. The top
pipelines it to its core logic and to the tiles, which enter and leave reset
at the same edge. ``tri_ready`` is ANDed with the synchronizer output, and
``stamp_valid`` with the output of a second synchronizer of the same kind at
the east edge, so that no wire across the die lies in the output budget of the
streams. Both ports therefore fall at the second rising edge after
``core_rst_n`` falls and never between edges. The flip-flops of both
synchronizers carry the ``keep`` attribute, because synthesis otherwise merges
the two into one. A core reset must last at least 3 ``core_clk`` cycles with
``core_clk`` running.

``fabric_rst_n`` is the AHB-Lite HRESETn, released by the system synchronously
to ``fabric_clk``. The fabric logic uses it directly as a synchronous reset,
and it is timed as an AHB input. All flip-flops other than the synchronizers
have a synchronous reset. Every synchronizer flip-flop is named after its
stage (``sync_stage1``, ``sync_stage2``), which keeps it out of the scan
chains.

A core reset alone clears the whole core domain. The active configuration
returns to its defaults, and all triangles and stamps inside the block are
lost. The fabric domain keeps working, and AHB transfers complete as usual. A
fabric reset alone clears the staging registers, the holding register, the
commit request and the AHB slave. The core keeps running with its active
configuration, and no triangle or stamp is lost. The STATUS synchronizers
have no reset, so a fabric reset leaves CORE_RESET, CORE_IDLE and DRAINED as
the core shows them. The reset rules seen at the ports are given in the
interface specification, Section 6.

8.3 Scan
--------

The modes are ``func`` and ``shift``. In ``shift`` mode ``scan_en`` is 1 and
both clocks run at 100 MHz. Each tile has one chain, and the top has one core
chain and one fabric chain, ten in all, as listed in Table 13. No chain
mixes clocks, and synchronizer flip-flops stay out of the chains. In the RTL
``scan_out`` is driven 0, and the chains are stitched after placement.

From release 1.1 the DRAINED register (``drained``) stays off the chains as
well, because the ECO adds it to the routed top without stitching chain 8
again (Section 13). Shift can neither load nor read it, so the stuck-at
faults of the stamp term in front of it (15 new gates in release 1.1, which
also read three gates of the released logic) are tested only through
STATUS reads. Its two synchronizer flip-flops stay off the
chains by their names, as every synchronizer does.

``scan_en`` must be held at 0 throughout functional operation. It may change
only while both clocks run at the 10 ns shift period, and at least one shift
period before the next rising edge of either clock. A path that starts at
``scan_en`` is therefore exercised only at the shift period, and the ``func``
constraints give it 10 ns (11 core periods, 4 fabric periods) as a multicycle
path, with hold at the launch edge in both clock domains. ``scan_en`` is the
only port with a path into the other clock's domain, so the crossing
exceptions between the clocks start at registers and leave its hold checks
in place. The ``shift`` constraints hold ``scan_en`` at 1, so no path from it
is timed in that mode. The
testbench checks the rule with ``tb/rast_scan_en_check.sv``, which stops the
simulation at the first change of ``scan_en`` that breaks it.

.. table:: Table 13. Scan chains

   ==========  ===========  ====================================
   Chain       Clock        Contents
   ==========  ===========  ====================================
   0 to 7      core_clk     tile i, through its ``scan_*`` pins
   8           core_clk     core-domain flip-flops of the top
   9           fabric_clk   fabric-domain flip-flops of the top
   ==========  ===========  ====================================

8.4 Configuration
-----------------

The AHB-Lite slave holds staging registers, which software writes and reads
back. The core works from an active configuration, which only a commit or a
core reset changes. Table 14 gives the use of each register. Addresses,
fields, access and reset values are given in the interface specification,
Section 5.

.. table:: Table 14. Register use

   ===============  ===========================================================
   Register         Use of the active value
   ===============  ===========================================================
   CONTROL          view count N (Table 4, effective view mask) and cull mode
                    (Section 4.5)
   VIEW_SCALE       scale code k of each view (Section 4.4)
   VIEW0 to VIEW3   offset (ox, oy) of each view (Section 4.4)
   COMMIT           starts a commit
   STATUS           commit pending, core in reset, core idle, drained
   ===============  ===========================================================

The top derives the ``cfg_*`` inputs of tile t from the active configuration
and registers them. ``cfg_mode``, ``cfg_slot`` and ``cfg_layer`` (the view)
follow Table 4, and ``cfg_offset_x``, ``cfg_offset_y`` and ``cfg_scale`` are
the values of that view. They change only while all tiles are idle.

STATUS.PENDING is formed in the fabric (Section 8.5). CORE_RESET is the
output of the core reset synchronizer. CORE_IDLE and DRAINED are core
registers, which the pipelined core reset clears. CORE_IDLE is registered
from the condition that a commit waits for (Section 8.5, step 3). DRAINED is
registered at the same edge from that condition and, for every stream, no
read in flight or in the read stage of its queue, an empty prefetch FIFO and
an empty output register. The tile's ``bc_idle`` already covers its stamp
output register and a stamp written into the queue in the cycle before. A
stamp that stays in the queue SRAM longer is either being read or waits
behind a full FIFO. Neither ``st_valid`` nor the queue's fill count
therefore enters the condition. Either term would be redundant, and no port
could show a fault in it. Each of the three core bits passes a
two-flop synchronizer of its own, and the read data qualify DRAINED with the
synchronized CORE_IDLE, so that no read shows DRAINED without CORE_IDLE. The
interface specification, Section 5, gives the timing seen at the ports.

8.5 Commit handshake
--------------------

A commit moves the staging registers into the active configuration at a point
where no triangle is inside the core. It runs as follows.

1. A COMMIT write copies the staging registers into the holding register at
   the end of its data phase and sets the request flip-flop in the fabric
   domain, unless the request is held back after a fabric reset as described
   below.
2. The core sees the synchronized request rise and holds ``tri_ready`` low.
3. The core waits until the link register, setup, buffer and dispatch are
   empty, all credits have returned and each tile shows ``bc_idle``. The
   stamp queues and stream outputs need not be empty.
4. The core captures the holding register.
5. Three cycles later the core applies the captured value to the active
   configuration if the synchronized request is still high, and then sets the
   acknowledge. If the request has fallen at any point before this, the core
   drops the capture, leaves the old configuration in force and does not
   acknowledge.
6. ``tri_ready`` is released when the acknowledge is set or the commit is
   dropped.
7. The fabric sees the synchronized acknowledge and clears the request. The
   core sees the request fall and clears the acknowledge.

STATUS.PENDING is the request OR the synchronized acknowledge. Because a
COMMIT written while it is 1 is refused (interface specification, Table 2),
the holding register is stable for the whole handshake, except through a
fabric reset. A fabric reset clears the request at the same edge at which it
resets the holding register, and the synchronized request follows within three
core cycles. The check in step 5 therefore drops any capture that may have
seen the holding register change. The core applies either the old or the
committed configuration, not a mix of the two.

After a fabric reset the core can still raise, for a few cycles, the
acknowledge of a commit that the reset dropped, and its synchronized copy
reaches the fabric late. A COMMIT accepted in the first seven fabric cycles
after the release therefore holds back its request, so that a late
acknowledge cannot retire it. The request is set at the seventh ``fabric_clk``
edge after the first edge with ``fabric_rst_n`` high, or later while a
synchronized acknowledge is still seen. STATUS.PENDING reads 1 while the
request is held back. A commit takes effect between two triangles on the
link. The core holds the link from the third ``core_clk`` edge after the
request is set, and the interface specification, Section 8, gives the
configuration of each triangle.

8.6 Reset and commit outcomes
-----------------------------

Table 15 gives the outcome of each combination of a commit with the resets.
Defaults are the reset values of the staging registers.

.. table:: Table 15. Reset and commit outcomes

   +------------------------------------+----------------------+--------------------------------------+
   | Event                              | Active configuration | Commit                               |
   +====================================+======================+======================================+
   | commit, no reset                   | committed values     | completes                            |
   +------------------------------------+----------------------+--------------------------------------+
   | fabric reset, no commit            | unchanged            | none, staging set to defaults        |
   +------------------------------------+----------------------+--------------------------------------+
   | fabric reset before the core       | unchanged            | dropped, ``tri_ready`` released      |
   | applies the commit                 |                      |                                      |
   +------------------------------------+----------------------+--------------------------------------+
   | fabric reset after the core        | committed values     | stands, the acknowledge is dropped   |
   | applies the commit                 |                      |                                      |
   +------------------------------------+----------------------+--------------------------------------+
   | core reset, no commit              | defaults             | none                                 |
   +------------------------------------+----------------------+--------------------------------------+
   | core reset during a commit, before | committed values     | completes after the core leaves      |
   | the acknowledge is set             |                      | reset, ``tri_ready`` stays low until |
   |                                    |                      | it is applied                        |
   +------------------------------------+----------------------+--------------------------------------+
   | core reset after the acknowledge   | committed values if  | applied again after the reset if the |
   | is set, before the fabric clears   | the request is still | request is still high, else complete |
   | the request                        | high when the core   | and software must commit again (see  |
   |                                    | leaves reset, else   | below)                               |
   |                                    | defaults             |                                      |
   +------------------------------------+----------------------+--------------------------------------+
   | core reset after the fabric clears | defaults             | complete, software must commit again |
   | the request                        |                      |                                      |
   +------------------------------------+----------------------+--------------------------------------+
   | COMMIT written during a core reset | committed values     | completes after the core leaves      |
   |                                    |                      | reset                                |
   +------------------------------------+----------------------+--------------------------------------+
   | fabric reset during a core reset   | defaults             | dropped                              |
   | with a commit pending              |                      |                                      |
   +------------------------------------+----------------------+--------------------------------------+
   | both resets together               | defaults             | none, staging set to defaults        |
   +------------------------------------+----------------------+--------------------------------------+

A core reset that meets the acknowledge is decided by whether the acknowledge
reached the fabric. The pipelined core reset clears the acknowledge at the
fifth ``core_clk`` edge after ``core_rst_n`` falls. If the fabric sampled the
acknowledge before that, it clears the request. PENDING then falls once the
synchronized acknowledge has fallen, and the core leaves reset with the
defaults. If the acknowledge did not reach the fabric, the request stays high
and PENDING reads 1 through the reset. After the release the core applies the
holding register again, which is still the committed value, and ``tri_ready``
stays low until then (10 ``core_clk`` cycles after the release on an idle block,
against 5 without a commit). When the acknowledge reached the fabric but the
core leaves reset while its synchronized request is still high, the core
starts the commit again and drops it at step 5 once the request has fallen,
and ``tri_ready`` then rises 6 to 10 cycles after the release on an idle
block. Both cases end with PENDING at 0, and neither can
hang the handshake. For a core reset of at least 24 ``core_clk`` cycles,
PENDING read from the seventh ``fabric_clk`` cycle after ``core_rst_n`` falls
tells the two outcomes apart while CORE_RESET reads 1. After a shorter reset
the outcome is the committed configuration exactly when the core still sees
the request high through the check of step 5. In the testbench, with an idle
block, a core reset asserted up to the third ``core_clk`` edge after the
request keeps the commit, one asserted at the fifth or later edge leaves the
defaults, and one asserted at the fourth edge can leave either, with the
phase of the two clocks. The length of the reset does not move that edge.
The core reset run checks both bounds at the specified clock periods, and
the 10 cycles to ``tri_ready`` high whenever the request stays high through
the reset.

9 Floorplan
===========

9.1 Tile outline
----------------

The tile outline is set so that the routed tile, with scan, repair and clock
tree, is at 54% utilization, within half a point (53.5% to 54.5%), at an
aspect of 1.6:1 with four rows of margin on every side. The plan assumed
that cell area grows by 16% from the scan netlist to the routed tile. The
first full pass (m02) measured 8.4% (4,323.4 um2 to 4,686.2 um2) and left the
tile at 50.1%, so the outline is now sized so that 1.084 times the scan
netlist's area fills 54% of the core. Table 16 gives the plan and the
outline as built from the frozen RTL.

.. table:: Table 16. Tile outline

   ========================  ==================  ====================  ================================
   Quantity                  Planned             Built                 Derivation
   ========================  ==================  ====================  ================================
   cell area to size from    3,920 um2           4,323.4 um2           planned: 28,000 x 0.14 um2;
                                                                       built: scan netlist
   routed cell area          4,547 um2           4,686.6 um2           x 1.16 planned, x 1.084 built
   core area                 8,421 um2           8,678.9 um2           / 0.54
   core at 1.6:1             116.07 x 72.55 um   117.84 x 73.65 um     width = sqrt(1.6 x area)
   core on the grid          116.64 x 72.90 um   117.882 x 73.980 um   2,183 sites of 0.054 um,
                                                                       274 rows of 0.27 um (even)
   outline                   (core only)         120.042 x 76.140 um   core and 1.08 um margins
   die area                                      9,140.0 um2           goal: at most 9,150 um2
   ========================  ==================  ====================  ================================

The die-area goal of the tile, at most 9,150 um2, is the routed cell area of
m02 (4,686 um2) at 54% utilization and 1.6:1, with the row margins and the
grid rounding. The goal of the top, at most 108,800 um2, is four such tiles a
row, three channels, the spine and the edges as routed in m03 (Section 9.3).
Built over the tile of Table 16 (m04), the die is 515.754 x 210.060 um
(108,339 um2): 4 x 120.042 um of tiles, 3 x 10.422 um of channels and 2 x
2.16 um of edge across, 2 x 76.140 um of tiles, a 53.460 um spine and 2 x
2.16 um of edge, rounded to the row grid, from south to north. The routed
tile of m04 sits at 53.7%, and the floorplan figures check holds it to 53.5%
to 54.5%.

9.2 Tile pins and the M6 band
-----------------------------

The tile is 1.6:1 with the long side on the spine and all pins on that edge.
The south row is placed R0 and the north row MX, which turns the pin edge of
each tile toward the spine. Pins are on M5, on one track in three (0.144 um).
Broadcast and configuration pins take the west half and the stamp and credit
pins the east half, and data crosses the tile from west to east. The clock pin
sits at the middle of the edge. Table 17 gives the pin budget.

.. table:: Table 17. Tile pins

   ===========  ================================================  =====  ==========
   Part         Pins                                              Count  M5 slots
   ===========  ================================================  =====  ==========
   west half    ``bc_valid``, ``bc_data``, ``cfg_*``,             290    405
                ``core_rst_n``
   middle       ``core_clk``                                      1
   east half    ``st_*``, ``bc_credit``, ``bc_idle``,             55     405
                ``scan_*``
   total                                                          346
   ===========  ================================================  =====  ==========

One third of the M6 tracks of the tile, as a band along the spine edge, is
kept free of tile wiring and power. At 72.90 um the tile has 1,139 M6 tracks
(pitch 0.064 um), and the band is 380 tracks and 24.32 um high. As built at
76.140 um (Section 9.1), the tile has 1,190 M6 tracks and the band 397, from
50.736 um to the tile's spine edge (25.404 um). M6 is the only
horizontal layer that the top has over a tile, because M7 runs north to south.
The band carries the stamp streams of the outer tiles east over the inner
ones. The worst band, over the tile next to the east edge, carries three
streams of 50 wires (48 stamp bits, a valid and a returned read), 150 wires
in 380 tracks. The broadcast stays in the spine. Under the band the tile cells
are fed by M5 straps from the M6 straps outside it.

Each stream crosses a tile as hops from a repeater in one channel to the next
repeater at the same height in the next channel east. Left to cost, the
global router takes most hops down into the spine's pin lane and east on M2
or M4 there, which is as short and needs fewer vias (m03: 66 of 306 hops had
an M6 guide across a band). The top's global-route stage therefore gives each
hop its route through the band: a via stack at each repeater and an M6 run
between them, which detailed routing follows (m04: all 300 hops).

9.3 Die
-------

Two rows of four tiles face a central spine of top logic and SRAMs, as shown
below. The spine runs west to east. Triangles enter at the west end, are set up
west of the centre and wait in the buffer near the centre. From there the
broadcast leaves on one 255-wire trunk along the spine, with a short tap to
each tile. Stamps enter the two queues of each tile column, which are placed
in the spine next to the stamp pins of those tiles, and run east to the stream
outputs.

::

     west                                                           east
        +--------+   +--------+   +--------+   +--------+
        | tile 0 |   | tile 1 |   | tile 2 |   | tile 3 |    north row, MX
        +--------+   +--------+   +--------+   +--------+
   link, AHB | setup | buffer, dispatch, broadcast | queues | stream outputs
        +--------+   +--------+   +--------+   +--------+
        | tile 4 |   | tile 5 |   | tile 6 |   | tile 7 |    south row, R0
        +--------+   +--------+   +--------+   +--------+

Channels between tiles are 10.80 um wide in the plan and 10.422 um as built
(at most 12 um is allowed), and hold only top repeaters. The spine height is set by the horizontal wiring at its
busiest cut, which lies west of the buffer and passes a standing macro. Table
18 counts that cut.

.. table:: Table 18. Spine cut west of the buffer

   ===================================================  =====
   Bus                                                  Wires
   ===================================================  =====
   setup to buffer, bits [254:0]                        255
   broadcast trunk to four tiles, 247 data and 4 valid  251
   view settings to the tile configuration registers    138
   credits and idle of four tiles                       8
   scan, ``scan_en`` and reset of four tiles            10
   total                                                662
   ===================================================  =====

The plan counts half of the M4 and M6 tracks as usable, the rest going to
power, local wiring and repeater access. M4 is blocked over a macro. With a
33.60 um macro in the cut, the 662 wires need a spine of at least 55.5 um.
The plan takes 64.80 um (240 rows), which offers 1,012 M6 and 650 M4 tracks,
831 of them usable, and the cut uses 80% of them. Table 19 derives the die.

.. table:: Table 19. Planned die

   ========  ===========  ========================================
   Quantity  Planned      Derivation
   ========  ===========  ========================================
   width     498.96 um    4 x 116.64 + 3 x 10.80
   height    210.60 um    2 x 72.90 + 64.80
   area      0.1051 mm2   498.96 x 210.60 um
   ========  ===========  ========================================

9.4 Top pins
------------

Top pins are placed by edge within the height of the spine, on M4 and M6 in
turn, with 0.192 um between pins on one layer. Table 20 gives the budget.

.. table:: Table 20. Top pins

   =====  ====================================================  =====  =====
   Edge   Pins                                                  Count  Slots
   =====  ====================================================  =====  =====
   west   ``tri_*`` (112), ``ahb_*`` (86), ``scan_*`` (21),     223    674
          clocks and resets (4)
   east   ``stamp_*``                                           400    674
   =====  ====================================================  =====  =====

9.5 Macros
----------

The signal pins of both fakeregfile macros lie on one long side (x = 0) on
M4, and their supply stripes run horizontally on M4. Each macro therefore
stands upright, R0 with its pins facing west or MY with its pins facing east,
so that the vertical M5 straps cross its supply stripes. Macros sit flush with
the rows, in the spine and outside the tile channels. Table 21 gives the
placement.

.. table:: Table 21. Macro placement

   +--------------------+--------------------+----------------------------------------------+
   | Macros             | Size               | Placement                                    |
   +====================+====================+==============================================+
   | queues of tiles c  | 8.36 x 33.60 um    | side by side in the spine beside the east    |
   | and c + 4          | each               | half of column c. The queue of tile c stands |
   |                    |                    | west at R0 and the queue of tile c + 4 east  |
   |                    |                    | at MY, each facing its logic.                |
   +--------------------+--------------------+----------------------------------------------+
   | triangle buffer    | 8.36 x 28.00 um    | spread along the spine between the queue     |
   |                    | each               | pairs of columns 1 and 2, about 16 um apart. |
   |                    |                    | The western two stand at MY and the eastern  |
   |                    |                    | two at R0, facing the dispatch logic between |
   |                    |                    | them.                                        |
   +--------------------+--------------------+----------------------------------------------+

The buffer macros are spread rather than stacked because together they draw
12 mW in the middle of the spine.

10 Power grid and IR drop
=========================

The tile grid has M1 and M2 rails along the rows, with M5 and M6 straps. The
tile power pins are its M6 straps. The top adds a mesh on M8 and M9 over the
whole die. It reaches the M6 straps of the tiles through M7 and the supply
stripes of the SRAMs from M5. The block is fed from the bump array of the
slice. Each rail has bump pads 16 um wide every 40 um, modelled as source
points along the M9 strap segment under each pad.

The static IR-drop limit of 3% of 0.63 V per rail is shared between the
levels, because their drops add. Table 22 gives the split. The top takes the
larger share because the SRAMs draw 44 mW in the spine, about 1.36 W/mm2 over
its area (an estimate).

.. table:: Table 22. IR-drop split

   =====  =====  ========  ==============================================
   Level  Share  Drop      Sources of current
   =====  =====  ========  ==============================================
   tile   0.5%   3.15 mV   tile cells, from the workload activity
   top    2.5%   15.75 mV  top cells and tiles, 4 mW per 128x64 macro and
                           3 mW per 64x64 macro (44 mW in all)
   =====  =====  ========  ==============================================

11 Clock tree
=============

``core_clk`` enters at the west edge, runs along the spine to the centre and
branches to each tile column. Each column branch feeds the clock pins of its
two tiles and the register tree of the column, which carries the top
registers and the SRAM clock pins. The tree inside each tile starts at its
clock pin in the middle of the spine edge. The top balances the insertion
delay of the tiles, taken from their Liberty views. ``fabric_clk`` enters at
the west edge and drives only the AHB slave, the staging and holding
registers and the fabric side of the synchronizers, all at the west end of
the spine. In ``shift`` mode both trees run at 100 MHz through the same gates,
which ``scan_en`` holds open.

12 Budgets
==========

12.1 Stage timing
-----------------

A core stage has 909 ps less 27 ps of uncertainty, about 90 ps of clock to
output and about 25 ps of setup for a ``DFFHQNx1_ASAP7_75t_R`` at SS, which
leaves about 767 ps, or about 730 ps of logic and wire after the 5% derate.
The full adder of the kit takes about 40 to 60 ps at SS. Table 23 gives the
plan for the long stages. These are estimates from the SS Liberty, and placed
timing replaces them.

.. table:: Table 23. Long stages

   ==============  =============================================  ==============================
   Stage           Path                                           Plan
   ==============  =============================================  ==============================
   S2              six 16x16 unsigned products to carry-save      partial products and six
                   form                                           3:2 levels, about 350 ps
   S3              C (33 bits) and area2 (34 bits)                two 3:2 levels and a 34-bit
                                                                  prefix adder
   buffer read     SRAM clock to output, then the dispatch        218 ps typical, 240 ps
                   register                                       derated (estimate)
   broadcast       root register to the farthest ingress          about 250 um of repeated
                   register                                       trunk and tap in the spine
   view adjust     17x20 signed products, reduced over cycles     radix-4 recoding, about 21
                   11 and 12, 38-bit add in cycle 13              rows to 2 in seven 3:2 levels
   walker          R0 read, 4:1 over 220 bits, and a 38-bit step  multiplexer tree beside the
                   add                                            walker
   rejecter        corner value per edge, a three-input 38-bit    one 3:2 level and an adder
                   add and its sign
   evaluator       48 signs of 38-bit sums                        comparators only
   stream output   queue read into the pipeline register, then    240 ps derated for the read
                   up to about 450 um east to the FIFO            (estimate), repeaters in the
                                                                  channels
   ==============  =============================================  ==============================

Table 24 gives the port budgets. The inside budget is the period less the
uncertainty and the external delay. The minimum external delay is 0 on all
ports.

.. table:: Table 24. Port budgets

   +--------------------------------+----------------+--------------------+--------------------------+
   | Ports                          | Clock          | Outside            | Inside                   |
   +================================+================+====================+==========================+
   | ``tri_*``                      | ``core_clk``   | 370 ps             | 512 ps                   |
   +--------------------------------+----------------+--------------------+--------------------------+
   | ``stamp_*``                    | ``core_clk``   | 410 ps             | 472 ps                   |
   +--------------------------------+----------------+--------------------+--------------------------+
   | ``ahb_*``, ``fabric_rst_n``    | ``fabric_clk`` | 1.25 ns            | 1.175 ns                 |
   +--------------------------------+----------------+--------------------+--------------------------+
   | ``scan_*``, and all ports in   | both           | 25% of the period  | 75% of the period less   |
   | ``shift``                      |                |                    | the uncertainty          |
   +--------------------------------+----------------+--------------------+--------------------------+

12.2 Area and cells
-------------------

Table 25 gives the planned cell counts and the ceilings. SLVT cells are at
most 32% of the cells at each level.

.. table:: Table 25. Cells

   ====================  =========  ========  ==================================
   Item                  Planned    Ceiling   Note
   ====================  =========  ========  ==================================
   tile                  28,000     56,000    29,742 synthesized (m02, frozen
                                              RTL); register file about 2,000
                                              at four entries (estimate)
   top                   14,000     28,000    25,555 synthesized (m03, frozen
                                              RTL)
   block                 238,000              eight tiles and the top
   macros                12                   3,183 um2 (8 x 280.9 and
                                              4 x 234.1 um2)
   ====================  =========  ========  ==================================

The top synthesizes to 25,555 standard cells (m03), with the tiles and SRAMs
as black boxes: 11,555 more than the plan of 14,000, and within the
ceiling. The flow's synthesis flattens the top, so its netlist
has no unit boundaries. Table 26 counts the units in a second synthesis of
the frozen RTL by the same script with the module hierarchy kept (run u01,
``make units-top``). That netlist has 26,810 cells, 1,255 more than the flat
one, because no logic is shared or simplified across module boundaries there
(22 flip-flops, 25 tie cells and 78 port buffers of the difference). The
units add up to the hierarchical total; they are not scaled to the flat one.
Each clock gate is counted in the unit that holds it.

.. table:: Table 26. Top cells by unit, hierarchical synthesis (u01)

   ========================  =========  ======  ==========  ==========================
   Unit                      Instances  Cells   Flip-flops  Contents
   ========================  =========  ======  ==========  ==========================
   link input                1          300     119         input register, ready
   setup                     1          5,739   1,359       four stages, without the
                                                            two units below
   edge constant             3          6,288   0           two 16x16 products each
   view box                  4          1,768   0           bin range of each view
   triangle buffer           1          143     20          four SRAMs not counted
   dispatch                  1          1,241   535         credits, broadcast root
   stamp queues              8          2,216   600         eight SRAMs not counted
   stream output             8          5,736   1,992       four-entry prefetch FIFO
   config slave              1          997     292         AHB-Lite registers
   commit                    1          2,330   510         holding and active
                                                            configuration
   resets and synchronizers  6          32      14          two reset and four bit
                                                            synchronizers, reset
                                                            pipeline
   glue                                 20      1           core idle, port buffers,
                                                            tie cell
   total                                26,810  5,442
   ========================  =========  ======  ==========  ==========================

Setup with its edge constants and view boxes (13,795 cells) and the stream
outputs (5,736) make up 73% of the top's cells in this count.

12.3 Figures that runs replace
------------------------------

The figures in Table 27 are planned values. Each is replaced by the figure of
the run named, and the outline joins the locked limits as a die-area goal at
RTL freeze.

.. table:: Table 27. Planned figures and their runs

   ============================  =========  =====================================
   Figure                        Section    Replaced by
   ============================  =========  =====================================
   tile and top cell counts      12.2       trial synthesis
   ``RF_ENTRIES``                6.4        trial synthesis and the workload run
   tile outline, die outline     9.1, 9.3   trial synthesis and the first full
                                            pass (growth factor)
   latency                       3          latency test at the queue write port
   credit loop length            6.2        latency test at the queue write port
   throughput                    6.4        workload run
   stage timing                  12.1       placed timing at SS
   spine and band use            9.2, 9.3   global-route congestion of the top
   IR drop                       10         IR check of each level (estimate)
   ============================  =========  =====================================

12.4 Measured figures
---------------------

Table 28 gives the figures measured so far, with the run that made each one.
Runs are listed in the run table of the repository. Placed slack is taken at
SS with ideal clocks, 5% derates and the 27 ps setup uncertainty, and routed
slack with the built clock tree and extracted parasitics.

.. table:: Table 28. Measured figures

   ============================  ===================  ==========================================
   Figure                        Measured             Run
   ============================  ===================  ==========================================
   latency                       19 cycles            latency test
   credit loop length            10 cycles            latency test
   throughput, two views         1000 per 1000        workload run, worst order (random 1000,
                                                      rows 1005, columns 1005)
   throughput, four views        500 per 1000         workload run, worst order (random 500,
                                                      rows 501, columns 501)
   core reset to ports low       2 edges              core reset run, ``core_rst_n`` falling
                                                      0.3 ns and 0.7 ns after an edge
   reset release to ready        5 cycles             core reset run, to ``tri_ready`` high
   synchronizer flip-flops       12                   synthesis of the top (``make synth-top``),
                                                      two per synchronizer, the two core reset
                                                      synchronizers not merged
   ``RF_ENTRIES``                4                    s01, nearest 28,000 cells (27,826)
   tile cells, synthesized       29,742               m02, delay-oriented mapping
   top cells, synthesized        25,555               synthesis of the frozen RTL, tile and SRAMs
                                                      as black boxes
   tile outline                  120.042 x 76.140 um  m04, 53.7% routed utilization
                                                      (m02: 124.092 x 78.840 um,
                                                      50.1%)
   tile routed worst slack       +9.9 ps, hold        m09a, release 1.0.1 (as m06 and m04),
                                 +8.8 ps              extracted, setup at SS and hold at FF
   top placed worst slack        -4.1 ps              p04b, placed tile views (estimate)
   top routed worst slack        +22.0 ps, hold       m09a sign-off, release 1.0.1 (as m06),
                                 +7.2 ps              extracted, setup at SS and hold at FF,
                                                      after the post-route ECO
   stream hops in the bands      300 of 300           m09a (as m06), routed through the tiles' M6
                                                      bands
   top die                       515.754 x 210.060    m04, as floorplanned over the routed tile
                                 um                   views (108,339 um2; m03: 531.468 x
                                                      214.920 um)
   ============================  ===================  ==========================================

Four entries hold the throughput of both cases in every bin order of the
workload run. They are kept although the credit loop of 10 cycles would let
three entries hold throughput. The first synthesis put four entries nearest the
28,000-cell plan, and the spare cycles are the reserve for repeater stages on
the broadcast.

12.5 RTL freeze
---------------

The RTL is frozen at the state that the tile run t10 and the top runs p04b
and r01 were built from. Its last changes came from the second review of the
plan (DR-17, DR-18). The benches cover 100% of its lines and branches at both
levels, and coverage is run on every landing from here on. A later change to
the RTL needs a reason from a report, a review or a failing test. The routed
tile outline is 120.042 x 76.140 um and the routed die is 515.754 x 210.060
um (m04), after the outline was sized from the growth that m02 measured
(Section 9.1); m02 and m03 had 124.092 x 78.840 um and 531.468 x 214.920 um.
The outline follows the scan netlist's area. The assertion
change below is the only change to the tile's RTL and synthesis since t10,
and the tile now synthesizes to 29,742 cells where t10 had 29,792, so the
outline moved from the 123.984 x 78.300 um of t10.

The changes made to the frozen RTL are listed in the following table.

=========  ==================================================  ==============================
Files      Change                                              Reason
=========  ==================================================  ==============================
rast_tile  The three tile assertions start at the first        Top gate simulation (o03)
           reset seen on core_clk.                             failed at time 0 in every run
                                                               from an all-ones start
=========  ==================================================  ==============================

The top's reset synchronizers have no asynchronous clear (DR-18), so a tile
runs from its power-up state for a few cycles before its reset arrives, and
its assertions checked that state. The change adds only simulation state,
which synthesis removes with the assertions.

12.6 Repair margins
-------------------

Each repair step aims at a margin above the sign-off bar, so that the error
of its parasitic estimate and any difference between builds is taken before
the next step. Table 29 gives the margins of the flow and the measured error
that each one must cover. The errors are taken from run m07b, where the
table names no other run. m07b is a clean build whose stage figures and
sign-off figures equal those of run m06 (release 1.0). The difference
between builds is zero once every stage repeats (run m09). Before that, the
two outcomes of one commit differed by 11.4 ps of top setup and 4.8 ps of
top hold at FF (m05b against m06), and by 17.9 ps of flat hold at SS (a
rebuild with m05's outcome against m06).

.. table:: Table 29. Repair margins and the errors they cover

   ======================  ===============  ==============================================
   Step                    Margin           Measured error of the step's estimate
   ======================  ===============  ==============================================
   tile, clock tree        setup 10 ps,     -
                           hold 10 ps
   tile, global route      setup 15 ps,     extraction reads setup 1.3 ps above and hold
                           hold 15 ps,      at FF 5.3 ps below the estimate
                           slew 25%,
                           load 20%
   top, clock tree         setup 10 ps,     global route, before its repair, reads setup
                           hold 15 ps       21.0 ps and hold at FF 51.8 ps below the
                                            placement estimate
   top, global route       setup 20 ps,     extraction reads setup 63.2 ps below the
                           hold 20 ps,      estimate (-12.0 to -75.2 ps), hold at SS
                           slew 30%,        10.0 ps below and hold at FF 5.5 ps above;
                           load 20%         slew at SS up to 1.35 times the estimate at
                                            the 99th percentile (m03)
   top, post-route ECO     setup 5 ps,      the ECO times the nets it changes on
                           hold 5 ps,       global-route estimates, which read 31.6 ps
                           slew 10%,        above the extraction that followed in m04;
                           load 10%         flat timing reads hold up to 1.5 ps below
                                            the top's own figures
   top, second ECO round   setup 5 ps       threshold swaps only, read on extraction
   ======================  ===============  ==============================================

Repair at the top's global route stops short of its setup margin (-12.0 ps
against the 20 ps aimed at), so a larger margin there would not change the
result. The 63.2 ps of estimate error lies on the paths between the stream
registers of tile 7 and its queue's ``used`` count, across the queue SRAM
pair, where the extracted wire capacitance is 14% to 31% above the estimate
and the launch clock arrives 27 ps later (traced in m04, whose route-stage
figures m07b repeats). The two ECO rounds take setup from -75.2 ps to +13.6
ps in the flow's own timing, and sign-off reads +22.0 ps.

The ECO's hold margin is 5 ps. With no margin, flat timing read -1.5 ps of
hold at SS on one rebuild of release 1.0, and in m07b flat hold at FF reads
1.1 ps below sign-off's (+6.1 ps against +7.2 ps). The worst flat hold at
SS in m07b, +16.4 ps, lies on the ``tri_*`` inputs into the link register,
whose clock arrives 85 ps after the mean clock arrival that the port
budgets take. The routed top of m07b holds +6.2 ps at FF and +17.4 ps at SS
before its ECO, above the margin, so the margin adds no hold repair there.

13 Release 1.1 ECO
==================

13.1 Change
-----------

Release 1.1 adds STATUS.DRAINED (Section 8.4, interface specification,
Section 5) to the routed top of release 1.0.1 as a functional ECO. The tile
is not changed. The released RTL, benches, model and flow scripts stay as
they are, so that ``make`` still builds release 1.0.1 first. The RTL, bench,
model and four-state bench changes are patches in ``eco/drained/``, which
``make eco-sources`` applies to a copy under ``build/eco/drained/``.

The RTL patch adds three flip-flops: ``drained`` in the core domain, and the
two stages of ``u_config_slave.u_drained_status_sync`` in the fabric domain.
It changes the logic of one output, ``ahb_hrdata[3]``. The next idle state
(``core_idle_next``) and the stamp term (``stamps_clear``) are kept as nets of
their own. ``drained`` then takes the released ``core_idle`` register's data
input and joins it with the stamp term in one AND gate beside the register.
Without the kept nets, synthesis built the idle term into the stamp term
again, and the late ``tri_valid`` input reached ``drained`` through four
more gates (-117 ps of setup at SS before repair in a trial, against +1.9
ps with them).

13.2 Method
-----------

The ECO is the make stage ``eco`` (``flow/eco/``), which reads the released
top's final database and its extracted parasitics. Its steps are:

1. Synthesize the patched RTL with the released synthesis script.
2. Find the fan-in cones of the changed registers and ports in the new
   netlist (``flow/eco/drained.targets``), back to registers, macros, ports
   and the data inputs of unchanged registers. Buffers that synthesis put in
   for load are left out. A cone also stops at any net that a gate of the
   released netlist computes already: both netlists are simulated on 8,192
   random patterns, their register outputs keyed by register name, and a
   new net whose pattern word equals a released gate's output is taken from
   that gate, which the database holds under the same name
   (``flow/eco/signatures.py``). A changed output port whose new value is
   its released value OR a product of registers is patched rather than
   copied: the product's literals are found over every combination of the
   registers that the change depends on, and checked to give the new value
   exactly there, and the patch is that product and one OR gate in front of
   the port's buffer (``rectify_port`` in ``flow/eco/cones.py``). For
   ``ahb_hrdata[3]`` the product is the STATUS read of ``data_index``,
   ``data_valid`` and ``data_write`` with both synchronized bits, 4 cells,
   where the copied cone had 17 and swept 10 released cells. The matches
   rest on simulation; sign-off's equivalence check proves the final netlist
   equal to the new one.
3. Copy the cones into the database. Boundary signals map to the database
   nets of the same registers, macro pins, ports and released gates by name.
   The new flops take the clock nets of the registers beside them
   (``core_idle`` and the stages of ``u_idle_status_sync``). The output
   buffer of ``ahb_hrdata[3]`` moves to the patch, whose OR gate takes the
   released logic from the buffer's old input; a copied cone's old logic
   would be swept back from the net it left.
4. Place each new flop beside its clock partner, the gate that feeds it
   beside the flop, and each other new gate at the mean of its nets'
   centres. A start net whose new loads lie more than 15 um from its driver
   gets a buffer beside the driver, which takes the new loads, so that the
   start path sees one buffer input and not the new wire. Legalize with
   every start cell locked, test the isolation distance again on the
   legalized places, and legalize again if that added buffers.
5. Read the crossing bounds again for the new flops, repair slew and load on
   the new nets, and repair timing with every start cell and net held and no
   buffer removed. The new nets are estimated from placement while the start
   nets keep their extracted parasitics, so repair aims at the margins of
   the top's global-route stage (Table 29: setup 20 ps, slew 30%, load 20%)
   and at a hold margin of 5 ps. With the post-route ECO's margins, a trial
   left ``drained`` at +3.2 ps of setup at SS once extracted, against +13.6
   ps estimated, and two new gate inputs at 377 and 335 ps of slew.
6. Put the start fill back wherever no new cell stands, fill the rest of
   those spans, give the new nets a spacing rule (0.120 um on M4 and M5 and
   0.160 um on M6 and M7, about two free tracks, and the default spacing
   on M2 and M3),
   destroy the wires of every net whose pins changed, and run incremental
   global routing and detailed routing.
7. Extract the routed result in a session of its own and give the driver
   of any pin still over its slew limit the SLVT cell of the same size,
   which moves no cell and no wire.

Step 6 is the cause of both misses of the release run m10 (Section 13.3).
A second routing method, ``make eco ECO_ROUTE=held``, routes the changed
nets in a session of their own with every other signal net's wires held as
fixed shapes, copies their wiring back by its wire codes, and clears what
is left with one detailed route over the whole database. It is on trial
and is not the release's method: its trials (``runs/d02.rst``) have not yet
routed clean.

Four make variables select the stage's settings (``flow/eco/drained.mk``).
With each at the value of the release run m13 the stage writes the same
database as before they existed (trial d06z, ``runs/d06.rst``). Since
trial d06e the default of ``ECO_KEEP_GUIDES`` is ``all``, which changes
step 6: after the incremental global route, every start net whose guides
it changed gets its start guides back, with the new guides only near its
new pins (a box around each new pin out to the nearest start guide and two
routing cells beyond), so that the detailed router follows the top's
resistance-aware route again. The incremental route by length had put the
fabric clock leaf, on M6 and M7 in the start, on M1 to M4, and changed the
guides of 3,175 start nets. On m13's start, d06e cut the endpoints of
release 1.0.1 that lose more than 2 ps from 660 to 257 (setup, SS) and from
222 to 29 (hold, FF), with 71 cells added and 228 nets rerouted. The other
values are on trial: ``ECO_CLOCK=tree`` (with ``ECO_CLOCK_LEVELS``) gives
the new flops a copy of the clock path above their leaf, fed from the clock
port's net; ``ECO_CLOCK=branch`` a buffer above the leaf;
``ECO_GRT=resistance`` a resistance-aware incremental route; and
``ECO_KEEP_GUIDES=clock`` the start guides on clock nets only. The best of
them, d06c, left 597 and 49 endpoints over 2 ps; ``ECO_CLOCK=tree`` with
``ECO_KEEP_GUIDES=all`` was not tried. Two more are on trial since the
release run m14 (``runs/d07.rst``), each off by default: ``ECO_SPACE=all``
gives the new nets the spacing rule on M2 and M3 too (0.090 um), and
``ECO_NEW_LAYERS=upper`` moves the M2 and M3 guides of each new net with
more than 20 um of them to M4 and M5, with a guide stack from M1 to M5 in
each of its pins' routing cells. On m14's start the first left 696 setup
and 95 hold endpoints over 2 ps, since the router moved 397 start nets,
and the second 209 and 12.

13.3 Targets
------------

The targets are derived from the cones before the ECO runs, and
``signoff/rast_top_drained.toml`` holds them as goals. Table 30 gives them.

.. table:: Table 30. ECO targets

   ===================  ==========  ==============================================
   Figure               Bound       Derivation
   ===================  ==========  ==============================================
   cells_added          160         40 cells copied (37 gates of the cones and 3
                                    flops), at most 60 buffers that keep the new
                                    loads off the 60 start nets of the cones, and
                                    60 for repair: a buffer for each new net and
                                    20 for hold on the new paths
   cells_moved          0           every start cell is locked
   cells_removed        27          the released netlist's cone of
                                    ``ahb_hrdata[3]`` has 27 cells, and only its
                                    gates can lose every load
   nets_rerouted        250         144 nets change pins in a trial (the new
                                    cells' nets, the 60 start nets that gain a
                                    load, clock nets and swept nets), 60 more for
                                    repair buffers, and room for neighbours that
                                    the router moves
   setup, new paths     5 ps        the post-route ECO's margin at SS, in the
                                    flow's extracted timing
   hold, new paths      5 ps        the post-route ECO's margin at FF, in the
                                    flow's extracted timing
   start endpoints      2 ps        no endpoint of release 1.0.1 loses more than
                                    2 ps of setup at SS or hold at FF
   ===================  ==========  ==============================================

The release run m10 met every bound but two. It rerouted 267 nets: 170
start nets with new wiring (70 whose pins changed and 100 neighbours that
the detailed router moved, most of them beside tile 7's stream output),
87 new nets and 10 removed ones. 3,860 endpoints of release 1.0.1 lost
more than 2 ps of setup at SS and 238 more than 2 ps of hold at FF. Of the
setup endpoints, 3,294 are scan enable pins behind one scan enable net
that a new wire runs beside for 48 um; the largest losses come from new
loads on the outputs of SDFHx1 registers, whose delay grows by 5 to 7 ps
per fF, and the hold losses from the fabric clock leaf net that took the
new synchronizer flops and was routed afresh (``runs/d03.rst``, Section
1). Both items are pending (``runs/m10.rst``). It added 87 cells and
removed 10.

Ten routing trials (``runs/d03.rst``) met neither target. A spacing rule of
two free tracks on the new nets' M4 to M7 wiring cut the setup endpoints
over 2 ps from 3,832 to 446, and running the isolation test again after
legalization removed the 76.9 ps losses, but the router then moved more
neighbours (146 to 1,103 against m10's 100). A load on a weak start driver
costs more than 2 ps at the endpoints behind it however it is routed, so
the 2 ps bar cannot be met at those endpoints by routing alone. Trial
d04a (``runs/d04.rst``) measured it in part: with a buffer beside the
driver of every tapped start net, 506 setup endpoints still lost more than
2 ps.

The second release run, m12 (``runs/m12.rst``), used the cones of Section
13.2 (released gates reused, ``ahb_hrdata[3]`` patched), the isolation test
after legalization and the spacing rule of step 6. It met every bound but
the 2 ps bar: 71 cells added, 0 removed, 0 moved, 232 nets rerouted (the
DEF comparison of ``runs/d03.rst`` counts 52 start nets whose pins
changed, 110 neighbours and 71 new nets, 233 in all), and 660
setup endpoints at SS and 222 hold endpoints at FF over 2 ps, none of the
setup ones within 50 ps of failing. The bar stays pending. The release run m14
(``runs/m14.rst``), with the start guides kept, met the same bounds (228
nets rerouted) and left 257 setup and 29 hold endpoints over 2 ps: 122
of the setup ones behind the taps, which no routing keeps under 2 ps, 77
behind coupling to new nets and most of the rest behind start nets that
the router moved (``runs/d07.rst``). The bar stays pending.

The resynthesized netlist has 25,138 cells against the released netlist's
25,555. The difference (-417) comes from mapping the whole top afresh and
says nothing about the change, so the bound on added cells counts the
cones. The slack comparison (``make eco-slack``) reads every endpoint's
slack in the start database and in the final one, each with its own
extracted parasitics.

13.4 Kept and changed
---------------------

The ECO keeps the ports, pins, pin order, outline, placement and clock tree
of release 1.0.1, which the ``[frozen]`` table of the sign-off configuration
checks. The three new flops are listed as exceptions, since they join the
clock tree as sinks. The new flops stay off the scan chains (Section 8.3).
