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

The picture shows the routed top of the `make signoff` run m03 (tiles as
abstracts, their M6 band in pink, supply grid and fill hidden).

**Not signed off as a whole.** The tile `rast_tile` is routed to GDS and
signed off (`SIGNOFF PASS` in m03). The top is routed to GDS over the
tile's views with no router violation and meets setup and hold at SS and FF
with extracted parasitics, and its sign-off run in m03 fails on the misses
listed below.

## Targets and results

The figures below come from commit `32d9ca9` (RTL of `fa80e73`, frozen), as
built by `make signoff` from a clean clone: run m02 built the tile from
`48201ad`, and run m03 resumed in the same clone at `32d9ca9`, whose only
change to the flow is the top's global route stage, so the tile's stages
were kept by their keys. CI run c08 passed on `2f1035d`. All runs are listed in
`runs/runs.csv`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, tile, extracted | 909 ps, slack at least 0 | +6.9 ps setup at SS, +10.4 ps hold at FF | m03 |
| Core clock, top, extracted | 909 ps, slack at least 0 | +13.6 ps setup at SS, +2.1 ps hold at FF (flow); sign-off slack met in both modes at SS, TT and FF | m03 |
| Flat timing, top and tiles | slack at least 0 | func: +9.5 ps setup and +4.6 ps hold at SS, -8.7 ps hold at FF on 3 endpoints into tile 7's queue SRAM (SRAM hold an estimate); shift: met at SS and FF | m03 |
| Top global route | no overflow | 0 | m03 |
| Top detailed route | no violation | 0 after 31 passes | m03 |
| Top slew | 320 ps | 8 pins over at SS (worst 340.8 ps), none at TT and FF | m03 |
| Top clocks | port registers within 45 ps of the mean, slew 60 ps | met | m03 |
| Throughput, two views | 1000 triangles per 1000 cycles | 1000 (worst of random, bin-row and bin-column order) | bench `workload` |
| Throughput, four views | 500 triangles per 1000 cycles | 500 (worst of the three orders) | bench `workload` |
| Latency to first queued stamp | at most 24 cycles | 19 | `make latency` |
| Credit loop | at most 4 x `RF_ENTRIES` = 16 cycles | 10 | `make latency` |
| Tile cells | 28,000 planned | 29,742 synthesized, 33,413 routed (fill and taps aside) | m02 |
| Top cells | 14,000 planned, 28,000 in the limits | 25,555 synthesized, 38,010 routed (fill and taps aside) | m03 |
| `RF_ENTRIES` | 3 to 5 | 4 | s01 |
| SLVT share | at most 32% at each level | tile 14.9%, top 14.0%, both routed | m02, m03 |
| Tile utilization | 54% after routing | 50.1% | m02 |
| Tile IR drop | 0.5% | 0.37% (2.59 mV) at 6.41 mW | m03 |
| Top IR drop | 2.5% | 1.54% on VDD, 1.46% on VSS, at 191 mW (SRAM power an estimate) | m03 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | m03 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20, tile 30 of 30 and 20 of 20 | m03 |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## Status

Closed:
- The tile passes the whole sign-off run (m03): bench, coverage, mutants,
  gate-level simulation, equivalence, crossings, timing in both modes at SS
  and FF with extracted parasitics, electrical, clocks, IR drop, DRC, LVS
  and the record of its figures.
- `make signoff` has run from a clean clone through every level to GDS,
  both sign-off runs and the own checks (m02 and m03).
- Top: timing with extracted parasitics (setup and hold in both modes at
  SS, TT and FF), port-register skew and clock slew, LVS, gate-level
  simulation, IR drop and the grid, equivalence, crossings, coverage and
  mutants, the GDS merge under the tile's own cell names, and every DRC
  rule but one (m03).
- Reference model, generated cases, full RTL of both levels and the
  self-checking testbenches (twelve runs of the top's bench and nine of the
  tile's own). RTL freeze is declared at the RTL of `2038589`, with one
  change since (the tile's assertions start at the first reset, for the
  top's gate-level simulation). The routed tile outline is 124.092 x
  78.840 um and the routed top die 531.468 x 214.920 um.
- Second review of the plan: two-view bin ownership is (bx + by) mod 4
  (DR-17), and the core reset is synchronized on both edges so that the
  ports change only on a clock edge (DR-18).
- Tile: scan chain by location, clock tree from the spine-edge pin with a
  subtree for each clock gate, routing with no router violation, extraction,
  GDS, and the hand-off views (LEF with the M6 band open, Liberty at SS, TT
  and FF, one corner a session).
- Top: scan-enable tree, chains 8 and 9, clock trees with the clock gates
  among their registers, the port registers balanced on the mean arrival,
  the SRAM and tile clock pins hung on the register tree, read stages beside
  their queues, resistance-aware global routing with no overflow, detailed
  routing with no violation, extraction, netlist, SDC, SPEF and GDS with the
  tile's GDS merged under its own cell names.
- Own checks, each seen to fail on a bad input: floorplan and chain check,
  four-state simulation, scan shift simulation (all ten chains of the
  routed top pass), flat timing, floorplan figures, the register-file port
  report and the `scan_en` usage checker.

Open (each sign-off miss with its figure stands in `signoff/pending`):
- Top electrical: 8 pins over the 320 ps slew limit at SS, the worst
  340.8 ps. No post-route repair or ECO stage exists yet.
- Top DRC: 4 markers of one rule (M7 may not bend) where an M6-M7 grid via
  at the north end of the tile grid's VDD M7 straps over tiles 5 and 7
  reaches 2 to 18 nm past the strap's edge. Every other rule passes on the
  238 windows drawn.
- Flat timing of the top with the tiles' netlists and SPEF misses hold at
  FF by 8.7 ps in `func` mode, on three of tile 7's stamp outputs into its
  queue SRAM, whose hold time comes from the typical-only view.
- The top has no row in `runs/signoff.csv`, since it is recorded only once
  it passes.
- The routed tile is at 50.1% utilization against 54%: cell area grows
  8.4% from the scan netlist to routing, where the outline assumes 16%.
  The figures script's band of 50 to 54% passes it, so that script does
  not hold the tile to the 54% target.
- The global router takes most stream hops through the spine rather than
  the tiles' M6 band (0 to 26 stream nets over each tile's band, m03).
- The top's sign-off verdict in m03 is FAIL, not OPEN, because four pending
  rows (setup, hold, port skew and clock slew) found nothing left to fail
  and were removed after the run.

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
