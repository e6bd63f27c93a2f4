Release 2.0
===========

Release 2.0 of ``cygnus_demod`` is release 1.1's design laid out afresh in the compact outline, run
compact-1 (``runs/compact_floorplan.rst``). It was built and signed off from a fresh clone of commit
075b3e1, with ``build/`` linked to an empty folder and an environment without ``HOME``
(``env -i PATH=... HOME=<empty folder>``). Two runs were made on that one build, one after the other.

``make signoff``
----------------

Every stage of release 1.0 from synthesis to its hand-off views, release 1.1's patched sources,
synthesis, ECO and views, release 2.0's flow from release 1.1's synthesized netlist to its views, then
the whole sign-off of the three configurations, our own checks on the three final databases, the probe
check on both benches, release 1.1's equivalence proof and replay, and release 2.0's checks (own checks,
port report, equivalence proof, floorplan check and its faulty inputs). The stages took 108 s
(synthesis), 3, 26, 47, 50, 33 and 49 s for release 1.0's floorplan to ECO round, 18, 131, 90 and
36 s for release 1.1's sources, synthesis, ECO and views, 3, 28, 56, 51, 26, 39 and 36 s for release
2.0's floorplan, placement, clock trees, routing, finish, ECO round and views, and 40 s for release
1.0's views. The whole run took 104 minutes (12:20 to 14:04). Every configuration's ``rebuilt`` check
passed, so the three sets of views came out equal to the committed ones, and so did its ``record``
check::

    signoff run signoff/cygnus_demod.toml
    SIGNOFF PASS cygnus_demod: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/cygnus_demod_loop_range.toml
    SIGNOFF PASS cygnus_demod-loop_range: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/cygnus_demod_compact.toml
    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  slack        39 of 39 items passed, 408 s
    PASS  routing      6 of 6 items passed, 914 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  clocks       19 of 19 items passed, 1519 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbol_rate_msps=500 bench_lane_rate_ppm=500 synth_cells=44317 die_area_um2=23222
      core_area_um2=22559 cell_area_um2=8403 wire_length_um=3.2614e+05 power_mw=52.86 period_ns=0.941
      setup_slack_ns=0 hold_slack_ns=0.002926 timed_endpoints=42469 exceptions=38 excepted_endpoints=21244
    SIGNOFF PASS cygnus_demod-compact: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS own-checks: check-scan-shift check-reset-xcheck check-clock-report check-lane-spread
      check-vt-share check-exception-proof on eco
    PASS probes: 15 runs; NCO update at most 13 cycles (bound 16), smoothing delay 6002.6 ns
    PASS own-checks: ... on loop_range_eco
    PASS probes: 16 runs; design eco/loop_range/design.json, ...
    PASS loop_range_replay: symbol queue overflow at 31677.000 ns in segment 2 of upper_limit (+lane_ppm=500)
    PASS clock_report: core_clk SS insertion 311.0 ps (early 285.4), skew 34.4 ps, 580 port registers
      -14.6 to +11.7 ps of the mean 291.9 ps; FF insertion 185.1 ps (early 172.5), skew 22.3 ps, 580 port
      registers -6.9 to +8.0 ps of the mean 172.7 ps (eco, limits 350, 80 and 30 ps)
    PASS vt_share: SLVT 1465 of 53939 cells, 2.7% (max 32%); utilization 65.6% at the floorplan, 69.7%
      in build/compact/eco/cygnus_demod.def
    PASS own-checks: check-scan-shift check-reset-xcheck check-clock-report check-lane-spread
      check-vt-share check-exception-proof on compact/eco
    PASS outline: die 180.306 x 128.790 um (23221.6 um2, goal at most 23245), core 3299 sites by 469
      rows, margin 1.080 um, 1.4000:1
    PASS buffer_columns: 2 columns of 3 banks at a pitch of 42.096 um, all 139 M4 signal pins of each
      on the M4 tracks (0.048 um from 0.012)
    PASS pin_order: 725 signal pins on the edges of views/loop_range/cygnus_demod.lef and in its order
      (west 28, east 66, north 256, south 375)
    PASS outline-bad: exit 1, FAIL outline: die 201.528 x 144.180 um (29056.3 um2, goal at most 23245), ...
    PASS buffer_columns-bad: exit 1, FAIL buffer_columns: column at x 113.886 um in steps of 42.216,
      41.976 um ...

