Release 3.2: release run
========================

Runs release-3.2 and release-3.2b, 2026-12-22 and 23. Release 3.2 is release 3.1 with ``ID`` at
32'h4347_4E32 and ``EVENTS[6]``, made in the metal and via layers alone with release 3.1's spares
(``runs/metal_eco.rst``). In the build of a fresh clone, every release was rebuilt, all six
sign-offs ended in SIGNOFF PASS, our checks passed, the final DEF and GDS of every release equalled
the committed list byte for byte, and ``--release`` of release 3.2 passed. The first run needed one
fix on the way (below), so a second fresh clone ran the whole release again.

Run release-3.2
---------------

A fresh clone of commit 0be8bd6 went into ``/work/release32``, with ``build/`` linked to an empty
folder under ``/var/cache`` and ``HOME`` an empty folder, under ``env -i`` with only ``PATH`` set.
One script ran ``make signoff``, ``make release-hashes-check`` and ``signoff run
signoff/cygnus_demod_metal.toml --release``. A CI trial of commit 5f6332c ran beside it. The
layout stages of all six releases took 10 minutes (599 s in the stages), and the sign-offs of
releases 1.0, 1.1, 2.0, 3.0 and 3.1 ended in SIGNOFF PASS (30, 31, 30, 31 and 31 passed). ``make
signoff`` stopped at release 3.2's sign-off after 79.3 minutes:

.. code-block:: text

   ERROR faults       0 of 2 items passed, 1 s
           error release_3_1_bench: the command fails without the fault: test=workload:
           build/checks/models/asap7_cells.v:0: error: cannot read this file
   SIGNOFF FAIL cygnus_demod-metal (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The two faulty inputs run the bench through ``make lanes-started-bench-runs`` in a copy of the
project, and that target read the cell models without making them. In the working build that ran
metal-1 the models were there from earlier checks, so the fault check passed there. The target now
makes the models first; with them removed from the working build, ``signoff run ... --only faults``
passed (commit 7235cdc).

The script went on after the failed ``make signoff``. ``make release-hashes-check`` passed: the
final DEF and GDS of all six releases equal ``runs/release_files.sha256``, so releases 1.0 to 3.1
rebuilt byte for byte and release 3.2's files are those of run metal-1. With commit 7235cdc pulled
into the clone, the part of ``make signoff`` that had not run for release 3.2 passed (``make
lanes-started-bench-bad metal-checks metal-compare``): both bench faulty inputs, our own checks on
its database, the spare check, the faulty inputs of the cone proof, chain check and hold-exception
proof, the mask list (V1 M2 V2 M3 V3 M4) and its faulty inputs, the port report, equivalence with the
patched RTL and the rewired nets.
The checks of releases 1.0 to 3.1 that ``make signoff`` runs after the sign-offs did not run in this
build. They passed in run release-3.1, and since then the chain check, the hold-exception proof, the
spare check and the reset X-check's bench have changed; release 3.1's checks and the chain and proof
checks of release 1.0's placement passed again with the changed scripts in the working build, and
run release-3.2b runs them all.

``signoff run signoff/cygnus_demod_metal.toml --release --out build/signoff_release_metal`` then
passed on that build in 15.5 minutes (931 s, beside run release-3.2b), with SIGNOFF PASS, 32 passed:
the release bars allow nothing open, the faults passed, and the record check found every figure of
run metal-1 unmoved. Its last lines::

    PASS  faults       2 of 2 items passed, 58 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cygnus_demod-metal: 32 passed; not applicable: antenna, levels

Run release-3.2b
----------------

A second fresh clone, of commit 7235cdc, went into ``/work/release32b`` in the same way and ran the
same script.

``make signoff`` passed in 100.8 minutes (6,048 s). The layout stages of all six releases took
676 s. The six sign-offs ended in SIGNOFF PASS (30, 31, 30, 31, 31 and 32 passed), release 3.2's
with its two faulty inputs and its record check. Our checks then passed for every release: the own
checks, probe checks, equivalence proofs, the replay on release 1.0, the floorplan and design-file
checks, the grade's vectors, period sweep and formal task set, release 3.1's spare checks and table,
release 3.2's bench faulty inputs, ``make metal-checks`` and ``make metal-compare``, and ``make
clock-trace``. ``runs/metal_compare.rst`` is the table that ``make metal-compare`` wrote here; run
release-3.2's table differed only in its verdict row, which read that run's failed sign-off.

``make release-hashes-check`` passed: the final DEF and GDS of releases 1.0 to 3.2 equal
``runs/release_files.sha256``.

``signoff run signoff/cygnus_demod_metal.toml --release --out build/signoff_release_metal`` then
passed on the same build in 11.4 minutes (684 s), with SIGNOFF PASS, 32 passed; the release bars
allow nothing open, ``signoff/pending`` is empty, and the record check found every figure of run
metal-1 unmoved::

    PASS  faults       2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cygnus_demod-metal: 32 passed; not applicable: antenna, levels

What was not run
----------------

- Commits after 7235cdc change documents and records only.
- No CI trial ran on 7235cdc itself; those of 5f6332c and 80620a4 passed (``doc/build.rst``), and
  7235cdc changes only the bench target that CI's sign-off does not call.
