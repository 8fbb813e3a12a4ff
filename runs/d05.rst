=========================================================
d05: where the ECO's slack losses arise, and a clock trial
=========================================================

1. What was run
===============

Release run m13 (``runs/m13.rst``) built the ECO of release 1.1 equal to
m12's, with 660 setup endpoints at SS and 222 hold endpoints at FF of
release 1.0.1 that lose more than 2 ps. ``runs/d04.rst`` left those losses
untraced. d05 traced every one of the 882 on m13's build with the new
target ``make eco-losses`` (``flow/eco/loss_paths.tcl``,
``flow/eco/loss_nets.tcl``, ``flow/eco/loss_causes.py``), then ran two
routing trials of one change to the ECO's clock connection on the same
start.

``make eco-losses`` reports each losing endpoint's worst path in the start
database and in the ECO'd one, both with their extracted parasitics and the
clock paths expanded, and compares them point by point. For each endpoint
it names the point whose own delay changed most against the check (a later
arrival for setup, a later capture clock for hold, and the reverse), then
looks at the net there in both databases: whether it gained or lost a pin,
whether only its wire changed (a neighbour that the router moved), or
neither. A point's delay includes the wire into its cell, so the cell's
input nets are looked at too. "Neither" leaves coupling to a new or moved
wire nearby, or a slew that changed upstream; the script does not tell
those apart. It is an analysis for the records, not a check; given a
path report cut short and a net record it could not read, it stopped with
an error on each.

2. The causes in m13
====================

``build/rast_top_drained/reports/loss_causes.txt`` of m13:

.. table:: Table 1. Endpoints over 2 ps by the net at their largest change

   ==============================================  ========  ========
   Net at the point                                Setup SS  Hold FF
   ==============================================  ========  ========
   fabric clock leaf ``clknet_1_1__leaf_fabric_clk``  342     176
   (gained the two synchronizer stages)
   other nets that gained a pin (tapped start       119         6
   nets, among them ``u_config_slave.data_view[1]``,
   27 endpoints)
   nets whose wire alone was moved                   26        13
   neither                                          173        27
   in all                                           660       222
   ==============================================  ========  ========

The fabric clock leaf is behind 52% of the setup and 79% of the hold
endpoints. It drives the configuration slave's clock gates and
synchronizers, 16 pins in about 22 x 6 um. The ECO put the two new
synchronizer stages on it, beside ``u_idle_status_sync``, and removed and
routed its wires afresh. The new route carries 25.78 fF against 23.70 fF,
and its wire delay at SS from the leaf buffer to
``u_config_slave.g_view[0].u_view_gate.u_icg/CLK`` grew from 12.5 to 18.4
ps (slew 48.6 to 63.2 ps), so every path launched behind that gate starts
about 8 ps later. At FF the wire delay to ``u_holding_gate.u_icg/CLK``
grew from 12.7 to 19.8 ps, which costs the hold checks of the holding
registers behind it. The nets that gained a pin are the cones' taps,
which ``runs/d03.rst`` (Section 1.2) had read: an SDFHx1 driver loses 5 to
7 ps per fF.

3. Trials
=========

Both trials ran the ECO stage's scripts (``eco.tcl``, ``slew.tcl``,
``finish.tcl``) from a copy of the repository at 8 threads on m13's start
and cones, then the slack comparison and ``make eco-losses``. In both, a
new flop whose reference register's clock net has more than four sinks
does not join that net. It gets a new buffer of the leaf driver's master
(BUFx12f) on the net that feeds the leaf driver, so the leaf keeps its
wires and its sinks their arrivals. The branch net above the leaf driver
is routed afresh instead. Both the fabric leaf (16 pins) and the core
clock net of ``core_idle`` (11 pins) qualified, so each trial added two
clock buffers.

- d05a: the new buffer beside the reference register.
- d05b: the new buffer beside the leaf driver, so that the branch net gains
  a pin next to one it has.

.. table:: Table 2. Trials against m13

   ======================================  ========  ========  ========
   Figure                                  m13       d05a      d05b
   ======================================  ========  ========  ========
   cells added                             71        73        73
   nets that the stage routed              123       125       125
   router violations                       0         0         0
   setup endpoints over 2 ps, SS           660       644       646
   hold endpoints over 2 ps, FF            222       71        56
   worst setup slack SS, final             +13.9     +13.9     +14.0
   worst hold slack FF, final              +7.0      +7.0      +7.0
   worst slew slack, final                 +28.4     +0.4      +0.4
   ======================================  ========  ========  ========

d05a left the fabric leaf as it was, and the hold endpoints over 2 ps fell
from 222 to 71. The setup endpoints did not fall: 306 of the 644 now lose
their delay at ``clknet_0_fabric_clk``, the branch net above both fabric
leaves. Routed afresh to a fourth pin 8 um beyond its end, it carries
19.07 fF against 9.95, and its driver's output slew grew from 19.1 to
29.7 ps at SS. The bypassed core delay element cost 28 more setup
endpoints, at ``clock_delay_24_9_net``.

d05b put the buffer beside the fabric leaf driver, 7 to 10 um from the
new stages, and the hold endpoints fell to 56, but the setup endpoints
stayed at 646, 306 of them again behind ``clknet_0_fabric_clk``. The
router did not route that net as a short branch to the new pin: it
carries 18.19 fF against 9.95, and its wire delay at SS to
``clkbuf_1_1__f_fabric_clk/A`` grew from 1.8 to 11.0 ps (slew 19.6 to
42.6 ps); the wire delay to the other leaf driver was not read.
The fabric clock's input net, whose pins did not change, also read 12.35
fF against 13.14 in both trials. In both trials the worst slew slack
fell to +0.4 ps, not traced. What moves the setup losses off the clock
is a connection that leaves the branch net's wires as they are (a
branch added to the routed net), which neither the full route nor the
held route of ``runs/d02.rst`` gives.

4. What was not run
===================

No sign-off, own check or eco-repeat ran on a trial. The trials' change to
``flow/eco/eco.tcl`` is not in the flow: the release method stays that of
m12 and m13. It is kept as ``runs/d05.eco_clock.patch`` (d05b's version,
an ``ECO_CLOCK`` setting that is off unless set to ``branch``), which
applies to ``eco.tcl`` at this record's commit. The 173 setup endpoints
marked "neither" in m13 were not split between coupling and slew.
