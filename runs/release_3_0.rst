Release 3.0
===========

Release 3.0 is the 870 ps grade of release 2.0: release 1.1's RTL synthesized at a core period of
870 ps and laid out afresh in release 2.0's outline, with every pin at its layer and rectangle in
release 2.0's abstract. Its settings are ``flow/fast.tcl``, its design file ``designs/fast.json``
and its sign-off configuration ``signoff/cygnus_demod_fast.toml`` (``cygnus_demod-fast``). The
steps that closed it are in ``runs/fast_closure.rst``, and the specification's section "Release
3.0: the 870 ps grade" derives the period and its budgets.

Release 3.0 is signed off in run release-3.0b: from a fresh clone of commit b4ec800, ``make signoff``
rebuilt all four releases and each sign-off ended in SIGNOFF PASS, and the ``--release`` run of
release 3.0 passed on that build. Its figures are those of run fast-2, whose final DEF and GDS the
release run rebuilt byte for byte. The earlier release run (release-3.0) and the rebuild with the
new bench (rebuild-1) are at the end of this record.

The release run
---------------

Run release-3.0b took a fresh clone of commit b4ec800 into ``/work/release6``, with ``build/``
linked to an empty folder and an empty ``HOME``, after the locked copies of the bench, the model
and release 1.1's bench patch had been renewed (``signoff run --only lock`` passed in all four
configurations before it). ``make signoff`` took 140.6 minutes (8,437 s), with a CI trial on another
clone sharing the machine for its first 13 minutes. Its stages, as the log gives them:

=========================== ============================================================ ========
Part                        Stages (seconds)                                             Minutes
=========================== ============================================================ ========
Release 1.0                 synth 119, floorplan 3, place 37, cts 75, route 83, finish   6.8
                            49, eco 42
Release 1.1                 sources 16, synthesis 201, ECO 90, views 31                  5.6
Release 2.0                 floorplan 3, place 24, cts 43, route 44, finish 23, eco 32,  3.3
                            views 31
Release 3.0                 synthesis 99, floorplan 2, place 22, cts 45, route 37,       4.8
                            finish 19, eco 32, views 31
Release 1.0's views         35                                                           0.6
Sign-offs                   releases 1.0, 1.1, 2.0, 3.0: 1,467, 1,462, 1,290, 1,252      91.2
Our checks                  own checks, probes, equivalence, replay, floorplan, period    28.3
                            sweep, formal tasks of the grade, clock trace (the rest)
=========================== ============================================================ ========

``signoff run signoff/cygnus_demod_fast.toml --release`` then ran on the same build and took 24.9
minutes (1,496 s). From the log of ``make signoff`` and the ``--release`` run:

.. code-block:: text

   SIGNOFF PASS cygnus_demod: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cygnus_demod-loop_range: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cygnus_demod-compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cygnus_demod-fast: 31 passed; not applicable: antenna, levels, faults
   PASS probes: 16 runs; design designs/fast.json, NCO update at most 14 cycles (bound 16),
        smoothing delay 6000.4 ns (bound 8883.8), ...
   PASS fast_cases: the vectors at 0.87 ns from designs/fast.json equal the bench's
   PASS probes: 2 runs; design build/checks/period_sweep/core_0.87.json, ...   (and 0.867, 0.876, 0.941176)
   PASS loop_range_replay: symbol queue overflow at 31677.000 ns in segment 2 of upper_limit
   PASS formal: 6 task sets
   clock_report: SS insertion 328.7 ps (early 304.5), skew 27.3 ps, 580 port registers -5.3 to
        +8.5 ps of the mean 312.5 ps

   --release:
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cygnus_demod-fast: 31 passed; not applicable: antenna, levels, faults

Every check of ``make signoff`` passed: our own checks on each final database, the probe checks of
releases 1.0, 1.1 and 3.0, the grade's vectors and period sweep (``clock_stop`` and ``meet_drop`` at
867, 870, 876 and 941.176 ps) with their faulty inputs, the equivalence proofs of release 1.1's,
2.0's and 3.0's netlists, the replay of release 1.1's stimulus on release 1.0, the floorplan checks
with their faulty inputs, the grade's design file and timing loop checks, and the six task sets of
the grade's formal task.

