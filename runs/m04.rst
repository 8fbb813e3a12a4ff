=====================================================
m04: make signoff at the 54% tile outline
=====================================================

1. Runs
=======

m04 is ``make signoff THREADS=8`` in one clone of the repository, started
with an empty build folder. The clone was brought forward to each commit
below and the script run again. Every stage is keyed on the content of its
inputs, so a rerun kept each stage whose inputs had not changed and rebuilt
the rest. The tile was built once, from synthesis to GDS, at d8d60d6, and
every later step kept it by its keys.

=====  ========  ======================================================  ================================
Step   Commit    Ran                                                     Result
=====  ========  ======================================================  ================================
m04a   d8d60d6   ``make final-tile``: tile from synthesis to the         routed, extracted, 2,114 s
                 extracted database
m04b   546b90c   ``make signoff``: tile views, tile sign-off, top flow   tile OPEN (record only); top
                                                                         stopped, its power sources
                                                                         described the old die
m04c   ef3f8ac   sources regenerated; ``make signoff``                   top routed, extracted setup
                                                                         -75.2 ps at SS
m04d   ef3f8ac   ``signoff run signoff/rast_tile.toml --record``         tile SIGNOFF PASS, recorded
m04e   61c07dc   post-route ECO, one round; ``make signoff``             setup -17.6 ps at SS (stopped
                                                                         after the ECO)
m04f   0319c62   second repair_timing round                              stopped, RSZ-0074
m04g   47d0367   second round by threshold swaps; ``make signoff``       top sign-off FAIL on one check
                                                                         (clocks, 9 pins)
m04h   2cb72dd   clock leaf buffer moved by the ECO; ``make signoff``    tile PASS, top OPEN (record
                                                                         only), see Section 4
m04i   b010750   ``signoff run signoff/rast_top.toml --record``          top SIGNOFF PASS, recorded
=====  ========  ======================================================  ================================

The figures below come from the runs named. Figures that rest on the
SRAMs' typical-only Liberty views are estimates.

2. Tile at the 54% outline
==========================

The outline is derived from the growth that m02 measured from the scan
netlist to the routed tile (8.4%, Section 9.1 of the specification), where
the floorplan had assumed 16%. The tile's RTL, synthesis and constraints are
those of m02.

================================  ===================  ===================
Figure                            m02 (before)         m04 (after)
================================  ===================  ===================
outline                           124.092 x 78.840 um  120.042 x 76.140 um
die area                          9,783.4 um2          9,140.0 um2
core                              121.932 x 76.680 um  117.882 x 73.980 um
routed cell area                  4,686.2 um2          4,680.7 um2
utilization, routed               50.1%                53.7%
setup, SS, extracted              +6.9 ps              +9.9 ps
hold, FF, extracted               +10.4 ps             +8.8 ps
hold, SS, extracted               +32.1 ps             +27.7 ps
wire length                       147,980 um           146,342 um
router passes to 0 violations     4                    4
cells, fill and taps aside        33,413               33,398
IR drop, sign-off                 0.37%                0.42% (2.97 mV)
================================  ===================  ===================

The utilization is the flow's own figure (cells without taps, fill and
decap over the core); the sign-off command reads 54.04% with the taps. The
floorplan figures check holds it to 53.5% to 54.5% and failed on the tile of
m02 (50.1%). In the layout picture the placer, at its target density of
0.60, still leaves a strip along the south edge and the south-west corner
without cells. The worst setup path at SS (``reports/6_final.timing.txt``):

