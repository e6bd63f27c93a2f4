Clock stops around the clock-alive window, and the timing loop at its clamp
===========================================================================

The review table left two cases without a run: a forwarded clock that stops for less than the 64-cycle
clock-alive window (D6), and the timing loop at its clamp (D13). Run ``clock_stop`` of the top-level
testbench now covers both, with vectors from the reference model (``tests/model/README.rst``).

Stops
-----

A stop's length is the number of consecutive core edges at which a lane's synchronized clock-alive bit
keeps its value, which reads 1 or 2 while the clock runs and 64 when the core declares the lane dead.
The bench returns each clock so that the length comes out exactly, and the probe check measures it. The
specification gives these outcomes, and the model's ``clock_stop_outcome`` derives them:

================================ ================================================================
Stop                             Outcome
================================ ================================================================
one clock, 30, 63 or 64 cycles   the running lane's FIFO overflows about 20 to 24 ns after the
                                 stopped clock's last edge, and both lanes flush with
                                 ``lane_overflow``; the window never comes into play
both clocks, 64 cycles           dead lane: ``lane_flush`` without ``lane_overflow``
both clocks, 63 cycles           nothing faults while they are stopped
one clock, 10 cycles             nothing faults; the running lane's FIFO takes about 5 words
================================ ================================================================

The converter restarts both lanes after every stop, as the integration notes require, so a stop that
faults nothing still ends in a flush, caused by the restart's valid-low samples, and no sample is lost
before it. One-clock stops of 11 to 23 cycles have no outcome that the specification fixes, because the
capture stage and the pointer synchronizers move the overflow by a few words, and no stop is placed
there.

A failing run, and its cause
----------------------------

The first version kept the stops that fault nothing in a run of their own, and it failed on the frozen
RTL::

    %Error: timing_loop.sv:208: Assertion failed ... NCO update 74 cycles after its earliest sample

With the assertion's stop ignored, every check of the run passed, and the assertion fired at each of the
three stops (74, 22 and 20 cycles). The loop advances once per sample, so a stopped clock holds the
samples already in the pipeline until the next ones arrive, and the update they cause comes later in
cycles. The loop's output follows the sample sequence all the same. The specification derived the
16-cycle bound from samples arriving in pairs every 2 ns, but the RTL's assertion counted every window
while both lanes were ready. A profile of the workload, rate_offset, acquire_offset and core_reset runs
found at most one idle cycle between sample steps while samples flow. The assertion now leaves out a
window in which a step follows more than two idle cycles, and the specification says so (commit
31882ac). The change touches only the checks, and synthesis gave a netlist identical to full-6's byte
for byte, so the layout stands. With the bound lowered to 12 cycles in a copy of the RTL, the workload
run still fails at 3,355 ns with 13 cycles, so the check keeps its force while samples flow.

The clamp
---------

No symbol-rate offset drives the loop to a clamp: in the model, the detector's mid-point one sample
ahead of the on-time one pulls W back towards one half, and constant offsets from -35% to +30% keep the
integrator within 34,000 of zero against the limit of 2,097,152. One stream of ``clock_stop`` therefore
flips both lanes once per strobe, between the mid-point and the on-time sample, so that every timing
error is negative. The integrator and v sit at -2^21 (W = 0.375) for 1,021 strobes, a generated stretch
then brings them back near zero, and QPSK at the nominal rate follows in the same stream, locks and
gives 1,118 output words. The bench compares those words with the model's, which checks the clamp's
arithmetic at the ports: a copy of the RTL whose lower limit is -2^21 + 1 stops at the first word of
that dwell. The probe check compares every interpolator symbol of the stream with the model's and
covers 1,000 updates in a row at the limit. The upper clamp is left to the formal check of the
interpolator's symbol queue (``formal/README.rst``).

Figures
-------

====================================== ======================== ========================
Figure                                 before                   after
====================================== ======================== ========================
Bench runs                             11                       11 (scan-clock checks
                                                                close ``reg_reset``)
Stops of less than 64 cycles run       0                        7
Loop updates at the clamp, in a row    0                        1,021 (model and RTL)
Bench time, sign-off                   20.0 s                   23.4 s
Mutants caught, all and control        93.3%, 90%               93.3%, 90%
Line and branch coverage               98.8%, 97.5%             98.9%, 97.7%
====================================== ======================== ========================

The sign-off's bench reads the ports alone, so the exact stop length, the flush's cause and the dead-lane
covers at 63 and 64 cycles are checked only by the probe check. At the ports an overflow before the
clocks return and a valid-low fault after it look the same.

Stops at any core period
------------------------

