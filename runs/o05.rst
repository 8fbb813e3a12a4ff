=====================================================
o05: top gate simulation, GDS merge and grid faults
=====================================================

1. Runs
=======

Three faults of the top's sign-off run o03 were traced on the routed top
r04 and fixed without routing it again. Each fix was checked by a partial
sign-off run on r04 (``signoff run signoff/rast_top.toml --only ...``).

=====  ================  ==========================================  ==========
Run    Checks            Input                                       Time
=====  ================  ==========================================  ==========
o05a   gatesim           r04 netlists, tile RTL with the new         254 s
                         assertions
o05b   drc, lvs          r04 GDS streamed again with the tile's      2688 s
                         cells renamed
=====  ================  ==========================================  ==========

2. Gate simulation
==================

In o03 every run failed at time 0 from the all-ones start::

   %Error: rast_tile_stamp_output.sv:59: Assertion failed in
   rast_top_tb.dut.u_g_tile[0].u_tile.u_output: 'assert' failed.

The top's core reset synchronizers have no asynchronous clear (DR-18). From
an all-ones start they hold the tiles' reset released until the reset
applied at the core_rst_n port has passed both stages, and the tiles run
from their power-up state meanwhile. The three tile assertions checked that
state. Each now starts at the first reset seen on core_clk, held in a
simulation-only bit that synthesis removes with the assertions (checked
with Yosys: the bit is gone after ``opt_clean``). In o05a all 22 runs
pass, and only the stale pending row fails, which has been removed.

3. GDS merge
============

The M5 markers of o03 lay over the whole die, not only at its east end as
first read. At the first one, the spine's M5 strap carried a via enclosure
0.408 um wide, the width of the tile's M5 straps::

   50/0 (519.960,81.247;520.080,133.133)   rast_top              strap
   50/0 (519.960,95.287;520.080,95.333)    VIA_VIA45_1_2_58_58   top's own
   50/0 (519.816,95.287;520.224,95.333)    VIA_VIA45_1_2_58_58   the tile's

Both GDS files name their generated vias alike (VIA_VIA45_1_2_58_58,
VIA_VIA56 and eight more), with other enclosures, and KLayout merges cells
of one name when it reads a second file into a layout. Every top via of
such a name took the tile's shapes as well. The same fault made the LVS
short: at (3.648, 107.175) um the tile's enclosure of VIA_VIA45_1_2_58_58
reached a signal wire on M5 beside the supply stack. The database itself
was clean, so sign-off's own comparison of the GDS with the database, which
looks for missing shapes, did not see it.

The top's GDS stage now copies the tile's GDS with its own cells prefixed
(``rast_tile_``) and the kit cells emptied, and merges that copy
(``flow/top/tile_gds.py``, 10 cells renamed, 190 emptied).

4. Grid
=======

Two grid faults remain once the merge is clean, and both were found in the
grid itself:

- V7 spacing and width at y = 81 um. The M8 strap that ends on the north
  edge of each lower tile gets both the tile grid's 0.544 um V7 arrays and
  the spine straps' stacks, whose cuts overlap. The grid stage removes the
  spine's V7 array where it meets a wider one (9 arrays, all on VDD). Both
  nets stay connected (``check_power_grid``).
- M6 over 640 nm tall. Each spine and SRAM stack from M5 to M8 lands on M6
  with a pad as tall as the 1.6 um M8 strap, and 4,013 of the grid's 4,143
  M6 supply shapes were over 640 nm. Two grids were built on the r04
  floorplan, placed and analysed for drop with the flow's own estimate
  (``ir.tcl``, tiles at 1.6 W/mm2):

  ===============================  ============  ==========  ==========
  Grid                             M6 over 640   VDD drop    VSS drop
  ===============================  ============  ==========  ==========
  r04, M8 1.6 um every 8 um        4,013         1.34%       1.60%
  stacks limited to six rows       0             2.61%       2.96%
  M8 0.6 um every 4 um             0 of 8,476    2.26%       1.87%
  ===============================  ============  ==========  ==========

  The last is taken. Its pads also take fewer of the spine's M6 tracks
  (27% against 40%). Its drop is closer to the 2.5% limit, and the
  sign-off figure comes from the next routed run.

5. Results
==========

The following table compares the checks on r04 before and after.

==============================  ==================  ==================
Item                            o03                 o05
==============================  ==================  ==================
gatesim                         fail in all runs    22 of 22 runs pass
lvs shorts                      1                   0
drc M5.AUX.3 (bends)            173,490             0
drc M5.W.3                      87,201              0
drc M5.S.1, M5.S.2              144, 1,808          0, 0
drc M6.W.2                      1,939               1,939
drc V7.S.1-2-3, V7.W.1          166, 64             166, 64
==============================  ==================  ==================

The grid fixes need the top rebuilt from its grid, so their DRC figures come
from the next routed run. The ``make signoff`` run m01 (commit 29fa1a5),
which held only the V7 fix, was cut off by a machine stop before the top
was routed. Both grid fixes are in m03.
