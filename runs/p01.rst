=============================
p01: tile grid under the band
=============================

1. Cause
========

The top feeds the tile only through its M6 straps, and the north third of
the tile has none, because that band of M6 is kept for the top's stamp
streams. The cells in the band draw their current through the M5 straps
alone, down as far as 27 um to the first M6 strap. The tile's share of the
static drop is 0.5%, or 3.5 mV of the typical 0.7 V.

2. Runs
=======

The placed tile of t02 (15.0 mW at the typical corner, 20% activity on every
net, ideal clocks, 1.54 W/mm2) was analysed with OpenROAD's grid analyzer,
fed over every M6 strap. Its first grid had M5 straps of 0.312 um every
2.7 um. By height, the worst drop was::

    y 0-48 um     0.14 to 0.96 mV
    y 48-56 um    2.49 mV
    y 56-64 um    7.50 mV
    y 64-72 um    7.17 mV
    y 72-80 um    7.94 mV   (u_ingress.u_in_gate.u_icg, at the north edge)

The grid was then rebuilt on the same placement with wider and denser M5
straps. The worst drop on VDD is listed below.

==============  ==========  ================  ===========
M5 straps       M5 tracks   Worst drop        Average
==============  ==========  ================  ===========
0.312 / 2.7 um  27%         7.94 mV (1.13%)   1.14 mV
0.408 / 2.16 um 42%         5.20 mV (0.74%)   0.69 mV
0.600 / 2.7 um  48%         4.44 mV (0.63%)   0.41 mV
==============  ==========  ================  ===========

3. Fix
======

The grid now has M5 straps of 0.408 um every 2.16 um. Below the band the
drop is under 1 mV with M6 straps every 5.4 um, so only the band is at risk.
No M5 width within half the layer meets 3.5 mV at this activity, and the
worst point lies under the ingress registers at the pins, which the clock
gate holds still between triangles.

4. Unchecked
============

The activity of the workload was not available, so the figures rest on a
flat 20%. The clock tree, which adds power, was not built. M4 straps across
the band were tried and left channels on M2 that pdngen could not repair
(PDN-0179).
