==================================================================
d07: what is left over 2 ps after the kept guides, and four trials
==================================================================

1. What was run
===============

All of it ran on the build of ``runs/d06.rst`` (1.0.1 stages and the ECO
rebuilt at ``087e096``), in scratch checkouts of the repository:

- The loss trace of trial d06e (``make eco-losses``) classified again
  with the extended ``flow/eco/loss_causes.py``, which now reads the
  extracted parasitics of both databases where a losing point's nets kept
  their pins and wires (Section 2).
- Routed length by layer of every net, and the guides of the nets named
  below, read from the start's and d06e's final databases with short
  OpenROAD sessions (not committed; the figures are below).
- d07a: a threshold swap on d06e's routed ECO, no new routing (Section 3).
- d07b, d07c, d07d, d07z: the ECO stage with settings of ``flow/eco/drained.mk``
  (Section 4).

2. What is left over 2 ps in d06e
=================================

``loss_causes.py`` named, for each endpoint that loses more than 2 ps, the
point of its worst path whose own delay changed most, and sorted the
endpoints by what happened at that point's net or at the input nets of
its cell. 125 setup endpoints fell in no class ("neither"). The step now
compares the extracted capacitance of those nets in the start and the
ECO'd SPEF: the net whose capacitance grew most (fell most, for hold), if
by more than 0.5 fF, is named with the neighbour whose coupling to it grew
most (fell most), and that neighbour's kind: a new net, a start net that
gained or lost a pin, a start net rerouted (same pins, other resistances)
or an unchanged one.

.. table:: Table 1. d06e's endpoints of release 1.0.1 that lose more than 2 ps, by cause

   ===============================================  =====  =====
   Cause                                            Setup  Hold
                                                    (SS)   (FF)
   ===============================================  =====  =====
   the point's net gained a pin (a tap)             122    0
   more (less) coupling to a new net                77     0
   more (less) coupling to a rerouted start net     21     6
   coupling to a start net that gained a pin        1      4
   coupling to an unchanged start net               4      0
   the wire at the point or its input was moved     9      15
   neither (below 0.5 fF, or a slew upstream)       23     4
   all                                              257    29
   ===============================================  =====  =====

Two of those causes were read in the databases.

The new nets. The ECO adds 71 nets, 5.05 mm of wire, 76% of it on M2
(2.58 mm) and M3 (1.24 mm), against 1.23 mm on M4 to M7; 42 of them are
longer than 50 um. The longest are the isolation buffers' outputs, which
carry the new loads of a tapped net from beside its driver to the cones:
``eco_drained_isolation_8_net`` has 117 um of M2 and 63 um of M3. The
spacing rule of the new nets keeps two free tracks on M4 to M7 only, so on
M2 and M3 they run at the default spacing beside start nets. For
``stamp_mask[45]``, the largest loss (23.4 ps), ``net8652`` (a BUFx2's
output, 67.5 um of M2) gained 5.54 fF of coupling to
``eco_drained_isolation_4_net`` (116.7 um of M2).

