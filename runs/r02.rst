======================================================
r02: stream-output region and global route of the top
======================================================

1. Run
======

``make route-top`` on the RTL of 2038589, over the routed tile's views
(snapshot ``build/top_views/routed``). The routed tile is 123.984 x
78.300 um, so the die is now 531.360 x 214.380 um and the stream-output
region spans x = 419.2 to 529.2 um. Each candidate was judged by a global
route of its placed database with two congestion rounds. The stage was
stopped once its own global route (20 rounds) had finished, and detailed
routing was not started.

2. Cause
========

The two-round route of r01's CTS database gave 11,291 overflows, nearly
all on the horizontal layers. Between x = 400 and 440 um the spine alone
held 6,558 of them, with 1,541 more in the bands above and below it::

   M2   2593   M4   2651   M6   5979   total 11291

A count of the cells by x showed the pile. The 20 um of spine west of the
region (x = 398 to 420 um) held 3,449 cells, against 150 to 350 in each
20 um of the region beside it. Of these, 2,713 were unnamed combinational
cells (855 INV, 489 AO21, 327 NAND2, 319 OA211 and so on) and 346 were
placement buffers. Their nets led to the stream outputs' FIFO entries and
to the ``stamp_*`` output registers.

Region members are matched by instance name, and synthesis leaves
combinational cells unnamed. The placer keeps every non-member out of a
region, so the stream outputs' multiplexers were pushed against the
region's west edge, over the trunk taps of tiles 3 and 7. The output
registers (top-level ``stamp_*`` flops), the stamp port buffers and the
logic of queue pair 3, which stands inside the region, were shut out the
same way. Each stamp therefore crossed the strip three times, from the
FIFO entries to the multiplexers, on to the output registers and back to
the east ports. Spreading the members over the region after global
placement (r01) only lengthened those wires. Moving queue pair 3 would not
have removed the pile, because most of the shut-out cells belong to the
stream outputs themselves.

3. Fix
======

The changes are in ``flow/top/settings.tcl``, ``floorplan.tcl`` and
``place.tcl``:

* Before global placement, a combinational cell joins a region when all of
  its loads are members of that region or ports of it (``stamp_*`` for the
  stream outputs, ``tri_*`` for the link input). This repeats until no cell
  joins. The drivers of the streams' runs east are excluded.
* The output registers (``stamp_*``) and the logic of queue pair 3 are
  members of the stream-output region by name. Macros are never members.

The first candidate (r02a) joined cells by their loads and made queue
pair 3's logic a member, but left the output registers out, and it also
pulled the inverters behind the queues' read stage east. Placement then missed setup on the run east of stream 0, and
the pile stayed::

   g_tile[0].stream_stamp[0]$_DFF_P_ -> g_tile[0].u_stream_output.fifo[48]$_DFF_P_   -65.50 ps

With both changes (r02b), 3,951 combinational cells joined the stream-output
region and 48 the link-input region. The strip west of the region now holds
139 cells. A third candidate kept the band's stream wires 1 um clear of its
edges, which moved the band overflow to tile 5 without reducing it, so it
was dropped.

The candidates are compared below (global route with two rounds).

=========  ======================  ======  ======  ======  ======  ======
Run        Database                M2      M4      M6      other   total
=========  ======================  ======  ======  ======  ======  ======
r01        CTS, placed views       2,593   2,651   5,979   68      11,291
r02a       placed, routed views    3,933   4,206   9,591   247     17,977
r02b       placed, routed views    224     9       235     36      504
=========  ======================  ======  ======  ======  ======  ======

The 504 of r02b lay at the lanes of queue pair 1 (x = 220 to 240 um, 226)
and in one gcell row of the south band, which the tile's M6 obstruction
partly covers (217, from one stream repeater net).

4. Figures
==========

The stage's own global route is set against r01 below.

=====================================  ==============  ==============
Figure                                 r01             r02
=====================================  ==============  ==============
tile views                             placed          routed
worst setup slack at SS after CTS      -51.3 ps        +1.0 ps
worst hold slack at FF after CTS       -23.4 ps        -30.7 ps
worst hold slack at SS after CTS                       -20.0 ps
hold buffers (stopped at RSZ-0060)     7,586           7,601
placed cells, taps aside               28,663          28,707
overflow on M2                         1,522           0
overflow on M4                         2,074           0
overflow on M6                         4,791           0
overflow on M3, M5 and M7              122             0
total overflow                         8,509           0
=====================================  ==============  ==============

The overflow of r01 comes from its diagnostic route (5 rounds). That of
r02 comes from the stage's own global route, which reached zero after 17 of
its 20 rounds (11 minutes)::

   M2   900768   299491   33.25%   0 / 0 / 0
   M4   836331   296504   35.45%   0 / 0 / 0
   M6   834861   168093   20.13%   0 / 0 / 0
   Total          5456042  1132676  20.76%   0 / 0 / 0

The clock tree balanced the registers to a mean of 602.4 ps at SS, with the
tiles' registers at 630.3 ps through the view's insertion of 247.6 ps.
Register skew is 220.2 ps at SS and 153.9 ps at FF.

5. Unchecked
============

The estimate on global-route parasitics that follows the route reads far
worse than placement and the tree::

   global route                 WNS   -586.1 ps  TNS   -73169.5 ps  hold   -179.7 ps

Its paths were not examined. The stage was stopped during the repair that
follows, so repair on global-route parasitics, detailed routing, the final
database and the sign-off run were not reached. Hold repair after the tree
again stopped at its buffer limit, with -30.7 ps left at FF. The band report
counts 0 to 26 stream nets in the M6 band over each tile, fewer than the
repeaters place there, and this was not examined. The overflow at the lanes
of queue pair 1 and in the south band was cleared by the router's rounds,
not by a change to the floorplan.
