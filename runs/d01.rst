=====================================================
d01: trials of the STATUS.DRAINED ECO
=====================================================

1. Runs
=======

The ECO stage (``make eco-route``, ``flow/eco/eco.tcl``) was tried seven
times on the released top of 1.0.1, each time from the final database of
the release run m09a (the same bytes that m10 rebuilt, Section 4 of
``runs/m10.rst``), at 8 threads. Each trial changed what the one before
it showed. Trials d01a to d01d were stopped once the edit's timing was
read. Table 1 gives the figures in the flow's own timing at SS and FF.

.. table:: Table 1. Trials

   =====  ==========================================  ==============  ==============  ==================
   Trial  Change                                      After edit,     After repair,   Extracted
                                                      setup SS        setup SS        setup SS, slew
   =====  ==========================================  ==============  ==============  ==================
   d01a   first script: 69 cells copied, new flops    -750.1 ps       -717.2 ps       not reached, the
          on the nearest clock net of their domain                                    summary stopped
                                                                                      the script
   d01b   new flops on the clock nets of              -834.1 ps       -744.4 ps       stopped
          ``core_idle`` and ``u_idle_status_sync``
   d01c   crossing bounds read again after the edit   -266.4 ps       -48.1 ps        stopped
   d01d   ``core_idle_next`` kept as a net, 36 gates  -117.4 ps       -76.6 ps        stopped
          copied
   d01e   ``stamps_clear`` kept as a net              +1.9 ps         +2.2 ps         -238.5 ps, 90 pins
                                                                                      over (-936.3 ps)
   d01f   buffers between start nets and far new      +13.6 ps        +13.6 ps        +3.2 ps (drained),
          loads (23 of 60 start nets)                                                 2 pins over
   d01g   repair to the global-route margins, start   +13.6 ps        +13.6 ps        +13.1 ps, 0 pins
          cells and nets held                                                         over, hold FF +7.0
   =====  ==========================================  ==============  ==============  ==================

2. Causes and fixes
===================

d01a and d01b read about -800 ps on the path from ``drained`` into its
synchronizer. The bound of every core-to-fabric crossing names the core
registers when the constraints are read, so the new flop was timed as a
synchronous path to ``fabric_clk``::

    Startpoint: drained$_SDFF_PN0_ ... Endpoint: u_config_slave.u_drained_status_sync.sync_stage1$_DFF_P_
    -902.54   slack (VIOLATED)

The script now reads ``constraints/rast_top.crossings.sdc`` again once the
flops exist, and the path reads +611.9 ps against the 909 ps bound.

d01c left ``tri_valid`` to ``drained`` at -266.4 ps. Synthesis had built
the idle condition into the stamp term again, so the late link input
passed a NAND2 and four AND gates of the copy after the 370 ps input
budget. Keeping ``core_idle_next`` as a net (d01d) lets the copy take
``core_idle``'s own data input, and keeping ``stamps_clear`` as well
(d01e) leaves one AND2 after that input. The gate that feeds a new flop is
now placed beside the flop.

d01e met its estimate and missed badly once extracted (-238.5 ps at the
clock gates of stream 4, 90 pins over the slew limit). The start nets keep
their extracted parasitics during repair, so the new wires that the copy
hung on them were not seen. From d01f, a start net whose new loads lie
more than 15 um from its driver gets a buffer beside the driver.

d01f still left ``drained`` at +3.2 ps extracted against an estimate above
+13.6 ps, and two new gate inputs at 377.2 and 334.6 ps of slew. d01g
repairs the new paths to the margins of the top's global-route stage
(setup 20 ps, slew 30%, load 20%), whose estimate error they cover
(specification, Table 29), and holds every start cell and net, so that
repair cannot reach the released paths.

3. d01g
=======

Its summary::

    cells copied from the new netlist        63
    cells added in all                       87
    start cells resized                       0
    start cells swept                        10
    nets routed again                       157
    router violations                         0

The 63 copied cells are 37 gates, 3 flops and 23 buffers on start nets.
Detailed routing began with 1,395 violations after its first pass and
ended with none. Once extracted, the worst setup slack at SS is +13.1 ps
(+13.6 ps at the start, both on ``g_tile[3].u_stream_output.count[0]``)
and the worst hold slack at FF +7.0 ps (+7.2 ps, ``stamp_tag[41]``). No pin
is over its slew limit.

The comparison of every endpoint (``make eco-slack``) fails its bar:

.. table:: Table 2. Endpoints that lose more than 2 ps in d01g

   ===========  =========  ============  ===============  ===============  ============
   Check        Endpoints  Over 2 ps     Under 20 ps at   Under 50 ps at   Largest
                                         the start        the start        loss
   ===========  =========  ============  ===============  ===============  ============
   setup, SS    19,943     3,875         0                1                92.0 ps
   hold, FF     19,498     362           27               272              5.8 ps
   ===========  =========  ============  ===============  ===============  ============

The ten worst endpoints of each check are the same before and after, within
0.5 ps. The losses come from wires that the detailed router moved to clear
its first pass, and from the clock nets of ``core_idle`` and the fabric
synchronizers, which were routed again with their new sinks. The largest
setup losses are on scan inputs and ports with 150 to 2,300 ps of slack.
Holding every other wire (routing the changed nets alone in a scratch
session from the DEF and splicing them in) was not tried.

4. A stage that did not repeat
==============================

The release run's first attempt (m10, at ``bd3925a``) ran the stage of
d01g on the same start database and the same new netlist (``cones.json``
and ``1_synth.v`` equal by bytes), and its extracted setup slack at SS came
out at +5.8 ps against d01g's +13.1 ps. The script took the start nets that
need a buffer in the order of ``lsort -unique`` over their database
handles, whose text holds memory addresses, so the buffers' names, and
with them legalization and routing, changed from session to session. The
nets now go in the order of their names (``4fd1361``), and the release run
builds the stage twice from one start (``make eco-repeat``).

5. What was not run
===================

The trials ran no sign-off but one: d01f's final database went through a
full ``signoff run`` without GDS. It failed on frozen placement (the ten
swept cells were not yet excepted), on slew (the two pins above), on the
missing GDS (drc, lvs), on ``levels`` (no tile report in that folder) and on
``record`` (no row yet), and passed the other 25 checks, among them equiv,
slack, crossings, gatesim and mutants.
