=======================================================
d03: causes of the ECO's two misses, and routing trials
=======================================================

1. What was read
================

Release run m10 missed two targets of the ECO (``runs/m10.rst``, Section
3): 267 nets rerouted against at most 250, and 3,860 setup endpoints at SS
and 238 hold endpoints at FF of release 1.0.1 that lose more than 2 ps.
d03 first read m10's results against the start (m09a's final database,
which m11 rebuilt equal by content): the DEF of both, their extracted
SPEF at SS, and the timing paths of the endpoints with the largest losses,
reported in both databases with their own parasitics. It then ran ten
routing trials on the same start.

1.1 Rerouted nets
-----------------

A comparison of the NETS sections of the two DEFs, net by net, gives
m10's 267 exactly: 170 start nets whose wiring changed, 87 new nets and 10
nets removed with the swept cells. Of the 170, 70 changed pins and 100
only moved. The 157 nets that the stage reports as routed again are the
87 new nets and the 70 start nets whose pins changed, so the neighbours
that the router moved are 100, not about 110 as ``runs/m10.rst`` gives.
Most of the 100 lie in tile 7's stream output region, x 495 to 502 um and
y 94 to 99 um, where the start's wiring on M2 to M4 is the densest of the
spine.

1.2 Endpoints that lose more than 2 ps
--------------------------------------

Setup at SS, three causes:

- 3,294 of the 3,860 are scan enable pins (``SE``). The scan enable net
  ``scan_en_buffer_100_net`` gained 4.2 fF of capacitance, 5.6 fF of it
  coupling to one new net, ``eco_drained_n25264``, which runs 48 um on M6
  on the track beside it (x 336.9 to 384.7 um, y 115.8 um). Its wire delay
  to the next buffer grew from 11.2 to 15.4 ps and the slew from 48 to 60
  ps, and every scan enable pin behind it lost 3 to 10 ps.
- The largest losses, 76 to 77 ps on scan inputs of tile 3's and tile 7's
  stream outputs, come from tile 7's ``count[1]`` register. Its output net
  ``_01033_`` gained the input of a new gate at (465.9, 96.9) um, 34 um
  away, with no isolation buffer: the 15 um isolation test ran only on the
  estimated places, and the legalizer had moved the gate. The net's
  capacitance grew from 9.3 to 20.1 fF, the register's clock-to-output
  delay from 109 to 165 ps. In the full method the test is not run again
  after legalization; the held method runs it again.
- The read data ports ``ahb_hrdata[*]`` lose 40 to 50 ps, and a scan input
  in the configuration slave 55 ps, from the register
  ``u_config_slave.data_index[1]``, whose output net gained eight inputs
  of the new read logic within 15 um and grew from 1.2 to 7.6 fF.

The registers that drive these nets are SDFHx1 cells, whose delay grows
by 5 to 7 ps per fF of load in these paths. Any new load on such a net,
even a BUFx2 input (0.51 fF in the SS Liberty) beside the driver, costs
them about 3 ps or more, so the 2 ps bar cannot be met at the endpoints
behind a weak start driver that the cones must read, whatever the routing.
This is reasoned from the paths read, not measured on a trial.

Hold at FF: the 135 ``holding_config`` endpoints and the configuration
views lose 3 to 6 ps because the fabric clock's leaf net
``clknet_1_1__leaf_fabric_clk``, which took the two new synchronizer
flops, was routed afresh: the wire delay to the clock gate
``u_holding_gate`` grew from 12.7 to 20.4 ps, more than to the launching
clock gates on the same net.

2. Trials
=========

Each trial ran the ECO stage's scripts from a copy of the repository,
changed as the table says, on the start of m11's build with m10's cones
(``cones.json``, equal by bytes), then the slew and final stages and the
slack comparison of ``make eco-slack``. Nets rerouted are counted by the
DEF comparison of Section 1.1 (start nets with changed wiring, new nets
and removed nets), which gave m10's sign-off figure. The changed scripts
are not in the repository: every trial below missed at least one target,
and the ECO's method stays that of m10.

The trials' changes:

- d03a: the isolation test runs again after legalization (26 buffers),
  and the new nets take a spacing rule of two free tracks on M4 to M7
  (M4 and M5 0.120 um, M6 and M7 0.160 um).
