========================
Riberry-RAST integration
========================

1 Block
=======

Riberry-RAST is the multiview rasterizer of one shader slice. The GPU holds
two copies of it, one for each slice, and both copies are the same hard macro.
The macro is the top level ``rast_top``, which contains eight copies of the
hardened tile ``rast_tile`` and twelve SRAM macros. Both levels are built for
ASAP7 by the flow of this repository. ``doc/specification.rst`` gives the
function, and ``doc/interface.rst`` the ports and registers.

Figures measured on a build carry the name of their run. Those marked m06
come from the release run of release 1.0 (``runs/m06.rst``), one clean
build of the released commit, in which both levels give ``SIGNOFF PASS``
and pass the release bars (Section 11). Release 1.0.1 (commit ``07b319f``,
runs m09a and m09b in ``runs/m08.rst``) gave every one of them again, from
two clean builds that are equal at every stage, and its hand-off views are
those of m09a. m06 reproduced the figures of the
closing run m04 (``runs/m04.rst``); those marked m04 or m04h come from that
run, and those marked m03 describe the earlier run m03 (``runs/m03.rst``)
and are kept for comparison.

2 Views
=======

2.1 Contents
------------

``make handoff`` collects the views of both levels into ``build/handoff/``.
Table 1 lists the files and where each is taken from. ``TILE`` and ``TOP``
stand for the level folders ``build/rast_tile`` and ``build/rast_top``.

.. table:: Table 1. Hand-off files

   ===================================  ==========================================  ====================================
   File                                 Contents                                    Taken from
   ===================================  ==========================================  ====================================
   ``rast_tile/rast_tile.gds``          routed tile with the kit cells              ``TILE/6_final.gds``
   ``rast_tile/rast_tile.lef``          abstract with the M6 band open              ``TILE/views/rast_tile.lef``
   ``rast_tile/rast_tile.ss.lib``       timing model of the routed tile at SS       ``TILE/views/rast_tile.ss.lib``
   ``rast_tile/rast_tile.ff.lib``       timing model of the routed tile at FF       ``TILE/views/rast_tile.ff.lib``
   ``rast_tile/rast_tile.v``            routed netlist                              ``TILE/6_final.v``
   ``rast_tile/rast_tile.ss.spef``      extracted parasitics, SS                    ``TILE/6_final.ss.spef``
   ``rast_tile/rast_tile.ff.spef``      extracted parasitics, FF                    ``TILE/6_final.ff.spef``
   ``rast_tile/rast_tile.func.sdc``     constraints in ``func`` mode, flattened     ``constraints/rast_tile.func.sdc``
   ``rast_tile/rast_tile.shift.sdc``    constraints in ``shift`` mode, flattened    ``constraints/rast_tile.shift.sdc``
   ``rast_top/rast_top.gds``            routed top with the tile merged             ``TOP/6_final.gds``
   ``rast_top/rast_top.v``              routed netlist                              ``TOP/6_final.v``
   ``rast_top/rast_top.ss.spef``        extracted parasitics, SS                    ``TOP/6_final.ss.spef``
   ``rast_top/rast_top.ff.spef``        extracted parasitics, FF                    ``TOP/6_final.ff.spef``
   ``rast_top/rast_top.func.sdc``       constraints in ``func`` mode, flattened     ``constraints/rast_top.func.sdc``
   ``rast_top/rast_top.shift.sdc``      constraints in ``shift`` mode, flattened    ``constraints/rast_top.shift.sdc``
   ``MANIFEST.tsv``                     size, SHA-256 and commit of every file      written last
   ``READBACK.txt``, ``logs/``          read-back verdicts and tool logs            written by the read-back
   ===================================  ==========================================  ====================================

The target rebuilds nothing. It takes the final files as they stand and stops
with the name of the first missing one, so the flow must have run to GDS at
both levels and the tile's views must exist (``make handoff-tile``). The
Liberty views are those of the views stage, which writes each corner in a
session of its own from constraints without a driving cell. The manifest
gives the commit of the work tree and marks it dirty when git sees any
change in it.

The top netlist instantiates ``rast_tile``, ``fakeregfile_64x64`` and
``fakeregfile_128x64`` as cells. It links against the kit's cell libraries,
the kit's views of the two SRAMs and the tile's LEF and Liberty views. The kit
has one set of extraction rules, so the SPEF files of the two corners hold
the same parasitics, and the corners differ in their cell libraries alone.