The release bars allow nothing open. The grade's pending list is empty and its configuration lists no
fault and no extra bench, so ``--release`` ran the same 31 checks as the plain sign-off, with the
same items (the two logs' check lines differ only in their times), and every one passed: the lock,
the rebuilt views against release 2.0's abstract and the grade's own, the frozen ports, pins, pin
order and outline, bench, coverage (99.13% of lines, 98.15% of branches), mutants (28 of 30 and 18
of 20, survivors 5, 19, 98 and 102, as in release 2.0), gate-level simulation (24 of 24), timing in
both modes at every corner, DRC, LVS, IR and the goals (870 ps, at most 23,245 um2). Antenna (the
kit has no rules), levels (no hardened block) and faults (none listed) do not apply.

No recorded figure moved, so nothing was recorded with ``--record``. Each sign-off's record check
passed against ``runs/signoff.csv`` (16, 17, 17 and 17 of their items), and we compared every
recorded figure with the four reports at the precision it is recorded with: all are equal except
release 1.0's ``power_mw``, recorded as 52.9983 in run full-6 and now 52.99825, which is within the
record check and which the builds of rebuild-1 and of fast-2 gave already.

Before and after against run rebuild-1
--------------------------------------

Run rebuild-1 was the last fresh-clone ``make signoff`` (commit 7b9efa2), when every sign-off failed
on the lock alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - rebuild-1
     - release-3.0b
   * - Sign-offs, releases 1.0, 1.1, 2.0, 3.0
     - SIGNOFF FAIL on the lock alone; 29, 30, 29, 30 passed
     - SIGNOFF PASS; 30, 31, 30, 31 passed
   * - Release 3.0's ``--release``
     - not run
     - SIGNOFF PASS, 31 passed
   * - Final DEFs and GDS of the four releases
     - those of the build of fast-2
     - byte for byte those of rebuild-1 (``cmp``, eight files)
   * - Lock read as a listed miss (``scripts/lock_miss.py``)
     - passed on each sign-off
     - gone; the lock passes
   * - ``make signoff``
     - 158 minutes, 20 of them beside a CI trial
     - 140.6 minutes, 13 of them beside a CI trial
   * - Core mean arrival at SS, release 3.0 (clock report)
     - 312.5 ps
     - 312.5 ps, traced by ``make clock-trace`` (``runs/fast_closure.rst``)

What was not run or not met
---------------------------

- ``--release`` ran for release 3.0 only; releases 1.0, 1.1 and 2.0 had their ``--release`` runs
  at their own releases and were signed off here by ``make signoff``'s plain sign-offs.
- The hand-off views were rebuilt and compared by the sign-off's ``rebuilt`` check; we compared
  only the final DEFs and GDS byte for byte with rebuild-1 ourselves.
- 469 of release 1.0's 31,123 compare points rest on 20,000 random cycles in the sign-off's ``rtl``
  check, and likewise 457 to 469 in the other releases.
- The grade's formal task has no lane stop within a stream (``formal/README.rst``).
- ``make clock-trial`` (run trace-1) ran in the same clone after ``make signoff``, beside the
  ``--release`` run; it is a report, not a check.

Earlier runs
------------

Release run release-3.0 (SIGNOFF OPEN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-3.0 took a fresh clone of commit 4e7c848 into ``/work/rel4``, with ``build/`` linked
to an empty folder and an empty ``HOME``. ``make signoff`` rebuilt all four releases from their
sources, ran the sign-off on each and then our own checks, and took 136 minutes, with a CI trial on
another clone sharing the machine for its first 12 minutes. ``signoff run
signoff/cygnus_demod_fast.toml --release --out build/signoff_release_fast`` then ran on the same
build while the last of our checks finished, and took 24 minutes.

::

    SIGNOFF PASS cygnus_demod: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cygnus_demod-loop_range: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cygnus_demod-compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN cygnus_demod-fast (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, levels, faults
    PASS formal: 6 task sets
    PASS probes: 16 runs; design designs/fast.json, NCO update at most 14 cycles (bound 16), smoothing
    delay 6000.4 ns (bound 8883.8), ..., listed misses clock_stop meet_drop

    --release:
    SIGNOFF FAIL cygnus_demod-fast (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: antenna, levels, faults

Every check of ``make signoff`` passed on all four releases: our own checks on each final database,
the probe checks, the equivalence proofs of release 1.1's, 2.0's and 3.0's netlists, the replay of
release 1.1's stimulus on release 1.0, the floorplan checks with their faulty inputs, the grade's
design file, loop and formal checks. The grade's sign-off compared its figures with
``runs/signoff.csv`` (``record``, 17 of 17) and its views with the committed ones. ``--release``
allows nothing open, so it failed on the four checks that the pending list holds, and on nothing
else.

The final DEFs and GDS of releases 1.0 and 2.0, release 1.1's ECO DEF and the netlists of releases
1.0 and 1.1 are byte for byte those of release 2.0's rebuild at f4a97d0, and release 3.0's final DEF
is that of run fast-2. The stand-in run ``make fast-clock-stop`` joined ``make fast-checks`` after
4e7c848, so ``make signoff`` did not run it there. We ran it afterwards in the same clone, pulled to
e8f8ed7 (a change of documents and of that target alone), and it passed at 880 ps:

::

    PASS probes: 1 runs; design build/checks/fast_clock_stop/core_880ps.json, NCO update at most 14
    cycles (bound 16), clock_stop alive_held_63 2, clock_stop alive_dead_64 2, ...

Release 2.0 against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 against release 3.0. Release 2.0's figures are those of its rebuild at f4a97d0 (run
release-2.0-rebuild), and release 3.0's those of run fast-2. Setup by class is our class report at
SS with the flow's derates on the final database (``make fast-class-slack``, and the same script on
release 2.0's), hold is the sign-off's, and the clock figures are our clock report's.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 2.0
     - Release 3.0
   * - ``core_clk`` period
     - 941 ps
     - 870 ps
   * - Worst setup at SS, timing loop (``integ``, ``filter_out``, ``eta``)
     - +45.1 ps
     - +60.3 ps
   * - Worst setup at SS, pilot estimator
     - +24.9 ps
     - +25.6 ps
   * - Worst setup at SS, interpolator
     - +30.5 ps
     - +31.6 ps
   * - Worst setup at SS, derotator
     - +31.5 ps
     - +27.6 ps
   * - Worst setup at SS, header detector
     - +34.5 ps
     - +32.7 ps
   * - Failing setup ends at SS
     - 0
     - 0
   * - Least hold, ``func`` at FF and ``shift`` at FF
     - +5.6 and +2.9 ps
     - +10.4 and +10.2 ps
   * - Cells, RVT / LVT / SLVT
     - 68.9% / 28.4% / 2.7% of 53,939
     - 63.5% / 33.1% / 3.4% of 57,759
   * - Cell area
     - 8,403 um2
     - 8,796 um2
   * - Buffers (BUF, clock trees included)
     - 7,196
     - 8,362
   * - Wire length
     - 326,139 um
     - 329,858 um
   * - Global route, gcell edges over the adjusted capacity
     - 22
     - 21
   * - Core insertion, SS / FF
     - 311.0 / 185.1 ps
     - 328.7 / 198.7 ps
   * - Core skew, SS / FF
     - 34.4 / 22.3 ps
     - 27.3 / 21.1 ps
   * - Core mean arrival, SS / FF
     - 291.9 / 172.7 ps
     - 312.5 / 185.6 ps
   * - Power, bench workload at TT, of which leakage
     - 52.9 mW, 1.07 mW
     - 56.0 mW, 1.08 mW
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.68% / 0.53%
     - 0.82% / 0.75%

The ECO round of fast-2 found nothing to repair (``eco: 0 cells are new or resized``). The sign-off
of fast-2:

::

    SIGNOFF OPEN cygnus_demod-fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, levels, faults, record
    PASS  slack        39 of 39 items passed
    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  ir           drop/VDD 0.82157 % (at most 2.5), 5.75 mV at _085129_ (109.053, 9.99)
    PASS  goals        4 of 4 items passed

What release-3.0 did not run or meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clock_stop`` at 870 ps, with the coverage, mutant and gate-level checks that need it. The run
  passes at 880 ps (``make fast-clock-stop``), and coverage and mutants of the same RTL and bench
  pass at 941 ps in release 2.0's sign-off.
- The probe check's ``meet_drop`` sweep does not reach the offsets -3 to -1 at 870 ps, a listed miss
  of ``make fast-probes``.
- 457 of the grade's 31,124 compare points rest on random cycles in the sign-off's ``rtl`` check, as
  in the releases before it.
- The formal task of the lanes against 870 ps covers no forwarded-clock stop within a stream, and
  its faulty input with release 1.0's loop uses a driven subset of the inputs (``formal/README.rst``).

The new bench and run rebuild-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This record describes the bench as it stood at commit 4e7c848. The bench now places each clock stop
by the time of its restart and ``meet_drop`` follows the core period, so ``clock_stop`` runs at 870 ps
and ``make fast-clock-stop`` has given way to ``make period-sweep``. On fast-2's layout the grade's
whole sign-off with the new bench (run fast-3) passed every check but the lock, which fails because
the bench differs from its locked copy (``runs/bench_clock_stop.rst``).

From a fresh clone of commit 7b9efa2 with an empty build and no ``HOME``, ``make signoff`` (run
rebuild-1) passed in 158 minutes, 20 of them beside a CI trial. Each release's sign-off ended in
SIGNOFF FAIL on the lock alone, with 29, 30, 29 and 30 checks passed for releases 1.0, 1.1, 2.0 and
3.0, and ``scripts/lock_miss.py`` (removed once the locked copies were renewed) passed on each. Our own checks, the probe checks, the period sweep,
the equivalence proofs, the replay on release 1.0, the floorplan checks and the formal tasks passed.
The final DEFs and GDS of all four releases are byte for byte those of the build that made fast-2.

.. code-block:: text

   SIGNOFF FAIL cygnus_demod (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL cygnus_demod-loop_range (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults
   SIGNOFF FAIL cygnus_demod-compact (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL cygnus_demod-fast (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults
