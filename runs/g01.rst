=====================================================
g01: top global route stopped by the router
=====================================================

1. Failure
==========

The first ``make signoff`` run of the day (m02, commit 48201ad) built and
routed the tile, then stopped in the top's global route stage at its first
repair::

   global route                 WNS     -9.9 ps  TNS      -19.5 ps  hold    -20.6 ps
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     36275
   [ERROR GRT-0183] Net net7696: heap underflow during 3D maze routing.
   Error: grt.tcl, 112 GRT-0183

The tile of m02 is 124.092 x 78.840 um, so the whole top floorplan differed
from the earlier routed runs. net7696 runs 183 um along the spine from a
placement buffer (place7697, BUFx3) to ``g_tile[4].stream_stamp[36]``, the
stream register beside tile 4's queue SRAM. The repair after global routing
reroutes every net it changes through the incremental router, and that
router found no path for this net.

2. Trials
=========

Each trial ran the stage from the clean build's clock tree database in a
folder of its own.

=====  ==================================================  =============================
Trial  Change                                              Result
=====  ==================================================  =============================
v1     none, 4 threads instead of 8                        GRT-0183 on net7696
v2     repair_design on placement parasitics after the     repair passes, then a crash
       global route                                        (signal 11) in detailed
                                                           placement during the
                                                           incremental route
v3     no ``-critical_nets_percentage``                    GRT-0183 on net7696
v4     plain global route (no resistance-aware options)    repair passes, -149.9 ps
                                                           setup after global route
v6     resistance-aware options turned off after the       GRT-0183 on net7696
       first route
e5     net7696 kept from repair (diagnostic only)          repair passes
e1     repair_design on placement parasitics before the    repair passes, -2.1 ps setup
       global route                                        after global route
=====  ==================================================  =============================

The fault stays with the one net. The router's options and the thread count
do not move it, and a net repaired before it is routed is never rerouted
through the incremental maze.

3. Fix
======

The stage now repairs slew and load on placement parasitics (with the same
25% and 20% margins) and legalizes before the global route, then repairs
again on the routed parasitics as before. In e1 the first repair inserted
139 buffers on 230 slew violations, the global route read -2.1 ps (against
-9.9 ps without it), and the second repair inserted 318 buffers.

What was not checked: the router's source was not read, so the cause inside
the maze router is unknown, and a different net on another floorplan may
stop it again.
