=====================================================
m06: release 1.0, clean build of d5813e6
=====================================================

1. Runs
=======

Release 1.0 is commit d5813e6. Its release run m06 started from a fresh
clone of that commit with no build folder, ran ``make signoff THREADS=8``
once, then ``signoff run signoff/rast_tile.toml --release`` and ``signoff
run signoff/rast_top.toml --release`` (each with its own ``--out``), and
then ``make handoff``. No stage was taken from another run. m05 is the
first attempt at a clean build, of ff6dbc0, which stopped in the top's
global route.

=====  ========  ======================================================  ================================
Run    Commit    Ran                                                     Result
=====  ========  ======================================================  ================================
m05    ff6dbc0   ``make signoff THREADS=8`` in a fresh clone             tile built and signed off; top
                                                                         stopped in 5_grt (GRT-0183),
                                                                         Section 2
m05b   d5813e6   the same clone brought forward: the top's 5_grt         5_grt passes in two sessions,
                 stage again, from its kept 4_cts database               Section 2
m06    d5813e6   release run, Sections 3 to 6                            see below
=====  ========  ======================================================  ================================

2. The clean build of ff6dbc0 (m05)
===================================

m05 built the tile from synthesis to GDS in 2,364 s and signed it off
(1,169 s, SIGNOFF PASS against the record). The top stopped in its global
route stage: ``repair_design`` on global-route parasitics made a repeater
net (``wire14022`` at 190.674, 111.510 um to ``place8956`` at 242.460,
110.970 um) out of a 108 um net across the spine at the queue SRAM pair of
tiles 1 and 5, and the incremental router, which routes each changed net
with every other net held, found no path for it (GRT-0183, heap underflow
in 3D maze routing). Every later step then lacked the top's databases.

The tile of m05 was not the tile of m04: its netlist was equal, but its
clock-tree database differed from m04's (the stage's inputs, and so its key,
were the same), and the routed tile read +10.0 ps setup at SS and +10.0 ps
hold at FF where m04's read +9.9 and +8.8 ps. The top's placement, which
reads the tile's views, then differed from m04's as well. The clock tree
builder is therefore not repeatable run to run here at 8 threads; m06's
tile came out equal to m04's again (+9.9 and +8.8 ps).

A first fix was tried in m05's clone: the same session routed every net
again after the error, and stopped with GRT-0171 (an invalid grid index),
so the router's state is not usable after GRT-0183. From d5813e6 the stage
legalizes what the repair has done, saves it as ``5_grt.resume.odb`` and
exits with status 3, and ``flow/top/grt.sh`` starts a new session that
routes the saved database afresh and repairs again, at most four sessions.
In m05b the first session stopped at the same net, the second routed the
saved database and completed the repair: +11.9 ps setup at SS and +12.7 ps
hold at FF at global route, with 300 of 300 stream hops through the bands.
m06 did not meet the error, so its top followed m04's path.

3. make signoff (m06)
=====================

``make signoff THREADS=8`` ran from 03:44:28 to 06:25:09 UTC (9,641 s) and
passed 15 of 15 steps (``build/signoff_logs/results.txt``):

=================  ======  ===========================================================
Step               Time    Result
=================  ======  ===========================================================
tile flow          2,602   synthesis to GDS, views, picture
tile sign-off      1,315   SIGNOFF PASS (28 checks), figures within 2% of the record
top flow           4,977   synthesis to GDS, ECO in two rounds, picture; global route
                           in one session
floorplan check    2       pass
four-state sim     3       pass
scan, tile         46      pass
scan, top          310     pass, all ten chains of the routed top
flat timing        1,166   pass at SS and FF in both modes (Table below)
figures, tile      37      pass, utilization 53.7%
figures, top       54      pass, 397 of 1,190 tracks in the band
register file      63      pass, Section 4.1
latency            14      pass, Section 4.3
negative checks    366     every own check failed on its bad input
top sign-off       1,679   SIGNOFF PASS (30 checks), figures within 2% of the record
throughput         1       pass, Section 4.2
=================  ======  ===========================================================

