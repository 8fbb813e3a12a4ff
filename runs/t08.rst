=================================================
t08: detailed route stopped on M3 shorts
=================================================

1. Run
======

The tile of t07 was routed globally with adjustments of 0.40 on M2 and 0.25
on M3 to M6. Global routing ended without overflow, and repair on its wires
left +5.5 ps of setup at SS and +10.0 ps of hold at FF::

    M2   190503   87840   46.11%   0 / 0 / 0
    M3   213288   85821   40.24%   0 / 0 / 0
    M4   248322   54163   21.81%   0 / 0 / 0
    M5   154074   13536    8.79%   0 / 0 / 0
    M6   105966    1517    1.43%   0 / 0 / 0

Filler placement first stopped on ``DPL-0050 No fillers found for RVTN``,
because a gap takes fill of its neighbours' flavour and only LVT fill was
offered. Fill of all three flavours is now offered.

2. Cause
========

Detailed routing then took 16 to 23 minutes an iteration with up to 13 GB,
and its count stalled after the second iteration::

    iteration 0   14032 violations   M3 shorts 4330
    iteration 1    4771 violations
    iteration 2    4431 violations   M3 shorts 3009

The run was stopped in the fourth iteration, 68 minutes in. The grid joins
every M2 rail to every M5 strap through a stack with a full row of cuts
(``VIA23_1_11_36_36``, 11 cuts), so each of the 7952 crossings of each net
put an M3 pad as wide as the 0.408 um strap on the rail. With a pair of
straps every 2.16 um, a vertical M3 wire under a strap meets a pad at every
rail. The global router's own count shows the loss: 295647 M3 resources
before its adjustment, against 422151 once the pads were narrowed (t09).
Two thirds of the remaining violations were M3 shorts, which the router
did not clear. The stopped run wrote no
violation report, so the nets in the shorts were not listed.

3. Fix
======

The M2 to M5 stacks now carry two cuts (``add_pdn_connect -max_columns
2``), and the M3 pad is 0.054 um wide. The current of one crossing is a few
microamperes, so the two-cut stack adds no measurable drop. The next run
(t09) also took the new RTL, which landed in the meantime.

4. Unchecked
============

The drop of the grid with two-cut stacks was left to sign-off.
