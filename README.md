# Riberry-RAST

Riberry-RAST is the multiview rasterizer of one shader slice of a mobile
headset GPU. It takes triangles from the geometry front end, sets each one up
once, holds up to 64 set-up triangles in four SRAMs and broadcasts them to
eight tiles. Each tile serves one view and an interleaved share of that
view's 32x32 bins, walks its bins, rejects empty 8x8 blocks and covers one 4x4
stamp per cycle. Each tile's stamps pass through a 128-entry stamp queue to
their own valid/ready stream. Configuration is an AHB-Lite slave on a fabric
clock asynchronous to the 1.1 GHz core. The design is built for ASAP7: eight
copies of the hardened tile `rast_tile` and the top `rast_top` with twelve SRAM
macros.

![Routed top: eight tiles in two rows around the spine of top logic and SRAMs](doc/images/rast_top_routed.png)

The picture shows the routed top of run r04 (tiles as abstracts, their M6
band in pink, supply grid and fill hidden).

**Not signed off as a whole.** The tile `rast_tile` is routed to GDS and
signed off (`SIGNOFF PASS`, run o02). The top is routed to GDS over the
tile's views with no router violation and has run the whole sign-off
(o03), which fails on the misses listed below.

## Targets and results

The figures below come from commit `86f7d5c` (RTL of `2038589`, frozen):
the routed tile t10 and its sign-off run o02, the top runs r03 and r04 and
the top's sign-off run o03, and CI run c07 from a clean clone. Runs are
listed in `runs/runs.csv`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, tile, extracted | 909 ps, slack at least 0 | +11.6 ps setup at SS, +3.4 ps hold at FF | t10, o02 |
| Core clock, top, extracted | 909 ps, slack at least 0 | -1.3 ps setup at SS (2 endpoints), -0.6 ps hold at FF (1 endpoint) | o03 |
| Flat timing, top and tiles | slack at least 0 | func: -1.3 ps setup at SS, -7.5 ps hold at FF on scan ports through the tiles; shift: met at SS and FF | r04 |
| Top global route | no overflow | 0 | r03 |
| Top detailed route | no violation | 0 after 30 passes | r04 |
| Throughput, two views | 1000 triangles per 1000 cycles | 1000 (worst of random, bin-row and bin-column order) | bench `workload` |
| Throughput, four views | 500 triangles per 1000 cycles | 500 (worst of the three orders) | bench `workload` |
| Latency to first queued stamp | at most 24 cycles | 19 | `make latency` |
| Credit loop | at most 4 x `RF_ENTRIES` = 16 cycles | 10 | `make latency` |
| Tile cells | 28,000 planned | 29,792 synthesized, 32,745 routed | t09, t10 |
| Top cells | 14,000 planned, 28,000 in the limits | 25,555 synthesized, 35,080 routed (fill and taps aside) | synthesis of 2038589, r04 |
| `RF_ENTRIES` | 3 to 5 | 4 | s01 |
| SLVT share | at most 32% at each level | tile 13.1%, top 14.9%, both routed | t10, r04 |
| Tile utilization | 54% after routing | 49.9% | t10 |
| Tile IR drop | 0.5% | 0.37% on VSS, 0.34% on VDD, at 6.31 mW | o02 |
| Top IR drop | 2.5% | 1.51% on VSS, 1.43% on VDD, at 187 mW (SRAM power an estimate) | o03 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | o02, o03 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20, tile 30 of 30 and 20 of 20 (19 of 20 by the top's bench alone) | o02, o03 |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## Status

Closed:
- The tile passes the whole sign-off run (o02): bench, coverage, mutants,
  gate-level simulation, equivalence, crossings, timing in both modes at SS
  and FF with extracted parasitics, electrical, clocks, IR drop, DRC and LVS.
- Reference model, generated cases, full RTL of both levels and the
  self-checking testbenches (twelve runs of the top's bench and nine of the
  tile's own). RTL freeze is declared at the RTL of `2038589`; the routed
  tile outline is 123.984 x 78.300 um and the routed top die 531.360 x
  214.380 um.
- Second review of the plan: two-view bin ownership is (bx + by) mod 4
  (DR-17), and the core reset is synchronized on both edges so that the
  ports change only on a clock edge (DR-18).
- Tile: scan chain by location, clock tree from the spine-edge pin with a
  subtree for each clock gate, routing with no router violation, extraction,
  GDS, and the hand-off views (LEF with the M6 band open, Liberty at SS, TT
  and FF, one corner a session).
- Top: scan-enable tree, chains 8 and 9, clock trees with the clock gates
  among their registers and the SRAM and tile clock pins hung on the
  register tree, read stages beside their queues, resistance-aware global
  routing with no overflow, detailed routing with no violation, extraction,
  netlist, SDC, SPEF and GDS with the tile's GDS merged (r03, r04).
- Own checks, each seen to fail on a bad input: floorplan and chain check,
  four-state simulation, scan shift simulation (all ten chains of the
  routed top pass), flat timing, floorplan figures, the register-file port
  report and the `scan_en` usage checker.

Open (each sign-off miss with its figure stands in `signoff/pending`):
- Top timing misses by picoseconds: -1.3 ps setup at SS on stream 0's
  return run, -0.6 ps hold at FF into tile 5's queue SRAM. No ECO stage
  exists yet.
- Top electrical: 189 pins over the 320 ps slew limit at SS, the worst at
  stream repeaters' inputs. The global router takes most stream hops
  through the spine rather than the tiles' M6 band.
- Top clocks: port registers up to 167 ps from the mean clock arrival
  against 45 ps, and one clock pin at 71.4 ps slew against 60 ps at TT.
- Top DRC (on 238 of 1188 windows): M5 bends, widths and spacing and M6
  heights near the east end, and V7 spacing in the tile grid's M7-M8 via
  arrays, whose connection has no cut pitch.
- Top LVS finds one short that joins VDD, VSS and two signal nets: the
  GDS has M5 metal at the west edge that the database lacks.
- Top gate-level simulation fails at time 0 from random starts: the tiles
  see their reset released for the first cycles, and their RTL assertions
  check arbitrary state.
- Flat timing of the top with the tiles' netlists and SPEF misses hold at
  FF by 7.5 ps in `func` mode, on the scan ports' paths through the tiles.
- The routed tile is at 49.9% utilization against 54%: cells grew 7.1% from
  the scan netlist to routing, where the outline assumed 16%.
- `make signoff` has not yet run end to end from a clean checkout.

## Use

The test command is `make ci` (run by `.ci/run`). It runs in three lanes:
the model self-test, the check that the committed cases equal the
generator's output, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the latency test, the `scan_en` usage run and its negative
run, and the tile flow through placement with
the floorplan and chain check and its negative test, quick tile views, top
synthesis and `signoff run --early` at both levels.

`make signoff` rebuilds every level to GDS, runs the sign-off command at
each level and the own checks, and builds the hand-off views. It takes
hours and runs outside CI. Other targets: `make handoff-tile`, `make top`,
`make xcheck`, `make scan-sim-tile`, `make scan-sim-top`, `make flat-timing`,
`make figures-tile`, `make figures-top`, `make rf-ports`, `make scan-enable`,
`make check-negative`, `make latency`, `make model-test`, `make cases`.

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of the tile, the top and shared wrappers |
| `tb/` | top-level testbench and the SRAM and clock-gate models |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/` | generated cases, the latency test, the four-state and scan benches |
| `constraints/` | SDC of both levels in `func` and `shift` mode |
| `flow/` | Yosys and OpenROAD scripts by stage, the own checks, CI |
| `designs/`, `signoff/` | sign-off descriptions, configurations, pending list |
| `runs/` | table of runs and records of the runs that decided something |