The source constraints take every port budget against the mean clock arrival
of the level's registers, through a procedure of the sign-off installation.
The hand-off constraints are written by OpenROAD from the source constraints
on the final database with its parasitics. They carry that arrival as a
``-reference_pin`` on one register clock pin, so they source nothing, and
they hold only for the netlist that they come with. Times are in ps and
loads in fF.

The tile's timing views carry one arc for each output, from its latest path,
because OpenSTA's ``write_timing_model`` writes no early arcs. The top's
constraints therefore derate the early arcs of the views to 0.87, and hold
across the tile boundary is judged by flat timing with the tile netlist. The
views of the current flow give every tile input a slew limit of 320 ps, and
those of m03 have none.

The top GDS holds the tile under its own cell names, ``rast_tile`` and
``rast_tile_*`` for the tile's vias, merged from the tile's GDS. The kit has
no layout for the SRAM macros, so ``fakeregfile_64x64`` and
``fakeregfile_128x64`` are empty cells, and the chip's GDS must supply
their layout.

2.2 Read-back
-------------

Each view is read once by the tool that a user loads it with, and ``make
handoff`` fails when any view is missing or cannot be read. Table 2 lists the
checks. A reader error or warning counts as a failure.

.. table:: Table 2. Read-back checks

   =================  ========  ==================================================================
   View               Tool      Check
   =================  ========  ==================================================================
   tile LEF           OpenROAD  macro ``rast_tile`` of class BLOCK, every signal pin on the north
                                edge, M6 open over a third of the height, less one M6 pitch
   tile Liberty       OpenROAD  cell ``rast_tile`` in each corner, with the pins of the LEF
   netlists           OpenROAD  tile netlist linked against the kit, with the ports of the LEF;
                                top netlist linked against the kit, the SRAM views and the tile
                                views, with 8 tiles and 12 SRAMs and a timing model for every
                                master but fill, decap and taps
   SPEF               OpenROAD  ``read_spef`` at each corner on the linked netlist, no loaded
                                driver without parasitics
   SDC                OpenROAD  the written constraints give the netlist the worst setup and hold
                                slack of the source constraints on the database, within 0.05 ps
   GDS                KLayout   one top cell of the level's name, shapes on every metal up to the
                                level's top layer and none above, no empty cell but the SRAMs;
                                tile outline equal to the LEF; in the top, 8 instances of
                                ``rast_tile`` whose shapes equal the tile GDS and every tile cell
                                under the tile's name
   =================  ========  ==================================================================

``make handoff-negative`` runs the same read-back on a copy of the checked
views with the SS tile Liberty cut in half, the top GDS left out and the
propagated clock removed from the tile's ``shift`` constraints, and on a tile
folder without its final files. Each fault must fail. In the release run
m06 ``make handoff`` built 31 files from the released commit with a clean
work tree, every view read back clean, and the written constraints gave the
slack of the source constraints at both corners, for example +9.882 ps setup
at SS and +8.812 ps hold at FF for the tile in ``func`` mode, and +23.448 ps
and +7.204 ps for the top (m06).

3 Ports
=======

The port list is given in the interface specification, Table 1, and the pin
positions in Section 9. Table 3 gives the external delay, driver and load of
each group in both modes. Each external delay counts from the mean clock
arrival of the block's own registers on the clock named, not from the clock
pin, so a register of the chip that meets a port must be clocked in step with
that arrival (Table 4). The minimum external delay is 0 on every port.

