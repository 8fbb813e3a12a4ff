run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,cells,note
s01a,2026-12-20,rast_tile,synth,,,,,,3672.6,27476,RF_ENTRIES 3; Yosys ABC script
s01b,2026-12-20,rast_tile,synth,,,,,,3757.0,27826,RF_ENTRIES 4; Yosys ABC script
s01c,2026-12-20,rast_tile,synth,,,,,,3869.6,28525,RF_ENTRIES 5; Yosys ABC script
s01d,2026-12-20,rast_top,synth,,,,,,3649.4,26571,tile and SRAMs as black boxes; Yosys ABC script
t01,2026-12-20,rast_tile,place,-123.4,-1017.6,,,,4391.4,32268,Yosys ABC script; ripple carries into stamp_mask
t02,2026-12-20,rast_tile,place,17.9,0.0,,,,4504.3,32262,ORFS delay ABC script; RTL snapshot
t03,2026-12-20,rast_tile,place,-41.0,-123.4,,,,4342.5,31815,Yosys ABC script; same RTL snapshot as t02
p01,2026-12-20,rast_tile,place,,,,,,,,grid drop study on t02; 7.9 mV in the band with M5 0.312/2.7
t04,2026-12-20,rast_tile,place,5.2,0.0,,,,4293.5,29354,delay script; M5 0.408/2.16; band 407 of 1223 M6 tracks
s02,2026-12-20,rast_top,synth,,,,,,3658.3,25591,delay script; tile and SRAMs as black boxes; 102 s
t04b,2026-12-20,rast_tile,place,5.2,0.0,,,,4293.5,29354,t04 netlist with the band from the M6 track grid (408 of 1223)
t05,2026-12-20,rast_tile,place,9.2,0.0,,,,4299.7,29463,new RTL; band 411 of 1232; views written
t06,2026-12-20,rast_tile,place,21.9,0.0,,,,4300.5,29476,RTL edit with equal cell counts; floorplan check passed and rejected the moved pin
e01,2026-12-20,rast_tile,early,,,,,,,29476,t06 under --early with a stand-in design file; sdc failed on driver and load entries of the configuration
e02,2026-12-20,rast_top,early,,,,,,,25591,s02 netlist under --early with a stand-in design file and configuration; sdc constrained exceptions passed
c01,2026-12-20,rast_tile,place,21.9,0.0,,,,4300.5,29476,rebuild from an empty build folder; equals t06; 11 min 49 s with views and top synthesis
s03,2026-12-20,rast_tile,synth,,,,,,4052.6,29900,rebuild of c01; delay script; SLVT 23.0% before placement
s03,2026-12-20,rast_top,synth,,,,,,3681.0,25656,rebuild of c01; SLVT 25.7%; 98 s
b01,2026-12-20,rast_top,bench,,,,,,,,signoff --only bench: all nine runs pass; 1000 and 500 triangles per 1000 cycles
l01,2026-12-20,rast_top,rtl,,,,,,,,latency test: first queued stamp after 19 cycles; credit loop 9 cycles at RF_ENTRIES 4 (one triangle); 10 cycles worst of eight in the final test
m01,2026-12-20,both,mutants,,,,,,,,signoff --only mutants passes at both levels; four survivors at each level
p02,2026-12-20,rast_top,place,-43.6,-296.5,,,,5018.6,39960,top placed over the t06 tile views; 79.7% of the core with the tiles; spine 23.4%
c02,2026-12-20,rast_tile,place,21.9,0.0,,,,4300.5,29476,CI run from a clean clone: tile synthesized 29900 cells and placed as t06; top synthesized 25060 cells (SLVT 20.3%); 11 steps passed in 19 min
p03,2026-12-20,rast_top,place,1.8,0.0,,,,4536.4,33266,final RTL; scan_en held low; -2886.9 ps with scan_en free (scan-enable buffer chain)
c03,2026-12-20,both,ci,,,,,,,,CI from a clean clone of f96d64c's parent: 12 steps passed
c04,2026-12-20,both,ci,21.9,0.0,,,,,,CI from a clean clone of 522cc78: 12 steps passed in 23 min; mutant survivors unchanged
p04,2026-12-21,rast_top,place,2.6,0.0,,,,4407.6,28687,p03 netlist; scan_en tree of 332 buffers with scan_en free; chains 8 and 9 stitched; 600 stream repeaters; lanes 9 um; placed tile views
p04b,2026-12-21,rast_top,place,-4.1,-4.1,,,,4438.3,28966,RTL of 2038589 (reset synchronizers without clear); flow of p04; placed tile views
t07,2026-12-20,rast_tile,cts,11.3,0.0,9.0,,,,32572,scan chain of 3743 flops (5816 um); BUFx12 tree 277/137 ps SS/FF; 2562 hold buffers; RTL 3728655
t08,2026-12-21,rast_tile,route,5.5,0.0,10.0,0,4431,4621.2,32678,grt clean; detailed route stopped in iteration 3 on M3 shorts under the M2-M5 via stacks; RTL 3728655
t09,2026-12-21,rast_tile,final,-7.8,-7.8,6.0,0,0,4622.8,32705,RTL 2038589; two-cut M2-M5 stacks; routed clean in 7 iterations (78 min); extracted scan_en slew 366 ps at SE pins fails scan_en to clock gate SE
r01a,2026-12-21,rast_top,cts,-8.0,-17.2,-50.2,,,,,macros on one tree with the clock gates; SRAM and tile pins hung on the built tree; placed tile views (insertion 0)
r01b,2026-12-21,rast_top,global route,,,,5799,,,,diagnostic route of r01a (5 rounds): overflow all at x 400 to 430 um where the stream outputs packed
r01,2026-12-21,rast_top,global route,-51.3,-65.8,-23.4,8509,,,,"stream outputs spread over the east region; overflow at x 400 to 440 um (trunk taps of tiles 3 and 7, band exits, stream outputs); stage stopped; placed tile views"
e03,2026-12-21,rast_top,early,,,,,,,37523,signoff --early on the r01 CTS database: lock placement constrained exceptions sdc pass; the scan_en multicycles are noted as needing the project's proof
t10,2026-12-21,rast_tile,final,11.6,0.0,3.4,0,0,4629.2,32745,RTL 2038589; t09 rebuilt from the tree with slew/load margins 25/20% and 15 ps setup margin at global route; 9 enable buffers; route 58 min
c05,2026-12-21,both,ci,,,,,,,,"CI from clean clones of 01eccd7 and a37c904: 12 steps passed each, three lanes side by side, 15 to 17 min"
f01,2026-12-21,both,rtl freeze,,,,,,,,RTL of 2038589 frozen; coverage 100% lines and branches at both levels; tile routed 123.984 x 78.300 um; die 531.360 x 214.380 um floorplanned (r02)
r02a,2026-12-21,rast_top,global route,-65.5,-2325.3,,17977,,4532.4,29398,diagnostic route of the placed top (2 rounds); combinational cells join the stream-output region by their loads; queue pair 3 logic in the region; output registers outside; run-east inverters pulled east; routed tile views
r02b,2026-12-21,rast_top,global route,-6.6,-6.6,,504,,4401.6,28707,diagnostic route of the placed top (2 rounds); output registers and queue pair 3 logic in the region; routed tile views
r02c,2026-12-21,rast_top,global route,-5.2,-5.2,,524,,4401.6,28707,as r02b with band stream wires 1 um clear of the band edges; overflow moved to tile 5; dropped
r02,2026-12-21,rast_top,global route,1.0,0.0,-30.7,0,,,,route-top global route (20 rounds) clean; WNS and hold after CTS; 7601 hold buffers (RSZ-0060); -586.1 ps at global-route parasitics unexamined; stage stopped before detailed route; routed tile views
o01,2026-12-21,rast_tile,signoff,11.6,0.0,3.4,0,0,4629.3,32745,SIGNOFF PASS on t10 (26 checks); IR 0.366%; 6.31 mW; figures recorded in runs/signoff.csv
c06,2026-12-21,both,ci,,,,,,,,CI from a clean clone of b83dee4: 12 steps passed in 14.5 min
r03,2026-12-21,rast_top,global route,7.5,0.0,14.3,0,,,,read stages beside their queues; tree of one buffer size without insertion-delay count; gates among their registers; SRAM taps within 60 um; five buffers below the root; resistance-aware global route; -37.6 ps setup and -15.2 ps hold before repair; routed tile views (t10)
r04,2026-12-21,rast_top,final,-1.3,-1.3,-1.8,0,0,4965.8,35080,detailed route clean after 30 passes (5305 s); nets renamed apart from instances before extraction (hold at FF -50.6 ps before); GDS with the tile GDS merged
o02,2026-12-21,rast_tile,signoff,11.6,0.0,3.4,0,0,4629.3,32745,SIGNOFF PASS on t10 with the tile bench as an extra bench (27 checks); mutants 30/30 and 20/20
o03,2026-12-21,rast_top,signoff,-1.3,-2.6,-0.6,0,,4965.8,35080,SIGNOFF FAIL on r04 (21 passed; failed gatesim structure crossings drc lvs slack clocks electrical record); IR 1.51%; 187 mW; mutants 30/30 and 20/20
o04,2026-12-21,rast_top,signoff,,,,,,,,--only structure and crossings on r04 with HTRANS[0] and the reset-status crossing listed: both pass
c07,2026-12-21,both,ci,,,,,,,,CI from a clean clone of ec7c6a7: 14 steps passed in 17 min
o05a,2026-12-21,rast_top,signoff,,,,,,,,--only gatesim on r04 netlists with the tile assertions starting at the first reset: 22 of 22 runs pass
o05b,2026-12-21,rast_top,signoff,,,,,,,,--only drc and lvs on r04 streamed again with the tile's cells renamed: LVS shorts 0 (was 1); M5 rules pass; M6.W.2 1939 and V7 166/64 remain (grid faults)
p05a,2026-12-21,rast_top,place,-3.7,-3.7,,,,,,r04 floorplan with M5-M8 stacks limited to six rows: no M6 pad over 640 nm; placement drop estimate 2.61% VDD and 2.96% VSS against 2.5%; dropped
p05b,2026-12-21,rast_top,place,-3.7,-3.7,,,,,,r04 floorplan with M8 at 0.6 um every 4 um: no M6 pad over 640 nm (8476 shapes); placement drop estimate 2.26% VDD and 1.87% VSS; taken
m02,2026-12-21,rast_tile,signoff,6.9,0.0,10.4,0,0,4686.2,33413,"make signoff from a clean clone of 48201ad: tile routed and extracted (setup at SS, hold at FF); tile sign-off fails only the record (wire length 147980 um against 141319 um) and passes once recorded; top stopped at global route (GRT-0183)"
g01,2026-12-21,rast_top,grt,-2.1,-2.2,-22.6,0,,,,trials on m02's clock tree: GRT-0183 on one net in five; slew and load repaired on placement parasitics before the global route lets the stage run through; 4 threads
m03,2026-12-21,rast_top,signoff,13.6,0.0,2.1,0,4,5308.8,38010,"make signoff resumed in m02's clone at 32d9ca9 (tile stages kept by their keys): top routed with 0 router violations in 31 passes and extracted (setup at SS, hold at FF); 1979 hold buffers at global route"
c08,2026-12-21,both,ci,,,,,,,,CI from a clean clone of 2f1035d: 14 steps passed
u01,2026-12-21,rast_top,synth,,,,,,,26810,make units-top on the frozen RTL: the top synthesized with its module hierarchy kept for cells by unit (flat netlist 25555 cells); its 33.9% SLVT is not judged since only the flat netlist is built
m04a,2026-12-21,rast_tile,final,9.9,0.0,8.8,0,0,4680.7,33398,make final-tile in a clean clone of d8d60d6: outline 120.042 x 76.140 um from m02's measured growth of 8.4%; 53.7% routed; 0 router violations after 4 passes; wire 146342 um
m04c,2026-12-21,rast_top,final,-75.2,-161.0,6.2,0,,5398.6,38884,make signoff in m04a's clone at ef3f8ac (tile kept by its keys): die 515.754 x 210.060 um; 300 of 300 stream hops guided through the bands; 0 router violations after 6 passes; setup -75.2 ps at SS once extracted where global route read -12.0 ps
m04d,2026-12-21,rast_tile,signoff,9.9,0.0,8.8,0,0,4680.9,33398,signoff --record on m04a's tile: SIGNOFF PASS (27 checks); die 9140 um2 against the goal of 9150
e02,2026-12-21,both,eco,,,,,0,,,post-route ECO stage trials on copies of m03's routed tile and top (records runs/e02.rst): tile 7 hold buffers and top 8 slew pins to 0 with 0 router violations; 3 threads
m04e,2026-12-21,rast_top,eco,-17.6,,6.2,0,0,,37967,first post-route ECO round at 61c07dc on m04c's routed top: 3 threshold swaps and 5 slew pins repaired; 12 nets routed again with 0 violations; repair estimated +14.0 ps
m04g,2026-12-22,rast_top,signoff,23.4,0.0,6.2,0,0,5398.9,38886,second ECO round by threshold swaps at 47d0367 (9 cells to SLVT): sign-off FAIL on clocks only (9 flops at 68.2 ps against 60 ps at TT); record open
m04h,2026-12-22,rast_top,signoff,22.0,0.0,7.2,0,0,5398.9,38886,make signoff at 2cb72dd (tile and top to route kept by their keys): ECO moved one clock leaf buffer to its flops; SIGNOFF OPEN with the record open only; tile SIGNOFF PASS; every own check passes (figures-top once its track count was corrected)
m04i,2026-12-22,rast_top,signoff,22.0,0.0,7.2,0,0,5398.9,38886,signoff --record on m04h's top with the pending list empty: SIGNOFF PASS (29 checks); die 108339 um2 against the goal of 108800; 16 figures written to runs/signoff.csv
c09,2026-12-21,both,ci,,,,,,,,CI from a clean clone of 3896eec: 14 steps passed
d01,2026-12-22,rast_top,drc,,,,,0,,,signoff --only drc --seed 2 on m04h's top: a second draw of 229 of the die's 1144 windows passed with 0 judged markers (233139 in the 17 rules the command does not judge)
c10,2026-12-22,both,ci,,,,,,,,CI from a clean clone of 012c6ad: 14 steps passed
m05,2026-12-22,both,signoff,,,,,,,,make signoff THREADS=8 in a fresh clone of ff6dbc0 with no build folder: tile built (2364 s) and signed off (PASS); top stopped in 5_grt with GRT-0183 (incremental router found no path for a repeater net made by repair_design across the spine at the SRAM pair of tiles 1 and 5); tile clock tree differed from m04's (routed +10.0 ps setup and +10.0 ps hold)
m05b,2026-12-22,rast_top,final,9.7,0.0,2.4,0,0,,,m05's clone at d5813e6: 5_grt resumed in a second session after GRT-0183 (+11.9 ps setup and +12.7 ps hold at global route; 300 of 300 hops in the bands); route 0 violations; ECO setup +9.7 ps and hold +2.4 ps in its own extraction; top sign-off SIGNOFF PASS on it (30 checks; setup +10.6 ps at SS and hold +2.4 ps at FF); not the release
m06,2026-12-22,both,signoff,22.0,0.0,7.2,0,0,5398.9,38886,release run of d5813e6: make signoff THREADS=8 from a fresh clone with no build folder; 15 of 15 steps passed in 9641 s; tile SIGNOFF PASS (28 checks) and top SIGNOFF PASS (30 checks); final netlists and every sign-off figure equal to m04h's
m06r,2026-12-22,both,release,22.0,0.0,7.2,0,0,5398.9,38886,signoff --release after m06's make signoff in its clone: tile SIGNOFF PASS (28 checks) and top SIGNOFF PASS (30 checks) with release true; at release the tile's own bench does not count and mutant 98 (u_walker.block_token stuck at 0) survived the top's bench (19 of 20 control); DRC on 229 of 1144 top windows and 36 of 104 tile windows
m06h,2026-12-22,both,handoff,,,,,,,,make handoff on m06's databases: 31 files with a manifest of commit d5813e6 and a clean work tree; every view read back (READBACK PASS)
c11,2026-12-22,both,ci,,,,,,,,CI from a clean clone of d5813e6: 14 steps passed
m07a,2026-12-22,both,route,,,,,,,,"make signoff THREADS=8 of 79482ad in a fresh clone; tile built, equal to m07b by content at every stage; stopped by hand in the top's detailed route (meant for m07b)"
m07b,2026-12-22,both,signoff,22.0,0.0,7.2,0,0,5398.9,38886,"make signoff THREADS=8 of 79482ad in a fresh clone beside m07a: 15 of 15 steps passed; every sign-off figure equal to m06's; top global route in one session; ECO -75.2 to -9.2 ps, second round +13.6 ps"
x01,2026-12-22,rast_tile,cts,,,,,,,,"tile stages run again on saved inputs: optimize_mirroring flipped one more NAND2 (_49233_) in 3 of 9 sessions at 8 threads, in 0 of 4 at one thread and in 0 of 18 fresh sessions; pin-access numbering differs after global_route -end_incremental also at one thread"
m08a,2026-12-22,rast_tile,grt,,,,,,,,"make signoff THREADS=8 of 2097886 in a fresh clone; equal to m08b through the tile's global route; tile detailed route killed by the kernel (out of memory) with four routes and a sign-off running"
m08b,2026-12-22,rast_tile,grt,,,,,,,,"as m08a, beside it"
c12,2026-12-22,both,ci,,,,,,,,CI from a clean clone of 2097886: 14 steps passed
m09a,2026-12-22,both,signoff,22.0,0.0,7.2,0,0,5398.9,38886,"release run of 1.0.1 (07b319f): make signoff THREADS=8 from a fresh clone with no build folder, 15 of 15 steps in 8898 s; tile and top SIGNOFF PASS; every sign-off figure equal to m09b's and m06's; flat hold +16.4 ps SS and +6.1 ps FF"
m09b,2026-12-22,both,signoff,22.0,0.0,7.2,0,0,5398.9,38886,"make signoff THREADS=8 of 07b319f from a fresh clone beside m09a: 15 of 15 steps; equal to m09a at every stage of both levels by compare_builds.sh (COMPARE PASS)"
m09ar,2026-12-22,both,release,22.0,0.0,7.2,0,0,5398.9,38886,"signoff --release in m09a's clone: tile SIGNOFF PASS (28 checks) with release true; top SIGNOFF PASS (30 checks) with release true; mutant 98 survives the top's bench (19 of 20 control)"
m09ah,2026-12-22,both,handoff,,,,,,,,"make handoff in m09a's clone: 31 files with a manifest of 07b319f and a clean work tree; every view read back (READBACK PASS)"
d01a,2026-12-22,rast_top_drained,eco edit,-717.2,,,,,,,"first ECO script on m09a's top: 69 cells copied, crossing bounds not read for the new flops; the summary stopped the script, database lost"
d01b,2026-12-22,rast_top_drained,eco edit,-744.4,,,,,,,"new flops on the clock nets of core_idle and u_idle_status_sync; drained to its synchronizer timed as synchronous; stopped"
d01c,2026-12-22,rast_top_drained,eco edit,-48.1,,,,,,,"crossing bounds read again; tri_valid to drained through the copied idle cone; stopped"
d01d,2026-12-22,rast_top_drained,eco edit,-76.6,,,,,,,"core_idle_next kept as a net, 36 gates copied; stopped"
d01e,2026-12-22,rast_top_drained,eco final,-238.5,,7.0,0,0,,,"stamps_clear kept as a net; +2.2 ps estimated, -238.5 ps extracted, 90 slew violators: new wires on start nets hidden by their extracted parasitics"
d01f,2026-12-22,rast_top_drained,eco final,3.2,,7.0,0,0,,,"23 buffers between start nets and far new loads; drained +3.2 ps, 2 slew violators; full signoff without GDS: 25 checks passed"
d01g,2026-12-22,rast_top_drained,eco final,13.1,,7.0,0,0,,,"repair to the global-route margins with start cells and nets held; 87 cells added, 10 swept, 157 nets routed again, 0 slew violators; eco-slack fails (3875 setup and 362 hold endpoints lose over 2 ps)"
m10,2026-12-23,both,signoff,19.1,0.0,7.1,0,0,5408.5,38963,"release run of 1.1 (f78c36d): 1.0.1 stages built from an empty folder at adb8603 and equal to m09a by content; make signoff THREADS=8 21 of 24 steps; tile and top SIGNOFF PASS; rast_top_drained 30 checks passed, goal nets_rerouted 267 over 250 (pending); eco-slack fails (pending); eco-repeat killed for memory, passed alone (COMPARE PASS)"
m10r,2026-12-23,both,release,19.1,0.0,7.1,0,0,5408.5,38963,"signoff --release in m10's clone: tile SIGNOFF PASS (28 checks); rast_top_drained 26 checks passed when recorded, mutants, drc and goals still running, goal nets_rerouted fails"
m10h,2026-12-23,both,handoff,,,,,,,,"make handoff in m10's clone at 50c8bad: 31 files with the ECO'd top, manifest clean, every view read back (READBACK PASS)"
m11,2026-12-23,both,gds,13.6,0.0,7.2,0,0,5398.9,38886,"fresh clone of 4ef62ed with an empty build folder: make handoff-tile image-tile then make top THREADS=8 (1.0.1 stages only); equal to m09a by content at every stage of both levels (COMPARE PASS)"
d02a,2026-12-23,rast_top_drained,eco route,,,,,52,,,"changed nets routed from the DEF with every other net's wires held as fixed shapes; 52 violations from the 7th iteration on, stopped"
d02b,2026-12-23,rast_top_drained,eco route,,,,,96,,,"held route in rounds, named held nets released without wires: round 1 52 left, round 2 96 after 4 iterations, stopped"
d02c,2026-12-23,rast_top_drained,eco route,,,,,304,,,"released nets keep their wires, release within 1 um of a violation (1080 nets): round 2 304 after 5 iterations, stopped"
d02d,2026-12-23,rast_top_drained,eco route,,,,,5,,,"58 growing start nets keep their wires, released nets get guides: rounds left 17, 2, 8, then 5 when stopped"
d02e,2026-12-23,rast_top_drained,eco route,,,,,9,,,"isolation test again after legalization (3 more buffers): round 1 18 left, round 2 9, stopped"
d02f,2026-12-23,rast_top_drained,eco route,,,,,0,,,"one held round then a detailed route over the whole database: 0 violations, but 61 new pins of growing nets unconnected (found by a probe)"
d02g,2026-12-23,rast_top_drained,eco route,,,,,59,,,"gained pins routed as stub nets from the nearest start pin: held round 29 left; cleanup 59 from the 10th to the 64th iteration, stage stopped"
d03a,2026-12-23,rast_top_drained,eco final,12.0,,7.0,,0,,,"isolation test again after legalization and a two-track spacing rule on new nets (M4-M7), 8 threads: 433 nets rerouted by DEF comparison, 446 setup and 203 hold endpoints over 2 ps"
d03b,2026-12-23,rast_top_drained,eco final,13.3,,7.0,,0,,,"isolation test again after legalization, 6 threads: 322 nets rerouted, 3832 setup (3287 scan enable) and 236 hold endpoints over 2 ps"
d03c,2026-12-23,rast_top_drained,eco final,13.2,,7.0,,0,,,"held method with every changed net routed afresh, 8 threads: held 62 left, cleanup 0; 510 nets rerouted, 3154 setup and 415 hold endpoints over 2 ps"
d03d,2026-12-23,rast_top_drained,eco route,,,,,549,,,"d03c with the spacing rule: held route 549 after 4 iterations, stopped"
d03e,2026-12-23,rast_top_drained,eco route,,,,,99,,,"d03c with new cells moved to sites with less start wire on M2 and M3: held route 99 after 7 iterations, stopped"
d03f,2026-12-23,rast_top_drained,eco final,13.5,,7.0,,0,,,"d03b routed by single router iterations (rip-up mode 3, then mode 0), 4 threads: 1279 nets rerouted, 5821 setup and 409 hold endpoints over 2 ps"
d03g,2026-12-23,rast_top_drained,eco route,,,,,,,,"d03f with the spacing rule: stopped in its first iteration"
d03h,2026-12-23,rast_top_drained,eco final,13.5,,7.1,,0,,,"d03c's held result, cleanup by d03f's iterations, 6 threads: 567 nets rerouted, 1919 setup and 405 hold endpoints over 2 ps"
d03i,2026-12-23,rast_top_drained,eco route,,,,,1547,,,"d03h with rip-up mode 1: 615 after its first iteration, 1547 after 21, stopped"
d03j,2026-12-23,rast_top_drained,eco route,,,,,35,,,"d03h with rip-up mode 2: 35 violations after 57 iterations, stage stopped"
d04a,2026-12-23,rast_top_drained,eco final,10.7,,7.0,,0,,,"m10's cones with every tapped start net isolated beside its driver (60 buffers), isolation test after legalization and d03a's spacing rule, 6 threads: 327 nets rerouted, 506 setup and 257 hold endpoints over 2 ps, largest setup loss 93.1 ps"
d04b,2026-12-23,rast_top_drained,eco final,13.2,,7.2,,0,,,"new cones (released gates reused by signature, ahb_hrdata[3] patched as released logic OR a product), m10's method, 8 threads: 71 cells added, 0 swept; 184 nets rerouted, 4131 setup and 412 hold endpoints over 2 ps"
d04c,2026-12-23,rast_top_drained,eco final,13.9,,7.0,,0,,,"d04b with the isolation test after legalization and d03a's spacing rule, 8 threads: 233 nets rerouted, 660 setup and 222 hold endpoints over 2 ps, largest losses 36.7 and 9.6 ps; the method of 2317cf4"
m12,2026-12-23,both,signoff,21.9,0.0,7.0,0,0,5408.1,38957,"release run of 1.1 at 2317cf4 in m11's clone (1.0.1 stages equal to m09a by content): make signoff THREADS=8 22 of 24 steps; tile and top SIGNOFF PASS; rast_top_drained failed on stale frozen exceptions and a pending row only, goals met (71 cells added, 0 removed, 232 nets rerouted); eco-slack fails (660 setup, 222 hold endpoints over 2 ps, pending); eco-repeat COMPARE PASS"
m12r,2026-12-23,both,release,21.9,0.0,7.0,0,0,5408.1,38957,"at c9aa55f on m12's build: rast_top_drained SIGNOFF PASS (31 checks) and --release SIGNOFF PASS (release true); --release on rast_tile SIGNOFF PASS (28 checks) at 2317cf4"
m12h,2026-12-23,both,handoff,,,,,,,,"make handoff at c9aa55f: 31 files with the ECO'd top, manifest clean, every view read back (READBACK PASS)"
m13,2026-12-23,both,signoff,21.9,0.0,7.0,0,0,5408.1,38957,"release run of 1.1 at db9c21b from a fresh clone with an empty build folder: make signoff THREADS=8 23 of 24 steps (14321 s); SIGNOFF PASS at rast_tile (28 checks), rast_top (30) and rast_top_drained (31, frozen and goals included: 71 cells added, 0 removed, 232 nets rerouted); 1.0.1 sign-off figures equal to m09a's; ECO equal to m12's in every recorded figure; eco-repeat COMPARE PASS; eco-slack fails (660 setup, 222 hold endpoints over 2 ps, pending)"
m13r,2026-12-23,both,release,21.9,0.0,7.0,0,0,5408.1,38957,"at db9c21b on m13's build: signoff run --release SIGNOFF PASS at rast_tile (28 checks, release true; survivor 98 of the control draw as in 1.0.1) and at rast_top_drained (31 checks, release true)"
d05a,2026-12-23,rast_top_drained,eco final,13.9,,7.0,,0,,,"m13's start and cones, 8 threads; new flops of a clock net with more than four sinks on a new BUFx12f beside the reference register, fed from the leaf driver's input net: 73 cells added, 644 setup and 71 hold endpoints over 2 ps, 306 setup ones behind clknet_0_fabric_clk (9.95 to 19.07 fF)"
d05b,2026-12-23,rast_top_drained,eco final,14.0,,7.0,,0,,,"d05a with the new clock buffer beside the leaf driver: 646 setup and 56 hold endpoints over 2 ps, 306 setup ones behind clknet_0_fabric_clk (9.95 to 18.19 fF); worst slew slack +0.4 ps in both trials"
m13h,2026-12-23,both,handoff,,,,,,,,"make handoff at db9c21b on m13's build: 31 files with the ECO'd top, manifest clean, every view read back (READBACK PASS)"
d06,2026-12-24,both,eco final,13.9,,7.0,,0,,,"1.0.1 stages and ECO rebuilt at 087e096 in one build folder, 8 threads: ECO equal to m13 in every recorded figure (71 cells added, 123 nets routed, 660 setup and 222 hold endpoints over 2 ps); fabric clock leaf routed on M2-M4 with guides on M1-M4 against M6-M7 in the start"
d06a,2026-12-24,rast_top_drained,eco route,,,,,,,,"ECO_GRT=resistance: detailed route at 915 violations through its first iterations, stopped by hand"
d06b,2026-12-24,rast_top_drained,eco route,,,,,,,,"ECO_CLOCK=tree (copies of 22 and 2 clock buffers): first start stopped on DRT-1231 (retry never matched; fixed), second left 193 violations after 64 iterations"
d06c,2026-12-24,rast_top_drained,eco final,14.0,,7.0,,0,,,"ECO_CLOCK=tree ECO_CLOCK_LEVELS=4 (2 fabric clock buffers copied): 73 cells added, 597 setup and 49 hold endpoints over 2 ps; 297 setup ones at the port net fabric_clk, rerouted on M4"
d06d,2026-12-24,rast_top_drained,eco final,13.8,,7.0,,0,,,"d06c with ECO_KEEP_GUIDES=clock (35 nets): 597 setup and 50 hold endpoints over 2 ps, 299 setup ones at fabric_clk"
d06e,2026-12-24,rast_top_drained,eco final,14.3,,7.2,,0,,,"ECO_KEEP_GUIDES=all (start guides back on 3175 nets): 71 cells added, 123 nets routed, 0 violations; 257 setup and 29 hold endpoints over 2 ps (largest 23.4 and 9.55 ps); 5_eco.odb of a second run equal by content"
d06z,2026-12-24,rast_top_drained,eco final,13.9,,7.0,,0,,,"eco.tcl with every trial setting at its default and the DRT-1231 retry fix: 5_eco.odb and 6_final.odb equal by bytes to d06's"
d06s,2026-12-24,rast_top_drained,signoff,22.6,,7.2,,0,5408.1,,"signoff run of rast_top_drained at 087e096 on d06e's ECO'd top (a checkout whose build folder links the d06 build and d06e): 29 passed, among them frozen, goals (71 cells added, 0 moved, 0 removed, 228 nets rerouted), slack, clocks, lvs, drc, equiv, gatesim; failed levels (no tile run in that build folder) and record (power 140.0 against 191.0 mW: without the tile's own run the tiles' power is not counted); eco-scan-sim-top, eco-flat-timing and eco-figures-top run on d06e (see runs/d06.rst)"
d06t,2026-12-24,rast_top_drained,signoff,22.6,,7.2,,0,5408.1,,"after signoff run of rast_tile in the same scratch checkout (SIGNOFF PASS, 28 checks): signoff run of rast_top_drained on d06e's ECO'd top SIGNOFF PASS, 31 checks (levels, goals and record included; power 191.0 mW, 71 cells added, 228 nets rerouted); own checks on d06e: SCAN PASS 10 chains, FLAT PASS in func and shift at SS and FF, FIGURES PASS"
d07a,2026-12-24,rast_top_drained,eco final,17.4,,7.2,,0,,,"d06e's routed ECO with the 50 drivers of tapped start nets (not clock buffers) swapped to SLVT, d06e's parasitics: 133 setup and 154 hold endpoints over 2 ps (largest hold loss 13.88 ps); not taken into the stage"
d07b,2026-12-24,rast_top_drained,eco route,,,,,,,,"ECO_GRT=resistance with the start guides kept, 6 threads: detailed route 2244, 1065, 3087 violations in its first three passes; stopped"
d07c,2026-12-24,rast_top_drained,eco final,13.0,,7.2,,0,,,"ECO_SPACE=all (new nets spaced on M2 and M3 too), 6 threads: 0 violations after 9 passes; 397 start nets moved; 696 setup and 95 hold endpoints over 2 ps (372 behind a scan enable net, 83 hold behind a u_setup.s2_clk leaf)"
d07d,2026-12-24,rast_top_drained,eco final,13.8,,7.2,,0,,,"ECO_NEW_LAYERS=upper (M2 and M3 guides of 40 new nets moved to M4 and M5), 6 threads: 71 cells added, 123 nets routed, 0 violations after 7 passes; 209 setup and 12 hold endpoints over 2 ps (largest 19.2 and 3.69 ps); worst slew slack +0.9 ps; not signed off or repeated"
d07z,2026-12-24,rast_top_drained,eco final,14.3,,7.2,,0,,,"every setting at its default with the ECO_SPACE and ECO_NEW_LAYERS code, 6 threads: 5_eco.odb equal by sha256 to d06e's (8 threads); 257 setup and 29 hold endpoints over 2 ps"
m14,2026-12-24,both,signoff,22.6,0.0,7.2,0,0,5408.1,38957,"release run of 1.1 at 4ecfc2b (start guides kept) from a fresh clone with an empty build folder: make signoff THREADS=8 23 of 24 steps (12469 s); SIGNOFF PASS at rast_tile (28 checks), rast_top (30) and rast_top_drained (31, frozen and goals included: 71 cells added, 0 removed, 0 moved, 228 nets rerouted); 1.0.1 databases equal by sha256 to the d06 build's, sign-off figures equal to m09a's; 5_eco.odb equal to d06e's; eco-repeat COMPARE PASS; eco-slack fails (257 setup, 29 hold endpoints over 2 ps, pending)"
m14h,2026-12-24,both,handoff,,,,,,,,"make handoff at 4ecfc2b on m14's build: 31 files with the ECO'd top, manifest clean, every view read back (READBACK PASS)"
m14r,2026-12-24,both,release,22.6,0.0,7.2,0,0,5408.1,38957,"at 4ecfc2b on m14's build: signoff run --release SIGNOFF PASS at rast_tile (28 checks, release true; survivor 98 of the control draw as in 1.0.1) and at rast_top_drained (31 checks, release true)"
m15,2026-12-24,both,signoff,22.6,0.0,7.2,0,0,5408.1,38957,"mended constraints (scan_en hold into the fabric) at dd10f4f from a fresh clone with an empty build folder: make signoff THREADS=8 23 of 26 steps (10949 s); tile SIGNOFF PASS; top and rast_top_drained SIGNOFF FAIL on record only (exceptions 11 and multicycles 28 against 10 and 25 recorded); lock not compared (no ../shared beside the clone); 5_eco.odb equal by sha256 to m14's; scan-en-hold PASS on both tops (299 paths, hold +555.8 ps SS and +364.7 ps FF on the ECO'd top); eco-slack fails (257 setup, 30 hold)"
m15x,2026-12-24,both,signoff,,,,,,,,"scan-en-hold on m15's routed top with the released constraints of 21a5b8e: SCAN_EN_HOLD FAIL at SS and FF, 299 fabric SE pins without a hold path"
m15h,2026-12-24,both,handoff,,,,,,,,"make handoff at dd10f4f on m15's build: 31 files with the ECO'd top, manifest clean, READBACK PASS; hand-off func SDC holds both scan_en hold multicycles and the hold false paths from registers"
m15rec,2026-12-24,both,record,,,,,,,,"signoff run --only exceptions --record on m15's build at rast_top and rast_top_drained: exceptions 11, multicycles 28 written to runs/signoff.csv (6ff690d)"
m15b,2026-12-24,both,signoff,22.6,0.0,7.2,0,0,5408.1,38957,"make signoff THREADS=8 at 6ff690d (new record) in m15's clone on m15's build, nothing rebuilt: 25 of 26 steps (5686 s); SIGNOFF PASS at rast_tile (28 checks), rast_top (30) and rast_top_drained (31, lock compared); eco-repeat COMPARE PASS; scan-en-hold PASS on both tops; eco-slack fails (257 setup, 30 hold, pending)"
m16,2026-12-26,both,signoff,22.0,0.0,7.2,0,0,5398.9,,"figures of rast_top; top bench with the commit handshake's counts at 78b2411, clone whose build held only local CI's products: make signoff THREADS=8 17 of 26 steps (10376 s); SIGNOFF PASS at rast_tile (28 checks) and rast_top (30, gatesim 22 of 22, mutants, bench 15 of 15); own checks on tile and released top passed; the nine ECO steps failed: eco/drained/tb.patch applied with 22 offsets"
m16e,2026-12-26,rast_top_drained,eco,,,,,,,,"make eco THREADS=8 at da1b142 (tb.patch renumbered) on m16's build: 5_eco.odb sha256 4797d446... equal to m14 and m15"
m16d,2026-12-26,rast_top_drained,signoff,22.6,0.0,7.2,0,0,5408.1,,"signoff run signoff/rast_top_drained.toml at da1b142 on m16e's build: SIGNOFF PASS, 31 checks (bench, mutants, gatesim 22 of 22, frozen, goals, record)"
