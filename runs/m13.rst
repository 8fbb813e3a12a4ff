=======================================================
m13: release 1.1 from a fresh clone, one make signoff
=======================================================

1. Run
======

m13 is the third release run of 1.1, at ``db9c21b``, whose build inputs
equal those of ``2317cf4`` (m12) and whose sign-off configurations equal
those of ``c9aa55f``. Unlike m12 it started from a fresh clone with an
empty build folder, and one ``make signoff THREADS=8`` built every level,
the ECO and the checks, from 18:14:14 to 22:12:55 UTC (14,321 s). After
it, ``signoff run --release`` ran on ``rast_tile`` and on
``rast_top_drained`` side by side, each with an ``--out`` of its own, and
then ``make handoff``.

2. make signoff
===============

23 of its 24 steps passed; ``eco_slack`` failed, as in m12::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rast_top_drained: 31 passed; not applicable: antenna, rebuilt, faults
    failed steps: eco_slack
    23 passed, 1 failed

Step times (s): tile flow 2,682, tile sign-off 1,209, top flow 4,688, ECO
1,807, ECO repeat 1,768, top sign-off 3,371, ECO sign-off 3,376, flat
timing 1,014 (released top) and 1,034 (ECO'd top), scan shift 373 and 358,
negative checks 430.

Release 1.0.1 in this build: m09a's build is no longer on the machine, so
the two were compared by sign-off figures. The figures of the tile's and
the top's sign-off reports equal those recorded in ``runs/signoff.csv``
(14 of 14 at the tile; 16 of 16 at the top, three of them equal to the
record's rounding: die area, core area and power), and the slacks equal
m09a's: tile +9.9 ps of setup at SS and +8.8 ps of hold at FF, top +22.0 ps
and +7.2 ps.

The ECO gave every figure that ``runs/m12.rst`` gives for m12's: 49 cells
copied, 71 added, 0 resized by repair, 0 swept, 123 nets routed again, 0
router violations, one slew swap (``u_setup.s1_a[2]`` to SLVT), setup
+13.9 ps at SS and hold +7.0 ps at FF in the flow's timing, worst slew
slack +28.4 ps, 38,957 cells. Sign-off read 71 cells added, 0 removed, 0
moved, 1 resized, 232 nets rerouted (at most 250), +21.9 ps of setup and
+7.0 ps of hold. ``eco_repeat`` built the ECO a second time from the same
start and found every file equal (databases, netlists, DEF and SDC by
bytes, SPEF but for the date, GDS by ``strmcmp``): ``COMPARE PASS``.

``eco_slack`` failed as in m12: 660 of 19,943 setup endpoints at SS lose
more than 2 ps (none had less than 50 ps at the start; largest loss 36.7
ps, ``stamp_valid[4]``) and 222 of 19,498 hold endpoints at FF (8 had less
than 20 ps; largest 9.6 ps). ``runs/d05.rst`` traces them to their causes.

Every other own check passed on both tops: flat timing (``FLAT PASS`` in
both modes at SS and FF), scan shift through every chain, four-state
simulation, floorplan figures, register-file ports, latency, the ownership
rule and the negative checks.

3. Release and hand-off
=======================

At ``db9c21b`` on m13's build, side by side (``-j 3`` and ``-j 4``)::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_top_drained: 31 passed; not applicable: antenna, rebuilt, faults

Both reports say release true, with nothing left unrun. The tile's
control draw keeps survivor 98 (``u_walker.block_token`` stuck at 0), as
in 1.0.1. ``make handoff`` then delivered the ECO'd top and read every
view back::

    READBACK PASS, every view read back
    handoff: 31 files in build/handoff/MANIFEST.tsv, commit db9c21b88a893ccd3de4352c5ed451e78aee2f9e (clean)

4. What was not run
===================

The DRC deck ran on the windows that the command draws, not on the whole
die. No netlist simulation with delays was run across the new
synchronizer. The record row of ``runs/signoff.csv`` for the ECO's
configuration is still m10's; m13's figures lie within its 2% (``record``
passed). m09a's build was not on the machine, so release 1.0.1 was
compared by figures, not by content.
