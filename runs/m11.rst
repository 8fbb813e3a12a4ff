=====================================================
m11: release 1.0.1 rebuilt from a fresh clone
=====================================================

1. Run
======

A fresh clone of ``4ef62ed`` with an empty build folder ran, at 8 threads,
``make handoff-tile image-tile`` (03:14 to 03:54 UTC) and then ``make top``
(03:54 to 05:06 UTC). Both build only the stages of release 1.0.1, whose
scripts and sources the ECO work leaves as they are. The build was then
compared with m09a's build, which is still on the machine, by content
(``flow/check/compare_builds.sh`` with both levels)::

    COMPARE PASS /var/cache/.../m11/main/build and /var/cache/.../m09a/main/build

Of its 38 files, 28 are equal by bytes, 8 (SDC, SPEF) equal but for the
date, and the two GDS files equal by ``strmcmp``. The figures therefore are
m09a's: the tile reads +9.9 ps of setup at SS and +8.8 ps of hold at FF
in its final report, the top +13.6 ps and +7.2 ps, with 38,886 cells and no
router violation.

2. What was not run
===================

This run built no ECO and ran no sign-off. The development trials of
``runs/d02.rst`` started from the same bytes.