Release 1.1's bench brought lane I back after a whole number of 2 ns words, so a stop of lane I had a
place only where such a number held exactly its length. That holds for every stop at 941 ps but not at
870 ps, where the run aborted at its 30-cycle stop of lane I and release 3.0's bench, coverage, mutant
and gate-level checks failed with it. The forwarded clocks are asynchronous to ``core_clk``, so the
bench now places each stop by the time of its restart (specification, "Function at 870 ps"). Lane I
keeps whole words where they give the length and otherwise comes back at a new phase, half a core
period after the edge that completes the length, with its clock and data moved together. A running
lane Q keeps its edges and, where lane I's new phase leaves it too little time behind the slot that
writes its data, takes the filler of two slots back. The core clock's edges are placed at their exact
times rounded to 1 ps, so 941.176 ps keeps its mean, and a lane Q lag set while that lane is parked
can no longer leave its source waiting for an edge in the past, which at 870 ps stopped the 10-cycle
stop of lane Q from ever bringing its clock back. The model and the vector generator take the core
period from the design file, and the vectors are unchanged at every period.

Run sweep-1 (``make period-sweep``) ran ``clock_stop`` with the probes from the grade's design file at
four periods, run fast-3 is release 3.0's whole sign-off, and runs stops-1.0, stops-1.1 and stops-2.0
are ``--only bench,coverage,mutants,gatesim`` of the other three releases at 941 ps. Run fast-3 had
the new ``clock_stop`` but ``meet_drop`` as it was, which no sign-off run uses. The grade's design and
bench checks passed again with the final bench in run fast-3b.

======================================= ============================== ==============================
Figure                                  before (release 1.1's bench)   after
======================================= ============================== ==============================
Core periods that run ``clock_stop``    941 ps (sign-off of releases   867, 870, 876 and 941.176 ps
                                        1.0 to 2.0), 880 ps            (sweep-1), 870 ps (fast-3),
                                        (stand-in)                     941 ps (stops-1.0 to 2.0)
Stops placed at 870 ps                  2 of 10, then the run aborted  10 of 10, the 30-cycle stop of
                                                                       lane I by time
``clock_stop`` at 941.176 ps            fails (clock-0): five stops    passes, every stop after whole
                                        held a cycle off their length  words (sweep-1)
Stops placed by time                    none                           867 and 870 ps: 1, 876 ps: 2
                                                                       (64-cycle stops of lane I and
                                                                       of both clocks), 941.176 and
                                                                       941 ps: none
Stop lengths measured by the probes     12 at 941 ps                   12 at each period of sweep-1
Release 3.0's bench, coverage, mutant   fail (clock_stop aborts)       pass (fast-3)
and gate-level checks
Coverage at 870 ps, lines and branches  not run                        99.13%, 98.15% (fast-3)
Coverage at 941 ps (release 2.0)        99.13%, 98.15%                 99.13%, 98.15% (stops-2.0)
Mutants caught at 870 ps, all and       not run                        28 of 30, 18 of 20 (fast-3)
control
Survivors at 870 ps                     not run                        5, 19, 98 and 102, those of
                                                                       release 2.0 at 941 ps
======================================= ============================== ==============================

Runs stops-1.0, stops-1.1 and stops-2.0 passed the bench, coverage, mutant and gate-level checks at
941 ps with the same coverage, mutants caught and survivors as before, and ``--record`` left
``runs/signoff.csv`` unchanged, as did run fast-3: the bench's figures (symbol rate and lane rate)
do not move.

At 941.176 ps the bench before the change failed (run clock-0, with the grade's design file at that
period). Its clock already placed each core edge at its exact time, but it reckoned the stops with a
941 ps period, so over the run the edges it expected drifted from the real ones, and five stops were
held for a cycle more or less than their length (65 for 64, 31 for 30, 62 for 63 and 9 for 10 on lane
I, 63 for 64 on lane Q). The stimulus at 941.176 ps therefore changed
from the first segment on, which now starts at slot 3388 rather than 3376, and every stop there still
comes back after whole words.

At 941 ps every stop still comes back after whole words, and release 1.0's and release 1.1's
``clock_stop`` logs of the probe check are the same line for line as before the change. With the
restart of lane I put back on the word grid of its last edge, the 30-cycle stop of lane I is held for
29 cycles at 870 ps, and both the bench's own check and the probe fail (``make period-sweep-bad``). A
wider sweep of ``clock_stop`` at 38 periods from 867 to 941 ps in steps of 2 ps passed at each of them,
with 27 stops of lane I placed by time, 11 of which moved lane Q two slots back. It was run once while
working and is not a make target.

From the sign-off's output of run fast-3, with the lock's list of changed files (the meet runs'
file joined it later) and the four checks that ``clock_stop`` had held open:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 2 s
           fail files: 4 of 13 locked files are missing or changed: eco/loop_range/bench.patch,
           tb/cygnus_demod_tb.sv, tests/model/demod.py, tests/model/make_cases.py
   PASS  bench        19 of 19 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1213 s
   SIGNOFF FAIL cygnus_demod-fast (not signed off): 29 passed; failed: lock; not applicable: antenna,
   levels, faults, record

Runs stops-1.0, stops-1.1 and stops-2.0 each ended in ``SIGNOFF PARTIAL`` with 4 passed (bench,
coverage, mutants, gatesim), in 513, 584 and 667 s.
