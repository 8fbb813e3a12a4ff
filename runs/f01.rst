==============
f01: RTL freeze
==============

The RTL was frozen at the state of commit 2038589, which the tile run t10
and the top runs p04b and r01 were built from. Its last changes answer the
second review of the plan: two-view bin ownership (bx + by) mod 4 (DR-17)
and the core reset synchronized on both edges (DR-18). The directed run that
followed changed only the bench and the generated cases.

The table gives the figures at freeze.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
line coverage                  100% at both levels (top 800 of 800)
branch coverage                100% at both levels (top 315 of 315)
mutants, top                   30 of 30, control 20 of 20
mutants, tile                  30 of 30, control 19 of 20
tile outline, routed           123.984 x 78.300 um (t10)
die, floorplanned              531.360 x 214.380 um (r02, over the routed tile views)
=============================  ==============================================

Coverage runs in CI from this commit on, in the same signoff runs as the
bench and the mutants. The die's routed outline is not known yet, because
the top does not route (r01).
