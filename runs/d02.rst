=====================================================
d02: routing the ECO's changed nets with other wires held
=====================================================

1. Runs
=======

Release run m10 missed two of the ECO's targets: 267 nets rerouted against
at most 250, and 3,860 endpoints of release 1.0.1 that lost more than 2 ps
of setup (``runs/m10.rst``, Section 3). Both came from the detailed router,
which ran on the whole database and moved the wires of about 110 nets
around the new ones, and from the clock nets that took the new flops,
which lost their wires and were routed afresh. The trials of d02 route the
changed nets in a session of their own, read from the edited layout's DEF,
with every other signal net made a special net whose wires are fixed
shapes (``flow/eco/route.tcl``), and copy the routed nets' wiring back into
the edited database by its wire codes (``flow/eco/wires.tcl``,
``flow/eco/splice.tcl``).

The codec was checked first on the routed tile of m09a: all 33,438 signal
nets decoded, their wires destroyed, encoded again from the codes, and the
DEF written from the result equal by bytes to the DEF of the database as
read.

Every trial ran in the development build, on the final database of 1.0.1
that m09a built and m11 rebuilt equal by content (``runs/m11.rst``), at 8
threads unless noted. The router's figures are its own count of
violations after the iteration named. Trials that could not route clean
were stopped, so no sign-off ran on them.

.. table:: Table 1. Trials

   =====  ===============================================  ======================================
   Trial  Change                                           Router
   =====  ===============================================  ======================================
   d02a   every other net held, 157 changed nets routed    52 violations from the 7th iteration
          from no wires, 64 iterations; the session read   on; stopped at the 9th
          no constraints, so it saw no clock nets
   d02b   constraints read; 10 iterations, then the held   round 1: 52 left, 21 nets released;
          nets that the violations name are released, by   round 2: 96 after 4 iterations,
          removing their wires, and the round runs again   stopped
   d02c   released nets keep their wires; every held net   round 1: 31 left, 1,080 nets released;
          with a shape within 1 um of a violation is       round 2: 304 after 5 iterations,
          released too                                     stopped
   d02d   start nets that only gain loads (58 of 157)      round 1: 17 left; round 2 (15 named
          keep their wires; released nets get guides,      nets released): 2 left, one a short
          only named nets are released                     to VDD on M6; round 3: 8; round 4 of
                                                           64 iterations: 5 when stopped
   d02e   d02d with the 15 um isolation test run again     round 1: 18 left; round 2: 9 after 8
          on the legalized places (3 more buffers,         iterations, stopped; a variant with
          162 nets to route)                               the 1 um release, at 6 threads, not
                                                           finished
   d02f   one held round of 10 iterations, then the        held: 18 left; cleanup: 0 after 7
          detailed router on the whole database, free to   iterations; 61 new pins of the growing
          move neighbours, clears the rest                 nets unconnected (below)
   d02g   the pins that a growing net gains, with the      held: 29 left (13 on stubs); cleanup:
          start pin nearest to them, route as a stub       59 from the 10th iteration to the
          net whose wires are added to the net's own       64th, the stage stopped (Section 3)
   =====  ===============================================  ======================================

2. Findings
===========

Held wires leave no room at a few new pins. The violations that stood in
every trial were shorts on M2 at the pins of new cells and of start nets
in the crowded stream output region of tile 7, around (499, 95) um, where
``count[0..2]``, ``output_valid`` and ``stream_valid`` of that stream gain
loads. A changed start net there, routed afresh with all its neighbours
held, finds no path to its own pins, and releasing neighbours only moves
the conflict. The trials therefore keep the wires of the start nets that
only gain loads (d02d on) and end with one detailed route over the whole
database (d02f on), which reaches zero.

A growing net given its wires back is taken as routed. In d02f the router
left every growing net as it was and connected none of the 61 pins they
gain, and its count of violations, which sees no opens, read zero. A probe
that tests each new pin against its net's wire shapes found the 61.
``splice.tcl`` now runs that test on every pin of every routed net and
stops the stage on a pin that touches no wire of its net; the test in the
stage has not yet run on a bad database (d02g stopped before it). From
d02g the gained pins and the start pin nearest to them form a stub net,
routed like any changed net; its wires join the net's own in the splice.

The legalizer moved one new gate 12 um away from its estimated place, so
three start nets of tile 7's stream carried a 27 um branch through the
crowded region; the 15 um isolation test now runs again on the legalized
places (three more buffers, 26 in all).

The router's error for a pin without an access point (DRT-1231) names no
pin in the message that Tcl catches, so the stage read none and stopped;
the pin is now read from the router's log, as ``flow/common/eco.tcl`` does.

3. d02g
=======

The edit copied 66 cells (26 of them isolation buffers) and added 92 in
all; 162 nets had changed pins, 58 of them start nets that only gain
loads. The held session routed 104 nets and 58 stubs with 39,904 nets held
(803,784 fixed shapes), and left 29 violations after ten iterations, 13 of
them on stubs.

The splice's cleanup route first stopped in pin access (DRT-1231) on
``g_tile[5].u_stream_output.count[1]``'s scan input, a pin of the growing
net ``_05833_``, and the stage's retry could not find the pin by the name
it read, since it took the escapes out of a name that the database holds
with them. With that fixed, the retry removed ``_05833_``'s wires and the
router ran again: 130 violations after its first pass, 59 from the tenth
iteration to the 64th, and the stage stopped on them. Of the 59 (16
shorts, 27 end-of-line keep-outs, 8 end-of-line spacings, 5 metal spacings,
3 corner spacings), 17 name a clock leaf net and 23 a net of the ECO.
(This record first said that the cleanup sets aside the clock leaf nets'
non-default rule; the top holds no such rule, ``runs/d03.rst``, Section
2.2.)

The held method thus does not yet route clean, and the release keeps the
method of m10 (``ECO_ROUTE=full``, the default). What remained to try
then: routing the stubs on the clock layers; d03 followed other leads.

The method of the release stays the default. At ``b1dfe79``, ``make
eco-route THREADS=8`` with ``ECO_ROUTE=full`` wrote a ``5_eco.odb`` equal
by bytes to the one of release run m10 (63 cells copied, 87 added, 10
swept, 157 nets routed again, 0 router violations, 784 s), so the trial's
changes to ``eco.tcl`` leave the released ECO as it was.

4. What was not run
===================

No trial ran a sign-off, the slack comparison or the repeat, so neither
target of m10 that these trials aim at was measured on a routed result.