The equivalence check proved release 2.0's layout netlist equal to release 1.1's patched RTL with
``scan_en`` at 0 (``make compact-eq``, exit 0), and the port report read every port group in both
modes at SS and FF. The make target ended with exit 0.

The final DEF files of all three releases came out byte for byte equal to those of a second build of
the same commit in the main checkout. Their GDS files differ only in the dates of the library and
structure records, which the merge writes from the clock: ``scripts/gds_compare.py``, which leaves
those out, found every other record equal for each release.

``signoff run signoff/cygnus_demod_compact.toml --release``
-----------------------------------------------------------

The release bars on the same build, with the mutants counted on the design's own bench alone and
nothing open (``signoff/pending`` is empty)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  bench        19 of 19 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 1081 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cygnus_demod-compact: 30 passed; not applicable: frozen, antenna, levels, faults

It took 25 minutes (14:04 to 14:29), with 24.5 s of RTL simulation for the bench's 12 runs and
mutants at 93.3% of all (28 of 30 caught, one proved equivalent, one set aside) and 90% of control
(18 of 20). The four survivors are those of releases 1.0 and 1.1 (``tests/model/README.rst``).

Before and after
----------------

Release 1.1 against release 2.0, from this build: the sign-off figures of each configuration, our own
checks (utilization, clock report) and the flow's reports on the final databases. The congestion row
is the route stage's global route, from ``make compact-congestion`` (run compact-1, the same layout).
Release 1.1 kept release 1.0's placement and routes, so its row is release 1.0's route stage.

===================================== ========================= =========================
Figure                                Release 1.1               Release 2.0
===================================== ========================= =========================
die                                   201.528 x 144.180 um,     180.306 x 128.790 um,
                                      29,056.3 um2              23,221.6 um2 (79.9%)
core                                  28,314 um2                22,559 um2
utilization, floorplan / final        52.0% / 55.8%             65.6% / 69.7%
placement density, of the free rows   43.0% (release 1.0)       57.4%
placed cells, taps and fill out       54,556                    53,939
cell area                             8,474.5 um2               8,403 um2
wire length                           329,660 um                326,140 um
gcell edges over adjusted capacity    1                         22, all with free tracks
buffers: hold, repair, port, clock,   3,125, 2,690, 683, 491,   3,543, 2,387, 683, 530,
other; all                            72; 7,061                 69; 7,212
core_clk setup, worst path at SS      +8.1 ps (loop filter)     +24.9 ps
hold, worst (sign-off)                +4.8 ps                   +2.9 ps (``shift``, FF)
core insertion, SS / FF               311.6 / 191.9 ps          311.0 / 185.1 ps
core skew, SS / FF                    18.2 / 20.8 ps            34.4 / 22.3 ps
power, bench workload at TT           53.0 mW                   52.9 mW
IR drop, worst rail                   1.27% (``VSS``, 8.9 mV)   0.68% (``VDD``, 4.74 mV)
SLVT share                            2.6%                      2.7%
===================================== ========================= =========================

The buffers are counted by their names in each final DEF (buffer and delay cells only): ``hold*``
from hold repair, ``rebuffer*``, ``remap*``, ``load_slew*``, ``split*`` and ``wire*`` from timing and
design repair, ``input*`` and ``output*`` at the ports, ``clkbuf*``, ``core_trunk*`` and ``lane*`` in
the clock trees, and the rest (the ECO patch and scan). The core clock's setup figures come from the
flow's timer on extracted wires, since the sign-off reports 0.0 ps for both, at a lockup latch that
borrows. The IR rows are from this run's sign-off ``ir`` checks; the specification's section on release
2.0's power grid says where each worst point lies.

Figures against the targets
---------------------------

These tables give release 2.0's figures against every target of the specification that the table
above does not already hold, with release 1.1's beside them. Release 2.0's figures are those of run
compact-1, which this build rebuilt, and release 1.1's are those of run loop-range-1
(``runs/loop_range_eco.rst``), which release 1.1's release runs rebuilt. Sign-off figures come from
the whole sign-off of each configuration, own-check figures from ``make compact-own-checks`` and
``make loop-range-own-checks``, port slacks from ``make port-report`` on each release's final
database, and the latency figures from the probe check. SS is 0.63 V and 100 C. Figures that rest on
the SRAMs' timing or power are estimates, because both macros have a typical view only.

