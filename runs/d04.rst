=======================================================
d04: a smaller patch, and the ECO's method for 1.1
=======================================================

1. What was run
===============

d04 changed how the ECO finds its cones (``flow/eco/cones.py``,
``flow/eco/signatures.py``, specification Section 13.2, step 2) and ran
three routing trials on the start of m11's build (m09a's final database,
equal by content), like those of ``runs/d03.rst``: the ECO stage's scripts
from a copy of the repository, then the slew and final stages and the
slack comparison of ``make eco-slack``. Nets rerouted are counted by the
DEF comparison of ``runs/d03.rst``, Section 1.1, which gave m10's sign-off
figure exactly.

1.1 The cones
-------------

m10's cones copied 37 gates from the new netlist, tapped 60 start nets and
swept 10 released cells: the whole read multiplexer of ``ahb_hrdata[3]``
was copied, with eight new loads on ``u_config_slave.data_index[1]``, and
the old one swept. Two changes, both on the released and the new netlist
as Yosys writes them:

- Both netlists are simulated on 8,192 random patterns, register outputs
  keyed by register name. A net of a cone whose pattern word equals a
  released gate's output is taken from that gate, which the database holds
  under the same name. Six nets of m10's cones matched, three of them the
  ``count == 0`` terms of three stream outputs.
- The new ``ahb_hrdata[3]`` is its released value OR a product of seven
  registers (``data_index[2:0]`` equal to 7, ``data_valid``, not
  ``data_write``, and both synchronized bits), found over all 128
  combinations of those registers, each with 64 random settings of the
  rest. The patch is that product, built of two NOR3, one AND3 and one OR2
  gate in front of the port's buffer, and the released logic stays.

With both, ``cones.json`` from m10's netlists has 21 cells (m10: 37) and 50
tapped start nets (60), and sweeps none. ``make build/rast_top_drained/cones.json``
at ``874201e`` wrote it equal by bytes to the trials' copy. The unit tests in
``tests/eco/`` check the function parser and the patch, including two
changes that have no OR patch; with the patch's cover test removed, one of
them stopped with an error.

2. Trials
=========

.. table:: Table 1. Trials of d04, against m10 (all at 8 threads but d04a)

   =====  =========================================  ========  ==========  =========
   Trial  Change                                     Nets      Setup over  Hold over
                                                     rerouted  2 ps        2 ps
   =====  =========================================  ========  ==========  =========
   m10    (release run of 1.1, m10's cones)          267       3,860       238
   d04a   m10's cones; every tapped net isolated     327       506         257
          beside its driver (60 buffers), isolation
          test again after legalization, d03a's
          spacing rule; 6 threads
   d04b   new cones, m10's method otherwise          184       4,131       412
   d04c   new cones, isolation test again after      233       660         222
          legalization, d03a's spacing rule
   =====  =========================================  ========  ==========  =========

.. table:: Table 2. The trials' figures

   ==============================  ========  ========  ========
   Figure                          d04a      d04b      d04c
   ==============================  ========  ========  ========
   cells added                     124       71        71
   start cells swept               10        0         0
   nets that the stage routed      194       123       123
   start nets, pins changed        70        52        52
   start nets moved (patch only)   123 (1)   61 (5)    110 (4)
   new nets, removed nets          124, 10   71, 0     71, 0
   worst setup slack SS, final     +10.7     +13.2     +13.9 ps
   worst hold slack FF, final      +7.0      +7.2      +7.0 ps
   largest setup loss              93.1      58.7      36.7 ps
   largest hold loss               7.2       7.1       9.6 ps
   setup losers under 50 ps slack  5         1         0
   ==============================  ========  ========  ========

Start: setup +13.6 ps at SS, hold +7.2 ps at FF.

What the trials show:

- d04a measured the floor that isolation gives, which ``runs/d03.rst``
  had only reasoned: with a buffer beside the driver of every tapped start
  net, 506 setup endpoints still lose more than 2 ps, and the largest loss
  grew to 93.1 ps (on ``stamp_valid[4]``, not traced). Isolating every
  tapped net does not meet the bar.
- d04b moved 61 neighbours against m10's 100 and met the budget of 250,
  but the coupling to the scan enable nets came back (4,131 setup
  endpoints). Its largest loss, 58.7 ps on ``stamp_valid[5]``, was read in
  both databases: ``g_tile[5].u_stream_output.output_valid``'s output net
  grew from 16.7 to 23.8 fF with a new load within 15 um, so without an
  isolation buffer, and the register's clock-to-output delay at SS from 148
  to 180 ps.
- d04c adds the two measures of d03a to the new cones. It moved 110
  neighbours and rerouted 233 nets, under the budget, and left 660 setup
  and 222 hold endpoints over 2 ps, none of the setup ones within 50 ps of
  failing. It became the ECO's method (``2317cf4``). The 2 ps bar is still
  missed.

Two more starts are not in the table: one with the signature matches alone
was stopped when the port patch was ready, and the first start of d04b
stopped at once because the trial runner copied its cones under another
name. A start with the new cones and the isolation test after
legalization alone was stopped once its log showed that the test added no
buffer, which made it d04b again.

3. What was not run
===================

No sign-off, own check or eco-repeat ran on a trial. The losses of d04a's
and d04c's largest endpoints were not traced to their nets.
