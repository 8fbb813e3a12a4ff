====================================================
t09: first routed tile, scan enable slow after extraction
====================================================

1. Run
======

The RTL of 2038589 (two-view bin ownership, core reset synchronizers without
clear) went through the whole tile flow with the two-cut grid stacks of t08
(``make handoff-tile``). The new netlist has 29,792 cells and 3750 flops,
and the outline shrank to 123.984 x 78.300 um. The stages are listed below.

=========  ========  ==============================================
Stage      Time      Result
=========  ========  ==============================================
place      274 s     +14.7 ps at SS, 29,328 cells, 46.3%
cts        192 s     +9.9 ps SS, hold +8.2 ps FF, 32,604 cells
grt        660 s     +4.0 ps SS, hold +10.0 ps FF, overflow 0
route      4712 s    0 violations after 7 iterations
final      67 s      -7.8 ps SS, hold +6.0 ps FF (extracted)
=========  ========  ==============================================

2. Routing
==========

With the narrow pads the global router counted 422151 M3 resources before
its adjustment, against 295647 in t08, and detailed routing converged::

    iteration 0   7749 violations   M3 shorts 290
    iteration 1   1039
    iteration 2    592
    iteration 3     12
    iteration 6      0

Each of the first three iterations still took 20 to 25 minutes on a shared
machine (load 13 on 15 cores), with 12 GB at the peak.

3. Cause of the setup miss
==========================

The clock tree is that of t07: 276.1 ps of mean insertion at SS and 136.2 ps
at FF, with the registers' arrivals spread over 38.3 and 21.4 ps. With the
extracted parasitics the one failing path runs from ``scan_en`` to the test
enable of a clock gate::

    scan_en (in)                                   632.99
    input295/Y (BUFx12_ASAP7_75t_SL)               658.61
    place3617/Y (BUFx6f_ASAP7_75t_SL)              752.11
    place3616/Y (BUFx24_ASAP7_75t_L)   fanout 110  830.37
    u_evaluator.u_stamp_gate.u_icg/SE  slew 326.8  937.63
    library setup time                           -104.73
    slack (VIOLATED)                               -7.81

The last buffer of the enable's tree drives 110 pins over 133 fF. At global
route the net met the 320 ps slew limit of the SE pins, and extraction puts
45 SE pins of that tree over it (366.3 ps at ``stamp_mask[4]``). The slow
edge also raises the clock gate's setup time. Repair at global route works
against the estimated wires with no slew margin, and the enable's long
high-fanout nets come out the furthest from their estimate.

4. Fix
======

The global route stage now repairs slew with a margin of 25% and load
with 20% (``repair_design -slew_margin 25 -cap_margin 20``), so that the
enable's leaf nets stay under the limit once extracted. That change reruns
global and detailed routing, which did not fit in this session, so the
figures above come from the stage without margins.

5. Sign-off
===========

The full sign-off run on this tile took 21 minutes and failed on three
checks::

    FAIL  electrical  slew/func/FF: 45 pins over; worst stamp_mask[4]$_DFF_P_/SE 0.3663 ns (at most 0.32)
    FAIL  slack       setup/func/SS: -0.009808 ns, scan_en to u_evaluator.u_stamp_gate.u_icg/SE
    ERROR record      runs/signoff.csv has no row for rast_tile

The electrical and slack misses are the scan enable of section 3, in both
modes at every corner. The record check needs a first run with
``--record``. Every other check passed. Its main figures are given below.

========================  ================
Figure                    Sign-off
========================  ================
setup, func, SS           -9.8 ps
setup, func, FF           +125.6 ps
hold, func, FF            +6.0 ps
setup, shift, SS          +7129 ps
clock latency, SS         248.1 ps
clock skew                36.4 ps
clock slew                33.1 ps
port skew                 18.3 ps
utilization               50.2%
power                     6.30 mW
static drop               2.563 mV (0.37%)
========================  ================

The drop of the grid with two-cut stacks is 2.563 mV against the 3.5 mV
limit, with the workload's activity.

6. Unchecked
============

The margins of section 4 were not run, and whether they also close the
9.8 ps of setup at the clock gate is open.
