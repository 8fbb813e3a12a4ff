==================================================================
d06: the ECO's guides, and trials against the 2 ps bar
==================================================================

1. What was run
===============

The 1.0.1 stages and the ECO were built again at 8 threads in one build
folder from commit ``087e096`` (its 1.0.1 scripts are those of
``db9c21b``): ``make handoff-tile``, ``make top``, ``make eco``, then
``make eco-slack`` and ``make eco-losses``. The ECO gave m13's figures:
71 cells added, 123 nets routed, 0 router violations, and 660 setup
endpoints at SS and 222 hold endpoints at FF of release 1.0.1 over 2 ps,
with the same causes (342 and 176 behind the fabric clock leaf). m13's
build is no longer on the machine, so the two were compared by these
figures, not by content.

The trials ran the ECO stage's scripts from a copy of the repository on
that build's start and cones, each in a folder of its own, at 8 threads:
``5_eco``, ``5_eco_slew`` and ``6_final``, then the slack comparison and
``make eco-losses``. Their settings are in the flow as make variables
(``flow/eco/drained.mk``): ``ECO_CLOCK``, ``ECO_CLOCK_LEVELS``, ``ECO_GRT``
and ``ECO_KEEP_GUIDES``. Trial d06z ran the changed ``eco.tcl`` with every
setting at the value of the release method (``leaf``, 40, ``plain``,
``none``): its ``5_eco.odb`` and ``6_final.odb`` are equal by bytes to the
release method's in the same build. After d06e, ``ECO_KEEP_GUIDES=all``
became the stage's default (``51c57ac``).

2. Two causes read in the databases
===================================

2.1 The incremental global route drops the clock leaf to M1-M3
---------------------------------------------------------------

Routed length by layer (um) and global-route guides of the fabric clock
leaf ``clknet_1_1__leaf_fabric_clk``, read from the databases:

.. table:: Table 1. The fabric clock leaf before and after the ECO

   ============  ======  ======  ======  ======  ======  ======  ===========
   Database      M2      M3      M4      M5      M6      M7      Guides on
   ============  ======  ======  ======  ======  ======  ======  ===========
   start         1.0     5.4     7.7     1.2     15.3    7.0     M1 to M7
   release ECO   10.2    15.6    14.3    0.1     0       0       M1 to M4
   ============  ======  ======  ======  ======  ======  ======  ===========

The top's global route is resistance-aware and put the leaf's trunk on M6
and M7 (``flow/top/grt.tcl``). The ECO's incremental global route routes
by length: it gave the leaf guides on M1 to M4 only, and the detailed
router followed them onto M2 to M4, whose resistance per um is higher.
That is where the wire delay to the configuration slave's clock gates
grew by 6 to 7 ps (``runs/d05.rst``). The core leaf that took ``drained``
(``clock_delay_24_10_net``) went the same way: 7.1 um of M6 in the start,
none after. The incremental route also changed the guides of 3,175 start
nets in all (counted in trial d06e), not only of the nets whose pins
changed.

2.2 "Neither" is coupling to wires that the ECO routed afresh
--------------------------------------------------------------

The loss trace of ``runs/d05.rst`` left 173 setup endpoints whose largest
change is at a net that kept its pins and wires. Read in the SPEF of the
start and of the ECO (coupling capacitance by neighbour, SS):

- ``g_tile[1].u_tile/bc_data[226]`` lost 19.9 ps. The net ``net8193``
  (output of ``place8194``, on the broadcast path from ``bc_data[226]``)
  kept its wires, but its capacitance grew from 18.49 to 24.39 fF: 10.10
  fF of new coupling to ``net7959``, a start net that the detailed router
  moved beside it, and 3.51 fF less to ``net8163``. The slew at
  ``place8193``'s input rose from 89.7 to 116.0 ps and its delay by
  16.9 ps.
- ``net1151`` and ``net1522`` gained 2.87 and 2.23 fF of coupling to
  ``_00016_``, the output of tile 0's ``output_valid`` register, which
  the ECO taps and which was routed afresh.

So the "neither" endpoints are coupled to start nets that were rerouted,
either because they gained a pin or because the router moved them.

2.3 The tapped start nets
-------------------------

Of the start nets that gain a load on a new cell, 49 are driven by
registers: every one an SDFHx1 or a DFFHQNx1 output. At SS such a driver
loses 5 to 7 ps per fF (``runs/d03.rst``); the smallest input pin in the
kit with a short branch is over 0.5 fF. The endpoints behind those nets
lose more than 2 ps with any routing, as ``runs/d04.rst`` had measured
in part with trial d04a.

3. Trials
=========

.. table:: Table 2. Trials against the release method, same start and cones

   =====  ===============================================  =======  ======  ======  =====
   Trial  Settings                                         Added    Routed  Setup   Hold
                                                           cells    nets    over 2  over 2
   =====  ===============================================  =======  ======  ======  =====
   base   release method (equal to m13 by figures)         71       123     660     222
   d06a   ``ECO_GRT=resistance``                           --       --      --      --
   d06b   ``ECO_CLOCK=tree``                               --       --      --      --
   d06c   ``ECO_CLOCK=tree ECO_CLOCK_LEVELS=4``            73       125     597     49
   d06d   d06c and ``ECO_KEEP_GUIDES=clock``               73       125     597     50
   d06e   ``ECO_KEEP_GUIDES=all``                          71       123     257     29
   d06z   every setting at its default                     71       123     660     222
   =====  ===============================================  =======  ======  ======  =====

