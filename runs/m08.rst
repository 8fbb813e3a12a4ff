=====================================================
m07 to m09: repeatable builds toward release 1.0.1
=====================================================

1. Runs
=======

A rebuild of release 1.0 (d5813e6) in a fresh clone did not repeat its
release run m06: the tile came out as m05's tile, the top's first global
route session stopped with GRT-0183, and flat timing read -1.5 ps of hold
at SS. The runs below find why builds of one commit differ, fix it, and
compare builds stage by stage. Every build ran ``make signoff THREADS=8``
in a fresh clone with an empty build folder, two builds side by side.

=====  ========  ======================================================  ================================
Run    Commit    Ran                                                     Result
=====  ========  ======================================================  ================================
m07a   79482ad   ``make signoff THREADS=8``, fresh clone                 tile built; top stopped by hand
                                                                         in its detailed route
m07b   79482ad   ``make signoff THREADS=8``, fresh clone, beside m07a    15 of 15 steps passed, every
                                                                         figure equal to m06 (Section 4)
x01    79482ad   single stages run again on saved inputs, 8 and 1        Section 2
                 threads
m08a   2097886   ``make signoff THREADS=8``, fresh clone                 equal to m08b through the tile's
                                                                         global route; killed by the
                                                                         kernel in detailed route
m08b   2097886   ``make signoff THREADS=8``, fresh clone, beside m08a    as m08a
m09a   07b319f   ``make signoff THREADS=8``, fresh clone, then           15 of 15 steps; release 1.0.1,
                 ``--release`` at both levels and ``make handoff``       Section 5
m09b   07b319f   ``make signoff THREADS=8``, fresh clone, beside m09a    15 of 15 steps, equal to m09a at
                                                                         every stage, Section 5
=====  ========  ======================================================  ================================

m07a and m07b are builds of the commit after d5813e6, which changes no
file that the build reads. m07a's make was stopped by mistake while its top
was in detailed routing, when m07b's was meant. m08a and m08b were both
killed in the tile's detailed route by the kernel's out-of-memory handler
(``Out of memory: Killed process 26087 (openroad.bin) ... anon-rss:12697996kB``),
while m07b's top sign-off and flat timing ran beside them.

2. Causes
=========

2.1 Mirroring after the clock tree
----------------------------------

m07a and m07b agreed in every tile stage. The tile's clock-tree stage was
then run four times side by side on m07a's placed database (x01). The netlists were equal, but one DEF differed in the
orientation of one cell:

::

   <     - _49233_ NAND2x1_ASAP7_75t_SL + PLACED ( 90504 59670 ) S ;
   ---
   >     - _49233_ NAND2x1_ASAP7_75t_SL + PLACED ( 90504 59670 ) FS ;

A copy of the stage that wrote the DEF after each command placed the
difference in ``optimize_mirroring``, the stage's last command: every DEF up
to ``detailed_placement`` was equal in four runs, and one run's mirroring
flipped one more cell:

::

   [INFO DPL-0020] Mirrored 9834 instances      (majority)
   [INFO DPL-0020] Mirrored 9835 instances      (one run)
   [INFO DPL-0022] HPWL after           119472.6 u / 119472.7 u

At 8 threads, 3 of 9 such sessions gave the minority result. At one thread,
four of four gave the majority. From one database saved just before
mirroring, 18 fresh sessions (6 at 8 threads, 6 at one, and 6 at 8 threads
with every library read first, as the stages do) all gave the majority
result. The command's choice therefore depends on the state that the
session's earlier threaded commands leave behind, not on the database. The
routed tile of m05 is the minority outcome: its +10.0 ps of setup and hold
and 146,297 um of wire differ from m06's +9.9 ps, +8.8 ps and 146,342 um,
and through the tile's views the whole top differs with it.

``optimize_mirroring`` now opens the stage after the one it closed: the
tile's clock tree and global route and the top's clock tree each start
with it, right after reading the database. At 8 threads, three runs of the
changed placement stage, four of the clock tree and three of the global
route gave equal DEF and netlists each, and the global-route DEF is equal
to m07a's, so the change moves the mirroring without changing its result.

2.2 Pin-access numbering at the tile's global route
---------------------------------------------------

From the tile's global route on, the databases of two builds still differ
in a few hundred bytes while DEF, netlist and guides are equal. Dumped
cell by cell, the difference is the number of the pin-access pattern of a
few cells, two patterns swapping numbers:

::

   < I _28725_ AO32x1_ASAP7_75t_L [110862, 23490] MX PLACED 7
   > I _28725_ AO32x1_ASAP7_75t_L [110862, 23490] MX PLACED 6
   < I _30607_ AO32x1_ASAP7_75t_L [100008, 47790] MX PLACED 6
   > I _30607_ AO32x1_ASAP7_75t_L [100008, 47790] MX PLACED 7

