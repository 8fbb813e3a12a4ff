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

The picture shows the routed top of the release run m06 of release 1.0,
whose layout m09a repeats (tiles as
abstracts, their M6 band in pink, supply grid and fill hidden). The four
cyan bundles over tiles 1, 2, 5 and 6 are the outer tiles' stamp streams on
M6 in the bands.

**Release 1.1, STATUS.DRAINED as an ECO on the routed top.** Commit
`4ecfc2b` adds STATUS bit 3, DRAINED, to the routed top of release 1.0.1
as a functional ECO (`make eco`, `signoff/rast_top_drained.toml`); the tile
is unchanged. In the release run m14 (`runs/m14.rst`), one `make signoff
THREADS=8` from a fresh clone with an empty build folder built every level
and the ECO and gave `SIGNOFF PASS` at `rast_tile`, `rast_top` and the
ECO'd top `rast_top_drained` (its `[frozen]` table and goals included);
`--release` then gave `SIGNOFF PASS` at the tile and at the ECO, and `make
handoff` delivered the ECO'd top and read every view back. The ECO meets
its cell and rerouted-net targets (71 cells added, 0 removed, 0 moved, 228
nets rerouted of at most 250) and repeats by content. It misses one target
of its own: 257 endpoints of 1.0.1 lose more than 2 ps of setup and 29 of
hold (`signoff/pending`, row `eco-slack`). `runs/d07.rst` gives their
causes: 122 of the setup endpoints lie behind start registers whose
outputs the new logic taps, which no routing can keep under 2 ps, and most
of the rest behind coupling to the new nets and to start nets that the
router moved. Every own check but `make eco-slack` passed on both tops.
Release 1.1 is thus signed off by the command at every level, with the
2 ps bar open. m14 is the first release run with the ECO method of
`51c57ac`, which gives the start nets their global-route guides back
(`runs/d06.rst`); the earlier release runs of 1.1, m10, m12 and m13 (660
and 222 endpoints over 2 ps), are recorded as they were.