.. list-table:: Clocks and timing
   :header-rows: 1
   :widths: 24 18 24 20 14

   * - Target
     - Limit
     - Release 2.0
     - Release 1.1
     - Source
   * - ``core_clk``, ``fwd_clk_i`` and ``fwd_clk_q``, ``reg_clk``, ``scan_clk``
     - 941 ps, 2.0 ns, 8.0 ns, 10.0 ns
     - every register and SRAM meets its period and pulse width at SS, TT and FF
     - the same
     - sign-off slack
   * - Setup, ``func``
     - 0 ps at SS, TT and FF
     - met at all three (0.0 ps reported at a lockup latch that borrows), worst core-clock register
       path +24.9 ps at SS
     - met, worst core-clock register path +8.1 ps at SS, in the loop filter
     - sign-off slack, flow report
   * - Setup, ``shift``
     - 0 ps at SS, TT and FF
     - met at all three (0.0 ps reported)
     - the same
     - sign-off slack
   * - Hold, ``func``, SS, TT, FF
     - 0 ps
     - +26.5, +14.1, +5.6 ps
     - +28.1, +13.0, +4.8 ps
     - sign-off slack
   * - Hold, ``shift``, SS, TT, FF
     - 0 ps
     - +19.3, +8.7, +2.9 ps
     - +31.3, +20.4, +4.8 ps
     - sign-off slack
   * - Core port registers against the mean arrival
     - within 30 ps
     - -14.6 to +11.7 ps of 291.9 ps (SS), -6.9 to +8.0 ps of 172.7 ps (FF)
     - -8.1 to +9.0 ps of 302.2 ps (SS), -6.1 to +8.9 ps of 180.9 ps (FF)
     - own clock check
   * - Lane capture, forwarded-clock insertion and its spread
     - 150 ps, 20 ps
     - 115.8 ps, 10.5 ps, both lanes at SS and FF
     - 118.4 ps, 11.2 ps
     - own lane table
   * - Lane capture, pin-to-flop delay across the 13 bits, data less clock
     - within 30 ps, -150 to +100 ps
     - within 0.2 ps, -98.6 to -41.3 ps
     - within 0.2 ps, -101.1 to -41.6 ps
     - own lane table (``runs/full_6_lane_spread.rst``)

.. list-table:: Port budgets, worst slack under the block's constraints from the port report, in ps
   (SS setup / hold, FF setup / hold)
   :header-rows: 1
   :widths: 24 22 27 27

   * - Ports
     - Budget
     - Release 2.0
     - Release 1.1
   * - ``lane_i_*``, ``lane_q_*``
     - 200 ps setup and hold at each edge
     - 180.5 / 86.0, 169.5 / 128.8
     - 180.7 / 83.3, 169.8 / 127.7
   * - ``return_in``
     - 470 ps input delay
     - 183.8 / 51.0, 313.3 / 14.8
     - 133.4 / 79.5, 291.8 / 26.1
   * - ``return_out``
     - 470 ps output delay
     - 207.2 / 107.5, 342.6 / 43.6
     - 221.3 / 97.9, 348.6 / 34.6
   * - ``sym_data``, ``sym_valid``
     - 425 ps output delay
     - 148.7 / 105.7, 322.1 / 42.5
     - 168.2 / 94.8, 318.1 / 35.3
   * - ``sym_ready``
     - 425 ps input delay
     - 173.2 / 70.6, 324.1 / 29.9
     - 52.6 / 93.6, 264.7 / 40.4
   * - ``beam_switch``
     - 375 ps input delay
     - 359.3 / 21.9, 442.5 / 5.8
     - 307.5 / 71.8, 420.0 / 23.4
   * - Register port inputs
     - 3.2 ns
     - 4,285.0 / 27.0, 4,440.3 / 5.7
     - 4,312.7 / 22.6, 4,451.4 / 4.0
   * - Register port outputs
     - 3.2 ns
     - 4,334.5 / 132.9, 4,473.7 / 58.8
     - 4,297.7 / 125.8, 4,454.0 / 63.2
   * - ``scan_in`` (``shift``)
     - 4.0 ns
     - 514.5 / 53.4, 733.9 / 2.1
     - 502.7 / 54.9, 707.2 / 15.3
   * - ``scan_out`` (``shift``)
     - 4.0 ns
     - 5,576.5 / 115.4, 5,771.2 / 54.4
     - 5,585.5 / 161.6, 5,778.7 / 61.4