- d03b: the isolation test after legalization only.
- d03c: the held method with every changed net routed afresh (no growing
  nets), and the isolation test again.
- d03d: d03c with d03a's spacing rule.
- d03e: d03c, and each new cell moved within 8 um to the free span whose
  4 um square carries the least start wire on M2 and M3.
- d03f: d03b, routed by single router iterations (``detailed_route
  -single_step_dr``, then ``drt::step_dr``): the first with rip-up mode 3,
  then up to 56 with mode 0 and a rising marker cost.
- d03g: d03f with d03a's spacing rule.
- d03h: d03c's held result, its cleanup routed by d03f's iterations.
- d03i and d03j: d03h with rip-up modes 1 and 2 (Section 2.1).

.. table:: Table 1. Trials of d03, against m10

   =====  =======  =============================  ========  =========  =========
   Trial  Threads  Router violations              Nets      Setup      Hold
                                                  rerouted  over 2 ps  over 2 ps
   =====  =======  =============================  ========  =========  =========
   m10    8        0                              267       3,860      238
   d03a   8        0                              433       446        203
   d03b   6        0                              322       3,832      236
   d03c   8        held 62, cleanup 0             510       3,154      415
   d03d   6        held 549 after 4, stopped      -         -          -
   d03e   6        held 99 after 7, stopped       -         -          -
   d03f   4        0                              1,279     5,821      409
   d03g   4        stopped in its 1st iteration   -         -          -
   d03h   6        0                              567       1,919      405
   d03i   7        1,547 after 21, stopped        -         -          -
   d03j   7        35 after 57, stage stopped     -         -          -
   =====  =======  =============================  ========  =========  =========

Worst slacks stayed close to the start in every finished trial: setup at
SS from +13.6 ps to +12.0 (d03a), +13.3 (d03b), +13.2 (d03c), +13.5
(d03f, d03h) against m10's +13.4, and hold at FF from +7.2 ps to +7.0 or
+7.1 ps.

What the trials show:

- The spacing rule on the new nets removes the coupling behind the scan
  enable losses: d03a left 446 setup endpoints over 2 ps, 1 of them a scan
  enable pin, against 3,287 of 3,832 in d03b. It also made the router's
  first pass harder (2,199 violations against 1,447) and moved 259 start
  nets.
- The isolation test after legalization removes the 34 um branch and the
  76.9 ps losses (d03b: largest setup loss 56.8 ps, on ``stamp_valid[4]``).
  d03b's three more buffers stand in tile 7's stream output region, and
  the router moved 146 start nets there against m10's 100.
- The number of neighbours that the router moves is not a steady function
  of the change: from 100 (m10) to 146 (d03b) for three buffers and
  another thread count. Held wiring followed by a cleanup route over the
  whole database moved more (284 in d03c, 340 in d03h), and the trials'
  own iteration schedules more still (1,103 in d03f). Patches alone (RECT
  shapes) account for 0 to 55 of these per trial.
- With the held method, the violations stand where they stood in d02:
  at the destroyed start nets of tile 7's ``count``, ``output_valid`` and
  ``stream_valid`` and their isolation buffers, around (499, 95) um.
  Moving the new cells to sites with less wire made the held route worse
  (d03e).

2.1 Rip-up modes
----------------

``drt::step_dr`` takes the rip-up mode as a number. d03f and d03h used 0,
taken to rip up only the nets that a violation names; the nets they moved
(1,103 and 340) show that it does not. d03i and d03j repeat d03h with
modes 1 and 2. Mode 1 drove the violations up, to 1,547 after 21
iterations, and the trial was stopped. Mode 2 ended its 57 iterations
with 35 violations, and the stage stopped on them. Neither reached a
routed result, so neither was measured.

2.2 Corrections
---------------

``runs/d02.rst`` said of trial d02g that 17 violations named clock leaf
nets "whose non-default rule the cleanup sets aside". The top's database
holds no non-default rule (its clock tree is built with ``-apply_ndr
none``), so the cleanup set aside nothing there; the sentence is
corrected.

3. What was not run
===================

No sign-off, eco-repeat or own check ran on any trial, and no trial was
built by make. The release run of 1.1 was not made in this session. The
feasibility argument of Section 1.2 (weak drivers) was not tested by a
trial that isolates every growing net.
