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