Times are in seconds; the tile's sign-off ran beside the top's flow, and
the own checks beside the top's sign-off. The longest stages were the
tile's detailed route (1,699 s), the top's global route with its repair
(1,859 s), its detailed route (1,620 s, 0 violations) and its ECO (751 s).

m06 gave the same figures as m04h: the final netlists of both levels are
equal to m04h's, byte for byte, and every figure of both sign-off reports
is equal. The ECO's first round took setup from -75.2 to -9.2 ps at SS and
the second, 9 cells to SLVT, to +13.6 ps.

================================  ===================  ====================
Figure                            Tile                 Top
================================  ===================  ====================
setup, SS, sign-off               +9.9 ps              +22.0 ps
hold, FF, sign-off                +8.8 ps              +7.2 ps
hold, SS, sign-off                +25.8 ps             +17.4 ps
die                               120.042 x 76.140 um  515.754 x 210.060 um
die area, goal                    9,140 um2, 9,150     108,339 um2, 108,800
cells placed (sign-off count)     33,401               38,886
synthesized cells                 29,742               25,555
wire length                       146,342 um           605,164 um
router violations                 0                    0
worst slew at SS                  244.4 ps             318.9 ps (limit 320)
clock slew at TT                  38.8 ps              50.0 ps (limit 60)
IR drop, VDD and VSS              0.42%, 0.40%         1.56%, 1.42%
power at TT, workload             6.37 mW              191.0 mW (SRAM power
                                                       an estimate)
DRC markers judged                0, on 36 of 104      0, on 229 of 1,144
                                  windows              windows
coverage, lines and branches      100%, 100%           100%, 100%
mutants, all and control          30 of 30, 20 of 20   30 of 30, 20 of 20
================================  ===================  ====================

Flat timing over both netlists and their SPEF (``make flat-timing``):

=======  ======  ===============  ===============  ==============================
Corner   Mode    Setup            Hold             Hold out of the tiles
=======  ======  ===============  ===============  ==============================
SS       func    +13.2 ps         +16.4 ps         +103.8 ps
FF       func    +246.2 ps        +6.1 ps          +20.9 ps
SS       shift   +555.9 ps        +17.4 ps         +116.9 ps
FF       shift   +684.7 ps        +13.5 ps         +42.0 ps
=======  ======  ===============  ===============  ==============================

4. Exit criteria
================

4.1 Register-file ports
-----------------------

``make rf-ports`` on m06's routed tile (``build/rast_tile/6_final.odb``,
extracted parasitics, propagated clocks, ``func`` mode) gives each port's
worst setup path at SS and worst hold path at FF through it:

=====  ==============  ============  ==========================================================
Port   Setup at SS     Hold at FF    Worst setup path at SS / worst hold path at FF
=====  ==============  ============  ==========================================================
W0     +35.5 ps        +12.9 ps      ``u_view_adjust.product_sum[84]$_DFF_P_/QN`` to ``entries[181]$_DFF_P_/D``
                                     ``edge_data[47]$_DFF_P_/QN`` to ``entries[507]$_DFF_P_/D``
W1     +9.9 ps         +11.9 ps      ``place_data[47]$_DFF_P_/QN`` to ``entries[436]$_DFF_P_/D``
                                     ``place_data[37]$_DFF_P_/QN`` to ``entries[219]$_DFF_P_/D``
R0     +30.2 ps        +26.1 ps      ``u_read_rejecter.select[1]$_SDFFE_PN0P_/QN`` to ``block_last$_DFF_P_/D``
                                     ``entries[657]$_DFF_P_/QN`` to ``u_walker.bin_col_last[4]$_DFF_P_/D``
R1     +29.2 ps        +66.3 ps      ``u_read_rejecter.select[0]$_SDFFE_PN0P_/QN`` to ``u_rejecter.b_pixel[51]$_DFF_P_/D``
                                     ``entries[739]$_DFF_P_/QN`` to ``u_rejecter.b_pixel[18]$_DFF_P_/D``
R2     +22.3 ps        +53.3 ps      ``u_read_evaluator.select[1]$_SDFF_PN0_/QN`` to ``u_evaluator.a_pixel[51]$_DFF_P_/D``
                                     ``entries[280]$_DFF_P_/QN`` to ``u_evaluator.b_pixel[17]$_DFF_P_/D``
