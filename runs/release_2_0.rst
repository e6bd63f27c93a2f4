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