The rerouted start nets. 91 start nets whose pins did not change have
other wiring after the ECO, 15 of them by more than 10 um. ``net7959``
had 98.9 um of M4 in the start and has 100.4 um of M6 after the ECO,
though its guides (the start's, given back) lie on M4: the detailed router
moved it beside ``net8193`` and ``net8163``, two broadcast nets on M6,
which gained 10.1 and 10.6 fF of coupling to it. That is the 19.9 ps loss
at ``bc_data[226]`` and the 18.5 ps at ``bc_data[221]`` of tiles 0, 1, 4
and 5 (8 endpoints). The hold losses are mostly such moves:
``net7827`` and ``net8025`` were shortened on M4 and got more M2, and
the 4 endpoints behind each lose 2.5 to 8.7 ps of hold.

The taps. The tapped start nets gained up to 1.8 fF of wire, besides the
new pins. The load on ``u_config_slave.data_index[0]``'s output grew from
2.33 to 3.90 fF, and its delay at SS by 10.5 ps (6.7 ps per fF).

3. d07a: tapped drivers swapped to SLVT
=======================================

Of the 52 start nets whose pins changed, 50 are driven by cells that are
not clock buffers (44 SDFHx1, 1 DFFHQNx1, 3 AND3x1, 1 AND5x1, 1 BUFx2).
d07a gave each of those drivers the SLVT cell of the same size on d06e's
routed database, which changes no footprint, pin or wire, kept d06e's
parasitics, and ran the ECO's final timing (``flow/eco/finish.tcl``) and
the slack comparison::

    setup at SS: 19943 endpoints of the start, ... 133 lose more than 2.0 ps
    hold at FF: 19498 endpoints of the start, ... 154 lose more than 2.0 ps

Setup endpoints over 2 ps fell from 257 to 133, but hold endpoints rose
from 29 to 154 (largest 13.88 ps, ``g_tile[5].stream_valid``): at FF
the SLVT flop is faster by more than its new load slows it, and every
path from it loses hold. Worst slacks: setup +17.4 ps at SS, hold +7.2
ps at FF. The swap is not taken into the stage.

4. Trials of the stage's settings
=================================

d07b, d07c, d07d and d07z ran ``5_eco``, ``5_eco_slew`` and ``6_final``
of the stage, then the slack comparison and ``make eco-losses``, each in a
folder of its own on the start and cones of d06e, at 6 threads (the
release runs use 8). d07z, every setting at its default, wrote a
``5_eco.odb`` equal by sha256 (``4797d446...``) to d06e's at 8 threads,
so the thread count changed nothing here and the trials compare with
d06e's figures. ``ECO_SPACE`` and ``ECO_NEW_LAYERS`` are new make
variables of ``flow/eco/drained.mk``; with both at their defaults
(``upper``, ``any``) the stage is the method of d06e, as d07z shows.

.. table:: Table 2. Trials on d06e's start and cones

   =====  ========================================  =====  ======  ======  ====  ==========
   Trial  Settings                                  Added  Routed  Setup   Hold  Worst slew
                                                    cells  nets    over 2  over  slack (ps)
                                                                   ps      2 ps
   =====  ========================================  =====  ======  ======  ====  ==========
   d06e   the method (8 threads)                    71     123     257     29    +28.5
   d07z   the method (6 threads)                    71     123     257     29    +28.5
   d07b   ``ECO_GRT=resistance``                    --     --      --      --    --
   d07c   ``ECO_SPACE=all``                         71     123     696     95    +1.0
   d07d   ``ECO_NEW_LAYERS=upper``                  71     123     209     12    +0.9
   =====  ========================================  =====  ======  ======  ====  ==========

- d07b: the resistance-aware incremental route of d06a, now with the start
  guides given back. The detailed route went from 2,244 violations to
  1,065 and then 3,087 in its first three passes (d06e: 1,589, 147, 85)
  and was stopped by hand.
- d07c: the new nets' spacing rule also on M2 and M3 (0.090 um, about two
  free tracks). Coupling to new nets fell to 4 setup endpoints, but the
  detailed route (2,550 violations at first, 0 after nine passes) moved
  397 start nets whose pins did not change, against 91 in d06e, among
  them a scan enable net (372 setup endpoints behind
  ``scan_en_buffer_2_net``) and the leaf ``clknet_2_2__leaf_u_setup.s2_clk``
  (83 of the 95 hold endpoints).
- d07d: each new net with more than 20 um of guides on M2 and M3 had those
  guides moved to M4 and M5, with a guide stack from M1 to M5 in each of
  its pins' routing cells (40 nets). The route went from 2,886 violations
  to 0 in seven passes. The new nets' wire on M2 and M3 fell from 3.83 to
  1.83 mm (of 5.12 mm), 127 start nets with unchanged pins were moved, none
  by more than 10 um (15 in d06e), and the endpoints over 2 ps fell to 209
  of setup and 12 of hold. Of the setup ones, 122 are behind the taps, as
  before, 46 behind coupling to new nets and 32 in no class; the largest
  loss is 19.2 ps at ``ahb_hrdata[0]`` (behind the tap on
  ``data_index[0]``), and the largest hold loss 3.69 ps. Worst slacks:
  setup +13.8 ps at SS, hold +7.2 ps at FF. Its worst slew slack is +0.9
  ps, against +28.5 in d06e.

d07d is the best trial so far, but it was not signed off, not repeated and
not run by ``make signoff``, so the stage's default stays ``any``, and the
release run m14 used the method of d06e. With any routing the taps keep
122 setup endpoints over 2 ps (Section 2).

5. What was not run
===================

No trial of d07 went to sign-off or to an own check, and none was
repeated. d07a's swap is not in the flow: it was a script on d06e's
database, with d06e's parasitics. The SPEF reading of Section 2 names one
neighbour for each endpoint, the one whose coupling changed most, and does
not add up the rest. Why the detailed router moved ``net7959`` off its M4
guides was not traced in OpenROAD. The short OpenROAD sessions that read
lengths by layer and guides are not in the repository; their figures can
be read again from the databases with ``odb::dbWireDecoder`` and
``getGuides``.