.. table:: Table 3. Port constraints

   ==================================  ==============  ======================  ==============  ======================
   Ports                               Clock           ``func``, max           ``shift``, max  Driver or load
   ==================================  ==============  ======================  ==============  ======================
   ``tri_*`` inputs                    ``core_clk``    370 ps                  2,500 ps        ``BUFx4_ASAP7_75t_R``
   ``tri_ready``                       ``core_clk``    370 ps                  2,500 ps        4 fF
   ``stamp_ready``                     ``core_clk``    410 ps                  2,500 ps        ``BUFx4_ASAP7_75t_R``
   ``stamp_*`` outputs                 ``core_clk``    410 ps                  2,500 ps        12 fF
   ``ahb_*`` inputs, ``fabric_rst_n``  ``fabric_clk``  1,250 ps                2,500 ps        ``BUFx4_ASAP7_75t_R``
   ``ahb_*`` outputs                   ``fabric_clk``  1,250 ps                2,500 ps        8 fF
   ``scan_en``                         ``core_clk``    228 ps, multicycle      held at 1       ``BUFx4_ASAP7_75t_R``
                                                       (Section 7)
   ``scan_in[8:0]``                    ``core_clk``    228 ps                  2,500 ps        ``BUFx4_ASAP7_75t_R``
   ``scan_out[8:0]``                   ``core_clk``    228 ps                  2,500 ps        4 fF
   ``scan_in[9]``                      ``fabric_clk``  625 ps                  2,500 ps        ``BUFx4_ASAP7_75t_R``
   ``scan_out[9]``                     ``fabric_clk``  625 ps                  2,500 ps        4 fF
   ``core_rst_n``                      none            909 ps to the reset     as in ``func``  ``BUFx4_ASAP7_75t_R``
                                                       synchronizers, no hold
   ``core_clk``, ``fabric_clk``                                                                ``BUFx4_ASAP7_75t_R``
   ==================================  ==============  ======================  ==============  ======================

The block's share of each functional budget is the period less the
uncertainty and the external delay, which is 512 ps for ``tri_*``, 472 ps for
``stamp_*`` and 1.175 ns for ``ahb_*`` (specification, Table 24). The scan
ports get a quarter of their chain's clock period in both modes. In m06 every
port met its budget at SS, TT and FF in both modes in the top's sign-off,
with the worst output at +115.9 ps of setup at SS (``scan_out[7]``) and
+23.5 ps of hold at FF (``ahb_hreadyout``).

4 Clocks
========

The block has two clocks, which are asynchronous to each other. Every signal
that crosses between them ends in a two-flop synchronizer or in a holding
register that a synchronized request qualifies, so the chip need not relate
their phases. The block is specified at the periods of Table 4, at any phase
between the two clocks. Table 4 gives the clocks with the mean arrival of
their registers, which the chip's tree must meet at the port registers on the
other side.

.. table:: Table 4. Clocks

   ==============  =========  =========  ===================  =====================================
   Clock           ``func``   ``shift``  Uncertainty, setup   Mean register arrival at SS, TT and FF
                                         and hold             (m06)
   ==============  =========  =========  ===================  =====================================
   ``core_clk``    909 ps     10 ns      27 ps and 8 ps       521.2, 400.7 and 335.0 ps
   ``fabric_clk``  2.5 ns     10 ns      75 ps and 8 ps       187.5, 135.7 and 107.6 ps
   ==============  =========  =========  ===================  =====================================

Both clocks enter at the west edge. The constraints assume a 50% duty cycle.
The port registers sat within 28.3 ps of the mean on ``core_clk`` and within
99.6 ps on ``fabric_clk`` at SS, against sign-off limits of 45.45 ps and
125 ps, and the clock slew at the registers was at most 50.0 ps at TT
against 60 ps (m06). Inside each tile the tree starts at the tile's clock pin,
and its registers' mean arrival was 247.7 ps at SS, 180.3 ps at TT and
142.9 ps at FF (m06), which the tile's timing views carry and the top
balances.

5 Resets
========

Each clock domain has its own active-low reset. Both resets are asserted at
power-up (interface specification, Section 6). After that, either reset can be
applied alone or with the other, and both clocks must run during a reset.
Either clock can be stopped and restarted outside a reset. Its domain keeps
its state, and a commit in progress completes once both clocks run. The one
exception is ``core_clk`` in the first seven ``fabric_clk`` cycles after the
release of ``fabric_rst_n``, where it must run, because a stop there can let
the acknowledge of a commit that the fabric reset cut retire a new COMMIT that
was never applied. Table 5 gives what each reset does. The cycle counts after
a reset are given in the interface specification, Table 4, and the outcome of
a reset that meets a commit in the specification, Table 15.

