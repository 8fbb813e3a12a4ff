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

The picture shows the routed top of the `make signoff` run m04h (tiles as
abstracts, their M6 band in pink, supply grid and fill hidden). The four
cyan bundles over tiles 1, 2, 5 and 6 are the outer tiles' stamp streams on
M6 in the bands.

**Signed off at both levels.** The tile `rast_tile` gives `SIGNOFF PASS`
at its 54% outline (m04d with `--record`, and m04h against the record), and
the top `rast_top` gives `SIGNOFF PASS` (m04i with `--record`), with the
die-area goals of both levels met. Every own check passes on m04h's databases
(the top figures script once its track count was corrected). The
figures rest on the SRAMs' typical-only Liberty views where those are
involved, and are estimates there. What is still open is listed below.

## Targets and results

The figures below come from run m04 (records `runs/m04.rst`), built by
`make signoff THREADS=8` in one clone with an empty build folder at the
start: the tile from `d8d60d6`, the top from `ef3f8ac` to its routed
database, and the top's post-route ECO, final stage, GDS, both sign-off runs
and the own checks at `2cb72dd` (m04h), each stage kept by its keys where
its inputs had not changed. The figures script's correction (`b010750`)
came after m04h and was rerun on its databases. The RTL is that of
`fa80e73` (frozen). CI run c10 passed on `012c6ad`. All runs are listed in
`runs/runs.csv`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, tile, extracted | 909 ps, slack at least 0 | +9.9 ps setup at SS, +8.8 ps hold at FF | m04a, m04d |
| Core clock, top, extracted | 909 ps, slack at least 0 | sign-off: +22.0 ps setup at SS, +7.2 ps hold at FF, met in both modes at SS, TT and FF | m04h |
| Flat timing, top and tiles | slack at least 0 | func: +13.2 ps setup and +16.4 ps hold at SS, +6.1 ps hold at FF; shift: +17.4 ps hold at SS, +13.5 ps at FF (SRAM hold an estimate) | m04h |
| Top global route | no overflow | 0 | m04c |
| Top detailed route | no violation | 0 after 6 passes, 0 after the ECO's route | m04c, m04h |
| Top slew | 320 ps | 0 pins over at SS, TT and FF (worst 318.9 ps) | m04h |
| Top clocks | port registers within 45 ps of the mean, slew 60 ps at TT | met, clock slew 50.0 ps | m04h |
| Throughput, two views | 1000 triangles per 1000 cycles | 1000 (worst of random, bin-row and bin-column order), RTL and final netlists | m04h |
| Throughput, four views | 500 triangles per 1000 cycles | 500 (worst of the three orders), RTL and final netlists | m04h |
| Latency to first queued stamp | at most 24 cycles | 19 | m04h (`make latency`) |
| Credit loop | at most 4 x `RF_ENTRIES` = 16 cycles | 10 | m04h (`make latency`) |
| Tile cells | 28,000 planned | 29,742 synthesized, 33,398 routed (fill and taps aside) | m04a |
| Top cells | 28,000 in the limits | 25,555 synthesized (26,810 with its hierarchy, by unit in the specification), 38,886 routed | m04h, u01 |
| `RF_ENTRIES` | 3 to 5 | 4 | s01 |
| SLVT share | at most 32% at each level | tile 14.9%, top 13.6%, both routed | m04a, m04h |
| Tile utilization | 54% after routing, within half a point | 53.7% | m04a |
| Tile die area | at most 9,150 um2 | 9,140.0 um2 (120.042 x 76.140 um) | m04a |
| Top die area | at most 108,800 um2 | 108,339 um2 (515.754 x 210.060 um), channels 10.422 um | m04c |
| Stream band | outer streams east in the tiles' M6 band | 300 of 300 stream hops routed through the bands | m04c |
| Tile IR drop | 0.5% | 0.42% (2.97 mV) at 6.37 mW | m04d |
| Top IR drop | 2.5% | 1.56% on VDD, 1.42% on VSS, at 191.0 mW (SRAM power an estimate) | m04h |
| Coverage | 90% lines and branches | 100% and 100% at both levels | m04h |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20, tile 30 of 30 and 20 of 20 | m04h |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## Status

Closed:
- Both levels give `SIGNOFF PASS` from one `make signoff` clone: the tile
  at the 54% outline (checks of bench, coverage, mutants, gate-level
  simulation, equivalence, crossings, timing in both modes at SS, TT and FF,
  electrical, clocks, IR drop, DRC, LVS, goals and the record), and the top
  on the tile's views with the same checks and its grid, macros and levels.
