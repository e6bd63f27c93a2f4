run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
cts-1,2026-12-20,cts,,,,,,,first tree over the whole clock from its port; slack not measured; core latency 317 to 405 ps (report_clock_latency)
cts-2,2026-12-20,cts,-80.5,-5526.6,-94.1,,,15813,port mux and trunk nets left out of the tree builder; worst paths are scan paths from lockup latches
route-1,2026-12-20,global route,-62.9,-464.6,-114.2,0,stopped,,detailed route stopped with DRT-0073: 1594 SRAM pins off the M4 tracks
route-2,2026-12-20,route,-63.2,-302.8,-107.8,0,0,15971,floorplan copy with the SRAMs on the M4 tracks; worst three are lockup-latch scan paths; worst flop path -11.4
eco-1,2026-12-20,eco,-63.3,-303.1,-107.7,0,0,16066,ECO on route-2: no setup gain and 1247 hold buffers
make-1,2026-12-20,global route,-43.1,-124.9,-153.9,0,stopped,15705,make route on the current netlist: tree built; detailed route stopped with DRT-0073 at the SRAM pins
cts-3,2026-12-20,cts,,,,,,,make-1 placement with LVT clock gates and a BUFx16f at each SRAM: core latency 277 to 303 ps; tree only
full-1,2026-12-20,eco,0.0,0.0,12.2,0,0,15885,whole flow on the floorplan copy; constraints gained the scan path bound during the run; worst flop path +27.0
full-2,2026-12-20,eco,0.0,0.0,10.7,0,0,15816,netlist of 17:28 with scan hold back in repair; worst flop path +19.4; sign-off: functional slack and clocks pass; shift-mode hold and port buffers fail
cts-4,2026-12-20,cts,,,,,,,netlist of 17:52: -max_skew 25 or 30 gave core latency 329 to 348 ps against 294 to 315 ps at 40; tree only
make-2,2026-12-20,cts,0.0,0.0,6.4,,,15858,make cts on the netlist of 17:52: two return bus flops 31 ps after the mean
cts-5,2026-12-20,cts,,,,,,,make-2 placement with the step that moves port registers to a nearer leaf: port registers -6 to +8 ps; tree only
full-3,2026-12-20,eco,0.0,0.0,5.8,0,0,15878,netlist of 17:52 with clock port buffers and scan input hold cells; worst flop path +30.9; the ECO round found no miss; sign-off: slew on the inverted scan_mode net and shift-mode hold fail
full-4,2026-12-20,eco,0.0,0.0,1.1,0,0,15843,full-3 with HB4xp67 at the scan input pins; worst flop path +32.8; the ECO round found no miss; sign-off: slew on the scan_mode net and the scan inputs and shift-mode hold on D pins fail
full-5,2026-12-20,eco,0.0,0.0,4.4,0,0,15911,full-4 placement; scan_mode net repaired and delay cells at the first flops; worst flop path +30.0; the ECO round found no miss; sign-off: functional slack and electrical pass; shift-mode hold on 109 D pins fails
full-6,2026-12-20,eco,0.0,0.0,4.0,0,0,15924,frozen RTL from an empty build folder to the hand-off views; worst flop path +32.9; the ECO round found no miss; whole sign-off passed in both modes at every corner
outline-1,2026-12-21,eco,0.0,0.0,4.8,0,0,15924,whole sign-off with --record on full-6 under the locked outline goal (die 29056.3 of 29100 um2); SIGNOFF PASS from an unedited checkout
bench-clock-stop,2026-12-21,bench,,,,,,,clock_stop run: ten stops of 10 to 64 cycles and the loop at its lower clamp for 1021 strobes; a first version failed the loop's cycle assertion at 74 cycles after a stop; assertion window fixed; netlist unchanged
bench-meet,2026-12-21,bench,,,,,,,four runs of requests that meet in one core cycle in the probe check; every same-cycle case hit and every outcome met on the frozen RTL
mutants-2,2026-12-21,bench,,,,,,,sign-off function checks after the clock_stop run: same 52 mutants and the same four survivors (93.3% all, 90% control); miters prove 19 and 98 equivalent and 5 under the queue bound; 102 stays an argument
formal-1,2026-12-21,formal,,,,,,,interpolator symbol queue proved for all time while W <= 17/32 (PDR 136 s); overflow 38 to 43 cycles after the first sample at W = 0.625
release-1.0,2026-12-21,eco,0.0,0.0,4.8,0,0,15924,fresh clone of 94899d0 with an empty build: make signoff (every stage, SIGNOFF PASS 30 passed, own checks and probes pass) then --release on the same build (SIGNOFF PASS)
loop-range-1,2026-12-21,eco,0.0,0.0,4.8,0,0,15936,release 1.1 ECO on full-6's ECO round: 98 patch cells in and 61 old gates out, 196 added after repair; loop filter setup +8.1 ps at SS (was +88.7); whole sign-off of the ECO's configuration SIGNOFF PASS 30 passed
release-1.1,2026-12-21,eco,0.0,0.0,4.8,0,0,15936,fresh clone of c063ee5 with an empty build: make signoff (release 1.0 SIGNOFF PASS 30 passed and release 1.1 SIGNOFF PASS 31 passed; own checks, probes, equivalence and replay pass) then --release of release 1.1 on the same build (SIGNOFF PASS), and again at 8850bef (SIGNOFF PASS)
compact-abutted,2026-12-21,route,0.0,0.0,8.0,0,4,15768,release 2.0 floorplan with the buffer banks abutted at 42.0 um: 4 M4 spacing violations left at rd_out[0] of the upper banks; core_clk setup +28.5 ps at SS (runs/compact_floorplan.rst)
compact-876,2026-12-21,route,0.0,0.0,9.4,0,4,15866,banks 876 M4 pitches (42.048 um) apart: 4 M4 spacing violations left between the banks' obstructions; core_clk setup +27.2 ps at SS
compact-1,2026-12-21,eco,0.0,0.0,2.9,0,0,15841,release 2.0 at effb6c3: banks 877 M4 pitches (42.096 um) apart; 0 router violations; ECO round 4 hold buffers (-1.3 to +5.5 ps at FF); core_clk setup +24.9 ps at SS; whole sign-off with --record SIGNOFF PASS 29 passed (hold is the sign-off's 2.9 ps in shift at FF)
release-2.0,2026-12-21,eco,0.0,0.0,2.9,0,0,15841,"fresh clone of 075b3e1 with an empty build: make signoff (releases 1.0 1.1 and 2.0 SIGNOFF PASS with 30 31 and 30 passed; own checks on the three databases, probes, equivalence, replay and floorplan checks pass; 104 min) then --release of release 2.0 on the same build (SIGNOFF PASS, 25 min), and again at 3dabcd1 (SIGNOFF PASS)"
compact-fallback,2026-12-21,route,0.0,0.0,0.3,0,0,15968,"release 2.0's fallback floorplan (three columns of two, band 23.3 um) through detailed routing: 0 router violations; 6 gcell edges over the adjusted capacity against 22; core_clk setup +28.9 ps at SS and hold +0.3 ps at FF before an ECO round; not signed off (runs/compact_fallback.rst)"
release-2.0-rebuild,2026-12-21,eco,0.0,0.0,2.9,0,0,15841,"fresh clone of f4a97d0 (fallback floorplan branch and undated GDS merge) with an empty build and no HOME: make signoff passed (releases 1.0 1.1 and 2.0 SIGNOFF PASS with 30 31 and 30 passed; own checks, probes, equivalence, replay and floorplan checks; 109 min) then --release of release 2.0 SIGNOFF PASS (24 min); final DEFs equal to the release build's"
fast-0,2026-12-21,route,0.0,0.0,,0,0,,"release 3.0's first synthesis at 870 ps without the timing loop's margin (loop -20.5 ps in synthesis's own timing); clock gates at their registers; core_clk setup +40.7 ps after placement, +18.1 after the trees, +25.0 after routing at SS; SLVT 3.9% after placement"
fast-1,2026-12-21,route,0.0,0.0,,0,0,,"synthesis with a 60 ps margin on the timing loop's 68 registers (loop +56.0 ps in synthesis's own timing); core_clk setup +17.6 ps after placement, +14.5 after the trees, +19.0 after routing at SS; chains of 604 to 621 flops fail chain_balance"
fast-gate-trial,2026-12-21,eco,0.0,0.0,4.7,0,0,16230,"fast-1 with chains shared evenly (619 to 620) and the clock gates at the median of their registers, through the ECO round: core skew 42.6 ps at SS (insertion 336.6), core_clk setup +23.8 ps; whole sign-off SIGNOFF FAIL, 26 passed, failed only bench, coverage, mutants and gatesim on the clock_stop run, which cannot place its 30-cycle stop at 870 ps"
fast-2,2026-12-21,eco,0.0,0.0,10.2,0,0,16234,"release 3.0's candidate: gates where placement puts them: core skew 27.3 ps at SS (insertion 328.7, mean 312.5); core_clk setup +25.6 ps at SS (flow), timing loop +60.3 ps; 0 router violations; 21 gcell edges over the adjusted capacity; whole sign-off with --record SIGNOFF OPEN, 26 passed, open only bench, coverage, mutants and gatesim on clock_stop (pending list); own checks, equivalence, floorplan and probe checks pass"
release-3.0,2026-12-21,eco,0.0,0.0,10.2,0,0,16234,"fresh clone of 4e7c848 with an empty build and no HOME: make signoff passed in 136 min (releases 1.0 1.1 and 2.0 SIGNOFF PASS with 30 31 and 30 passed; release 3.0 SIGNOFF OPEN with 27 passed and only the clock_stop items open; own checks, probes, equivalence, replay, floorplan, loop and formal checks on all four); --release of release 3.0 SIGNOFF FAIL on bench, coverage, mutants and gatesim only (24 min); final DEFs of 1.0 1.1 and 2.0 byte for byte those of the f4a97d0 rebuild"
meet-0,2026-12-22,bench,,,,,,,meet_drop of the bench before the change with the probes from the grade's design file at 867 870 876 941.176 and 941 ps: passes at 941 ps only (seven offsets at exactly two hits) and misses offsets at the others (runs/bench_meet.rst)
sweep-1,2026-12-22,bench,,,,,,,"make period-sweep with each clock stop placed by the time of its restart and meet_drop following the core period: clock_stop and meet_drop pass with the probes at 867 870 876 and 941.176 ps; 30-cycle stop of lane I by time at 867 and 870 ps, 64-cycle stops of lane I and both clocks by time at 876 ps; every offset of both drop cases hit at least twice; period-sweep-bad fails at 870 ps with the stop held for 29 cycles"
fast-3,2026-12-22,eco,0.0,0.0,10.2,0,0,16234,"fast-2's layout with the new bench: whole sign-off with --record SIGNOFF FAIL with 29 passed and only the lock failed (bench, model and bench patch differ from their locked copies); bench, coverage (99.13% lines, 98.15% branches), mutants (28 of 30 and 18 of 20, survivors 5 19 98 102 as in release 2.0) and gatesim (24 of 24) pass at 870 ps; runs/signoff.csv unchanged"
stops-1.0,2026-12-22,bench,,,,,,,"release 1.0's sign-off --only bench,coverage,mutants,gatesim --record with the new bench at 941 ps: all four pass (coverage 98.87% and 97.70%, mutants 28 of 30 and 18 of 20, gatesim 22 of 22); runs/signoff.csv unchanged"
stops-1.1,2026-12-22,bench,,,,,,,"release 1.1's sign-off --only bench,coverage,mutants,gatesim --record with the new bench at 941 ps: all four pass (coverage 99.13% and 98.15%, mutants 28 of 30 and 18 of 20, gatesim 24 of 24); runs/signoff.csv unchanged"
stops-2.0,2026-12-22,bench,,,,,,,"release 2.0's sign-off --only bench,coverage,mutants,gatesim --record with the new bench at 941 ps: all four pass (coverage 99.13% and 98.15%, mutants 28 of 30 and 18 of 20, survivors 5 19 98 102, gatesim 24 of 24); runs/signoff.csv unchanged"
fast-3b,2026-12-22,bench,,,,,,,"the grade's sign-off --only lock,design,bench with the final bench (meet_drop's change included, which fast-3 did not have and which no sign-off run uses): design and bench pass, lock fails on the five changed files alone (scripts/lock_miss.py passes)"
clock-0,2026-12-22,bench,,,,,,,"clock_stop of the bench before the change with the probes from the grade's design file at 941.176 ps: fails, five stops held a cycle off their length (65 for 64, 31 for 30, 62 for 63, 9 for 10), because the bench reckoned its edges at 941 ps while the clock ran at 941.176 ps (runs/bench_clock_stop.rst)"
rebuild-1,2026-12-22,eco,,,,,,,"fresh clone of 7b9efa2 with an empty build and no HOME: make signoff passed in 158 min (beside a CI trial for 20 min); each release's sign-off SIGNOFF FAIL on the lock alone (releases 1.0 1.1 2.0 3.0: 29 30 29 30 passed) and scripts/lock_miss.py passed on each; own checks, probes, equivalence, replay, floorplan, period sweep and formal checks passed; final DEFs and GDS of all four releases byte for byte those of the build that made fast-2"
release-3.0b,2026-12-22,eco,0.0,0.0,10.2,0,0,16234,"fresh clone of b4ec800 with an empty build and no HOME after the locked copies were renewed: make signoff passed in 140.6 min (13 min beside a CI trial); SIGNOFF PASS for releases 1.0 1.1 2.0 3.0 (30 31 30 31 passed); own checks, probes, period sweep, equivalence, replay, floorplan, design file, loop and formal checks passed; signoff run signoff/cygnus_demod_fast.toml --release SIGNOFF PASS with 31 passed in 24.9 min; final DEFs and GDS of all four releases byte for byte those of rebuild-1; no recorded figure moved; make clock-trace: release 3.0's mean core arrival at SS 312.5 ps against 291.9 ps, +21.1 ps in cells and -0.4 ps in wires, one more buffer level before the clock gates"
trace-1,2026-12-22,cts,,,,,,,"make clock-trial in release-3.0b's clone: clock tree stage of release 2.0 and release 3.0 at 941 and 870 ps on copies of their placements, traced with placement parasitics; runs at each release's own period give its clock tree DEF byte for byte; mean register arrival 305.5 (2.0 at 941), 315.9 (2.0 at 870), 313.8 (3.0 at 941), 325.3 ps (3.0 at 870): about 10 ps from the period and 8 ps from release 3.0's placement"
spare-0,2026-12-22,spare,,,,,0,,"make spare spare-check spare-check-bad on release 3.0's final database rebuilt from af4a72e: 103 islands (99 tiles with rows and 4 in the register block), 1,339 cells; 45 cells of the 9 islands under the buffer SRAMs placed up to half a tile outside their tile; router 151, 11, 2, 1, 0 violations; stage timing equal to release 3.0's within 0.1 ps; spare check passed with worst distances 14.47 to 16.52 um; the flip-flops' CLK pins were left open, which the check did not read then"
spare-1,2026-12-22,spare,0.0,0.0,10.2,,0,,"the spare stage again with the flip-flops' CLK tied low and the tie nets named <island>_low and _high: spare check passed (2,575 inputs tied, worst distances 14.47 to 16.52 um, register-block flip-flops 0.34 to 5.82 um from an ungated core_clk leaf pin), spare-check-bad and the chain cover's faulty input failed as they must, own checks, port report and equivalence passed on release 3.1's database; signoff run signoff/cygnus_demod_spare.toml --record SIGNOFF PASS with 30 passed in 10.5 min: frozen 1,339 cells added, none moved, resized or removed, 292 nets rerouted; cell area 8,950.7 um2 (+154.7); power at TT 56.013 mW (+0.003)"
release-3.1,2026-12-22,spare,0.0,0.0,10.2,,0,,"fresh clone of e90ae7c with an empty build and no HOME: make signoff passed in 83.8 min (first 8.5 min beside a CI trial); SIGNOFF PASS for releases 1.0 1.1 2.0 3.0 3.1 (30 31 30 31 31 passed); own checks on all five releases, probes, period sweep, equivalence, replay, floorplan, design file, formal, spare checks and clock trace passed; make release-hashes-check: final DEFs and GDS of all five releases equal runs/release_files.sha256; signoff run signoff/cygnus_demod_spare.toml --release SIGNOFF PASS with 31 passed in 10.8 min; CI trial of e90ae7c passed in 509 s"
metal-1,2026-12-22,metal,0.0,0.0,10.0,,0,,"make metal on release 3.1's final database: patched cone proved equal to the new cone at 5 registers; 15 spare gates and 2 spare flip-flops of the register block; 41 nets changed (24 of release 3.1, 17 new), all routed on M2 to M4 with every other net held (router 16, 9, 3, 1, 0 violations); the targets of make metal-checks passed (the reset X-check once it read ID at release 3.2's value), masks V1 M2 V2 M3 V3 M4 with every base layer, M1 and V4 to M7 equal; make metal-eq passed once the spares carry their registers' names; signoff run signoff/cygnus_demod_metal.toml --record SIGNOFF PASS with 31 passed in 12.4 min: frozen 0 cells added, removed, resized or moved, 41 nets rerouted; power at TT 55.956 mW on the patched bench's workload"
release-3.2,2026-12-23,metal,0.0,0.0,10.0,,0,,"fresh clone of 0be8bd6 with an empty build and no HOME: layouts of all six releases in 10 min; SIGNOFF PASS for releases 1.0 1.1 2.0 3.0 3.1 (30 31 30 31 31 passed); release 3.2's sign-off failed on faults after 79.3 min, since make lanes-started-bench-runs read cell models that a fresh build's copies lack (fixed in 7235cdc); make release-hashes-check passed for all six releases; with 7235cdc pulled, make lanes-started-bench-bad metal-checks metal-compare passed and signoff run signoff/cygnus_demod_metal.toml --release SIGNOFF PASS with 32 passed in 15.5 min"
release-3.2b,2026-12-23,metal,0.0,0.0,10.0,,0,,"fresh clone of 7235cdc with an empty build and no HOME: make signoff passed in 100.8 min with SIGNOFF PASS for all six releases (30 31 30 31 31 32 passed) and every check of ours; make release-hashes-check passed for releases 1.0 to 3.2; signoff run signoff/cygnus_demod_metal.toml --release SIGNOFF PASS with 32 passed in 11.4 min"
lane-reset-1,2026-12-23,spare,0.0,0.0,1.7,,0,8744.6,"release 3.3: release 3.2's sources with eco/lane_reset's patches, laid out afresh with the 870 ps grade's flow and the spare stage (synthesis 110 s, layout stages 220 s, no script or setting changed); abstract equal to release 3.0's byte for byte; signoff run signoff/cygnus_demod_lane_reset.toml --record SIGNOFF PASS with 31 passed in 26.7 min (hold +1.7 ps at FF into the buffer SRAMs' data pins, power 55.606 mW, IR drop 1.16%); make spare-checks, formal-fast and lane-reset-checks passed; lane-reset-power-up 12 of 12 on release 3.3, every run fails on release 3.2's RTL; fast-checks with meet_events and clock_stop off 870 ps as listed misses"
ci-aff8cf8,2026-12-23,ci,,,,,,,"CI trial: .ci/run on a fresh clone of aff8cf8 with an empty build and HOME passed in 767 s (12.8 min), beside release run release-3.3; an earlier trial of dc40e2e stopped after 860 s on meet_events in the probe check and on clock_stop at 941.176 ps in the period sweep, which aff8cf8 lists as misses"
release-3.3,2026-12-23,spare,0.0,0.0,1.7,,0,8744.6,"fresh clone of aff8cf8 with an empty build and no HOME: make signoff passed in 48.6 min with SIGNOFF PASS (32 passed) and every check of ours (fast-checks with two listed misses, formal-fast, spare-checks, lane-reset-checks); make release-hashes-check passed, final DEF and GDS equal to run lane-reset-1's; signoff run signoff/cygnus_demod_lane_reset.toml --release SIGNOFF PASS with 32 passed in 21.8 min"
probes-3.3,2026-12-23,bench,,,,,,,"release 3.3's bench patch mended, nothing listed: make fast-probes passed (16 runs; meet_events reached lanes_started offsets -3 to 3 once each in 7 planned trials); make period-sweep passed at 867, 870, 876 and 941.176 ps, with stops of lanes unready at their first edge back counted as the probe now expects (for example 69 for 64 at 941.176 ps); period-sweep-alive-bad and period-sweep-bad failed as they must (runs/lane_reset.rst)"
ci-1cac4b3,2026-12-23,ci,,,,,,,"CI trial: .ci/run on a fresh clone of 1cac4b3 with an empty build and HOME passed in 566 s (9.4 min), beside release run release-3.3b; the probe check and the period sweep at 870 and 941.176 ps passed with nothing listed, and period-sweep-alive-bad failed as it must"
release-3.3b,2026-12-23,spare,0.0,0.0,1.7,,0,8744.6,"fresh clone of 1cac4b3 with an empty build and no HOME: make signoff passed in 32.0 min with SIGNOFF PASS (32 passed) and every check of ours, the probe check and period sweep with nothing listed; make release-hashes-check passed (final DEF and GDS equal run lane-reset-1's); signoff run signoff/cygnus_demod_lane_reset.toml --release SIGNOFF PASS with 32 passed in 12.4 min"
