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

![Placed top: eight tiles in two rows around the spine of top logic and SRAMs](doc/images/rast_top_placed.png)

The picture shows the placed top of run p03 (tiles as abstracts, their M6
band in red, the twelve SRAMs in the spine).

**Not signed off as a whole.** The tile `rast_tile` is routed to GDS and
signed off (`SIGNOFF PASS`, run o01). The top is placed over the routed tile
views with its clock trees and routes globally with no overflow, but it has
no detailed route, GDS or sign-off run yet.

## Targets and results

The figures below come from commit `b56b947` (RTL of `2038589`, frozen): the
routed tile t10, the tile sign-off run o01 on it, the top runs p04 and r02,
and CI run c05 from clean clones. Runs are listed in `runs/runs.csv`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, tile, extracted | 909 ps, slack at least 0 | +11.6 ps setup at SS, +3.4 ps hold at FF | t10, o01 |
| Core clock, top | 909 ps | +1.0 ps setup at SS and -30.7 ps hold at FF after the clock tree; -586.1 ps setup on global-route wires | r02 |
| Top global route | no overflow | 0 (8,509 in r01 before the stream-output region was fixed) | r02 |
| Throughput, two views | 1000 triangles per 1000 cycles | 1000 (worst of random, bin-row and bin-column order) | bench `workload` |
| Throughput, four views | 500 triangles per 1000 cycles | 500 (worst of the three orders) | bench `workload` |
| Latency to first queued stamp | at most 24 cycles | 19 | `make latency` |
| Credit loop | at most 4 x `RF_ENTRIES` = 16 cycles | 10 | `make latency` |
| Tile cells | 28,000 planned | 29,792 synthesized, 32,745 routed | t09, t10 |
| Top cells (synthesized) | 14,000 planned, 28,000 in the limits | 25,555 | synthesis of 2038589 |
| `RF_ENTRIES` | 3 to 5 | 4 | s01 |
| SLVT share | at most 32% at each level | tile 13.1% routed, top 23.9% synthesized | t10, synthesis of 2038589 |
| Tile utilization | 54% after routing | 49.9% | t10 |
| Tile IR drop | 0.5% | 0.37% on VSS, 0.34% on VDD, at 6.31 mW | o01 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | c05 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20, tile 30 of 30 and 19 of 20 | c05 |

Figures that rest on the SRAMs' typical-only Liberty views, and every top
figure over the placed tile views, are estimates.

## Status

Closed:
- The tile passes the whole sign-off run (o01): bench, coverage, mutants,
  gate-level simulation, equivalence, crossings, timing in both modes at SS
  and FF with extracted parasitics, electrical, clocks, IR drop, DRC and LVS.
- Reference model, generated cases, full RTL of both levels and the
  self-checking testbench (eleven runs). RTL freeze is declared at the RTL
  of `2038589`; the routed tile outline is 123.984 x 78.300 um, and the top
  die is 531.360 x 214.380 um as floorplanned over the routed tile views.
- Second review of the plan: two-view bin ownership is (bx + by) mod 4
  (DR-17), and the core reset is synchronized on both edges so that the
  ports change only on a clock edge (DR-18).
- Tile: scan chain by location, clock tree from the spine-edge pin with a
  subtree for each clock gate, routing with no router violation, extraction,
  GDS, and the hand-off views (LEF with the M6 band open, Liberty at SS, TT
  and FF, one corner a session).
- Top: scan-enable distribution tree, chains 8 and 9, clock trees with the
  SRAM and tile clock pins hung on the register tree.
- Own checks, each seen to fail on a bad input: floorplan and chain check,
  four-state simulation, scan shift simulation, flat timing, floorplan
  figures and the register-file port report.

Open (each sign-off miss with its figure stands in `signoff/pending`):
- The top routes globally with no overflow, but reads -586.1 ps of setup
  and -179.7 ps of hold on the global-route wires, not yet examined. Hold
  repair after the tree stops at its buffer limit (-30.7 ps at FF). No
  detailed route, GDS, flat timing over routed databases or top sign-off
  exists yet.
- Tile hold at FF is +3.4 ps, less than the 4 to 6 ps that flat timing has
  been seen to lose at a top.
- The routed tile is at 49.9% utilization against 54%: cells grew 7.1% from
  the scan netlist to routing, where the outline assumed 16%.
- One mutant of the tile's draw (98, the walker's block token) can only be
  reached with broadcasts that setup never sends; it needs a tile-level
  bench.
- An ECO stage on the routed tile is not yet working (its incremental
  detailed route was stopped, runs/t10.rst).

## Use

The test command is `make ci` (run by `.ci/run`). It runs in three lanes:
the model self-test, the check that the committed cases equal the
generator's output, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the latency test, and the tile flow through placement with
the floorplan and chain check and its negative test, quick tile views, top
synthesis and `signoff run --early` at both levels.

`make signoff` rebuilds every level to GDS, runs the sign-off command at
each level and the own checks, and builds the hand-off views. It takes
hours and runs outside CI. Other targets: `make handoff-tile`, `make top`,
`make xcheck`, `make scan-sim-tile`, `make scan-sim-top`, `make flat-timing`,
`make figures-tile`, `make figures-top`, `make rf-ports`,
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
