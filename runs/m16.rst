=======================================================================
m16: the commit handshake's counts in the top bench
=======================================================================

1. Change
=========

``78b2411`` makes the top bench check the commit handshake's cycle counts at
the ports of ``rast_top``: the 4 cycles of ``tri_ready`` low on an idle
commit (interface specification, Table 4), the 10 cycles from the release of
a core reset to ``tri_ready`` high while the request stays high, and, at the
specified clock periods, that a core reset up to the third ``core_clk`` edge
after the request keeps the commit and one from the fifth edge leaves the
defaults (specification, Section 8.6). The first count of edges after a
request now includes the edges that pass before the bench arms its switch
point. ``da1b142`` renumbers the hunks of ``eco/drained/tb.patch`` for the
new bench; the changes it makes are the same.

On the RTL with the apply test of ``rast_commit`` inverted
(``check_count != 2'd2``), the commit, core reset and fabric reset runs
fail (Verilator, scratch build); on the RTL as it is, all eleven runs pass.

2. make signoff
===============

m16 ran ``make signoff THREADS=8`` on a clone of ``78b2411`` whose build
folder held only what local CI had made, from 00:31:26 to 03:24:22 UTC
(10,376 s). 17 of 26 steps passed:

- ``rast_tile``: ``SIGNOFF PASS``, 28 checks.
- ``rast_top``: ``SIGNOFF PASS``, 30 checks, among them bench (15 of 15),
  coverage, mutants and gatesim (22 of 22 items: the synthesized and the
  final netlist, from three random starts and from all ones), with routed
  setup +22.0 ps at SS and hold +7.2 ps at FF and the recorded figures
  (record 18 of 18).
- Own checks on the tile and the released top: all passed (floorplan,
  xcheck, scan simulation of tile and top, flat timing, scan-en-hold,
  figures, rf-ports, latency, ownership, check-negative, throughput).
- The nine ECO steps failed: ``make eco`` requires each patch to apply
  without offset, and ``eco/drained/tb.patch`` applied with 22 offsets to
  the new bench. Fixed in ``da1b142``.

3. ECO and its sign-off
=======================

m16e ran ``make eco THREADS=8`` at ``da1b142`` on m16's build, 02:33 to
03:00:53 UTC: its ``5_eco.odb`` is sha256-equal (``4797d446...``) to m14's
and m15's.

m16d ran ``signoff run signoff/rast_top_drained.toml`` on that build from
03:13:35 to 04:13:31 UTC: ``SIGNOFF PASS rast_top_drained``, 31 checks
(antenna, rebuilt and faults not applicable), among them bench, mutants,
gatesim (22 of 22), frozen and goals, with setup +22.6 ps at SS and hold
+7.2 ps at FF.

Not run at ``da1b142``: the ECO repeat and the own checks on the ECO'd top
(eco-slack, eco-xcheck, eco-scan-sim-top, eco-flat-timing,
eco-scan-en-hold, eco-figures-top). The ECO's database is m15's by
sha256, and none of them reads the top bench.
