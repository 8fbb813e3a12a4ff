=====================================================
m12: release 1.1, STATUS.DRAINED by ECO, second run
=====================================================

1. Run
======

m12 is the second release run of 1.1, with the ECO method of ``runs/d04.rst``.
It ran in the clone of m11 (``runs/m11.rst``), whose build folder, empty at
the start of m11, held both levels of release 1.0.1 built from it and equal
by content to m09a's. The checkout moved to ``2317cf4`` and ``make signoff
THREADS=8`` ran from 15:01 to 16:38 UTC. Its ECO sign-off failed on two
stale lines of the configuration (Section 4), which ``c9aa55f`` mended
without changing any file that the build reads. At ``c9aa55f`` the ECO's
configuration was signed off again, ``signoff run --release`` ran on it, and
``make handoff`` delivered the views. ``--release`` on ``rast_tile`` ran at
``2317cf4`` beside ``make signoff``; no file of the tile's configuration or
build changed after it.

A first start of ``make signoff`` at ``874201e`` (the new cones without the
isolation test after legalization and the spacing rule) was stopped in its
ECO stage when trial d04c showed the better method.

2. Release 1.0.1 in this build
==============================

``make compare-builds OTHER=<m09a's build> COMPARE_LEVELS="rast_tile
rast_top"`` after ``make signoff``::

    rast_top   6_final.gds                equal by strmcmp
    COMPARE PASS build and /var/cache/.../m09a/main/build

Every file of both levels is equal to m09a's: databases, netlists, DEF and
views by bytes, SPEF but for the date, GDS by ``strmcmp``. ``make signoff``
found every 1.0.1 stage up to date (``tile_flow`` 2 s, ``top_flow`` 4 s).

3. The ECO
==========

.. table:: Table 1. ECO stage of m12, against m10

   =================================  ==========  ==========
   Figure                             m12         m10
   =================================  ==========  ==========
   gates copied from the new netlist  21          37
   of them in the OR patch            4           -
   released gates reused              3           0
   flops                              3           3
   isolation buffers                  25          23
   cells copied in all                49          63
   slew repair buffers                22          24
   cells added in all                 71          87
   start cells swept                  0           10
   start cells swapped for slew       1           1
   nets routed again                  123         157
   router violations                  0           0
   =================================  ==========  ==========

The slew stage swapped ``u_setup.s1_a[2]`` from SDFHx1 LVT to SLVT for the
one pin over its limit. The stage's result is equal by bytes (DEF and
databases) to trial d04c's.

.. table:: Table 2. Flow timing before and after the ECO, extracted

   ==========================  ==========  ==========
   Check                       Start       ECO'd
   ==========================  ==========  ==========
   worst setup slack, SS       +13.6 ps    +13.9 ps
   worst hold slack, SS        +17.4 ps    +17.6 ps
   worst hold slack, FF        +7.2 ps     +7.0 ps
   pins over the slew limit    0           0
   worst slew slack            -           +28.4 ps
   ==========================  ==========  ==========

The new register ``drained`` has +20.0 ps of setup at SS, above the ECO's
5 ps margin, and no path has less than +7.0 ps of hold at FF.

``make eco-slack`` fails its 2 ps bar:

.. table:: Table 3. Endpoints of release 1.0.1 that lose more than 2 ps

   ===========  =========  ==========  ===============  ===============  ============
   Check        Endpoints  Over 2 ps   Under 20 ps at   Under 50 ps at   Largest
                                       the start        the start        loss
   ===========  =========  ==========  ===============  ===============  ============
   setup, SS    19,943     660         0                0                36.7 ps
   hold, FF     19,498     222         8                174              9.6 ps
   ===========  =========  ==========  ===============  ===============  ============

The ten worst endpoints of each check, from ``slack_compare.txt``, start
then final (ps)::

    setup SS  13.64 13.94  g_tile[3].u_stream_output.count[0]/D
              16.68 16.99  g_tile[3].u_stream_output.count[1]/D
              17.08 15.43  g_tile[7].u_stream_output.u_output_gate.u_icg/ENA
              22.28 22.77  g_tile[5].u_stream_output.count[1]/D
              22.78 23.05  g_tile[4].u_stream_output.u_output_gate.u_icg/ENA
              23.45 23.04  u_link_input.reserved[1]/D
              24.75 24.34  u_link_input.reserved[5]/D
              25.82 25.41  u_link_input.reserved[6]/D
              27.09 26.68  u_link_input.reserved[2]/D
              28.20     -  u_link_input.reserved[4]/D (not in the final ten)
              (new)  19.98 drained/D
    hold FF    7.20  7.02  stamp_tag[41]/D
               9.94  9.74  stamp_tag[42]/D
              10.61 10.51  g_tile[3].u_stream_output.fifo[108]/SI
              11.16 10.97  stamp_mask[72]/D
              11.70 11.50  stamp_y[41]/D
              12.18 11.95  g_tile[3].u_stream_output.fifo[112]/SI
              12.65 12.39  link_triangle[108]/D
              13.30     -  u_setup.s2_box[3]/SI (not in the final ten)
              13.43 13.41  u_setup.s3_tile_mask[5]/SI
              13.51 13.49  u_setup.s3_c[96]/SI
              (in)  13.08  holding_config[2]/D

