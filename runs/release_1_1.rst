Release 1.1
===========

Release 1.1 of ``cygnus_demod`` narrows the timing loop's clamp by the ECO of run loop-range-1
(``runs/loop_range_eco.rst``). It was built and signed off from a fresh clone of commit c063ee5, with
``build/`` linked to an empty folder and an environment without ``HOME``. Two runs were made on that
one build, one after the other.

``make signoff``
----------------

Every stage of release 1.0 from synthesis to its hand-off views, release 1.1's patched sources,
synthesis, ECO and views, then the whole sign-off of both configurations, our own checks on both
databases, the probe check on both benches, release 1.1's equivalence proof and the replay on
release 1.0. The stages took 131 s (synthesis), 4, 42, 84, 42, 29 and 40 s for release 1.0, and 20,
134, 103 and 37 s for release 1.1's sources, synthesis, ECO and views. The whole run took 69 minutes.
Release 1.0's layout and views came out equal to full-6's, and release 1.1's to loop-range-1's (the
``rebuilt`` and ``record`` checks passed on both)::

    signoff run signoff/cygnus_demod.toml
    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  bench        18 of 18 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 1194 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cygnus_demod: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/cygnus_demod_loop_range.toml
    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  bench        19 of 19 items passed, 186 s
    PASS  frozen       7 of 7 items passed, 433 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbol_rate_msps=500 bench_lane_rate_ppm=500 synth_cells=44317 die_area_um2=29056
      core_area_um2=28314 cell_area_um2=8474.5 wire_length_um=3.2966e+05 power_mw=53.017 period_ns=0.941
      setup_slack_ns=0 hold_slack_ns=0.004756 timed_endpoints=42469 exceptions=38 excepted_endpoints=21244
    SIGNOFF PASS cygnus_demod-loop_range: 31 passed; not applicable: antenna, levels, faults

    PASS own-checks: check-scan-shift check-reset-xcheck check-clock-report check-lane-spread
      check-vt-share check-exception-proof on eco
    PASS probes: 15 runs; NCO update at most 13 cycles (bound 16), smoothing delay 6002.6 ns
    PASS own-checks: check-scan-shift check-reset-xcheck check-clock-report check-lane-spread
      check-vt-share check-exception-proof on loop_range_eco
    PASS probes: 16 runs; design eco/loop_range/design.json, NCO update at most 13 cycles (bound 16),
      ..., upper_limit loop_at_limit_1000 1, upper_limit symbols_matched 1
    PASS loop_range_replay: symbol queue overflow at 31677.000 ns in segment 2 of upper_limit (+lane_ppm=500)
    PASS loop_range_replay-bad: exit 1, FAIL loop_range_replay: the run ended without the overflow assertion

Between the own checks and the probe check, the equivalence check proved release 1.1's layout netlist
equal to the patched RTL (``make loop-range-eq``, exit 0).

``signoff run signoff/cygnus_demod_loop_range.toml --release``
--------------------------------------------------------------

The release bars on the same build, with the mutants counted on the design's own bench alone and
nothing open (``signoff/pending`` is empty)::

    PASS  bench        19 of 19 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 1249 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cygnus_demod-loop_range: 31 passed; not applicable: antenna, levels, faults

It took 25 minutes, with 24.1 s of RTL simulation for the bench and mutants at 93.3% of all and 90%
of control. The four survivors are those of release 1.0 (``tests/model/README.rst``).

Before and after
----------------

================================ =================== ===================
Figure                           release 1.0         release 1.1
================================ =================== ===================
W, lower to upper limit          0.375 to 0.625      0.46924 to 0.53076
lanes fast against core_clk      none accepted       500 ppm
bench runs                       11                  12
RTL simulation of the bench      22.0 s              23.5 s
line, branch coverage            98.9%, 97.7%        99.1%, 98.2%
mutants, all and control         93.3%, 90%          93.3%, 90%
synthesized cells                43,179              44,317
placed cells, taps and fill out  54,421              54,556
cell area                        8,462.6 um2         8,474.5 um2
core clock setup, worst path     +32.9 ps            +8.1 ps (loop filter)
hold, worst                      +4.8 ps             +4.8 ps
power, bench workload at TT      53.0 mW             53.0 mW
IR drop, worst rail              1.27%               1.27%
================================ =================== ===================

The release 1.0 figures are those of this build's release 1.0 sign-off, which matched
``runs/release_1_0.rst``. The core clock's setup figures come from the flow's own timer on
extracted wires. The sign-off reports 0.0 ps for both, at a lockup latch that borrows.

Release 1.1's figures against every target of the specification stand beside release 2.0's in
``runs/release_2_0.rst``, section "Figures against the targets".

What was not run
----------------

The formal checks are not part of ``make signoff`` and were not run in this clone. The quick sets of
both releases passed in a CI trial (``.ci/run`` on a clean clone of commit 70f14b1 with an empty
``HOME``, 24.5 minutes while this release run shared the machine), and ``make formal-loop-range``
ran in the main checkout at commit 9f7a776 with the same formal files. It passed all five task
sets (prove 3 s, mutant 7 s, cover 16 s, and release 65 s and mutant_release 531 s, which fail on
release 1.0's loop as they must). ``make formal-all`` passed its 13 task sets in a separate checkout
with the same formal files.

The queue proof rests on invariants that are proved with it, and on a bound on sample
arrivals that ``formal/README.rst`` derives by hand from the lane FIFO's timing. No trace shows the
queue holding two symbols on release 1.1. Lanes faster than 500 ppm are outside the accepted
tolerance, and the proof covers them up to 920 ppm.

The release commit
------------------

Both runs were made at commit c063ee5. The commits after it change only documents and run records,
and no RTL, patch, bench, vector, constraint, flow or ECO script. We pulled the clone forward to
commit 8850bef, which adds this record, and ran ``--release`` of release 1.1 once more on the same
build. It ended the same way (``SIGNOFF PASS cygnus_demod-loop_range: 31 passed; not applicable:
antenna, levels, faults``, bench 25.1 s of simulation, mutants 93.3% and 90%, 26.5 minutes).
Commit 8850bef is release 1.1. Releases are named by commit, since the repository carries no tags.
