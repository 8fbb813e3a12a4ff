=====================================================
r01: clock trees and routing of the top, placed views
=====================================================

1. Run
======

``make route-top`` on the RTL of 2038589, over the placed tile's views
(snapshot ``build/top_views/placed``). These views have no tile clock tree:
their arcs are timed at an ideal clock and their ``min_clock_tree_path`` is
0, so the tiles' insertion delay counts as 0 here. The routed tile's views
were not ready during this run.

2. Clock trees
==============

The first trees let ``clock_tree_synthesis`` take every macro. It put the
tiles, the SRAMs and the 57 core clock gates on one macro tree clustered
across the die, and the registers came out 331 ps apart at SS, with the
register tree delayed by about 90 buffers to meet the placed view's mean
insertion of 917 ps ((1041 + 793) / 2). The builder uses that mean of the
rising and falling ``max_clock_tree_path`` for each macro clock pin and
delays the register tree's root until the registers' mean arrival meets the
macro tree's, insertion included. Hold repair then ran out of buffers::

   [ERROR RSZ-0060] Max buffer count reached.

The SRAM and tile clock pins now leave ``core_clk`` before the tree is
built, so that the builder balances the registers against the clock gates'
subtrees alone. Each macro then takes a buffer beside its clock pins,
driven from the tree buffer whose arrival best meets its target: the
registers' mean for an SRAM, and that mean less the tile view's insertion
for a tile. The choice is made twice, the first choice's error taken off.

The arrivals (late, rising) after repair on the last database are listed
below. The tile views give no insertion, so a tile's registers are taken to
be clocked at its pin.

=====================  ======  ======  =========  =========  =========
Group                  Corner  Pins    Min (ps)   Mean (ps)  Max (ps)
=====================  ======  ======  =========  =========  =========
core_clk registers     SS      5,122   573.0      651.6      720.6
core_clk SRAM pins     SS      12      456.4      535.4      687.2
core_clk tile pins     SS      8       384.3      526.6      659.6
fabric_clk registers   SS      298     223.8      235.1      241.5
core_clk registers     FF      5,122   354.0      412.8      474.5
core_clk SRAM pins     FF      12      290.1      363.5      471.2
core_clk tile pins     FF      8       266.4      363.1      430.3
fabric_clk registers   FF      298     127.5      134.4      138.9
=====================  ======  ======  =========  =========  =========

The estimate of 0.15 ps a micron from a far tap to a macro is low, and the
second choice overshoots, so the macros land 100 to 125 ps ahead of the
registers' mean. Register skew is 148 ps at SS and 121 ps at FF, mostly
between gated and free registers. Hold repair at both corners stopped at its
buffer limit (RSZ-0060) after 7,586 buffers, most on shift links::

   worst setup slack at SS       -51.3 ps
   worst hold slack at FF        -23.4 ps

The run before the stream outputs were spread (same flow) ended at -13.2 ps
setup and +12.3 ps hold with 5,879 hold buffers.

3. Congestion
=============

With the lanes beside the SRAMs cut free of rows, the overflow around the
queue pair of column 1 fell from about 1,900 to 24. A diagnostic global
route (5 rounds) still left 5,799 overflows, all between x = 400 and 430 um::

   M2   1508   M4   1555   M6   2660   total 5799

There the stream outputs had packed against the west edge of their region
at the east end. Spread evenly over the region after global placement, they
no longer pack, but the overflow grew (diagnostic route of the last CTS
database, 5 rounds)::

   M2   1522   M4   2074   M6   4791   total 8509

It now lies between x = 400 and 440 um at every height of the spine and of
both bands, with 700 more at the east end (x = 480 to 510). That is where
the broadcast trunk ends at the taps of tiles 3 and 7 (x = 405 to 467), the
band's streams of columns 0 to 2 leave their last repeaters in the channel
at x = 400, and the stream outputs now begin (x = 419). The stage's own
global route (20 rounds) was stopped after 13 rounds at 03:20 to leave time
for this record, so detailed routing, the final database, the GDS and the
picture of the routed top were not made.

4. Figures
==========

The runs are compared below.

==========================  =============  =============  =============
Figure                      p04b (place)   r01a (CTS)     r01 (CTS)
==========================  =============  =============  =============
worst setup slack, SS       -4.1 ps        -8.0 ps        -51.3 ps
worst hold slack, FF                       -50.2 ps       -23.4 ps
hold buffers                               33             7,586
global-route overflow                      not run        8,509
==========================  =============  =============  =============

The setup miss of r01 is one path into the enable of stream 7's output
clock gate. Hold repair stopped at its buffer limit (RSZ-0060), which the
stage now allows and reports.

5. Unchecked
============

Nothing was run over the routed tile's views (``build/top_views/routed``,
copied at 03:15 from the views written at 02:24, insertion 200 to 248 ps at
SS and 119 to 148 ps at FF). Detailed routing, extraction, GDS and the
sign-off run were not reached.