- Tile outline from the growth measured in m02 (8.4%): routed at 53.7%,
  die 9,140 um2 against the goal of 9,150 um2. The floorplan figures script
  now holds the tile to 53.5% to 54.5% and fails on m02's tile (50.1%).
- Top, by class of m03's misses (records `runs/m04.rst`):
  - DRC: the grid removes a spine stack's V6 array where it stands partly
    over a tile strap's end, and stops if any such array remains; 0 judged
    markers on the windows drawn.
  - Slew: repair margin 30% at global route from the measured estimate
    error, repair again after the hold buffers, scan SI loads kept at the
    driver when stream repeaters go in, a 320 ps limit on every tile input
    in the tile's views, and the post-route ECO; 0 pins over.
  - Flat hold: the tile's views carry the latest arc only, so the top
    derates their early arcs to 0.87 from the measured ratio; flat timing
    passes at SS and FF in both modes.
  - Stream band: each stream hop is guided through the band; 300 of 300
    routed there, and the top routes in 6 passes where m03 took 12.
  - Record: the top's figures are in `runs/signoff.csv`.
- Post-route ECO stage (`make eco-top`, `flow/common/eco.tcl` and
  `flow/common/eco_vt.tcl`): extraction in its own session, slew, setup and
  hold repair on extracted parasitics, clock leaf buffers moved to their
  sinks, incremental global and detailed route, and a second round of
  threshold swaps. The top's final stage reads its result.
- `make flat-timing` runs every corner and mode and fails at the end.
- Hand-off: `make handoff` collects GDS, LEF, Liberty at SS and FF,
  netlists, SPEF and flattened SDC of both levels with a manifest, and reads
  each back (OpenROAD, KLayout); `make handoff-negative` fails on faults.
  `doc/integration.rst` holds the notes for the chip team.
- Exit figures: `make rf-ports` (each port's worst setup at SS and hold at
  FF with its path, beside the tile's worst), `make throughput` (by order
  and view count, RTL and gate-level), `make latency`, `make units-top`
  (the top's cells by unit).
- Reference model, generated cases, full RTL of both levels and the
  self-checking testbenches. RTL freeze stands (declared at `2038589`, with
  one change since, the tile assertions' reset, at `fa80e73`).
- Own checks, each seen to fail on a bad input: floorplan and chain check,
  four-state simulation, scan shift simulation (all ten chains of the
  routed top pass), flat timing, floorplan figures, the register-file port
  report, the throughput table, the unit count and the `scan_en` usage
  checker.

Open:
- Release 1.0 is not yet made: `make signoff` and `--release` at both
  levels from a clean checkout of the commit to release, then `make
  handoff`, have not run. `make handoff` has run on m04h's databases (31
  files, every view read back; the work tree held the emptied pending list
  of the record run and the new picture, so the manifest marks it dirty).
- m04 is one clone brought forward through eight commits, each stage kept
  by its keys where its inputs had not changed (Section 1 of
  `runs/m04.rst`); no single uninterrupted `make signoff` from an empty
  build folder has run at the final commit. The top's `SIGNOFF PASS` is the
  `--record` run that followed `make signoff`'s `SIGNOFF OPEN` (record
  only).
- The figures of `doc/integration.rst` come from m03 and m04 as marked.
- The top's DRC was judged by the command on the windows it draws: 229 of
  the die's 1,144 in m04h and m04i, and another draw of 229 with `--seed 2`
  (d01), all with 0 judged markers; the tile's on 36 of 104. The other
  windows have not been run.
- The tile's placement, at a target density of 0.60, leaves a strip along
  its south edge without cells.
- The tile's ECO stage exists (`make eco-tile`) but is not in the tile's
  chain, since the tile meets every check once routed.
- The worst slew at SS is 318.9 ps against 320 ps (`_28999_/A`).

## Use

The test command is `make ci` (run by `.ci/run`). It runs in three lanes:
the model self-test, the check that the committed cases equal the
generator's output, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the latency test, the `scan_en` usage run and its negative
run, and the tile flow through placement with
the floorplan and chain check and its negative test, quick tile views, top
synthesis and `signoff run --early` at both levels.

`make signoff` rebuilds every level to GDS, runs the sign-off command at
each level and the own checks. It takes hours and runs outside CI. `make
handoff` then collects and reads back the hand-off views. Other targets:
`make handoff-tile`, `make top`, `make eco-top`, `make eco-tile`, `make
xcheck`, `make scan-sim-tile`, `make scan-sim-top`, `make flat-timing`, `make
figures-tile`, `make figures-top`, `make rf-ports`, `make throughput`, `make
units-top`, `make scan-enable`, `make check-negative`, `make
handoff-negative`, `make latency`, `make model-test`, `make cases`.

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