The port report's timer extracts the wires with the kit's rules and reads 0.8 ps less hold at FF
than the sign-off, whose worst FF hold anywhere is +2.9 ps in release 2.0, in the ``shift`` mode, and
+4.8 ps in release 1.1. Release 1.0's port slacks are release 1.1's within 0.1 ps. Release 2.0's
ports differ from release 1.1's because every pin group moved and the port registers were placed
afresh.

.. list-table:: Function and throughput
   :header-rows: 1
   :widths: 22 20 30 14 14

   * - Target
     - Limit
     - Release 2.0
     - Release 1.1
     - Source
   * - Symbol rate, bench workload at 1.0 GS/s per lane
     - at least 500 Msym/s
     - 500 Msym/s
     - the same
     - sign-off bench
   * - Return bus, ``return_out`` against ``return_in``
     - exactly two register stages
     - two ``core_clk`` edges later on every edge of every bench run, and two flops a bit in the
       netlist
     - the same
     - bench, netlist
   * - Timing loop, sample to the NCO update that it causes
     - at most 16 cycles
     - at most 13 cycles over every bench run, and the RTL's assertion of the bound held in all
     - the same
     - probe check
   * - NCO update
     - one cycle
     - the step register takes its new value at every sample step, and the RTL's assertion that the
       error reaches the NCO at step n + 12 held in every run
     - the same
     - RTL, bench
   * - Smoothing delay, interpolator to output
     - 4,428 symbols plus 32 cycles (8,886.1 ns)
     - 6,002.6 ns, the largest over the workload run's 3,196 words
     - the same
     - probe check
   * - Lanes fast against ``core_clk`` (integration notes)
     - 500 ppm accepted
     - ``upper_limit`` holds the loop at its upper limit for 1,022 strobes with the lanes measured
       500 ppm fast against a 941.176 ps core clock, and the queue is proved for arrivals up to
       920 ppm fast
     - the same (release 1.0 overflows the queue on the same stimulus)
     - bench, ``make formal-loop-range``, ``make loop-range-replay``
   * - Timing loop range, pull-in at the reset gains
     - none stated, the specification quotes the model's figure
     - -0.30% to +0.35% of 500 Msym/s, ramps up to 3 ppm per symbol, W limited to 0.46924 to
       0.53076
     - the same (release 1.0 limits W to 0.375 to 0.625)
     - model (``loop_figures.py``)