**Since release 1.1: the hold of `scan_en` into the fabric is timed.**
The released constraints gave the 299 paths from the core-timed input
`scan_en` to the fabric chain and the fabric clock gates no hold check in
either mode, since the hold false path between the clocks started at the
clock `core_clk`. Commit `05a6341` starts every crossing bound and hold
false path between the clocks at registers and gives `scan_en`'s fabric
multicycle its hold half (launch edge). The own check `make scan-en-hold`
(`dd10f4f`) times every one of those paths flat at SS and FF and fails on
the released constraints (no hold path) and on a missed hold. Run m15
built everything from a fresh clone of `dd10f4f` with an empty build
folder (`runs/m15.rst`): the layout did not change (the ECO's database is
m14's by sha256), the 299 paths hold by at least +555.8 ps at SS and
+364.7 ps at FF on the delivered top, and `make handoff` wrote the mended
exceptions into the hand-off SDC. Its sign-off record failed on the new
count of exceptions (11) and multicycles (28); once those were recorded
(`6ff690d`), run m15b, `make signoff` at `6ff690d` in the same clone,
with m15's build reused by content, gave `SIGNOFF PASS` at `rast_tile` (28 checks), `rast_top` (30) and
`rast_top_drained` (31), with every own check passing but `eco_slack`
(pending, as in m14).

The interface specification, the specification and the integration notes
now also give the tile's `bc_idle` timing and the rules on resets, clock
stops, clock periods and commit counts that were left open (`a4e4730`),
each confirmed on the RTL by simulation. One of them is a usage limit:
`core_clk` must run through the first seven `fabric_clk` cycles after
`fabric_rst_n` is released (integration notes, Section 5).

Two settings of the ECO stage are on trial, each off by default, so that
`make signoff` builds m14's ECO'd top. `ECO_NEW_LAYERS=upper` moves the
new nets' M2 and M3 guides to M4 and M5: on m14's start, trial d07d left
209 setup and 12 hold endpoints over 2 ps, but it was neither signed off
nor repeated. `ECO_SPACE=all` spaces the new nets on M2 and M3 too: trial
d07c made the router move 397 start nets and left 696 and 95. `make
eco-losses` names, for losses at nets that kept their pins and wires, the
neighbour whose coupling changed most (`runs/d07.rst`).

**Release 1.0, signed off at both levels.** Commit `d5813e6` was built
once from a fresh clone with an empty build folder (`make signoff
THREADS=8`, run m06). In that run the tile `rast_tile` and the top
`rast_top` each gave `SIGNOFF PASS`, and every own check passed. `signoff
run --release` then gave `SIGNOFF PASS` at both levels, and `make handoff`
built every view and read each one back. The die-area goals of both levels
are met and `signoff/pending` is empty. Figures that rest on the SRAMs'
typical-only Liberty views are estimates. What is still open is listed
below.

**Release 1.0.1, two equal builds signed off at both levels.** A rebuild
of `d5813e6` did not repeat m06, because one placement command gave one
of two results at 8 threads. Commit `07b319f` was built twice, side by
side, from fresh clones with empty build folders (`make signoff
THREADS=8`, runs m09a and m09b). Both passed 15 of 15 steps with `SIGNOFF
PASS` at `rast_tile` and `rast_top` and every own check passing, and the
two builds are equal at every stage of both levels (`make compare-builds`,
record `runs/m08.rst`). In m09a, `signoff run --release` gave `SIGNOFF
PASS` at both levels and `make handoff` built every view and read each
one back. Every sign-off figure of 1.0.1 equals release 1.0's.

## Targets and results

The figures come from the release run m14 of release 1.1 (commit
`4ecfc2b`; record `runs/m14.rst`), except the unit count (u01), the entry
count (s01) and the `scan_en` rows (m15). m15 (`dd10f4f`, mended
constraints) built the same databases, and its sign-off figures equal
m14's but for the counts of exceptions and multicycles (`runs/m15.rst`). m14's sign-off figures of the tile and the released top
equal those of m09a, the release run of 1.0.1 (`runs/m08.rst`), so the
rows marked m09a hold for m14's tile and released top too; the rows marked
m14 give the ECO'd top `rast_top_drained`. All runs are listed in `runs/runs.csv`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, tile, extracted | 909 ps, slack at least 0 | +9.9 ps setup at SS, +8.8 ps hold at FF | m09a |
| Core clock, top, extracted | 909 ps, slack at least 0 | sign-off: +22.0 ps setup at SS, +7.2 ps hold at FF, met in both modes at SS, TT and FF | m09a |
| Core clock, ECO'd top, extracted | 909 ps, slack at least 0 | sign-off: +22.6 ps setup, +7.2 ps hold, met in both modes at SS, TT and FF | m14 |
| ECO, cells | added at most 160, moved 0, removed at most 27 | 71 added, 0 moved, 0 removed, 1 resized | m14 |
| ECO, rerouted nets | at most 250 | 228 | m14 |
| ECO, start endpoints | none loses more than 2 ps | **missed** (pending): 257 lose setup at SS, 29 hold at FF; largest losses 23.4 and 9.55 ps; worst slacks +13.6 to +14.3 ps and +7.2 ps at both in the flow's timing; causes in `runs/d07.rst` (m13, before the start guides were kept: 660 and 222) | m14 |
| ECO, new paths | 5 ps of setup at SS and hold at FF | met in the flow's timing: `drained` +19.6 ps setup, no path under +7.2 ps of hold at FF | m14 |
| `scan_en` into the fabric, func | setup and hold at the launch edge timed and met at SS and FF | 299 of 299 paths timed; hold +555.8 ps at SS and +364.7 ps at FF, setup +6,258.8 ps at SS, on the ECO'd top (released top +556.5 and +363.8 ps) | m15 |
| Flat timing, top and tiles | slack at least 0 | func: +13.2 ps setup and +16.4 ps hold at SS, +6.1 ps hold at FF; shift: +17.4 ps hold at SS, +13.5 ps at FF (SRAM hold an estimate) | m09a |
| Top global route | no overflow | 0 | m09a |
| Top detailed route | no violation | 0 after 6 passes, 0 after the ECO's route | m09a |
| Top slew | 320 ps | 0 pins over at SS, TT and FF (worst 318.9 ps) | m09a |
| Top clocks | port registers within 45 ps of the mean, slew 60 ps at TT | met, clock slew 50.0 ps | m09a |
| Throughput, two views | 1000 triangles per 1000 cycles | 1000 (worst of random, bin-row and bin-column order), RTL and final netlists | m09a |
| Throughput, four views | 500 triangles per 1000 cycles | 500 (worst of the three orders), RTL and final netlists | m09a |
| Latency to first queued stamp | at most 24 cycles | 19 | m09a (`make latency`) |
| Credit loop | at most 4 x `RF_ENTRIES` = 16 cycles | 10 | m09a (`make latency`) |
| Tile cells | 28,000 planned | 29,742 synthesized, 33,398 routed (fill and taps aside) | m09a |
| Top cells | 28,000 in the limits | 25,555 synthesized (26,810 with its hierarchy, by unit in the specification), 38,886 routed; ECO'd top 25,138 resynthesized, 38,957 routed | m09a, u01, m14 |
| `RF_ENTRIES` | 3 to 5 | 4 | s01 |
| SLVT share | at most 32% at each level | tile 14.9%, top 13.6%, both routed | m09a |
| Tile utilization | 54% after routing, within half a point | 53.7% | m09a |
| Tile die area | at most 9,150 um2 | 9,140.0 um2 (120.042 x 76.140 um) | m09a |
| Top die area | at most 108,800 um2 | 108,339 um2 (515.754 x 210.060 um), channels 10.422 um | m09a |
| Stream band | outer streams east in the tiles' M6 band | 300 of 300 stream hops routed through the bands | m09a |
| Tile IR drop | 0.5% | 0.42% (2.97 mV) at 6.37 mW | m09a |
| Top IR drop | 2.5% | 1.56% on VDD, 1.42% on VSS, at 191.0 mW (SRAM power an estimate) | m09a |
| Coverage | 90% lines and branches | 100% and 100% at both levels | m09a |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20, tile 30 of 30 and 20 of 20 | m09a |
| Mutants, ECO'd top | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | m14 |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## Release 1.1

Release 1.1 adds STATUS.DRAINED (bit 3 of STATUS at 0x01C), which reads 1
once no triangle and no stamp is left anywhere in the block, so that
software can power the block down or save a context between frames. It is
a functional ECO on the routed top of release 1.0.1: the tile, the
released RTL and the released flow scripts are unchanged, and `make`
still builds 1.0.1 first. The RTL, bench, model and four-state bench
changes are patches in `eco/drained/`, and `make eco` synthesizes the
patched RTL, finds the new logic's cones, reusing gates that the released
netlist already has and patching `ahb_hrdata[3]` as its released logic OR
the STATUS term, copies them into the released final database, places,
repairs and routes them, and writes the ECO'd top
(`build/rast_top_drained/`). Its sign-off configuration is
`signoff/rast_top_drained.toml`, which includes the top's locked limits
unchanged and adds a `[frozen]` table and the ECO's own targets
(specification, Section 13).

![Area of the release 1.1 ECO: the new cells, selected, along the spine](doc/images/rast_top_drained_eco.png)

The picture shows the box that holds the ECO's 71 new cells, selected, in
the release run m14 (the same cells and places as in m12 and m13); most of them
lie along the spine between the stream outputs at the east end and the
configuration slave.

| Item | Value |
|---|---|
| Version | 1.1 |
| Commit | `4ecfc2b` (no tag is kept in the repository) |
| Release run | m14: a fresh clone with an empty build folder; `make signoff THREADS=8`, then `signoff run --release` on `rast_tile` and on `rast_top_drained`, and `make handoff`, all at `4ecfc2b` |
| `make signoff` | 23 of 24 steps passed (06:04 to 09:32 UTC): tile `SIGNOFF PASS` (28 checks), top `SIGNOFF PASS` (30 checks), `rast_top_drained` `SIGNOFF PASS` (31 checks, frozen and goals included); `eco_slack` failed (Section 2 of `runs/m14.rst`) |
| ECO | 21 gates copied (4 of them the OR patch of `ahb_hrdata[3]`), 3 released gates reused, 3 flops, 25 buffers that keep new loads off start nets, 22 slew repair buffers: 71 cells added, 0 swept, 1 start cell swapped to SLVT for slew, 123 nets routed again, 0 router violations |
| `rast_top_drained` | checks among the 31: equiv, rtl, gatesim, bench, coverage (100% and 100%), mutants (30 of 30 and 20 of 20), slack (+22.6 ps setup, +7.2 ps hold), electrical, clocks, crossings, drc, lvs, record, frozen (the clock tree with the three new flops excepted) and goals: cells added 71 (at most 160), removed 0 (at most 27), moved 0, resized 1, nets rerouted 228 (at most 250) |
| `--release`, ECO | `SIGNOFF PASS rast_top_drained: 31 passed`, release true |
| `--release`, tile | `SIGNOFF PASS rast_tile: 28 passed`, release true; mutant 98 survives the control draw as in 1.0.1 |
| ECO repeat | `make eco-repeat` built the stage again from the same start, synthesis included, and found every file equal by content (databases, netlist, DEF and SDC by bytes, SPEF but for the date, GDS by `strmcmp`) |
| `make handoff` | 31 files with the ECO'd top as `rast_top` (GDS with the tile merged, netlist, SPEF at SS and FF, SDC by mode), manifest of `4ecfc2b` with a clean work tree, every view read back (`READBACK PASS`) |
| Records | `runs/m14.rst`, `runs/d06.rst`, `runs/d07.rst`, `runs/runs.csv`; the earlier runs m10, m12 and m13 in `runs/m10.rst`, `runs/m12.rst` and `runs/m13.rst`, the cone method in `runs/d04.rst`, the loss tracing in `runs/d05.rst` |

Since 1.0.1, only the ECO's own files were added: `eco/drained/`,
`flow/eco/`, `designs/rast_top_drained.json`,
`signoff/rast_top_drained.toml` and the unit tests in `tests/eco/`. `make
signoff` and `make handoff` now run the ECO and hand off the ECO'd top,
and the tile ownership check and a flat-timing case on a tile without
cells joined the own checks. Software notes for the new bit are in
`doc/integration.rst`. The records of m14, this README, the redrawn ECO
picture and the trial settings `ECO_SPACE` and `ECO_NEW_LAYERS` (off by
default; `runs/d07.rst`) landed after `4ecfc2b`; with their defaults the
ECO stage writes m14's database (trial d07z).

The first release run of 1.1, m10 at `f78c36d`, copied the whole read
logic of `ahb_hrdata[3]` and swept the released one, added 87 cells and
rerouted 267 nets, over the target of 250; 3,860 endpoints lost more than
2 ps of setup there. Its record stays as it was (`runs/m10.rst`).

## Release 1.0.1

| Item | Value |
|---|---|
| Version | 1.0.1 |
| Commit | `07b319f` (no tag is kept in the repository) |
| Release runs | m09a and m09b: `make signoff THREADS=8`, each from a fresh clone with an empty build folder, side by side; in m09a then `signoff run signoff/rast_tile.toml --release`, `signoff run signoff/rast_top.toml --release` and `make handoff` |
| `make signoff` | 15 of 15 steps passed in each (m09a 17:35 to 20:03 UTC, 8,898 s): tile `SIGNOFF PASS`, top `SIGNOFF PASS`, every own check passed |
| Two builds | equal at every stage of both levels: databases, netlists, DEF and GDS byte for byte, SPEF and SDC but for their date line (`make compare-builds`) |
| `--release`, tile | `SIGNOFF PASS`, 28 checks, release true; mutant 98 survives the top's bench (19 of 20 in control) |
| `--release`, top | `SIGNOFF PASS`, 30 checks, release true |
| `make handoff` | 31 files, manifest of `07b319f` with a clean work tree, every view read back |
| Records | `runs/m08.rst`, `runs/runs.csv` |

The records, this README and the documents that give the 1.0.1 figures
landed after `07b319f`. They change no file that the build reads, except
the build comparison script, which `make signoff` does not run.

## Release 1.0

| Item | Value |
|---|---|
| Version | 1.0 |
| Commit | `d5813e6` (no tag is kept in the repository) |
| Release run | m06: `make signoff THREADS=8` from a fresh clone with an empty build folder, then `signoff run signoff/rast_tile.toml --release` and `signoff run signoff/rast_top.toml --release`, then `make handoff` |
| `make signoff` | 15 of 15 steps passed in 9,641 s (03:44 to 06:25 UTC): tile `SIGNOFF PASS` (28 checks), top `SIGNOFF PASS` (30 checks), every own check passed |
| `--release`, tile | `SIGNOFF PASS`, 28 checks, release true; mutants 30 of 30 and 19 of 20 in control, since the tile's own bench does not count at a release |
| `--release`, top | `SIGNOFF PASS`, 30 checks, release true |
| `make handoff` | 31 files, manifest of `d5813e6` with a clean work tree, every view read back |
| `signoff/pending` | empty: no item is pending |
| Records | `runs/m06.rst`, `runs/runs.csv`, `runs/signoff.csv` |

The records, this README and the documents that give m06's figures
landed after `d5813e6` and change no file that the build reads.

## Status

Closed:
- The commit handshake's counts are checked at the ports of `rast_top`
  (`78b2411`): the top's bench fails an idle commit whose `tri_ready` low
  stretch is not the 4 cycles of the interface specification's Table 4, a
  core reset with the request high through it whose `tri_ready` does not
  rise 10 cycles after the release, and, at the specified clocks, a core
  reset up to the third edge after the request that loses the commit or one
  from the fifth edge that keeps it (specification, Section 8.6). With the
  apply test of `rast_commit` inverted (`check_count != 2'd2`), the commit,
  core reset and fabric reset runs fail. In run m16 (`runs/m16.rst`, a
  clone of `78b2411`), `rast_tile` and `rast_top` gave `SIGNOFF PASS` with
  the new bench (bench, mutants and gate-level simulation included), and
  every own check on the tile and the released top passed; its ECO steps
  failed on the bench patch's line offsets, renumbered in `da1b142`, after
  which `make eco` rebuilt the ECO'd top sha256-equal to m15's (m16e) and
  `rast_top_drained` gave `SIGNOFF PASS` (31 checks, m16d).
- Hold of `scan_en` into the fabric domain: the crossing exceptions start
  at registers, `scan_en`'s fabric multicycle has its hold half, and `make
  scan-en-hold` (in `make signoff`, with its negative run in `make
  check-negative`) finds every one of the 299 paths timed and met at SS
  and FF on both tops (m15); on the released constraints it finds no hold
  path. The hand-off SDC carries the mended exceptions.
- Release 1.1 (above): STATUS.DRAINED is specified (interface
  specification, Section 5 and Table 4; specification, Sections 8.3, 8.4
  and 13), modelled and tested in the top's bench, reviewed case by case
  before its RTL (`doc/design_review.rst`, DR-19 to DR-29), and added to the
  routed top by a scripted ECO that keeps the ports, pins, outline,
  placement and clock tree of 1.0.1 (`[frozen]` passes) and repeats by
  content. The ECO meets its targets on cells and rerouted nets (228 of at
  most 250, m14), and the own checks on the ECO'd top pass: flat timing in
  both modes at SS and FF, the scan shift simulation through all ten
  chains, the four-state simulation with DRAINED known after reset, and the
  floorplan figures.
- The ECO's cones reuse the released netlist's gates where a new net has
  the same function (random-simulation signatures, `flow/eco/signatures.py`)
  and patch `ahb_hrdata[3]` as its released logic OR a product of
  registers, checked on every combination of those registers; sign-off's
  equivalence check proves the result. Unit tests in `tests/eco/` run in
  CI.
- Mutant 31 of m10's draw for the ECO'd top (`bc_idle` of tile 1 stuck at
  1 in `core_idle_next`) is caught by a test in the `stall` run (a tile
  held at its last queue credit); m14's sign-off caught 30 of 30 and 20 of
  20.
- The rule comparison behind mutant 98 is an own check (`make
  ownership`): setup's tile mask and the walker's own-block test, run as
  RTL, agree with the specification's ownership rule on 3,249,256,192
  cases, and the check fails on setup moved by one bin (`make
  ownership-negative`, in `make check-negative`).
- Flat timing on a tile netlist without cells fails, in `make
  check-negative` (`make flat-timing-negative-empty`).
- Release 1.0.1 (above): two clean builds of one commit are equal and sign
  off both levels, the release bars pass at both, and the hand-off views
  are built and read back.
- Release 1.0: one clean build signs off both levels, the release bars
  pass at both, and the hand-off views are built and read back.
- Repeatable builds (`runs/m08.rst`): `optimize_mirroring`, run at the end
  of a stage after threaded repair, flipped one more cell in 3 of 9 runs
  on equal input, which made m05's tile and top differ from m06's. It now
  opens the next stage, before any other command of the session. Two clean
  builds of one commit are compared stage by stage by content with `make
  compare-builds OTHER=...`, which fails on a build with the flipped cell;
  m09a and m09b are equal at every stage of both levels.
- Flat timing judges the whole design, the paths into the tiles and the
  paths out of them for setup and hold, prints each group's worst paths,
  and fails on a group without a path (seen on a tile netlist without
  cells).
- Repair margins and the estimate errors they cover are derived in the
  specification (Section 12.6); the top's ECO keeps 5 ps of hold for flat
  timing.
- Exit criteria, tabled from m06 in `runs/m06.rst`: each register-file
  port's worst setup path at SS and hold path at FF on the routed tile
  (`make rf-ports`; write port W1 sets the tile's worst setup, +9.9 ps),
  throughput by order and view count on the RTL and the final netlists
  (`make throughput`), and latency and credit loop (`make latency`).
- Both levels give `SIGNOFF PASS`: the tile at the 54% outline (checks of
  bench, coverage, mutants, gate-level simulation, equivalence, crossings,
  timing in both modes at SS, TT and FF, electrical, clocks, IR drop, DRC,
  LVS, goals and the record), and the top on the tile's views with the same
  checks and its grid, macros and levels.
- Tile outline from the growth measured in m02 (8.4%): routed at 53.7%,
  die 9,140 um2 against the goal of 9,150 um2. The floorplan figures script
  holds the tile to 53.5% to 54.5% and fails on m02's tile (50.1%).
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
- Global route of the top resumes in a new session when the incremental
  router stops a repair with GRT-0183 (`flow/top/grt.sh`), as it did in
  the first clean build (m05, `runs/m06.rst` Section 2); the resumed stage
  passed there (m05b). The error came with m05's tile, and no build since
  has met it; the path stays as a guard.
- Post-route ECO stage (`make eco-top`, `flow/common/eco.tcl` and
  `flow/common/eco_vt.tcl`): extraction in its own session, slew, setup and
  hold repair on extracted parasitics, clock leaf buffers moved to their
  sinks, incremental global and detailed route, and a second round of
  threshold swaps. The top's final stage reads its result.
- Hand-off: `make handoff` collects GDS, LEF, Liberty at SS and FF,
  netlists, SPEF and flattened SDC of both levels with a manifest, and reads
  each back (OpenROAD, KLayout); `make handoff-negative` fails on faults.
  `doc/integration.rst` holds the notes for the chip team, with m06's
  figures.
- Reference model, generated cases, full RTL of both levels and the
  self-checking testbenches. RTL freeze stands (declared at `2038589`, with
  one change since, the tile assertions' reset, at `fa80e73`).
- Own checks, each seen to fail on a bad input: floorplan and chain check,
  four-state simulation, scan shift simulation (all ten chains of the
  routed top pass), flat timing, floorplan figures, the register-file port
  report, the throughput table, the unit count, the `scan_en` usage
  checker and the `scan_en` timing into the fabric.

Open:
- The own checks on the ECO'd top (eco-slack, eco-xcheck, eco-scan-sim-top,
  eco-flat-timing, eco-scan-en-hold, eco-figures-top) and the ECO repeat
  have not been run since `78b2411`; their last run is m15b at `6ff690d`,
  whose ECO database m16e equals by sha256 (`runs/m16.rst`).
- The ECO's bar that no endpoint of release 1.0.1 loses more than 2 ps is
  not met (`make eco-slack` fails). In m15, 257 endpoints lose more than
  2 ps of setup at SS and 30 of hold at FF; the 30th is a `scan_en` path
  into the fabric, timed since the mended constraints, that loses 2.09 ps
  of its 443.5 ps. In the release run m14, 257 endpoints
  lose more than 2 ps of setup at SS and 29 of hold at FF, up to 23.4 and
  9.55 ps, and the worst slacks moved from +13.6 to +14.3 ps (setup, SS)
  and stayed at +7.2 ps (hold, FF) in the flow's timing (`runs/m14.rst`).
  `make eco-losses` sorts them by cause (`runs/d07.rst`): 122 setup
  endpoints lie behind the cones' taps, outputs of SDFHx1 registers, which
  lose 5 to 7 ps per fF of new load however it is routed (`runs/d03.rst`,
  `runs/d04.rst`); 77 behind coupling to new nets, which run 76% of their
  length on M2 and M3; most of the rest, and most hold ones, behind start
  nets that the detailed router moved. The bar cannot be met at the taps
  by routing: SLVT drivers there (trial d07a) traded setup for hold (133
  and 154). The best trial, d07d (`ECO_NEW_LAYERS=upper`), left 209 and
  12 and was not signed off. Before the start guides were kept (m13),
  660 and 222 endpoints lost more than 2 ps (`runs/d05.rst`,
  `runs/d06.rst`).
- Routing the changed nets with every other wire held (`make eco
  ECO_ROUTE=held`, `runs/d02.rst`, `runs/d03.rst`) leaves violations that
  only a route over the whole database clears; it is not the release's
  method.
- The DRAINED register stays off the scan chains, so the stuck-at faults
  of its stamp term (15 new gates, which also read three released ones)
  are tested only through STATUS reads
  (specification, Section 8.3).
- The top's DRC was judged by the command on the windows it draws: 229 of
  the die's 1,144 in m06 and its release run, and another draw of 229 with
  `--seed 2` on m04h's top (d01), whose final netlist m06 equals, all with
  0 judged markers; the
  tile's on 36 of 104. The other windows have not been run.
- From the tile's global route on, two builds' databases can differ in the
  numbering of a few cells' pin-access patterns while their DEF, netlist,
  guides, SPEF and GDS are equal (`runs/m08.rst`, Section 2.2). The cause
  lies in the session's state and was not removed; builds are compared by
  content.
- The top's global-route estimate reads 63.2 ps more setup than extraction
  (-12.0 against -75.2 ps), and the post-route ECO closes the gap. Its
  cause, on the paths across the queue SRAM pair of tile 7, was not fixed.
- The tile's placement, at a target density of 0.60, leaves a strip along
  its south edge without cells.
- The tile's ECO stage exists (`make eco-tile`) but is not in the tile's
  chain, since the tile meets every check once routed.
- The worst slew at SS is 318.9 ps against 320 ps (`_28999_/A`).
- At a release the tile is judged by the top's bench alone, where mutant
  98 (`u_walker.block_token` stuck at 0) survives. No stimulus at the top's
  ports can reach it: setup sends a tile only triangles with a bin of its
  own in the view block box, so the bit is never 1 there (`runs/m08.rst`,
  Section 7, and the own check `make ownership`, which compares both
  decisions with the rule on every case of its bounds). The tile's own
  bench catches it, and a test at the top would need an RTL change.
- `core_clk` must not stop in the first seven `fabric_clk` cycles after
  `fabric_rst_n` is released. A stop there, after a one-edge fabric reset
  that cut a commit just before the core applied it, let the stale
  acknowledge retire a new COMMIT that was never applied (31 of 46 clock
  phases in simulation). The design keeps that limit, and the integration
  notes state it; no RTL change was made.
- The SRAM layouts are not part of the top GDS, no TT views are handed
  off, and the power figure counts the SRAMs' Liberty power (72.9 mW) and
  the 44 mW that the limits state for them together
  (`doc/integration.rst`, Section 8.3).

## Use

The test command is `make ci` (run by `.ci/run`). It runs in three lanes:
the model self-test, the check that the committed cases equal the
generator's output, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the latency test, the `scan_en` usage run and its negative
run, and the tile flow through placement with
the floorplan and chain check and its negative test, quick tile views, top
synthesis and `signoff run --early` at both levels.

`make signoff` rebuilds every level to GDS and then the release 1.1 ECO,
runs the sign-off command on `rast_tile`, `rast_top` and
`rast_top_drained`, and the own checks on both tops. It takes hours and runs outside CI. `make
handoff` then collects and reads back the hand-off views. `make
compare-builds OTHER=path/to/build` compares this build with another one
stage by stage. Other targets:
`make eco` (the release 1.1 ECO), `make eco-repeat`, `make eco-slack`,
`make eco-xcheck`, `make eco-scan-sim-top`, `make eco-flat-timing`, `make
eco-scan-en-hold`, `make eco-figures-top`, `make ownership`, `make handoff-tile`, `make top`, `make
eco-top`, `make eco-tile`, `make xcheck`, `make scan-sim-tile`, `make scan-sim-top`, `make flat-timing`, `make scan-en-hold`, `make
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
| `eco/` | patches of the release 1.1 ECO to the RTL, bench, model and four-state bench |
| `runs/` | table of runs and records of the runs that decided something |