The losses over 2 ps lie on endpoints with slack to spare: none of the
setup ones had less than 50 ps at the start. Trial d04a showed that a
buffer beside the driver of every tapped start net does not bring them
under 2 ps (``runs/d04.rst``). The bar stays open in ``signoff/pending``.

4. Sign-off
===========

``make signoff THREADS=8`` passed 22 of its 24 steps::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rast_top_drained (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
    failed steps: eco_slack eco_signoff

Both failures of the ECO's configuration were its own stale lines, not
the design: ``frozen`` failed on ten exceptions for the released cells of
``ahb_hrdata[3]``, which the ECO no longer removes ("10 frozen.except names
that match no change"), and ``goals`` on the pending row for rerouted nets,
which the ECO now meets ("nothing fails under the pending row
rast_top_drained:goals:nets_rerouted: remove the row"). Its goals read
cells added 71 (at most 160), removed 0 (at most 27), moved 0, resized 1,
nets rerouted 232 (at most 250). (The DEF comparison of ``runs/d03.rst``
counts 233 for the same result.) Its other checks passed, among them
equiv, rtl, gatesim, bench, coverage (100% and 100%), mutants (30 of 30
and 20 of 20), slack (+21.9 ps of setup, +7.0 ps of hold), electrical,
clocks, crossings, drc, lvs and record.

The own checks on the ECO'd top passed: flat timing in both modes at SS
and FF (``FLAT PASS`` four times), the scan shift simulation (``SCAN PASS
10 chains, longest 5115``), the four-state simulation (``XCHECK PASS``)
and the floorplan figures (``FIGURES PASS``). ``eco_repeat`` built the ECO
stage a second time from the same start and found it equal::

    rast_top_drained 1_synth.v                  equal bytes
    rast_top_drained cones.json                 equal bytes
    rast_top_drained 5_eco.odb                  equal bytes
    rast_top_drained 6_final.odb                equal bytes
    rast_top_drained 6_final.v                  equal bytes
    rast_top_drained 6_final.def                equal bytes
    rast_top_drained 6_final.sdc                equal but for the date and the order of cell derates
    rast_top_drained 6_final.ss.spef            equal but for the date
    rast_top_drained 6_final.ff.spef            equal but for the date
    rast_top_drained 6_final.gds                equal by strmcmp
    COMPARE PASS build and build/eco_repeat

``c9aa55f`` drops the ten exceptions and the pending row. At that commit:

- ``signoff run signoff/rast_top_drained.toml``: ``SIGNOFF PASS
  rast_top_drained: 31 passed; not applicable: antenna, rebuilt, faults``,
  with ``frozen`` (7 of 7 items, the clock tree with the three new flops
  excepted) and ``goals`` (7 of 7) among them.
- ``signoff run signoff/rast_top_drained.toml --release``: the same line,
  release true; mutants 30 of 30 and 20 of 20.
- ``signoff run signoff/rast_tile.toml --release`` (at ``2317cf4``):
  ``SIGNOFF PASS rast_tile: 28 passed``, release true.

``make handoff`` at ``c9aa55f`` delivered 31 files with the ECO'd top as
``rast_top`` and read every view back::

    READBACK PASS, every view read back
    handoff: 31 files in build/handoff/MANIFEST.tsv, commit c9aa55f4fb662bef74b69c5f53089160e1918d36 (clean)

5. What was not run
===================

``make signoff`` was not run again after ``c9aa55f``; its ECO sign-off step
was replaced by the two runs above on the same build. The DRC deck ran on
the windows that the command draws, not on the whole die. No netlist
simulation with delays was run across the new synchronizer. The record row
of ``runs/signoff.csv`` for the ECO's configuration is m10's; m12's
figures lie within its 2% (``record`` passed).
