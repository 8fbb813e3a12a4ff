==============================================
r04: detailed route, GDS and sign-off of the top
==============================================

1. Run
======

The global route of r03 (``build/rast_top/5_grt.odb``), routed in detail,
extracted and streamed with ``make gds-top image-top THREADS=8`` over the
signed-off tile's views. The sign-off command then ran in full
(``signoff run signoff/rast_top.toml -j 10``, run o03), beside the tile's
own run on the same GDS and RTL (o02).

=========  ========  ===================================================
Stage      Time      Result
=========  ========  ===================================================
route      5305 s    13,210 violations after the first pass, 0 after 30
final      148 s     -1.3 ps setup at SS, -1.8 ps hold at FF (extracted)
gds        27 s      tile GDS merged, fakeregfiles as empty cells
=========  ========  ===================================================

The first route stopped at once on two faults of the untried script: the
fill list held only RVT fillers (``DPL-0050 No fillers found for LVTN``),
and ``detailed_route`` no longer takes layer options (``DRT-0509``). The
fill now offers every flavour with decaps, as at the tile, and the layers
come from ``set_routing_layers``.

2. Net names and extraction
===========================

The first final database read -50.6 ps of hold at FF, on 196 paths from
tiles 0 and 4 into their queue SRAMs, and the sign-off command stopped on
the netlist::

   ERROR: Cannot add cell `\clkbuf_delay_0_core_clk' because a signal with
   the same name was already created

The clock hookups, like the clock tree builder, give a buffer and its
output net one name, and 984 nets shared a name with an instance. The
final stage now renames such nets (suffix ``_net``) before it writes the
database, netlist and SPEF. With the names apart, the same routed database
read:

=====================================  ==============  ==============
Figure                                 first final     renamed
=====================================  ==============  ==============
setup slack at SS                      +28.7 ps        -1.3 ps
hold slack at SS                       -11.9 ps        +1.9 ps
hold slack at FF                       -50.6 ps        -1.8 ps
=====================================  ==============  ==============

The first reading took the tiles' clock pins 100 ps early, which suggests
that part of the clock network's parasitics were not applied under the
shared names. This was not traced further.

3. Sign-off
===========

Run o03 failed on these checks (the lines are the command's own)::

   structure   fail unread_input: ahb_htrans[0]
   electrical  fail slew/func/SS: 189 pins over; worst
               stream_repeater_1_20_192/A 0.4086 ns (at most 0.32)
   crossings   fail unlisted/func: u_core_reset_sync.sync_stage2 (core_clk)
               to u_config_slave.u_reset_status_sync.sync_stage1 (fabric_clk)
   slack       fail setup/func/SS: -0.001297 ns, g_tile[0].slot_return to
               g_tile[0].u_stamp_queue.read_pointer[6]
               fail hold/func/FF: -0.000604 ns, g_tile[5].u_tile/st_mask[8]
               to g_tile[5].u_stamp_queue.u_sram.u_macro/wdata_in[8]
   clocks      fail port_skew/func/SS/core_clk: 0.16678 ns (at most 0.04545);
               910 of 5117 port registers over
               fail slew/func/TT: 71.428 ps (at most 60), one SRAM address
               register's clock pin
   gatesim     fail synth/test=smoke: fails from seed3, ones:
               rast_tile_stamp_output.sv:59: Assertion failed

HTRANS[0] is unread by design, since the slave treats SEQ and NONSEQ
alike, and the reset-status bit crosses through a two-flop synchronizer;
both are now listed in ``signoff/rast_top.toml``, and a run of those two
checks on the same database passed (o04, ``--only structure,crossings``). The gate-level runs fail
at time 0: the top's core reset synchronizers have no asynchronous clear
(DR-18), so from a random or all-ones start the tiles see their reset
released for the first cycles, and the tiles' RTL assertions check
arbitrary state. The assertions should start at the first reset. The
other misses are closure work and stand in ``signoff/pending``.

The drc and lvs checks fail too, and record, since the top has no row in
``runs/signoff.csv`` yet::

   drc   fail rule/M5.AUX.3: 173490 of 'M5 may not bend' at (519.96, 95.33)
         fail rule/M5.W.3: 87201 of 'M5 horizontal width may not be an even
         integer multiple of its minimum width'
         fail rule/M6.W.2: 1939 of 'Max. vertical width of M6 : 640nm'
         fail rule/V7.S.1-2-3: 166 of 'Min. spacing between V7 : 45nm' at
         (189.53, 81.12)
   lvs   fail shorts: 1 shorts: VDD to VSS to _00005_ to _00076_ (the
         database has no metal on M5 at 3.648 107.175 um)

The V7 markers lie in the tile grid's M7-M8 via arrays, which the grid
joins without a cut pitch. The M5 and M6 markers and the short were not
traced in this run.

The checks that passed include bench, coverage (100% of 800 lines and 315
branches), mutants (30 of 30 and 20 of 20), equiv, rtl, routing, power
(187 mW, each tile at its own run's 6.31 mW), IR drop (1.51% on VSS and
1.43% on VDD against 2.5%) and levels (o02 on the same GDS and RTL).

The project's own checks ran on the routed databases as well:

=========================  ==========================================
Check                      Result
=========================  ==========================================
scan-sim-top               SCAN PASS 10 chains, longest 5115
flat-timing, ss func       -1.3 ps setup (the top's own path)
flat-timing, ff func       -7.5 ps hold, TNS -84.4 ps, scan ports
flat-timing, shift         met at SS and FF
figures-top                met, 37 of 408 band tracks a tile in use
=========================  ==========================================

The band figure first counted 123 spine wires on M6 as outside the band,
because they overhang a tile's edge beside the band by part of their
width. It now counts only a reach into the tile's covered M6, and its
negative run still catches a wire across a tile below its band.

4. Unchecked
============

The router's 30 passes were not examined for wasted effort. The cause of
the shared-name misreading was inferred from the figures, not traced in
the SPEF. No ECO stage exists for the last picoseconds of setup and hold.
