=====================================================
e02: post-route ECO stage on the routed tile and top
=====================================================

1. Runs
=======

The stage ``flow/common/eco.tcl`` was run on copies of m03's routed
databases (``build/rast_tile/5_route.odb`` and ``build/rast_top/5_route.odb``,
both as the route stages wrote them, before extraction) with the
constraints and tile views of m03, always at 3 threads and one OpenROAD
session at a time. The tile was run by ``make`` through the rule in
``flow/common/eco.mk``. The top's rule was printed with ``make -n`` and its
command run directly, because make would otherwise have rebuilt the tile's
views from synthesis in the copy.

=====  ===========================  ======================================  ========  =======
Run    Database                     Result                                  Time      Peak
=====  ===========================  ======================================  ========  =======
e02a   tile, unchanged              ``detailed_route`` with the clock       594 s     11.0 GB
                                    rules set aside, 0 violations after
                                    the first iteration
e02b   tile                         7 hold buffers, 14 nets routed, 0       1,010 s   12.0 GB
                                    violations after 3 iterations
e02c   top                          SPEF read under shared names, then      67 s      2.8 GB
                                    RSZ-0074 in ``repair_design``
e02d   top                          nets renamed, RSZ-0074 in the net       68 s      2.5 GB
                                    repair on global-route estimates
e02e   top                          4 buffers and 1 resized driver, 10      1,481 s   10.7 GB
                                    nets routed, 0 violations after 4
                                    iterations
e02f   tile, in a fresh folder      as e02b, with database and SPEF         1,055 s   12.2 GB
                                    equal to e02b's
e02g   e02f's result as input       no check below its margin, input        45 s      1.4 GB
                                    copied unchanged
e02h   tile with its guides         refused: ``holds no global-route        43 s      1.5 GB
       removed                      guides``
=====  ===========================  ======================================  ========  =======

2. Reroute of the unchanged tile
================================

The first trial of the stage ran ``detailed_route`` on the unchanged
routed tile, which the route stage had left with no violation. The router
kept every wire (147,979 um and 328,928 vias, as routed), yet reported::

   [INFO DRT-0199]   Number of violations = 158.
   Viol/Layer          M1     M2
   Metal Spacing       63     95
   ...
   [ERROR DRT-1231] Pin entries\[207\]$_DFF_P_/D does not have access point

Every one of the 158 markers has among its sources one of the 57 nets with
a non-default rule, the clock tree's root nets (``CTS_NDR_*``, 36 nm
spacing on M1 and M2 against the default 18 nm), and 137 of them lie
against VDD or VSS. The gaps are 18 nm on M1 and 27 nm on M2. In the
routed database the pieces of these nets at their pins are tapered, so
they were routed to the default spacing::

   - u_walker.block_clock ( clkbuf_0_u_walker.block_clock A ) ( u_walker.u_block_gate.u_icg GCLK )
     + USE CLOCK + NONDEFAULTRULE CTS_NDR_5
     + ROUTED M2 TAPER ( 70119 39843 ) ( 70137 * )
     ...
     NEW M1 TAPER ( 71505 40005 ) VIA12

The router that reads them back holds them to the rule's spacing, and
while it reworked the markers it stopped at the flop pin. The session
otherwise matched the route stage. The layers come from ``settings.tcl``,
tracks and fill are in the database, and pin access gave the same counts
in both logs (15,299 generated access points, no pin without one).

In e02a the rules were taken off the 57 nets before the same
``detailed_route``, with the route stage's fill and supply connections in
place. Its first iteration ended with 0 violations after 6 min 2 s, and the
router stopped there. The stage now sets the rules aside on every net whose
wires it keeps and puts them back once routing ends. Those nets' pieces are
then all marked tapered, with their shapes unchanged.

3. Slew repair at the top
=========================

The top's clock hookups name each buffer and its output net alike (1,375
nets), and the SPEF reader took those nets' nodes for pins of the buffers::

   [WARNING STA-1652] build/rast_top/5_route.spef line 186145, pin clock_delay_65_0:8 not found.

Hold at FF then read -37.8 ps. The stage renames such nets, as the final
stage does, in the extraction session and in its own, and then reads
exactly m03's figures: +13.6 ps setup at SS, +12.3 ps and +2.1 ps hold at
SS and FF, and 8 pins over the 320 ps slew limit.

