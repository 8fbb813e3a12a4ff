=====================================================
r03: read stages, die margins and the top clock tree
=====================================================

1. Run
======

The RTL of 2038589 over the signed-off tile's views (t10, snapshot
``build/top_views/routed``), from the floorplan to global route with
``make grt-top``. The global route of r02 had no overflow but read
-586.1 ps of setup and -179.7 ps of hold on its parasitics. Its worst paths
were read first, then four clock trees were built on one placement, and the
changes below went into a single new run. The clock trees were built from
``flow/top/cts.tcl`` at 4 threads in folders of their own, and the last of
them was taken into ``build/rast_top`` with its key, so that ``make
grt-top THREADS=8`` went on from it.

2. Causes
=========

The worst setup path of r02 ran from stream 4's read stage to the stream
outputs. It lost time in two ways::

   g_tile[4].stream_stamp[28]$_DFF_P_/CLK        868.32 (launch clock)
   stream_repeater_4_28_385/Y  (BUFx12f)         242.45 ps
   stream_repeater_4_28_386/Y  (BUFx12f)         274.03 ps
   stream_repeater_4_28_387/Y  (BUFx12f)         271.22 ps
   g_tile[4].u_stream_output.fifo[172]/CLK       598.18 (capture clock)
   slack                                        -586.12

Global placement sees no repeaters, so it put stream 4's read stage at
x = 302 to 372 um, between its queue (x = 94 um) and the stream outputs,
and the inverters that drive the run east next to the outputs at
x = 458 um. The repeaters, added afterwards in the channels at x = 131, 265
and 400 um, made each wire run east, back west to the first channel and
east again. The hops between repeaters were routed on M2 along the die's
south margin (y = 1.1 um, below the tiles), at some 270 ps a hop, although
the tiles' M6 band was open above them.

The launch clock was 270 ps later than the capture clock. The tree builder
puts the 57 core_clk clock gates on a tree of their own and balances it
against the free registers' tree with delay buffers, but the gated
registers came out up to 270 ps after the free ones. Hold repair after the
tree then ran out of buffers (RSZ-0060) at -30.7 ps.

3. Fixes
========

* ``flow/top/place.tcl``: after global placement and ahead of scan
  stitching, each read stage (48 stamp flops, the valid flop and the 48
  inverters, 582 cells for the six streams that cross tiles) is moved 2 um
  beside its queue's pin edge, and legalization places it.
* ``flow/top/grt.tcl``: a stage of its own, split from routing. Global
  routing is resistance-aware and routes the worst tenth of the nets first
  (``-resistance_aware -critical_nets_percentage 10``). After it, the wires
  between stream repeaters are released to repair.
* ``flow/top/cts.tcl``: one buffer size (BUFx12f) and
  ``-no_insertion_delay``, chosen from the four trees below. Each clock gate
  is moved to the centre of its registers before the tree is built. Each
  SRAM takes a clock tap within 60 um, and a hookup far from its tap gets a
  second buffer beside the tap. The tap's cost counts the wire's own delay
  as 0.0017 ps/um2 of length squared. The top's tree starts behind five
  buffers beside the root, and the tiles take the root's output ahead of
  them.

Each tree was built on the same placement, with the SRAM and tile pins
hung on the register tree, and timed before repair.

=====  =====================================  ===========  ===========  =======
Tree   Settings                               Setup SS     Hold FF      Buffers
=====  =====================================  ===========  ===========  =======
A      three sizes (r02)                      -184.5 ps    -135.8 ps    725
D      one size, ``-balance_levels``          -152.5 ps    -139.7 ps    559
C      three sizes, ``-no_insertion_delay``   -126.3 ps    -118.2 ps    689
B      one size, ``-no_insertion_delay``      -108.8 ps    -116.7 ps    498
=====  =====================================  ===========  ===========  =======

A trial that moved each clock gate to a tap chosen for its subtree's
latency was dropped. Its taps lay up to 400 um away on single buffers, and
the tree read -656 ps of setup and -899 ps of hold.

Tree B was then built four more times, each with one more of the changes
above. Free to choose, all twelve SRAMs had taken the root buffer across
the die, whose added load made the registers about 130 ps later than
measured and left the SRAMs 200 ps ahead of them. Each clock gate had
driven the wire to its subtree's root with up to 230 ps of slew. With
gates and SRAMs mended, the tiles' registers came 97 ps after the top's,
since even the root buffer is up to 250 um from a tile's clock pin, and the
five buffers below the root took that to 20 ps.

Global routing was judged on the two trees below, before repair.

==============================================  ===========  ==========
Global route                                    Setup SS     Hold FF
==============================================  ===========  ==========
r02                                             -586.1 ps    -179.7 ps
read stages moved, tree A                       -195.1 ps    -101.7 ps
read stages moved, tree B, SRAMs near           -236.4 ps    -92.7 ps
as above, resistance-aware                      -9.2 ps      +9.7 ps
final tree, resistance-aware (this run)         -37.6 ps     -15.2 ps
==============================================  ===========  ==========

Closing the die margins to routing was tried and dropped: the hops of
stream 4 still went there, and global routing overflowed in the margin
(458 overflows, capacity 0), so the band was not reached that way either.

4. Figures
==========

The table sets the stage results of r02 against this run.

=====================================  ==============  ==============
Figure                                 r02             r03
=====================================  ==============  ==============
setup slack at SS after the tree       +1.0 ps         +10.3 ps
hold slack at FF after the tree        -30.7 ps        +12.1 ps
hold buffers after the tree            7,601 (limit)   5,124
free and gated registers, mean at SS   602.4 ps        555.8 ps
tile registers, mean at SS             630.3 ps        575.3 ps
SRAM clock pins, mean at SS            454.3 ps        489.1 ps
register arrival spread at SS          220.2 ps        261.0 ps
global-route overflow                  0               0
setup slack at SS, global route        -586.1 ps       -37.6 ps
hold slack at FF, global route         -179.7 ps       -15.2 ps
setup slack at SS after repair         (stopped)       +7.5 ps
hold slack at FF after repair          (stopped)       +14.3 ps
=====================================  ==============  ==============

The spread of the register arrivals grew, from early registers near the
root, while the gated and free branches, the tiles and the SRAMs came
closer together. The tiles' registers are counted as their clock pin's
arrival plus the view's insertion delay (244.0 ps at SS).

5. Unchecked
============

Most stream hops still do not use the tiles' M6 band. The band report
counts 10 to 30 stream nets with M6 guides across the middle of each inner
tile, against 50 to 100 there. A hop of stream 4 climbs to M6 in its
channel, enters the next tile's band by about 1 um and leaves it for M2 and
M4 in the spine, so the global router treats the band as closed, although
the tile's LEF obstructs M6 only below it. The cause was not found. Without
the band, the resistance-aware route takes the hops through the spine, and
timing after repair at global route is met (+7.5 ps).