.. list-table:: Layout and verification
   :header-rows: 1
   :widths: 22 22 24 18 14

   * - Target
     - Limit
     - Release 2.0
     - Release 1.1
     - Source
   * - Pin sides
     - lanes west, symbols east, bus in north and out south, register port and strobe south, and in
       release 2.0 every pin on release 1.1's edge and in its order
     - 725 signal pins on release 1.1's edges and in its order
     - as required
     - floorplan check in CI
   * - Buffer SRAM columns
     - two columns of three, every M4 pin on a track (design review, C1)
     - 877 M4 pitches (42.096 um) from bank to bank, 96 nm apart and not abutted as the plan had it
       (``runs/compact_floorplan.rst``), every M4 pin on a track
     - release 1.0's columns
     - floorplan check, router
   * - Routing layers
     - M1 to M7
     - signal wires on M2 to M7, supply pins on M7, nothing on M8 or M9
     - the same
     - sign-off routing figures
   * - Routing and DRC
     - no violation
     - 0 router violations, 0 DRC markers in the judged rules
     - the same
     - sign-off routing, drc
   * - Line and branch coverage of the RTL
     - 90%
     - 99.1% lines, 98.2% branches
     - the same (release 1.0 had 98.9% and 97.7%)
     - sign-off coverage
   * - Mutants killed
     - 26 of 30, and 14 of 20 in control logic
     - 93.3% of all, 90% of control, with the four survivors of every release
       (``tests/model/README.rst``)
     - the same
     - sign-off mutants
   * - ECO size (release 1.1's own targets)
     - at most 215 cells added and 215 removed, none resized, fill left out
     - no ECO of that kind
     - 196 added (69 patch cells, 64 that setup repair remapped, 63 buffers), 61 removed, none
       resized or moved
     - sign-off goals and frozen

What was not run
----------------

The formal checks are not part of ``make signoff`` and were not run in this clone; release 2.0 has the
same RTL and formal files as release 1.1. In the clean clone of commit 3dabcd1 that the CI trial
used, with an empty ``HOME``, ``make formal-all`` passed its 13 task sets (the longest, the symbol
buffer's miter, in 320 s) and ``make formal-loop-range`` its five (``mutant_release`` in 490 s,
``release`` in 68 s, which fail on release 1.0's loop as they must). The DRC check of release 2.0 ran on the sign-off's draw of
50 of 247 windows here, and on four more draws (``--seed 1`` to ``4``) in the main checkout's build of
the same commit (the same DEF). All four passed, with 20,458, 21,077, 19,751 and 20,064 markers in 14, 15, 12 and
14 of the rules that the kit's own blocks also break, which are not judged; they took 23 to 28
minutes each with three cores. The five draws may overlap, and the windows that they cover together
were not counted.
The sign-off's own draw on release 2.0 left 19,174 markers in 16 of those rules (about 23,000 in
release 1.x, ``runs/full_6.rst``).

The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins, extracted no
devices, and took the SRAMs as their LEF pins.

The equivalence of each final netlist with its RTL is not a full proof. In this build 469 of 31,123
compare points on release 1.0, 458 of 31,123 on release 1.1 and 458 of 31,124 on release 2.0
(outputs of the derotator) rest on 20,000 random cycles (468 in release 1.0's own release run). Both
equivalence checks compare with ``scan_en`` at 0 only, and the scan chains are checked by our own
shift simulation.

The release commit
------------------

Both runs were made at commit 075b3e1. The commits after it add the clock-gate report
(``scripts/clock_gates.tcl``, ``make compact-clock-gates``) and the GDS comparison
(``scripts/gds_compare.py``), neither of which ``make signoff`` runs, and documents and run records.
None changes an RTL file, patch, bench, vector, constraint, flow or ECO script, sign-off configuration
or view. We pulled the clone forward to commit 3dabcd1, which adds this record, and ran ``--release``
of release 2.0 once more on the same build. It ended the same way (``SIGNOFF PASS
cygnus_demod-compact: 30 passed; not applicable: frozen, antenna, levels, faults``, bench 26.6 s of
simulation, mutants 93.3% and 90%, 34 minutes while a CI trial shared the machine). Commit 3dabcd1
is release 2.0. Releases are named by commit, since the repository carries no tags.

Rebuild after the release
-------------------------

Commits 26868ac and f4a97d0 changed two flow files after the release: the floorplan script gained
the branch for the fallback floorplan of three columns of two (``runs/compact_fallback.rst``), and the
GDS merge no longer writes dates. From a fresh clone of f4a97d0 with ``build/`` linked to an empty
folder and an environment without ``HOME``, ``make signoff`` ended with exit 0 in 109 minutes (16:12
to 18:02, a CI trial sharing the machine for its first 13), and ``signoff run
signoff/cygnus_demod_compact.toml --release`` then passed on the same build in 24 minutes::

    SIGNOFF PASS cygnus_demod: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cygnus_demod-loop_range: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cygnus_demod-compact: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks: check-scan-shift check-reset-xcheck check-clock-report check-lane-spread
      check-vt-share check-exception-proof on compact/eco
    27 passed, 0 failed                      (floorplan check of release 2.0)
    PASS loop_range_replay: symbol queue overflow at 31677.000 ns in segment 2 of upper_limit (+lane_ppm=500)

    signoff run signoff/cygnus_demod_compact.toml --release
    PASS  mutants      2 of 2 items passed, 1096 s
    SIGNOFF PASS cygnus_demod-compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every ``rebuilt`` check passed, so the views equal the committed ones, and the mutants stayed at 93.3%
of all and 90% of control with the same four survivors. The final DEF files of releases 1.0, 1.1 and
2.0 are byte for byte those of the release build above. The GDS files of releases 1.0 and 2.0 had
one checksum each in this clone and in the main checkout's build of the same flow files, and
``scripts/gds_compare.py`` found release 2.0's equal to the release build's apart from the dates.
Release 2.0 stays commit 3dabcd1; the figures of this record are unchanged.