::

   Startpoint: place_data[47]$_DFF_P_
   Endpoint: entries[436]$_DFF_P_
     273.23 ^ place_data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     350.60 ^ place_data[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     384.80 ^ place3143/Y (BUFx6f_ASAP7_75t_L)
     ...     eight MAJx2 stages of the view-box comparison
    1074.68 v entries[436]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1084.56   data required time
       9.88   slack (MET)

The tile's sign-off run with ``--record`` (m04d) gave SIGNOFF PASS with 27
checks, and a later ``make signoff`` compared the tile with the recorded
figures and passed (m04g).

3. Top, by class of miss
========================

3.1 DRC
-------

m03's four markers of M7.AUX.3 came from spine stacks whose M6-M7 via array
stood partly over the end of a tile grid's M7 strap. The grid script now
removes the V6 array of any such stack and stops if any via array with an
M7 part that touches a tile strap is not wholly inside it. On m03's grid the
new check finds the two arrays (at x 189.524 and 442.244 um, y 81.131 um);
on m04's die no stack met a strap end, so none was removed. The top's DRC
passed in m04g (the deck ran on 229 of the die's 1,144 windows, as the
command draws them; 231,472 markers lie in the 17 rules that the command
does not judge). The other windows were not run.

3.2 Slew
--------

On m03's routed top, over the 2,804 pins above 200 ps in both, the extracted
slew at SS was 1.03 times the global-route estimate at the median, 1.19 at
the 90th percentile and 1.35 at the 99th, and up to 1.62 on broadcast pins
into the tiles. The eight pins over 320 ps were behind hold buffers that
the repair added after the last slew repair. The global-route margin is
now 30% (from 25%), and slew and load are repaired once more after the hold
repair. The longest scan links in m03 ran through the stream repeater
chains (up to 354 um), because the repeaters took every load of a stream net
with them, the next flop's SI too; the SI now stays at the driver. Links
over 50 um fell from 41 to 24 and their total from 15,115 to 12,860 um, the
longest now 141 um from the scan-in port. The tile's timing views gave its
inputs no slew limit, and 767 tile inputs were over 320 ps in m03 (up to
975 ps on configuration nets), unseen by every check. The views now give
each input a limit of 320 ps. In m04c five pins were over the limit after
routing; the ECO repaired them, and the top's electrical check passed in
m04g.

3.3 Flat hold
-------------

The tile's timing model has one arc an output, from the latest path, since
OpenSTA's ``write_timing_model`` writes no early arcs: at FF the earliest
path to an output, with the tile's own early derate, was down to 0.885 of
the arc (0.877 at SS), which made the top's view of hold at the tile's
outputs about 11 ps kinder than flat timing. The same ratios were measured
on m04's tile. The top's constraints derate the views' early arcs to 0.87.
In m04c flat timing at FF in ``func`` mode met hold with +6.2 ps overall and
+20.9 ps on the paths out of the tiles, where m03 had -8.7 ps.

3.4 Stream band
---------------

The repeaters of each hop stand in adjacent channels at the same height in
the band, yet the global router took most hops down into the spine's pin
lane and east on M2 or M4, as short a path with fewer vias (m03: 66 of 306
hops had an M6 guide across a band). The global-route stage now replaces
each hop's guides by a via stack at each repeater and an M6 run between
them. On m03's database with 176 hops so guided, detailed routing finished
with 0 violations. In m04c all 300 hops were guided through the bands (50
over each of tiles 1 and 5, 100 over each of tiles 2 and 6), detailed
routing ended with 0 violations after 6 passes in 1,364 s, against 12 passes
and 3,587 s in m03, and the layout picture shows the four bundles on M6.

3.5 Setup after routing and the ECO
-----------------------------------

At global route the top read -12.0 ps at SS after repair, and -75.2 ps once
routed and extracted, on tile 7's ``st_valid`` into its queue's ``used``
count: x1 gates on both sides of the queue SRAM pair, with wire
capacitance 14% to 31% above the estimate on each net and the launch clock
27 ps later. The post-route ECO (``flow/common/eco.tcl``, record e02) then
ran in m04e: 3 threshold swaps and the repair of 5 slew pins, 12 nets routed
again, 0 router violations, -17.6 ps (repair had estimated +14.0 ps, since it
times the nets it changes on global-route estimates). A second
``repair_timing`` on that result stopped with RSZ-0074 (m04f). The second
round now swaps the cells of the paths below 5 ps to SLVT of the same size
on the first round's extraction, which moves no cell and no wire: 9 swaps,
+13.7 ps in m04g.

3.6 Clock slew
--------------

In m04g the top's sign-off failed only its clocks check: 9 flops of one
stream-output FIFO entry of tile 3 at 68.2 ps against 60 ps at TT, whose
leaf buffer the tree builder had placed 26 um east of them. The ECO now
moves such a buffer to the middle of its register sinks and reroutes its
nets (m04h).

4. Closing run m04h
===================

m04h is ``make signoff THREADS=8`` at 2cb72dd in the clone of m04a to m04g.
The tile and the top up to its routed database were kept by their keys, and
the top was rebuilt from the post-route ECO. Its steps, as
``build/signoff_logs/results.txt`` gives them:

=================  ======  ===========================================================
Step               Time    Result
=================  ======  ===========================================================
tile flow          2 s     kept by its keys
top flow           893 s   ECO, second round, final database, GDS, picture
tile sign-off      1,065   SIGNOFF PASS (27 checks), figures within 2% of the record
floorplan check    2 s     pass
four-state sim     2 s     pass
scan, tile         1 s     pass (kept)
scan, top          214 s   pass, all ten chains of the routed top
flat timing        847 s   pass at SS and FF in both modes (Table below)
figures, tile      29 s    pass, utilization 53.7%
figures, top       41 s    fail, see below; pass once the count was corrected
register file      44 s    pass
latency            0 s     pass, 19 cycles to the first queued stamp, credit loop 10
negative checks    170 s   every own check failed on its bad input
top sign-off       1,356   SIGNOFF OPEN: 29 checks pass, the record open
throughput         1 s     pass, Table below
=================  ======  ===========================================================

The top figures script missed "a third of the tracks" for the tile's band
with 396 of 1,189 tracks, because it divided the band's height by the pitch
and dropped the fraction, where the tile's own grid has 397 of 1,190. It now
counts to the nearest pitch (b010750) and passed on m04h's databases with 397
of 1,190. The top's only open item was its record, since runs/signoff.csv
had no row for the top. It was then recorded with ``signoff run
signoff/rast_top.toml --record`` (m04i, Section 5).

The ECO of m04h moved the leaf buffer of tile 3's FIFO entry 1 from
(496.044, 93.420) to the middle of its twelve flops (469.692, 100.035), took
3 cells to SLVT and repaired 5 slew pins, routed 14 nets again with 0
violations, and read -9.2 ps at SS; the second round took 9 cells to SLVT
and read +13.6 ps.

================================  ====================  ===================
Figure                            Top, m03              Top, m04h
================================  ====================  ===================
die                               531.468 x 214.920 um  515.754 x 210.060 um
die area                          114,223 um2           108,339 um2 (goal
                                                        108,800)
channels                          10.260 um             10.422 um
setup, SS, flow's extraction      +13.6 ps              +13.6 ps
setup, SS, sign-off               met                   +22.0 ps
hold, FF, sign-off                +2.1 ps               +7.2 ps
hold, SS, sign-off                +12.3 ps              +17.4 ps
slew, SS                          8 pins over 320 ps    0 (worst 318.9 ps)
clock slew, TT                    51.3 ps               50.0 ps (limit 60)
DRC markers judged                4 (M7.AUX.3)          0, on 229 of 1,144
                                                        windows
router passes                     12                    6, and one ECO route
cells, fill and taps aside        38,010                38,886
SLVT share                        14.0%                 13.6%
wire length                       (not recorded)        605,164 um
IR drop, VDD and VSS              1.54%, 1.46%          1.56%, 1.42%
power at TT, workload             191 mW                191.0 mW (SRAM
                                                        power an estimate)
stream hops through the bands     66 of 306 (guides)    300 of 300 (routed)
================================  ====================  ===================

Flat timing over both netlists and their SPEF (``make flat-timing``):

=======  ======  ===============  ===============  ==============================
Corner   Mode    Setup            Hold             Hold out of the tiles
=======  ======  ===============  ===============  ==============================
SS       func    +13.2 ps         +16.4 ps         +103.8 ps
FF       func    +246.2 ps        +6.1 ps          +20.9 ps
SS       shift   +555.9 ps        +17.4 ps         +116.9 ps
FF       shift   +684.7 ps        +13.5 ps         +42.0 ps
=======  ======  ===============  ===============  ==============================

Throughput from the sign-off run's workload logs (``make throughput``),
triangles per 1000 cycles, worst of the orders: 1000 with two views (random
1000, rows 1005, columns 1005) and 500 with four (500, 501, 501), identical in
the RTL run and in each of the four gate-level runs on the synthesis and on
the final netlists.

The worst setup path of the top at SS in the flow's final report
(``reports/6_final.timing.txt``) is the one of Section 3.5, now at +13.6 ps:

::

   Startpoint: g_tile[7].u_tile (core_clk)
   Endpoint: g_tile[7].u_stamp_queue.used[7]$_SDFF_PN0_
     g_tile[7].u_tile/st_valid (rast_tile)            tile output, 26.0 fF
     place8744/Y (BUFx2_ASAP7_75t_SL)
     _31195_, _31205_, _31207_, _31208_                 NOR2, NAND2, AOI21, AO21
     _31209_/Y (OR3x1_ASAP7_75t_SL) ... _40899_/Y (AND2x2_ASAP7_75t_SL)
     slack (MET) 13.6 ps

The worst hold path at FF is +7.2 ps in the flow and at sign-off.

5. Record
=========

m04i is ``signoff run signoff/rast_top.toml --record`` on m04h's databases,
with the record row taken off ``signoff/pending``, which then held no row:
SIGNOFF PASS with 29 checks (frozen, antenna, rebuilt, faults and record not
applicable), and its 16 figures were written to ``runs/signoff.csv``. Its
figures equal m04h's: setup +22.0 ps at SS and hold +7.2 ps at FF, die
108,339 um2 against the goal of 108,800, wire length 605,164 um, power
191.0 mW (SRAM power an estimate). Its DRC ran on 229 of the die's 1,144
windows as the command draws them, with 0 judged markers.

After m04i, ``make handoff`` on m04h's databases read back every view
(31 files in the manifest).

6. Not run or left open
=======================

- No single uninterrupted ``make signoff`` from an empty build folder has
  run at the final commit; m04 resumed one clone through the commits of
  Section 1, each stage kept by its keys where its inputs had not changed.
- DRC windows beyond those the command drew were not run: at the top 229 of
  1,144 in m04h and m04i and another 229 with ``--seed 2`` (d01, 0 judged
  markers), in the tile 36 of 104.
- The worst slew at SS is 318.9 ps against 320 ps (``_28999_/A``), within
  its limit by 1.1 ps.
- The tile's ECO stage (``make eco-tile``) was not run in m04; the tile's
  final stage reads its routed database.
- The estimate error of the top's global route (-12.0 ps estimated, -75.2 ps
  extracted on one path) was closed by the ECO, not at its cause.
