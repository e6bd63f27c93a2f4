Why mutant 106 was caught in one sign-off and not in another
============================================================

Mutant 106 holds bit 16 of the header detector's frame count at 0 (``rtl/header_detector.sv:163``). It
survived the first whole sign-off (20:53 on 2026-12-20) and was caught by ``rate_offset`` in full-6's
(21:29), in the next one and in a CI trial. The bench had not changed in between, so we looked for
the cause in the four runs' folders before trusting any mutant figure.

Cause
-----

The runs did not give ``rate_offset`` the same vectors. The RTL, the bench, ``design.json``, every
command line (``+verilator+seed+1``, the same plusargs) and the mutant draw (the same mutated netlist and
the same 52 mutants) were identical in all four. The sign-off reads ``tests/cases`` from the checkout at
every replay and does not hash it. During full-6's sign-off the working copy's ``rate_offset`` vectors
were replaced by the 45-interval ones that commit b6d94b0 later took in, so that one run mixed two sets.
The first line of each log gives the sample count:

========== ============ ==================== ==================== ==========
Sign-off   bench check  mutation baseline    mutant 106 replay    106
========== ============ ==================== ==================== ==========
first      18,317       18,317               18,317               survived
full-6     18,317       18,317               146,380              caught
second     146,380      146,380              146,380              caught
CI trial   146,380      146,380              146,380              caught
========== ============ ==================== ==================== ==========

No log holds a time-out or a killed run, and the mutant failed on the bench's own check (``output
stopped at dwell block 0, word 0 of 1723`` at 192,724.75 ns), not on a limit. We found no race at time
zero and no effect of the order in which files are read.

Repeats
-------

We built the mutant by hand (the same change at line 163) and also the sign-off's own mutated bench, and
replayed ``rate_offset`` twice with each set of vectors:

============================== ==================================== ==================================
Vectors                        mutant 106                           unmutated design
============================== ==================================== ==================================
18,317 samples (6b6137b)       every run passes, twice              passes
146,380 samples (b6d94b0)      ``rate_offset`` fails, twice, at     passes
                               the same time to the picosecond
============================== ==================================== ==================================

Mutants 31 (on ``rate_offset``) and 22 (on ``lane_stop``) also differ between the two vector sets, and
agree with each sign-off's outcome once its vectors are known. One set of inputs gives one result.

Fix
---

Nothing in the bench varies between runs, so the bench is unchanged. The sign-off now runs from a
separate checkout of the commit under test, which nobody edits while it runs (``runs/outline_1.rst``).
Full-6's control figure of 18 of 20 belongs to the mixed run. Its commit's own vectors give 17 of 20,
as the first run did, and both are above the bar of 14.