.. table:: Table 5. Resets

   =================  ======================================  ======================================
   Item               ``core_rst_n``                          ``fabric_rst_n``
   =================  ======================================  ======================================
   timing             asserted and released at any time;      AHB-Lite HRESETn, asserted and
                      both edges pass a two-flop              released synchronously to
                      synchronizer                            ``fabric_clk``, timed as an AHB input
   minimum low        3 ``core_clk`` cycles                   one ``fabric_clk`` edge
   ports in reset     ``tri_ready`` and ``stamp_valid`` low   ``ahb_hreadyout`` 1, ``ahb_hresp`` 0,
                      from the second rising edge with the    ``ahb_hrdata`` 0, no transfer taken
                      reset low; the AHB slave keeps
                      working, STATUS.CORE_RESET reads 1,
                      CORE_IDLE and DRAINED read 0
   configuration      active configuration returns to its     staging and holding registers return
                      defaults; a pending commit completes    to their defaults; the active
                      after the release                       configuration is kept
   traffic            triangles and stamps inside the block   link and streams keep working
                      are lost, and the streams restart
                      empty
   first access       a triangle offered from the first       the transfer sampled at the first
                      cycle after the release is taken at     edge with the reset high is taken
                      the first edge with ``tri_ready`` high
   =================  ======================================  ======================================

No port accepts a transfer while the logic behind it is in reset.
``stamp_valid`` drops at once in a core reset, and the stamp on the port is
lost.

6 Configuration and commit
==========================

Software writes the configuration into staging registers and moves it into
the active configuration with a commit. The sequence is as follows.

1. Write CONTROL, VIEW_SCALE and VIEW0 to VIEW3 (interface specification,
   Table 3).
2. Write COMMIT. The response is OKAY and the commit starts, or ERROR while
   STATUS.PENDING is 1, in which case nothing changes.
3. Read STATUS until PENDING is 0. On an idle block the first read with
   PENDING at 0 has its address phase 7 or 8 ``fabric_clk`` cycles after
   the end of the COMMIT data phase.

The core holds ``tri_ready`` low from the fourth ``core_clk`` edge after the
request is set, waits until no triangle is left in the core, and applies the
new configuration between two triangles. Triangles taken up to the third
edge use the old configuration (interface specification, Table 7). On an
idle block the link is held for 4 ``core_clk`` cycles. Under traffic it is
held until the core has emptied, and a stalled stream holds the commit until
its tile has placed its stamps in the queue. Stamps of old triangles still in
the queues leave ahead of the new ones. A staging write while PENDING is 1
changes only the staging register and is kept for the next commit.

From release 1.1, STATUS.DRAINED (bit 3) shows that the last stamp has left
the block, where CORE_IDLE shows only that no triangle is left in the core.
Before the block is powered down or its context is saved between frames,
software stops the front end, so that ``tri_valid`` stays low, and reads
STATUS until DRAINED is 1 with CORE_RESET at 0. The bit is synchronized, so
it reaches 1 only within the lag of the interface specification, Table 4,
after the last stamp transfer, and a 1 read while triangles are still
offered can be stale at once. A core reset clears DRAINED until the core has
left reset and is idle again, and a fabric reset leaves it as it is. Earlier
releases read bit 3 as 0.

7 Scan
======

The block has ten scan chains, listed in Table 6. No chain mixes clocks, and
the synchronizer flip-flops are in none of them. In ``shift`` mode
``scan_en`` is 1, both clocks run at 100 MHz, every clock gate is held open
and both resets stay free.

.. table:: Table 6. Scan chains

   ===========  ==============  ==============  ========================================
   Chain        Clock           Flip-flops      Contents
                                (m06)
   ===========  ==============  ==============  ========================================
   0 to 7       ``core_clk``    3,750 each      tile i on ``scan_in[i]`` and
                                                ``scan_out[i]``
   8            ``core_clk``    5,115           core-domain flip-flops of the top
   9            ``fabric_clk``  292             fabric-domain flip-flops of the top
   ===========  ==============  ==============  ========================================

Chain 8 inverts the data between ``scan_in[8]`` and ``scan_out[8]``, and the
other chains do not, as the scan shift simulation of the routed top found in
m06. The longest chain takes 5,115 shift cycles, or 51.2 us at 100 MHz.

``scan_en`` must be held at 0 throughout functional operation. It may change
only while both clocks run at the 10 ns shift period, and at least one shift
period before the next rising edge of either clock. The ``func`` constraints
rely on this rule. They give each path from ``scan_en`` 11 ``core_clk``
periods or 4 ``fabric_clk`` periods as a multicycle path, with hold at the
launch edge, which is the 10 ns of the shift clock. A test controller that
changes ``scan_en`` at functional speed breaks that exception. The testbench
checks the rule with ``tb/rast_scan_en_check.sv``.

