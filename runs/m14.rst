=======================================================================
m14: release 1.1 from a fresh clone, with the ECO's start guides kept
=======================================================================

1. Run
======

m14 is the fourth release run of 1.1, at ``4ecfc2b``, the first with the
ECO method of ``51c57ac`` (``ECO_KEEP_GUIDES=all``, ``runs/d06.rst``).
It started from a fresh clone with an empty build folder, and one ``make
signoff THREADS=8`` built every level, the ECO and the checks, from
06:04:02 to 09:31:51 UTC (12,469 s). ``signoff run --release`` then ran on
``rast_tile`` (from 09:11, while the last steps of ``make signoff`` still
ran, since the tile's files were final by then) and on
``rast_top_drained`` (from 09:38), each with an ``--out`` of its own, and
``make handoff`` ran beside the ECO's release run. The trials of
``runs/d07.rst`` ran beside it in another build folder.

2. make signoff
===============

23 of its 24 steps passed; ``eco_slack`` failed::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rast_top_drained: 31 passed; not applicable: antenna, rebuilt, faults
    failed steps: eco_slack
    23 passed, 1 failed

Step times (s): tile flow 2,509, tile sign-off 1,114, top flow 4,285, ECO
1,424, ECO repeat 1,353, top sign-off 2,897, ECO sign-off 2,876, flat
timing 842 (released top) and 858 (ECO'd top), scan shift 197 and 192,
negative checks 390.

Release 1.0.1 in this build: the tile's and the released top's final
databases are equal by sha256 to those of the build of ``runs/d06.rst``
(``087e096``), and their sign-off slacks equal m09a's and m13's: tile
+9.9 ps of setup at SS and +8.8 ps of hold at FF, top +22.0 ps and +7.2
ps. m09a's build is no longer on the machine, so 1.0.1 was compared with
m09a by these figures, not by content.

The ECO's ``5_eco.odb`` is equal by sha256 (``4797d446...``) to that of
trial d06e, and its figures are d06e's: 49 cells copied, 71 added, 0
swept, 123 nets routed again, 0 router violations, setup +14.3 ps at SS,
hold +7.2 ps at FF and worst slew slack +28.5 ps in the flow's timing,
38,957 cells. Sign-off read 71 cells added, 0 removed, 0 moved, 1
resized, 228 nets rerouted (at most 250), +22.6 ps of setup at SS and
+7.2 ps of hold at FF, power 191.0 mW. ``eco_repeat`` built the ECO a
second time from the same start and found every file equal (databases,
netlists, DEF and SDC by bytes, SPEF but for the date, GDS by
``strmcmp``): ``COMPARE PASS build and build/eco_repeat``.

``eco_slack`` failed: 257 of 19,943 setup endpoints at SS lose more than
2 ps, and 29 of 19,498 hold endpoints at FF (m13: 660 and 222). Worst
slacks in the flow's timing: setup 13.6 ps at the start and 14.3 ps after
the ECO, hold 7.2 ps at both. ``runs/d07.rst``, Section 2, gives their
causes: 122 of the setup endpoints lie behind the taps, 77 behind
coupling to new nets and the rest behind coupling to, or moves of,
rerouted start nets.

Every other own check passed on both tops: flat timing (``FLAT PASS`` in
func and shift at SS and FF), scan shift through every chain (``SCAN PASS
10 chains, longest 5115`` on the ECO'd top), four-state simulation,
floorplan figures, register-file ports, latency, the ownership rule and
the negative checks.

3. Release and hand-off
=======================

At ``4ecfc2b`` on m14's build::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_top_drained: 31 passed; not applicable: antenna, rebuilt, faults

Both reports say release true, with nothing left unrun. The tile's control
draw keeps survivor 98 (19 of 20 caught), as in 1.0.1. ``make handoff``
delivered the ECO'd top and read every view back::

    READBACK PASS, every view read back
    handoff: 31 files in build/handoff/MANIFEST.tsv, commit 4ecfc2bf6968fc7eb84ed0eb5fb0ead344a996c9 (clean)

``make eco`` redraws ``doc/images/rast_top_drained_eco.png`` in the
checkout. The redrawn picture was set aside and the committed one put
back before ``make handoff``, so that the manifest names a clean work
tree; the redrawn picture was committed after the run.

4. What was not run
===================

The DRC deck ran on the windows that the command draws, not on the whole
die. No netlist simulation with delays was run across the new
synchronizer. The record row of ``runs/signoff.csv`` for the ECO's
configuration is still m10's; m14's figures lie within its tolerances
(``record`` passed). ``make compare-builds`` between m14 and another full
build was not run; the 1.0.1 databases were compared by sha256 with the
d06 build only.
