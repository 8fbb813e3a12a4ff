====================================
t02: delay-driven mapping of the tile
====================================

1. Cause
========

The first placed tile (t01) missed the core period by 123 ps. Its worst
paths ran from the stamp counter into the coverage sums and through a
ripple of nine MAJx2 carry cells to ``stamp_mask``::

    u_evaluator.stamp[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    _47717_/Y (MAJx2_ASAP7_75t_R)   ... eight more MAJx2 ...
    stamp_mask[14]$_DFF_P_/D           slack -123.44 (VIOLATED)

Yosys's own ABC script maps against its target of 909 ps with its own load
model, so it traded the prefix adders for ripple carries that fit that model
and not the placed tile with derates and uncertainty.

2. Fix
======

The mapping now uses the ORFS delay script (five rounds of structural
choices and delay mapping, then buffering and sizing), with the internal ABC
pass of ``synth`` skipped and no adder map. Both mappings were placed from
the same RTL snapshot of 16:59 with the same floorplan, grid and placement
scripts.

The results at SS with 5% derates and 27 ps uncertainty are listed below.

================  ============  =============
Figure            Yosys script  Delay script
================  ============  =============
synthesized cells 27,847        32,760
synthesized area  3,745.5 um2   4,259.0 um2
SLVT in synthesis 7.6%          22.3%
core              117.5 x 73.4  124.7 x 78.3
placed cells      31,815        32,262
utilization       50.3%         46.1%
SLVT, placed      12.3%         16.0%
worst slack       -41.0 ps      +17.9 ps
total slack       -123.4 ps     0.0 ps
worst path        stamp_value   view adjust
                  to mask,      Booth row to
                  23 stages     product sum,
                                16 stages
================  ============  =============

The delay script costs 18% more cells and 14% more area, and gains 59 ps.
It is kept, because the tree, repair and routing still have to come out of
that margin.

3. Unchecked
============

Neither run has a clock tree, so the slack counts no skew. A tighter target
for Yosys's script was not tried.