``scan_en`` is timed against ``core_clk`` (Table 3) and is the only port
with paths into the fabric domain, to the SE pins of the 292 flip-flops of
chain 9 and the test enables of the seven fabric clock gates. The crossing
exceptions between the clocks start at registers, so these 299 paths keep
their setup and hold checks in ``func`` mode. On the delivered top of m15
their hold at the launch edge was met by at least +555.8 ps at SS and
+364.7 ps at FF, flat with the tiles' netlists (``make scan-en-hold``). In
``shift`` mode ``scan_en`` is held at 1, and no path from it is timed.

The constraints hold no mode besides ``func`` and ``shift``. No test patterns
are part of the hand-off.

8 Power
=======

8.1 Supply and grid
-------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical, and its
timing is signed off at SS with 0.63 V. Both nets leave the block on M9 only.
The top's grid is a mesh of M8 straps 0.6 um wide every 4 um and M9 straps
1.6 um wide every 8 um over the whole die. It reaches the tiles' M6 straps
through M7 straps 0.544 um wide every 8 um, and the SRAMs' supply stripes
from M5. Each tile has M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps.

The block is fed from the bump array of the slice. Each rail has bump pads
16 um wide every 40 um, with the second rail's pads offset by half a pitch in
both directions. Sign-off models each pad as source points along the two M9
straps under it, which gives 65 pads, 130 strap segments and 2,080 points for
each rail (``flow/top/power_sources.toml``, m04 grid; the VSS rail has
2,000 points there). The chip's bump array
must put its pads on these points, or the drop figures below no longer hold.

8.2 IR drop
-----------

The static drop limit of 3% a rail is shared between the levels, because
their drops add. Table 7 gives the split and the drop found by sign-off at
each level, in percent of 0.7 V, as the sign-off drop analysis takes it.

.. table:: Table 7. Static IR drop

   =====  =====  ==============================  ==============================
   Level  Share  VDD (m06)                       VSS (m06)
   =====  =====  ==============================  ==============================
   tile   0.5%   0.424% (2.97 mV)                0.400% (2.80 mV)
   top    2.5%   1.558% (10.91 mV)               1.420% (9.94 mV)
   =====  =====  ==============================  ==============================

The sum of the two, 1.98% on VDD and 1.82% on VSS (m06), bounds the drop
from the bumps to any cell of the block. The analysis is static with ideal
supplies at the source points, so the package and the chip's bumps are not
part of it. The top's worst points lie at the stamp-queue SRAMs of tiles 2
and 4 (m06). The tile's lie at clock buffers under its M6 band, where only the M5
straps feed the cells.

8.3 Power at the workload
-------------------------

Table 8 gives the power of one block in the workload run of the top's
testbench (6,003.5 ns, ``func`` mode at TT, ``core_clk`` at 909 ps and
``fabric_clk`` at 2.5 ns), split by instance type from the instance list of
the power check (m06).

.. table:: Table 8. Power at the workload

   ============================================================  ==========
   Part                                                          Power (m06)
   ============================================================  ==========
   top standard cells                                            23.1 mW
   eight tiles at 6.37 mW, the power of tile 0 in the same run   51.0 mW
   twelve SRAMs, from their typical Liberty views                72.9 mW
   twelve SRAMs, 4 mW per 128x64 and 3 mW per 64x64 as stated    44.0 mW
   in the limits, added by sign-off
   total                                                         191.0 mW
   ============================================================  ==========

Both SRAM rows are in the total, so the SRAMs account for 116.9 mW of it,
and every SRAM figure is an estimate. Activity comes from a simulation
without cell delays, so glitch power is left out.

9 Outline, pins and layers
==========================

The views show the block at R0, with the west edge toward the geometry front
end and the AHB-Lite fabric and the east edge toward pixel dispatch. Table 9
gives the outline.

.. table:: Table 9. Outline

   =================  ==================================================
   Item               Value (m06)
   =================  ==================================================
   die                515.754 x 210.060 um, 0.1083 mm2, 9,471 sites of
                      0.054 um and 762 rows of 0.27 um
   core               2.16 um inside the die edge on every side
   tiles              120.042 x 76.140 um each, two rows of four, north
                      row at MX and south row at R0
   spine              from y = 78.300 um to y = 131.760 um
   channels           10.422 um between neighbouring tiles
   =================  ==================================================