A copy of the stage that saved the database after each command (three
runs at 8 threads on m09a's clock-tree database) found the databases equal
after ``pin_access``, the first global route, ``repair_design`` and the
legalization that follows, and the first difference right after
``global_route -end_incremental``, which gives the legalized cells their
pin access again; ``repair_timing -hold``, which routes the buffers it
adds, brought another. With the thread count set to one from the
incremental route to the end of the repair, one run of three still
differed from the other two after the same command. As with mirroring, the
numbering follows the state that the session's earlier threaded commands
leave, not the thread count of the command itself, and it was not removed.
Each cell keeps the same access points under either number, and the
routed DEF, the netlist, the SPEF and the GDS of two builds are equal, so
builds are compared by content. In m09a and m09b the tile's databases
came out equal byte for byte.

2.3 Time stamps
---------------

The SPEF files differ only in their ``*DATE`` line and the GDS files only in
their time stamps (``strmcmp`` finds them equal).

2.4 GRT-0183
------------

Neither m07b nor m09a and m09b met GRT-0183 in the top's global route: it
came with m05's tile. The resume path of ``flow/top/grt.sh`` stays as a guard
that acts only on that error and was never taken in these runs.

3. Build comparison
===================

``flow/check/compare_builds.sh`` (``make compare-builds OTHER=...``)
compares two build folders file by file: bytes first, then for a database
its DEF, netlist and global-route guides, for a SPEF its text without the
date line, and for a GDS ``strmcmp``. A missing file fails. Given m07a's
tile with the clock-tree database of the x01 run that flipped
``_49233_``, it failed on that stage (``4_cts.odb  differ in def``).

4. m07b: a clean build of release 1.0's inputs
==============================================

m07b passed 15 of 15 steps of ``make signoff`` (tile flow 2,152 s, top flow
5,529 s, top sign-off 2,591 s, slower than m06 with other builds beside it).
Its top's global route ran in one session, and every sign-off figure equals
m06's, so m06's outcome is the majority one:

================================  ===================  ====================
Figure                            Tile                 Top
================================  ===================  ====================
setup, SS, sign-off               +9.9 ps              +22.0 ps
hold, FF, sign-off                +8.8 ps              +7.2 ps
hold, SS, sign-off                +25.8 ps             +17.4 ps
cells placed (sign-off count)     33,401               38,886
wire length                       146,342 um           605,164 um
power at TT, workload             6.37 mW              191.0 mW
================================  ===================  ====================

The top's stages, in the flow's own timing at SS (setup) and FF (hold):

===========================================  ==========  =========  =========
Stage                                        Setup       Hold FF    Hold SS
===========================================  ==========  =========  =========
clock tree, placement parasitics             +9.7 ps     +14.6 ps   +24.0 ps
global route, before repair                  -11.3 ps    -37.2 ps   -
global route, after repair                   -12.0 ps    +0.7 ps    +27.4 ps
detailed route, extracted                    -75.2 ps    +6.2 ps    +17.4 ps
ECO, first round, extracted                  -9.2 ps     +7.2 ps    +17.4 ps
ECO, second round (9 SLVT swaps)             +13.6 ps    +7.2 ps    -
===========================================  ==========  =========  =========

Flat timing over both netlists (new report, ``flow/check/flat_timing.tcl``
at 2097886, run by hand on m07b's databases) gives the whole design's worst
hold at SS as +16.4 ps on ``tri_x1[13]`` into ``link_triangle[45]``: the
input's budget is taken against the registers' mean clock arrival (470.5
ps at SS), and the link register's clock arrives at 555.7 ps. That path is
the top's own, and the top's sign-off reads +17.4 ps as its worst hold at
SS. The
-1.5 ps that a rebuild of d5813e6 read belongs to m05's outcome, whose
databases no longer exist, so that path was not seen here.

5. m09: two clean builds of 07b319f
===================================

m09a and m09b started side by side at 17:35 UTC from fresh clones of
07b319f, each with an empty build folder, and nothing else ran beside them
but single-stage trials, one flat-timing run and the tile's ``--release``
run of m09a. Each stage took nearly the same time in both (the top's global
route 1,530 s and 1,526 s, its detailed route 1,629 s and 1,632 s, its ECO
717 s and 720 s). Neither met GRT-0183: both top global routes completed in
one session.

``flow/check/compare_builds.sh`` on the two build folders, after the top's
final stage and GDS:

=========  =========================================================  ==================================
Level      Files                                                      Result
=========  =========================================================  ==================================
rast_tile  ``1_synth.v``, ``2_floorplan`` to ``6_final`` databases,    equal bytes
           final netlist, DEF and GDS, the LEF and the three
           Liberty views
rast_tile  ``6_final.sdc``, SPEF at SS, TT and FF                      equal but for the date line
rast_top   ``1_synth.v``, ``2_floorplan`` to ``6_final`` databases     equal bytes
           (``5_grt.global``, ``5_eco`` and ``5_eco2`` among them),
           final netlist, DEF, SDC and GDS
rast_top   SPEF of the routed database, of the ECO and of the final    equal but for the date line
           database at SS and FF
=========  =========================================================  ==================================

The verdict line was ``COMPARE PASS``. Every database of both levels is
equal byte for byte in this pair, including those in which the pin-access
numbering of Section 2.2 can differ.

Both ran ``make signoff`` to its end with 15 of 15 steps passed (m09a from
17:35:12 to 20:03:30 UTC, 8,898 s), each with ``SIGNOFF PASS`` at
``rast_tile`` and ``rast_top`` and every own check passing. Every figure of
the four sign-off reports is equal between m09a and m09b, and equal to
m07b's, but for the bench's run time (``rtl_simulation_s``). The flat timing
reports of the two are equal, with the new report's groups:

=======  ======  ===============  ===============  ===============  ===============
Corner   Mode    Setup, all       Hold, all        Hold into tiles  Hold out of
                                                                    tiles
=======  ======  ===============  ===============  ===============  ===============
SS       func    +13.2 ps         +16.4 ps         +130.3 ps        +103.8 ps
FF       func    +246.2 ps        +6.1 ps          +36.4 ps         +20.9 ps
SS       shift   +555.9 ps        +17.4 ps         +177.2 ps        +116.9 ps
FF       shift   +684.7 ps        +13.5 ps         +57.8 ps         +42.0 ps
=======  ======  ===============  ===============  ===============  ===============

In m09a, ``signoff run signoff/rast_tile.toml --release`` (started once the
tile's sign-off had passed, beside the top's flow) gave ``SIGNOFF PASS``
with 28 checks and release true; mutant 98 survived as in m06 (Section 7).
``signoff run signoff/rast_top.toml --release`` gave ``SIGNOFF PASS`` with
30 checks and release true. ``make handoff`` wrote 31 files with a manifest
of commit 07b319f and a clean work tree, and read every view back
(``READBACK PASS, every view read back``).

The top's stages gave the figures of m07b, which m06 also gave: -12.0 ps
of setup at global route after repair, -75.2 ps extracted before the ECO,
-9.2 ps after its first round and +13.6 ps after the second. The new hold
margin of 5 ps started no hold repair: the ECO's summary reads ``hold
margin 5.0 ps`` and the same 6 cells added or resized and 14 nets routed
again as in m07b.

6. Margins
==========

The repair margins and the errors they must cover are derived in Section
12.6 of the specification from m07b's stages. One margin changed: the top's
post-route ECO now aims at 5 ps of hold where it aimed at 0 (07b319f). With
no margin, one rebuild of d5813e6 read -1.5 ps of flat hold at SS, and in
m07b flat hold at FF reads 1.1 ps below sign-off's. On m07b's routed top the
ECO's input holds +6.2 ps at FF and +17.4 ps at SS, above the new margin, so
the change adds no hold repair to that build.

Repair at the top's global route ends at -12.0 ps against the 20 ps that it
aims at, and extraction then reads 63.2 ps less, so the routed top stays
75.2 ps short before its ECO (m07b, and m09 in Section 5). A larger setup
margin at global route would not change that. Closing the estimate error
at its cause (the wire capacitance and the launch clock of the paths across
the queue SRAM pair of tile 7) was not done. The worst slew at SS stays
318.9 ps against 320 ps: the ECO repairs only pins over the limit.

7. Mutant 98
============

Mutant 98 of the release draw holds ``u_walker.block_token`` at 0. The bit
marks a register-file entry whose view block box holds no bin of the tile,
for which the walker still sends one block that the rejecter drops. At the
top it can never be 1: setup sends a triangle to a tile only when the
tile owns a bin inside the triangle's view block box, and the walker's own
test (``load_has_block``) follows the same rule. Each of the two was
compared with the ownership rule of the specification (Section 4.6) over
every bin-rectangle start and span in all three view modes (75,264 cases
for setup's tile mask and 43,904 for the walker, no mismatch), by a script
that is not part of the repository. A counter bound into the walker
read 0 tokens in every one of the top bench's 11 runs, and the mutant gave
the same output as the RTL, line for line, in all 11 runs and in 24 more
random cases. The tile's own bench, which loads triangles that setup never
sends, fails the mutant in 7 of its 9 runs.

No test of the top's bench can therefore catch it without a change to the
RTL, which is frozen. It stays a survivor at the release (19 of 20 control
mutants, against a bar of 70%).

8. Not done
===========

- The pin-access numbering of Section 2.2 was not removed. In m09 the
  databases came out equal byte for byte; another pair may differ in it
  while equal by content.
- The top's 63.2 ps of global-route estimate error was not fixed at its
  cause; the ECO still takes setup from -75.2 ps.
- The worst slew at SS is still 318.9 ps against 320 ps.
- No top-bench test catches mutant 98 (Section 7).
- The test of flat timing on a tile netlist without cells was run by hand
  (it printed ``no setup path into the tiles`` and failed) and is not among
  the negative checks of ``make check-negative``.
- DRC ran on the windows that the command draws, as in m06.
