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

## Targets and results

The figures below come from commit `f96d64c` (CI runs c02 and c03 from
clean clones, and the top placement p03). Runs are listed in
`runs/runs.csv`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 909 ps | tile placed: +21.9 ps worst setup slack; top placed: +1.8 ps with `scan_en` low, -2886.9 ps with `scan_en` free | c02, p03 |
| Throughput, two views | 1000 triangles per 1000 cycles | 1000 | bench `workload` |
| Throughput, four views | 500 triangles per 1000 cycles | 500 | bench `workload` |
| Latency to first queued stamp | at most 24 cycles | 19 | `make latency` |
| Credit loop | at most 4 x `RF_ENTRIES` = 16 cycles | 10 (worst of eight triangles) | `make latency` |
| Tile cells (synthesized) | 28,000 planned, 56,000 ceiling | 29,900 | c02 |
| Top cells (synthesized) | 14,000 planned, 28,000 ceiling | 25,060 | c02 |
| `RF_ENTRIES` | 3 to 5, nearest 28,000 tile cells | 4 (27,826 cells in the first synthesis) | s01 |
| SLVT share | at most 32% at each level | tile 17.7% placed, top 20.3% synthesized | c02 |
| Tile utilization | 54% after routing | 46.0% placed (routing not yet run) | c02 |
| Hold at FF, IR drop, DRC, LVS, routed timing | limits in `signoff/*.limits.toml` | not yet run | |

Setup slack is measured with ideal clocks, 5% derates and the 27 ps
uncertainty. Figures that rest on the SRAMs' typical-only Liberty views are
estimates.

## Status

Closed:
- Reference model with its self-test, generated test cases, full RTL of both
  levels, and the self-checking testbench. `signoff --only
  lock,design,bench,mutants` passes at the top.
- Synthesis of both levels, constraints by level and mode, and the tile's
  floorplan, power grid and placement with scan flops and clock gates in.
- Top floorplan with the tiles in two rows, the SRAMs in the spine, pins by
  edge and the M8/M9 mesh, placed.

Open (each miss with its figure also stands in `signoff/pending`):
- Scan chains are not stitched, and no clock tree, routing, GDS, hand-off
  views or full sign-off run exists yet. No level is signed off.
- The tile's IR-drop share (0.5%) is estimated at 5.2 mV in the M6 band
  against 3.5 mV allowed, from an OpenROAD grid analysis at 20% activity.
- The mutant checks pass at both levels, but four mutants survive at each
  (listed in the notes of the check); each needs a better test.
- The top's placed worst setup slack is +1.8 ps with `scan_en` held low, but
  -2886.9 ps with `scan_en` free, as the sign-off `func` mode leaves it: slew
  repair buffers the scan enable as a chain of about 60 buffers along the
  spine (runs/p03.rst). The enable needs a built distribution tree.
- Synthesis merges the top's reset synchronizer output with the eight
  stream outputs' local reset copies into one flip-flop. That flop then feeds
  the STATUS core-in-reset synchronizer, the one crossing that
  `signoff --only crossings` still finds unlisted on the placed top.

## Use

The test command is `make ci` (run by `.ci/run`). It runs the model
self-test, the check that the committed cases equal the generator's output,
`signoff run --only lock,design,bench,mutants` at both levels, the latency
test, the tile flow through placement with the floorplan check and its
negative test, and `signoff run --early` at both levels.

Other targets: `make place-tile`, `make views-tile`, `make synth-top`,
`make place-top`, `make latency`, `make model-test`, `make cases`.

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of the tile, the top and shared wrappers |
| `tb/` | top-level testbench and the SRAM and clock-gate models |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/` | generated cases and the latency test |
| `constraints/` | SDC of both levels in `func` and `shift` mode |
| `flow/` | Yosys and OpenROAD scripts by stage, and the checks |
| `designs/`, `signoff/` | sign-off descriptions and configurations |
| `runs/` | table of runs and records of the runs that decided something |
