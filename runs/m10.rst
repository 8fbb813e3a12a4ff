=====================================================
m10: release 1.1, STATUS.DRAINED by ECO
=====================================================

1. Run
======

m10 is the release run of 1.1. A fresh clone of ``adb8603`` with an empty
build folder built both levels of release 1.0.1 (``make handoff-tile
image-tile top THREADS=8``). The top's GDS step failed in that call,
because make reads whether the tile's GDS exists when it starts, and ``make
top`` was run once more for it (``make signoff`` builds the levels in two
calls and does not meet this). The checkout then moved to the release
commit ``f78c36d``, whose changes leave every key of the 1.0.1 stages as it
was, and ``make signoff THREADS=8`` built the ECO and ran every sign-off
and own check. ``signoff run --release`` ran on ``rast_tile`` and on
``rast_top_drained``, the second with ``--record``, and ``make handoff``
delivered the views.

Two earlier attempts in the same clone were stopped. The first (at
``bd3925a``) built an ECO whose setup at SS differed from trial d01g's by
7.3 ps on equal inputs, which led to ``4fd1361`` (``runs/d01.rst``,
Section 4). The second (at ``4fd1361``) left one pin at 323.8 ps of slew,
which led to the slew stage of ``f78c36d``.

2. Release 1.0.1 rebuilt
========================

``make compare-builds`` with ``COMPARE_LEVELS="rast_tile rast_top"``
against m09a's build, still on the machine::

    rast_top   6_final.odb                equal bytes
    rast_top   6_final.gds                equal by strmcmp
    COMPARE PASS /var/cache/.../m10/main/build and /var/cache/.../m09a/main/build

Every database, netlist, DEF and view of both levels is equal by bytes, the
GDS by ``strmcmp``, and SPEF and SDC but for their date lines.

3. The ECO
==========

.. table:: Table 1. ECO stage of m10

   =================================  ==========
   Figure                             Value
   =================================  ==========
   cells copied                       63
   of them gates, flops, buffers      37, 3, 23
   cells added in all                 87
   start cells swept                  10
   start cells swapped for slew       1
   nets routed again                  157
   router violations                  0
   =================================  ==========

The copied cells are the cones of ``drained``, its two synchronizer stages
and ``ahb_hrdata[3]`` in the new netlist, and 23 buffers that keep new
loads more than 15 um from their drivers off the start nets. Slew repair
added 24 buffers on 10 new nets. Timing repair found three start endpoints
below its 20 ps aim, which it may not touch, and no new path below it, and
no hold repair was needed. The slew stage
read one pin over its limit and swapped its driver::

    pins over the slew limit, before      1
    drivers swapped to SLVT               1
    pins over the slew limit, after       0
      g_tile[5].u_stream_output.output_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL

.. table:: Table 2. Flow timing before and after the ECO, extracted

   ==========================  ==========  ==========
   Check                       Start       ECO'd
   ==========================  ==========  ==========
   worst setup slack, SS       +13.6 ps    +13.4 ps
   worst hold slack, SS        +17.4 ps    +17.4 ps
   worst hold slack, FF        +7.2 ps     +7.1 ps
   pins over the slew limit    0           0
   worst slew slack            -           +1.1 ps
   ==========================  ==========  ==========

The comparison of every endpoint (``make eco-slack``) fails its 2 ps bar.
The ten worst endpoints of each check keep their places within 0.5 ps, and
the losses over 2 ps lie mostly on endpoints with large slack:

.. table:: Table 3. Endpoints of release 1.0.1 that lose more than 2 ps

   ===========  =========  ==========  ===============  ===============  ============
   Check        Endpoints  Over 2 ps   Under 20 ps at   Under 50 ps at   Largest
                                       the start        the start        loss
   ===========  =========  ==========  ===============  ===============  ============
   setup, SS    19,943     3,860       1                2                76.9 ps
   hold, FF     19,498     238         19               212              5.6 ps
   ===========  =========  ==========  ===============  ===============  ============

The cause is the detailed router, which moved wires around the new ones to
clear the 1,400 or so violations of its first pass, and the clock nets of
``core_idle`` and the fabric synchronizers, routed again with their new
sinks (``runs/d01.rst``, Section 3). Routing the changed nets alone, with
every other wire held, was not tried.

4. Sign-off
===========

``make signoff THREADS=8`` ran from 00:48 to 02:51 UTC and passed 21 of
its 24 steps::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rast_top_drained (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
            fail nets_rerouted: 267 (at most 250)
    failed steps: eco_slack eco_repeat eco_signoff

The ECO's configuration passed frozen (placement with the ten swept cells
excepted, the clock tree with the three new flops), equiv, rtl, gatesim,
bench, coverage, mutants, crossings, slack (+19.1 ps of setup, +7.1 ps of
hold), electrical, clocks, drc and lvs. Its figures: cells added 87
(at most 160), removed 10 (at most 27), moved 0, resized 1, nets rerouted
267 (at most 250). The 157 nets that the script routed again were
expected, with an allowance for repair buffers and for neighbours; the
router moved about 110 more, and the goal stands in ``signoff/pending``.
The mutant draw left survivor 31 (``bc_idle`` of tile 1 stuck at 1 in
``core_idle_next``) at 29 of 30; a test that kills it landed after the
release commit.

``eco_repeat`` ran beside both sign-offs and the own checks and was killed
by the kernel for memory in its detailed route (``Command terminated by
signal 9``). Run again alone, it built the stage a second time from the
same start and compared it with the first::

    rast_top_drained 5_eco.odb                  equal bytes
    rast_top_drained 6_final.odb                equal bytes
    rast_top_drained 6_final.sdc                equal but for the date and the order of cell derates
    rast_top_drained 6_final.gds                equal by strmcmp
    COMPARE PASS build and build/eco_repeat

The SDC's cell derates came out in another order, which the comparison
then took as a difference; ``50c8bad`` accepts a change of order in those
lines only. The own checks on the ECO'd top passed: flat timing in both
modes at SS and FF, the scan shift simulation (``SCAN PASS 10 chains,
longest 5115``), the four-state simulation (``XCHECK PASS``, with DRAINED
read during and after each reset) and the floorplan figures.

``signoff run --release`` on ``rast_tile`` gave ``SIGNOFF PASS`` with 28
checks. ``--release`` refuses ``--record``, so the ECO's first row in
``runs/signoff.csv`` was written by a run of its own (``--only
size,placement,routing,power,slack,exceptions,constrained,bench
--record``). ``--release`` on ``rast_top_drained`` started at
02:45 UTC; when the record landed, 26 checks had passed and mutants, drc
and goals were still running. Its goal on rerouted nets fails as above, and
a release fails on any open item.

``make handoff`` (at ``50c8bad``, whose build inputs equal ``f78c36d``'s)
delivered 31 files with the ECO'd top as ``rast_top`` and read every view
back::

    READBACK PASS, every view read back
    handoff: 31 files in build/handoff/MANIFEST.tsv, commit 50c8bad... (clean)

5. What was not run
===================

The DRC deck ran on the windows that the command draws, not on the whole
die. The fill put back by the ECO and the new fill beside new cells were
judged only by that DRC. Routing the changed nets alone, with every other
wire held, was not tried, so the neighbours' moves behind both open items
stand. No netlist simulation with delays was run across the new
synchronizer.
