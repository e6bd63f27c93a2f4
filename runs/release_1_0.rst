Release 1.0
===========

Release 1.0 of ``cygnus_demod`` was built and signed off from a fresh clone of commit 94899d0, with
``build/`` linked to an empty folder and an environment without ``HOME``. Two runs were made on that one
build, one after the other.

``make signoff``
----------------

Every stage from synthesis to the hand-off views, then the whole sign-off, the project's own checks and
the probe check. The stages took 147 s (synthesis), 5, 39, 57, 42, 26, 37 and 30 s, and the sign-off 36
minutes beside other work. The layout and the views came out equal to full-6's (the ``rebuilt`` check
passed on the committed views, and every recorded figure matched ``runs/signoff.csv``)::

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  bench        18 of 18 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 1293 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_rate_msps=500 synth_cells=43179 die_area_um2=29056 core_area_um2=28314
      cell_area_um2=8462.6 wire_length_um=3.2907e+05 power_mw=52.998 period_ns=0.941 setup_slack_ns=0
      hold_slack_ns=0.004756 timed_endpoints=42469 exceptions=38 excepted_endpoints=21244 max_delays_ns=0.941
    SIGNOFF PASS cygnus_demod: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks: check-scan-shift check-reset-xcheck check-clock-report check-lane-spread
      check-vt-share check-exception-proof on eco
    PASS probes: 15 runs; NCO update at most 13 cycles (bound 16), smoothing delay 6002.6 ns (bound 8886.1),
      clock_stop alive_held_63 2, clock_stop alive_dead_64 2, clock_stop loop_at_limit_1000 1,
      clock_stop symbols_matched 1

``signoff run signoff/cygnus_demod.toml --release``
---------------------------------------------------

The release bars on the same build, with the mutants counted on the design's own bench alone and
nothing open (``signoff/pending`` is empty)::

    PASS  mutants      2 of 2 items passed, 1444 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cygnus_demod: 30 passed; not applicable: frozen, antenna, levels, faults

The release commit
------------------

The two runs above were made at commit 94899d0. The commits after it add the formal checks, the run
records of the mutants and of this release, and document changes, and they change no RTL, bench,
vector, constraint or flow script. We pulled the clone forward to commit 39cf76d and ran ``--release``
once more on the same build, and it ended the same way (``SIGNOFF PASS cygnus_demod: 30 passed; not
applicable: frozen, antenna, levels, faults``, bench 21.5 s of simulation, mutants 93.3% and 90%).
Commit 39cf76d is release 1.0. Releases are named by commit, since the repository carries no tags.

Figures against the README
--------------------------

We compared every figure of the README's tables at that time with these runs. All matched except
coverage, which the README gave from outline-1, before the clock_stop run joined the bench. It was
corrected to 98.9% of lines and 97.7% of branches, as both release runs measured, and release 1.0's
coverage now stands in ``runs/release_2_0.rst``, section "Figures against the targets".

================================ =========================== ===========================
Figure                           ``make signoff``            ``--release``
================================ =========================== ===========================
Verdict                          SIGNOFF PASS, 30 passed     SIGNOFF PASS, 30 passed
Setup, hold (worst)              0.0 ps, +4.8 ps             0.0 ps, +4.8 ps
Die area, utilization            29,056.3 um2, 56.2%         29,056.3 um2, 56.2%
Power, IR drop                   53.0 mW, 1.27%              53.0 mW, 1.27%
Lines, branches                  98.9%, 97.7%                98.9%, 97.7%
Mutants, all and control         93.3%, 90%                  93.3%, 90%
Bench simulation                 21.6 s                      23.9 s
================================ =========================== ===========================

What the runs did not cover
---------------------------

The sign-off's notes stand as in ``runs/outline_1.rst``: the SRAMs' views are typical only, the DRC deck
ran on a sample of 63 of 315 windows, LVS traced metal only, and 468 of 31,123 compare points of the
RTL equivalence rest on random cycles. The formal checks (``make formal``) and the port report are not
part of ``make signoff`` and ran apart from these two runs.