R3     +548.8 ps       +26.8 ps      ``u_read_evaluator.select[3]$_SDFF_PN0_/QN`` to ``u_evaluator.block_tag[0]$_DFF_P_/D``
                                     ``entries[680]$_DFF_P_/QN`` to ``u_evaluator.block_tag[2]$_DFF_P_/D``
=====  ==============  ============  ==========================================================

Write port W1 sets the tile's worst setup slack: its worst path, +9.9 ps at
SS from ``place_data[47]`` to ``entries[436]``, is the tile's worst path.
The tile's worst hold, +8.8 ps at FF, is on a scan path
(``u_view_adjust.g_encode[0].u_a_digits.g_digit[7].middle$_DFF_P_/QN`` to
``u_ingress.in_data[13]$_DFF_P_/SI``) and passes no
register-file port; the nearest port is W1 at +11.9 ps, 3.1 ps above it.
The read ports R0 to R3 pass their setup with 22.3 ps or more. A few lines
of each worst path (``build/check/rf/rf_ports.txt``):

::

   W0 setup at ss (22 pins)
      0.00  270.79 ^ u_view_adjust.product_sum[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    101.43  372.22 v u_view_adjust.product_sum[84]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     56.71  428.93 v _48494_/Y (AND2x2_ASAP7_75t_R)
        ...
     50.59 1031.30 ^ _48574_/Y (XNOR2x2_ASAP7_75t_SL)
     23.17 1054.47 ^ entries[181]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1054.47   data arrival time
           1090.00   data required time
             35.53   slack (MET)

   W0 hold at ff (5 pins)
      0.00  131.90 ^ edge_data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     28.03  159.93 ^ edge_data[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     13.82  173.75 ^ hold5039/Y (BUFx2_ASAP7_75t_R)
     10.31  184.07 v _35955_/Y (INVx1_ASAP7_75t_R)
      0.40  184.47 v entries[507]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            184.47   data arrival time
            171.61   data required time
             12.86   slack (MET)

   W1 setup at ss (22 pins)
      0.00  273.23 ^ place_data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     77.37  350.60 ^ place_data[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     34.20  384.80 ^ place3143/Y (BUFx6f_ASAP7_75t_L)
        ...
     42.07 1073.42 v _36687_/Y (AO21x1_ASAP7_75t_SL)
      1.26 1074.68 v entries[436]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1074.68   data arrival time
           1084.56   data required time
              9.88   slack (MET)

   W1 hold at ff (4 pins)
      0.00  128.80 ^ place_data[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     30.67  159.47 ^ place_data[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     11.15  170.62 v _36713_/Y (INVx1_ASAP7_75t_R)
      0.28  170.89 v entries[219]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            170.89   data arrival time
            158.97   data required time
             11.93   slack (MET)

   R0 setup at ss (21 pins)
      0.00  269.25 ^ u_read_rejecter.select[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     73.66  342.91 ^ u_read_rejecter.select[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     50.50  393.41 ^ place3090/Y (BUFx5_ASAP7_75t_L)
        ...
     16.80 1050.68 ^ _47349_/Y (OR3x1_ASAP7_75t_SL)
      0.07 1050.75 ^ block_last$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1050.75   data arrival time
           1080.95   data required time
             30.20   slack (MET)

   R0 hold at ff (5 pins)
      0.00  129.25 ^ entries[657]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     29.54  158.79 ^ entries[657]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     12.53  171.31 ^ _49216_/Y (OA22x2_ASAP7_75t_L)
      6.07  177.39 v _49218_/Y (NAND2x1_ASAP7_75t_SL)
      0.30  177.68 v u_walker.bin_col_last[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            177.68   data arrival time
            151.55   data required time
             26.13   slack (MET)

   R1 setup at ss (20 pins)
      0.00  268.58 ^ u_read_rejecter.select[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     74.55  343.13 v u_read_rejecter.select[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     37.39  380.52 v place3097/Y (BUFx6f_ASAP7_75t_L)
        ...
     42.65 1058.28 v _33857_/Y (OA21x2_ASAP7_75t_R)
      0.09 1058.36 v u_rejecter.b_pixel[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1058.36   data arrival time
           1087.60   data required time
             29.23   slack (MET)

   R1 hold at ff (6 pins)
      0.00  139.35 ^ entries[739]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     31.88  171.23 ^ entries[739]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     24.25  195.48 ^ _48311_/Y (OA211x2_ASAP7_75t_L)
        ...
     11.40  219.10 v _33974_/Y (OA21x2_ASAP7_75t_R)
      0.02  219.11 v u_rejecter.b_pixel[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            219.11   data arrival time
            152.79   data required time
             66.32   slack (MET)

   R2 setup at ss (22 pins)
      0.00  267.56 ^ u_read_evaluator.select[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     84.03  351.59 v u_read_evaluator.select[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     44.81  396.40 v place3106/Y (BUFx6f_ASAP7_75t_L)
        ...
     29.67 1051.28 ^ _32895_/Y (OA21x2_ASAP7_75t_SL)
      1.80 1053.08 ^ u_evaluator.a_pixel[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1053.08   data arrival time
           1075.38   data required time
             22.30   slack (MET)

   R2 hold at ff (6 pins)
      0.00  138.03 ^ entries[280]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     31.14  169.18 ^ entries[280]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     15.15  184.32 ^ _32321_/Y (OA22x2_ASAP7_75t_R)
        ...
     15.81  209.16 v _32580_/Y (AO21x1_ASAP7_75t_R)
      0.08  209.23 v u_evaluator.b_pixel[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            209.23   data arrival time
            155.91   data required time
             53.32   slack (MET)

   R3 setup at ss (7 pins)
      0.00  266.93 ^ u_read_evaluator.select[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     67.68  334.61 v u_read_evaluator.select[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     34.38  369.00 v place3101/Y (BUFx6f_ASAP7_75t_L)
        ...
     27.78  518.35 ^ _35928_/Y (NAND2x1_ASAP7_75t_R)
      0.42  518.77 ^ u_evaluator.block_tag[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            518.77   data arrival time
           1067.53   data required time
            548.76   slack (MET)

   R3 hold at ff (5 pins)
      0.00  129.93 ^ entries[680]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     29.56  159.49 ^ entries[680]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     13.14  172.63 ^ _35921_/Y (OA22x2_ASAP7_75t_R)
      5.79  178.42 v _35922_/Y (NAND2x1_ASAP7_75t_R)
      0.13  178.55 v u_evaluator.block_tag[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            178.55   data arrival time
            151.77   data required time
             26.78   slack (MET)

4.2 Throughput
--------------

``make throughput`` reads the workload runs of the top's sign-off in m06:
``FIGURE triangles_per_kcycle_two_views`` and
``FIGURE triangles_per_kcycle_four_views``, and the figure of each order,
in the RTL run and in the gate-level runs on the synthesis and the final
netlists (triangles per 1000 core cycles; the figure is the worst order):

=================  ==============  ======  ====  =======  ======  ======  ====  =======  ======
\                                  Two views (target 1000)        Four views (target 500)
---------------------------------  -----------------------------  -----------------------------
Simulation         Run             random  rows  columns  figure  random  rows  columns  figure
=================  ==============  ======  ====  =======  ======  ======  ====  =======  ======
RTL                workload        1000    1005  1005     1000    500     501   501      500
synthesis netlist  workload.ones   1000    1005  1005     1000    500     501   501      500
synthesis netlist  workload.seed1  1000    1005  1005     1000    500     501   501      500
synthesis netlist  workload.seed2  1000    1005  1005     1000    500     501   501      500
synthesis netlist  workload.seed3  1000    1005  1005     1000    500     501   501      500
final netlist      workload.ones   1000    1005  1005     1000    500     501   501      500
final netlist      workload.seed1  1000    1005  1005     1000    500     501   501      500
final netlist      workload.seed2  1000    1005  1005     1000    500     501   501      500
final netlist      workload.seed3  1000    1005  1005     1000    500     501   501      500
=================  ==============  ======  ====  =======  ======  ======  ====  =======  ======

4.3 Latency and credit loop
---------------------------

``make latency`` on the final RTL (m06): the first stamp of a triangle is
written into its queue 19 cycles after the triangle is taken (limit 24),
and a tile's credit returns 10 cycles after it is taken (limit 4 x
``RF_ENTRIES`` = 16).

5. Release runs
===============

After ``make signoff``, both release runs started at 06:25:09 UTC in the same
clone and ended by 06:51:40 UTC:

==================================================  =============================================
Command                                             Verdict
==================================================  =============================================
``signoff run signoff/rast_tile.toml --release``    SIGNOFF PASS, 28 checks passed (frozen,
``--out build/signoff/release/rast_tile -j 6``      macros, antenna, rebuilt, levels and faults
                                                    not applicable); ``release`` true in its
                                                    report
``signoff run signoff/rast_top.toml --release``     SIGNOFF PASS, 30 checks passed (frozen,
``--out build/signoff/release/rast_top -j 8``       antenna, rebuilt and faults not applicable);
                                                    ``release`` true in its report
==================================================  =============================================

Their figures equal those of the ``make signoff`` runs (Section 3). Two
things differ at a release. The tile's own bench (``[[extra_bench]]``,
``tb/rast_tile_tb.sv``) does not count, so the tile is judged through the
top's bench alone: coverage stays at 100% of lines and branches, and the
mutants reach 30 of 30 and 19 of 20 in control logic (bars 26 and 14).
Mutant 98, ``u_walker.block_token`` stuck at 0
(``rtl/tile/rast_tile_walker.sv``, line 589), survives the top's bench; the
tile's bench catches it. The DRC drew the same windows as before: 229 of
the top's 1,144 and 36 of the tile's 104, with 0 judged markers.

6. Hand-off
===========

``make handoff`` ran last, from 06:51:40 to 06:58:08 UTC, on m06's
databases. It built 31 files into ``build/handoff/`` and its manifest names
commit d5813e6 with a clean work tree. Every view was read back
(``READBACK PASS, every view read back``):

- tile: LEF a BLOCK of 120.042 x 76.140 um with 346 signal pins and M6 open
  over the top 25.404 um; Liberty at SS and FF with 346 pins each; netlist
  of 74,339 instances; SPEF with 0 loaded drivers without parasitics; GDS
  of 200 cells with the LEF's outline.
- top: netlist of 137,209 instances with 8 tiles and 12 SRAMs; SPEF with 0
  loaded drivers without parasitics; GDS of 274 cells, 515.754 x 210.060 um,
  with 8 instances of ``rast_tile`` and its cells under its name, and the
  two SRAM cells without layout.
- SDC by mode: the written constraints gave the netlists the slack of the
  source constraints, for example +9.882 ps setup at SS and +8.812 ps hold
  at FF for the tile in ``func``, and +23.448 ps and +7.204 ps for the top
  (sign-off read +22.0 ps of setup at SS on the same top; the 1.4 ps
  between the two was not traced).

7. Not run or left open
=======================

- DRC windows beyond those the command drew were not run: at the top 229
  of 1,144 in m06 and in its release run, in the tile 36 of 104.
- The clock tree builder is not repeatable run to run at 8 threads
  (Section 2); a rebuild can differ from m06 by a few ps.
- m05b's resumed top, the only build that has taken the new resume path,
  was taken on through route and ECO in its clone (setup +9.7 ps at SS and
  hold +2.4 ps at FF in the ECO's own extraction) and its top sign-off gave
  SIGNOFF PASS (+10.6 ps setup at SS, +2.4 ps hold at FF, 30 checks); its
  own checks and handoff were not run, and it is not the release.
- The worst slew at SS is 318.9 ps against 320 ps (``_28999_/A``).
- The tile's ECO stage (``make eco-tile``) is not in the tile's chain.
- Mutant 98 (``u_walker.block_token`` stuck at 0) survives the top's bench,
  which is the only bench that counts at a release (Section 5); no test of
  the top's bench catches it yet.