The tile outline is that of the specification's Table 16. Every signal pin
stands at the die edge within the spine's height, as Table 10 gives. Within
each group the pins are ordered by name, and the streams follow one another
from stream 0 in the north to stream 7 in the south, 50 pins each.

.. table:: Table 10. Pins

   =====  ============================================  ==========  ======================
   Edge   Ports                                         Layers      y (m06)
   =====  ============================================  ==========  ======================
   west   ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``   M6          113.168 to 118.672 um
   west   ``core_clk``, ``core_rst_n``, ``scan_*``      M4          106.192 to 107.600 um
   west   ``tri_*``                                     M4          99.804 to 105.132 um
   east   ``stamp_*``                                   M4 and M6   81.808 to 128.016 um
   =====  ============================================  ==========  ======================

The top routes its signals on M2 to M7 and its clock trees on M4 to M7, and
M8 and M9 carry only the supply mesh over the whole die. The tiles route on
M2 to M6 and keep the north third of their M6 tracks free for the top's
stamp streams (25.404 um of the tile's 76.140 um height, 397 of its 1,190
M6 tracks), and the top routes the outer tiles' streams there (300 of 300
stream hops, m06).
The block therefore uses every layer from M1 to M9 over its whole outline,
and the chip's wiring must go around it. Inside the block the SRAMs keep
1.08 um clear to the east and west and 0.54 um to the north and south.

10 Estimates
============

The kit gives the two SRAM macros only a typical Liberty view. Their timing
therefore carries a 10% derate either way at SS and FF, and every figure in
Table 11 rests on that view and is an estimate.

.. table:: Table 11. Figures that rest on the typical SRAM views

   ====================================  ==================================================
   Figure                                Value
   ====================================  ==================================================
   slack of paths to and from SRAM pins  top worst hold +7.2 ps at FF (m06 sign-off)
   flat timing across the tiles          +6.1 ps hold at FF in ``func``, +20.9 ps on the
                                         paths out of the tiles (m06)
   SRAM hold time                        50 ps at the write data pins
   SRAM power                            116.9 mW of the 191.0 mW total (m06)
   IR drop of the top                    Table 7, with the SRAMs' power as its largest part
   buffer and queue read stages          240 ps derated (specification, Table 23)
   ====================================  ==================================================

Three further approximations lie in the views themselves. The tile's timing
views have no early arcs (Section 2.1), the SPEF files of both corners come
from one extraction, and the power figures leave out glitches.

11 Open items
=============

Release 1.0 is commit ``d5813e6``. In its release run m06 both levels give
``SIGNOFF PASS`` from one clean build and pass the release bars, and
``signoff/pending`` is empty. The m03 misses that the flow was changed for
were closed in m04, each with its figure in Table 12, and m06 gave the same
figures.

.. table:: Table 12. Misses of m03 and their figures in m04

   ==========================  ==========================================  ==========================================
   Item                        m03                                         m04
   ==========================  ==========================================  ==========================================
   top slew                    8 pins over 320 ps at SS, worst 340.8 ps    0 pins over, worst 318.9 ps (m04h)
   top DRC                     4 markers of M7.AUX.3 at the M6-M7 grid     0 markers judged on 229 of 1,144 windows
                               vias over tiles 5 and 7                     (m04h)
   flat timing                 -8.7 ps hold at FF in ``func``              +6.1 ps (m04h)
   tile utilization            50.1% routed (m02)                          53.7% (m04a)
   stream band                 66 of 306 hops with M6 guides across a      300 of 300 routed there (m04c)
                               band
   top record                  none                                        recorded (m04i)
   ==========================  ==========================================  ==========================================

Still open, each with its figure:

- The SRAM layouts are not part of the top GDS (Section 2.1).
- No TT views are handed off.
- The command's DRC has judged 229 of the top's 1,144 windows in m06 (and
  another draw of 229 on m04h's equal top, d01) and 36 of the tile's 104.
- The worst slew at SS is 318.9 ps against 320 ps (m06).
- The power figure counts the SRAMs' Liberty power (72.9 mW) and the 44 mW
  that the limits state for them together (Table 8).
- Release 1.0 is the majority outcome of its commit: one placement command
  gave one of two results at 8 threads, and a rebuild could come out as
  m05 did (``runs/m06.rst``, Section 2). Later commits repeat every stage
  (``runs/m08.rst``), and m07b, a clean build of release 1.0's inputs, gave
  every figure of this document again.
