Release 3.0
===========

Release 3.0 is the 870 ps grade of release 2.0: release 1.1's RTL synthesized at a core period of
870 ps and laid out afresh in release 2.0's outline, with every pin at its layer and rectangle in
release 2.0's abstract. Its settings are ``flow/fast.tcl``, its design file ``designs/fast.json``
and its sign-off configuration ``signoff/cygnus_demod_fast.toml`` (``cygnus_demod-fast``). The
steps that closed it are in ``runs/fast_closure.rst``, and the specification's section "Release
3.0: the 870 ps grade" derives the period and its budgets.

Release 3.0 is not signed off. The sign-off ends in SIGNOFF OPEN, because the locked bench's
``clock_stop`` run cannot place its 30-cycle stop of lane I at 870 ps (specification, "Function at
870 ps"). That run fails in the bench, and the coverage, mutant and gate-level checks, which need
every run to pass, stay open with it. Every other check passes, and ``--release``, which allows
nothing open, fails on those five items.

The release run
---------------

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

Before and after
----------------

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

What was not run or not met
---------------------------

- ``clock_stop`` at 870 ps, with the coverage, mutant and gate-level checks that need it. The run
  passes at 880 ps (``make fast-clock-stop``), and coverage and mutants of the same RTL and bench
  pass at 941 ps in release 2.0's sign-off.
- The probe check's ``meet_drop`` sweep does not reach the offsets -3 to -1 at 870 ps, a listed miss
  of ``make fast-probes``.
- 457 of the grade's 31,124 compare points rest on random cycles in the sign-off's ``rtl`` check, as
  in the releases before it.
- The formal task of the lanes against 870 ps covers no forwarded-clock stop within a stream, and
  its faulty input with release 1.0's loop uses a driven subset of the inputs (``formal/README.rst``).

Later
-----

This record describes the bench as it stood at commit 4e7c848. The bench now places each clock stop
by the time of its restart and ``meet_drop`` follows the core period, so ``clock_stop`` runs at 870 ps
and ``make fast-clock-stop`` has given way to ``make period-sweep``. On fast-2's layout the grade's
whole sign-off with the new bench (run fast-3) passed every check but the lock, which fails because
the bench differs from its locked copy (``runs/bench_clock_stop.rst``).

From a fresh clone of commit 7b9efa2 with an empty build and no ``HOME``, ``make signoff`` (run
rebuild-1) passed in 158 minutes, 20 of them beside a CI trial. Each release's sign-off ended in
SIGNOFF FAIL on the lock alone, with 29, 30, 29 and 30 checks passed for releases 1.0, 1.1, 2.0 and
3.0, and ``scripts/lock_miss.py`` passed on each. Our own checks, the probe checks, the period sweep,
the equivalence proofs, the replay on release 1.0, the floorplan checks and the formal tasks passed.
The final DEFs and GDS of all four releases are byte for byte those of the build that made fast-2.

.. code-block:: text

   SIGNOFF FAIL cygnus_demod (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL cygnus_demod-loop_range (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults
   SIGNOFF FAIL cygnus_demod-compact (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL cygnus_demod-fast (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults
