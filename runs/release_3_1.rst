Release 3.1: release run
========================

Run release-3.1, 2026-12-22. Release 3.1 is release 3.0's routed layout with 103 islands of spare
cells (``runs/spare_cells.rst``). From a fresh clone of commit e90ae7c, ``make signoff`` rebuilt all
five releases, every sign-off ended in SIGNOFF PASS, our checks passed, the final DEF and GDS of
every release equalled the committed list byte for byte, and ``--release`` of release 3.1 passed on
that build.

The run
-------

A fresh clone of commit e90ae7c went into ``/work/release7``, with ``build/`` linked to an empty
folder under ``/var/cache`` and ``HOME`` an empty folder, under ``env -i`` with only ``PATH`` set.
One script ran, in order, ``make signoff``, ``make release-hashes-check`` and ``signoff run
signoff/cygnus_demod_spare.toml --release --out build/signoff_release_spare``. A CI trial of the same
commit ran beside it for its first 8.5 minutes.

``make signoff`` passed in 83.8 minutes (5,025 s):

=========================================== =========== ==========================================
Part                                        Minutes     Result
=========================================== =========== ==========================================
Layout stages and views of all five         11.1        every stage built, 662 s in the stages
releases
Sign-off of release 1.0                     11.3        SIGNOFF PASS, 30 passed
Sign-off of release 1.1                     13.0        SIGNOFF PASS, 31 passed
Sign-off of release 2.0                     10.6        SIGNOFF PASS, 30 passed
Sign-off of release 3.0                     11.5        SIGNOFF PASS, 31 passed
Sign-off of release 3.1                     10.3        SIGNOFF PASS, 31 passed
Our checks of all five releases             16.0        passed
=========================================== =========== ==========================================

The minutes are taken from the times at which each sign-off wrote its report. Release 3.0's layout
stages took 2.6 minutes in all on this machine (``fast_synth`` 56 s, routing 24 s), against 21
minutes for the four releases' stages in run release-3.0b; the machine was not the same.

Our checks in ``make signoff`` passed: the own checks on releases 1.0, 1.1, 2.0 and 3.0, the probe
checks, equivalence, the replay on release 1.0 (which shows the queue overflow that release 1.1
mends), the floorplan and design-file checks with their faulty inputs, the grade's vectors and
period sweep, release 3.0's formal task set, and release 3.1's checks (``make spare-checks``): the
spare check and its faulty input, our own checks on release 3.1's database, the chain cover's faulty
input, the port report and equivalence; then ``make spare-compare`` and
``make clock-trace``.

``make release-hashes-check`` printed ``PASS release-hashes: every final DEF and GDS equals
runs/release_files.sha256``: the final DEF and GDS of releases 1.0, 1.1, 2.0, 3.0 and 3.1 equal
byte for byte those of the build that ran spare-1 (commit e90ae7c's list, written there by ``make
release-hashes``). Releases 1.0 to 3.0 have not changed since run release-3.0b, whose files were
compared only with rebuild-1's and whose hashes were not kept, so the list starts here.

Release 3.1's sign-off, from ``make signoff``'s output::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        39 of 39 items passed, 152 s
    PASS  frozen       8 of 8 items passed, 173 s
            note: logic: frozen.except allows 103 changes
            note: clock_tree: frozen.except allows 103 changes
    PASS  gatesim      24 of 24 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 517 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cygnus_demod-spare: 31 passed; not applicable: antenna, levels, faults

The record check compared the figures with those that run spare-1 recorded; none moved.

The release bars
----------------

``signoff run signoff/cygnus_demod_spare.toml --release`` on the same build passed in 10.8 minutes
(645 s) with SIGNOFF PASS, 31 passed (antenna, levels and faults not applicable). The release bars
allow nothing open; ``signoff/pending`` is empty and the lock's pending item passed with no row
beyond the locked list. It judged the same items as the plain run: bench 19 of 19, coverage 99.13%
of lines and 98.15% of branches, mutants 28 of 30 (all) and 18 of 20 (control), gate-level
simulation 24 of 24, timing in both modes at every corner, DRC, LVS, IR, frozen, rebuilt, goals and
record. Its last lines::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cygnus_demod-spare: 31 passed; not applicable: antenna, levels, faults

The CI trial
------------

``env -i PATH="$PATH" HOME=<empty folder> sh .ci/run`` on a second fresh clone of e90ae7c, with
``build/`` linked to an empty folder, passed in 509 s beside the release run. Every sign-off in it
ended in SIGNOFF PARTIAL with every check that ran passing, the lock among them; ``signoff validate``
read release 3.1's configuration, and the spare check's and the chain cover's faulty inputs failed
as they must on release 3.1's database, and the chain cover's on release 1.0's placement.

What was not run
----------------

- Later commits change documents, records and ``make spare-net-diff``, which this run did not have;
  the figures it gives (206 nets added, 86 rewired) come from run spare-1's build.
- No metal-only change was made on the spares; design review H5 waits for that release.