On global-route estimates the repair stopped before changing anything,
first in ``repair_design`` on an untouched net and then in the repair of a
violating net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_23534_/Y'
   and net '_07481_' at grid (139365, 105735): found route to 1 pins, expected 3
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_setup.s1_a\[6\]$_DFF_P_/QN' and net '_04744_' at grid (173565, 105165):
   found route to 2 pins, expected 3

The tile's hold repair built such trees without fault. The tile's global
route ran after ``pin_access`` and the top's without it, but this was not
shown to be the cause. The stage now repairs only the 5 nets that hold the
violating pins, one net at a time, on placement estimates for their new
wires. A trial showed that the other
nets keep their extracted parasitics this way (setup and hold unchanged to
0.1 ps), while ``repair_design`` on the same estimates inserted 23 buffers
in the 44 nets over 288 ps. The net repair buffered 4 nets and left
``_29530_/Y`` at 325.8 ps, an INVx2 driving 39.9 fF to tile 4's
``cfg_offset_x[2]``. A driver left over its limit is given the smallest
stronger cell of its family and flavour, here INVx4.

4. Results
==========

The figures below are the stage summaries (``reports/5_eco.summary.txt``)
of e02f and e02e, with parasitics extracted before and after. SRAM timing at
the top rests on the typical-only views and is an estimate.

=============================  ========  ========  ========  ========
Figure                         Tile      Tile      Top       Top
                               before    after     before    after
=============================  ========  ========  ========  ========
worst setup slack, SS          +6.9 ps   +6.9 ps   +13.6 ps  +13.6 ps
worst hold slack, SS           +32.1 ps  +32.1 ps  +12.3 ps  +12.3 ps
worst hold slack, FF           +10.4 ps  +12.0 ps  +2.1 ps   +2.0 ps
slew violators                 0         0         8         0
worst slew slack               +43.6 ps  +43.6 ps  -20.8 ps  +3.8 ps
load violators                 0         0         0         0
cells, fill and taps aside     33,413    33,420    37,091    37,095
cells added or resized         -         7         -         5
nets routed again              -         14        -         10
router violations              -         0         -         0
=============================  ========  ========  ========  ========

Of the tile's 7 hold buffers (BUFx2, RVT), two drive scan inputs (SI) and
five feed hold buffers placed at global route. Its router took three
iterations (17, 1 and 0 violations). At the top, three BUFx16f went on
stream repeater nets and one BUFx6f on ``_04744_``, and its router took
four (172, 13, 10 and 0). The cells are counted as the tile's final stage
counts them (core class), which gives fewer at the top than its final
summary (38,010 in m03).

The top's worst slew after the ECO is 316.2 ps at ``macro_clock_16/A``, a
net that the ECO did not touch and that read 312.1 ps before. Of the top's
38,918 routed nets that kept their pins and cells, 38,917 kept identical
routing (DEF of both databases compared), and the router rerouted
``g_tile[5].st_mask[3]`` beside the new wires. Of the tile's 33,439 such
nets, all kept identical routing, the tapered marks aside. Legalization
moved no cell but the new ones, with at most 0.8 um at the tile and
20.2 um at the top.

The router still runs pin access and its iterations over the whole die.
At 3 threads pin access took 3 min 12 s on the tile and 4 min 47 s on the
top, and each full iteration about 6 and 8.5 minutes.

5. Not run or not checked
=========================

- The recovery from DRT-1231 (the named pin's net loses its wires and the
  route runs again, at most twice) never triggered in these runs.
- The refusals on a router error, on violations left and on a check made
  worse below zero were not triggered on these databases.
- Setup and hold repair at the top ran only up to legalization, in a trial
  on m03's top with margins of 20 ps and 5 ps: 2 cells resized for setup
  (estimate +20.8 ps) and 3 hold buffers on tile 7's queue SRAM write data
  (estimate +6.3 ps at FF), with no RSZ-0074. They use global-route
  estimates, so a repair that touches more nets may still stop there.
- Timing was checked in ``func`` mode only, as in the other stages.
- The top's final stage reads ``5_eco.odb`` and the tile's still reads
  ``5_route.odb``. No full build has run the stage yet, and the sign-off
  command was not run on its results.