- d06a: the incremental global route with ``-resistance_aware
  -critical_nets_percentage 10``. The detailed route stood at 915
  violations through its first iterations and was stopped by hand.
- d06b: ``ECO_CLOCK=tree`` gives the new flops of a leaf of more than four
  sinks a copy of the whole clock path above that leaf, each buffer of
  the same master and beside the one it copies, fed from the clock port's
  net, which is common to every register of the clock. For ``drained``
  that path is 22 buffers (the core clock's repeaters, root, delay chain
  and branches), for the synchronizer stages 2. The first start stopped
  on DRT-1231 at ``_34152_/A``: the full method's retry looked for the
  pin's name in the error that ``catch`` returns, which names none. The
  retry now reads the router's log, as ``splice.tcl`` does (d06z shows
  that this changes no result). The second start removed that net's wires
  and routed again, and stopped with 193 violations after 64 iterations,
  most of them at the new clock nets among the root buffers and at
  repair buffers.
- d06c: the copy only where the path has at most 4 cells, so the fabric
  stages get 2 buffers and ``drained`` stays on its leaf. Hold endpoints
  over 2 ps fell from 222 to 49. Setup fell to 597: 297 endpoints now
  lose 2.1 to 2.7 ps at the port net ``fabric_clk``, which gained the
  copy's input pin beside the root buffer and was routed afresh on M4
  (75.2 um) instead of M6 (80.8 um). Its delay grew by 1.91 ps in the
  late clock path and 0.55 ps in the early one. The endpoints are inputs
  whose port delays follow the tree (``holding_config``, the view
  registers), paths that get no clock reconvergence credit.
- d06d: d06c with the start guides given back to the clock nets whose
  guides changed (35 nets). The port net still cost 299 setup endpoints;
  that route was not read.
- d06e: the release method's clock connection, with the start guides
  given back to every start net whose guides the incremental route
  changed (3,175 nets), plus the new guides near each new pin. The fabric
  clock leaf no longer appears among the causes. 257 setup and 29 hold
  endpoints lose more than 2 ps: 122 setup endpoints behind tapped nets
  (27 behind ``u_config_slave.data_view[1]``), 125 "neither", 9 behind
  moved wires and 1 at a clock net; the largest losses are 23.4 ps
  (``stamp_mask[45]``) and 9.55 ps of hold (``u_setup.s2_a[2]``, as in
  m13). Worst slacks after the ECO: setup +14.3 ps at SS, hold +7.2 ps
  at FF, slew +28.5 ps.
- d06e repeats: the stage ran a second time from the same start at 8
  threads when its key changed with the new make variables, and wrote a
  ``5_eco.odb`` equal by content (sha256 ``4797d446...``) to the first.

4. Sign-off of d06e's result (d06s)
===================================

``signoff run signoff/rast_top_drained.toml`` ran at ``087e096`` in a
checkout whose build folder links this build's tile, top and patched
sources and d06e's ECO folder. 29 checks passed, among them ``frozen``,
``goals`` (71 cells added, 0 moved, 0 removed, 1 resized, 228 nets
rerouted of at most 250), ``slack`` (setup +22.6 ps at SS, hold +7.2 ps
at FF), ``clocks``, ``electrical``, ``lvs``, ``drc``, ``equiv`` and
``gatesim``. Two failed: ``levels``, because no run of the tile's own had
judged its GDS in that build folder, and ``record``, because the power
read 140.0 mW against 191.0 recorded: a hardened block's power comes from
its own run, which was missing. ``signoff run signoff/rast_tile.toml``
then ran in the same checkout and gave ``SIGNOFF PASS rast_tile: 28
passed``, and the command's run on d06e's ECO'd top was repeated (d06t):
``SIGNOFF PASS rast_top_drained: 31 passed``, with ``levels``, ``goals``
and ``record`` passing (power 191.0 mW; 228 nets rerouted).

The own checks of ``make signoff`` on the ECO'd top ran on d06e's
result: ``make eco-scan-sim-top`` (``SCAN PASS 10 chains, longest
5115``), ``make eco-flat-timing`` (``FLAT PASS`` in func and shift at SS
and FF; func +13.2 ps setup and +16.4 ps hold at SS, +7.2 ps hold at FF;
shift +17.6 and +13.5 ps hold) and ``make eco-figures-top`` (``FIGURES
PASS``). ``make eco-xcheck`` reads only the patched sources, which d06
did not change, and was not run again.

5. What was not run
===================

No trial but d06e went to sign-off or to an own check. These runs were
made at ``087e096`` with the scripts of ``51c57ac`` in a scratch checkout,
not by one ``make signoff`` from a fresh clone: release 1.1 stays m13's
build. No ``make eco-repeat`` ran on a trial; d06e's repeat is the one of Section
3. The route of ``fabric_clk`` in d06d was not read. The 125 "neither"
endpoints of d06e were not traced to their neighbours one by one;
Section 2.2 reads two of m13's. ``ECO_CLOCK=tree`` with
``ECO_KEEP_GUIDES=all`` was not tried.
