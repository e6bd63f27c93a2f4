Release 3.3: the lane reset handshake
=====================================

Run lane-reset-1, 2026-12-23. Release 3.3 mends each lane's reset handshake and is laid out afresh
in release 3.0's slot. This record gives the cause, the fix, the runs that show both, and the
layout's figures against release 3.0.

Cause
-----

In releases 1.0 to 3.2 the write side's reset stage (``wr_rst_q`` in the lane FIFO, ``rst_q`` in
the capture), its pointers, its fault flag and its reset report (``wr_in_reset``) had no reset that
acted without a forwarded edge. The core took the synchronized report as the write side's answer
to ``lane_hold``. With a forwarded clock idle through the core reset, a report of 1 that power-up
had left let the core drop ``lane_hold`` with no forwarded edge at all. The first edge then acted on
a stale ``wr_rst_q`` of 1, the report fell for one forwarded cycle, and the core set ``ready``
against a write pointer that no write had made. The read side then ran out of step with the write
side for the whole stream. The synchronized fault flag went to ``lane_overflow`` with nothing
between, so a flag left by power-up, or by a fault whose clock stopped before the flush's reset
reached it, showed through a core reset. The four-state reset check started both forwarded clocks
inside the core reset and so never saw it.

Fix
---

``eco/lane_reset/rtl.patch``, on release 3.2's sources:

- The capture and the write side take the lane reset synchronizer's output as their synchronous
  reset, so the first forwarded edge after ``lane_hold`` rises resets them. ``wr_rst_q``,
  ``rst_q`` and ``wr_in_reset`` are gone.
- The core reads the synchronizer's last stage (a new ``released`` port of ``reset_sync``, without
  the scan bypass) through a new two-flop synchronizer. It drops ``lane_hold`` once it reads the
  stage cleared, which the hold does at once, and sets ``ready`` once it reads it released, which
  takes two forwarded edges after the release.
- ``overflow`` is the synchronized fault flag and ``ready``.
- ``ID`` reads 32'h4347_4E33.

``constraints/func.sdc`` bounds the new crossing as it bounded the report's, and the sign-off's
crossing list names the synchronizer's stage in place of the report.

Runs that show it
-----------------

The bench's ``lane_stop`` run now powers up with both forwarded clocks idle and runs a fault with
``fwd_clk_q`` stopped behind it through a core reset (specification, section Release 3.3). On
release 3.2's RTL, from a start of zeros, it fails on the second case (``make lane-reset-bench-bad``):

.. code-block:: text

   36157.700 ns  ERROR  EVENTS straight after the core reset with fwd_clk_q stopped after a fault reads 00000022, expected 00000020

From the two chosen start states of lane I's write side it fails on release 3.2's RTL as the defect
predicts: state a (reset pending, pointer 2) gives 12 mismatched words of the first dwell, and state
b (the same with the fault flag set) gives ``EVENTS`` 32'h0000_0022 straight after the power-on
reset. ``make lane-reset-power-up`` runs the changed run from six drawn start states of the design
and the two chosen ones, with both clocks idle and with ``fwd_clk_i`` idle alone:

.. list-table:: ``lane_stop`` from power-up start states (``make lane-reset-power-up``)
   :header-rows: 1
   :widths: 34 33 33

   * - Start
     - Release 3.3's RTL
     - Release 3.2's RTL
   * - seeds 1 and 1 with ``fwd_clk_i`` idle alone
     - pass
     - fail: ``EVENTS`` 32'h0000_0022 after the stopped-clock reset
   * - seeds 2 and 2 with ``fwd_clk_i`` idle alone
     - pass
     - fail: 12 mismatched words of the first dwell
   * - seeds 3 to 6
     - pass
     - fail: ``EVENTS`` 32'h0000_0022 straight after the power-on reset
   * - state a, both idle and ``fwd_clk_i`` idle
     - pass
     - fail: 16 errors, mismatched words of the first dwell
   * - state b, both idle and ``fwd_clk_i`` idle
     - pass
     - fail: ``EVENTS`` 32'h0000_0022 straight after the power-on reset

Every run on release 3.2's RTL also fails at ``ID``, which the patched bench reads at release 3.3's
value; the table gives the first other error.

The runs from drawn states needed one correction of the harness. The simulator applies an
asynchronous clear only on its falling edge, so a reset synchronizer that drew a 1 and whose clear
was already low (``lane_hold`` drawn high) kept it, which no cell can do. Before
``eco/lane_reset/power_up_reset.sv`` cleared such synchronizers at 0.3 ns, seeds 1, 4 and 5 failed
on release 3.3 with ``EVENTS`` 32'h0000_0022. A probe of seed 4 showed lane Q's synchronizer at 2'b11
at 150 ns with its clear low since power-up. The sign-off's gate-level runs, from three drawn starts
and from all ones, passed on release 3.3's netlists without such a correction.

The four-state reset check now also holds ``fwd_clk_i``, ``fwd_clk_q`` and both idle from power-up to
4 us. Release 3.2's RTL fails it (``make check-reset-xcheck-release-bad``): ``STATUS`` and ``EVENTS``
read X while the clocks are idle and stay so. Release 3.3's RTL and its final netlist pass all
eight runs.

Layout
------

The layout flow of release 3.0 ran unchanged on release 3.3's netlist. The abstract equals release
3.0's byte for byte. Sign-off (``signoff run signoff/cygnus_demod_lane_reset.toml --record``):

.. code-block:: text

   PASS  bench        19 of 19 items passed, 219 s
   PASS  mutants      2 of 2 items passed, 1460 s
   PASS  gatesim      24 of 24 items passed, 1313 s
   PASS  slack        39 of 39 items passed, 312 s
   PASS  frozen       8 of 8 items passed, 398 s
   PASS  faults       1 of 1 items passed, 126 s
   SIGNOFF PASS cygnus_demod-lane_reset: 31 passed; not applicable: antenna, levels, record

The fault entry puts back the fault flag's path to ``lane_overflow`` without ``ready`` in a copy,
and the sign-off's bench fails there. Of the new lines, mutant 16 (the release synchronizer's input
stuck) is in the default draw and is caught; survivors 5, 98 and 102 are those of earlier draws.

.. list-table:: Release 3.3 (run lane-reset-1) against release 3.0 (run release-3.0b)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.3
     - Release 3.0
   * - Synthesized cells
     - 43,743
     - 45,073
   * - Placed cells (with 1,339 spares in release 3.3)
     - 56,760
     - 57,759
   * - Worst core register path at SS (flow's timer)
     - +18.4 ps
     - +25.6 ps
   * - Hold, ``func`` SS, TT, FF
     - +33.3, +16.7, +1.7 ps
     - +34.8, +18.0, +10.4 ps
   * - Core clock insertion and skew, SS
     - 317.5 ps, 29.9 ps
     - 328.7 ps, 27.3 ps
   * - Port registers against the mean arrival, SS
     - -14.0 to +14.1 ps
     - -5.3 to +8.5 ps
   * - Least port slack, setup and hold
     - +37.8 ps (``sym_ready``, SS), +6.5 ps (``reg_in``, FF)
     - +60.2 ps (``return_in``, SS), +7.2 ps (``reg_in``, FF)
   * - Wire length
     - 325,021 um
     - 329,858 um
   * - Power at TT, bench workload; IR drop
     - 55.6 mW; 1.16%
     - 56.0 mW; 0.82%

The layout stages took 3.7 minutes in all (synthesis 1.8 minutes before them), and the whole sign-off
26.7 minutes beside other work. The flow ran with no change of script or setting.

Release run
-----------

Run release-3.3: a fresh clone of commit aff8cf8 in ``/work/rel33``, with ``build/`` linked to an
empty folder under ``/var/cache`` and ``HOME`` an empty folder, under ``env -i`` with only ``PATH``
set. A CI trial of the same commit ran beside it for its first 12.8 minutes and passed.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Result
     - Time from the start
   * - ``make signoff``: layout, views, sign-off and every check of ours
     - passed, SIGNOFF PASS with 32 passed
     - 48.6 min
   * - ``make release-hashes-check``: final DEF and GDS against the committed list
     - passed, both equal byte for byte
     - 48.6 min
   * - ``signoff run signoff/cygnus_demod_lane_reset.toml --release``
     - SIGNOFF PASS with 32 passed
     - 70.5 min

The final DEF and GDS of the release run equal run lane-reset-1's, so the figures above stand for
both. Its probe check and period sweep passed only with ``meet_events`` and ``clock_stop`` (at 867,
876 and 941.176 ps) listed as misses; run release-3.3b below passed them with nothing listed.

Probe check and period sweep
----------------------------

Run probes-3.3, 2026-12-23, on release 3.3's RTL with the bench patch mended in two places. In runs
lane-reset-1 and release-3.3 both checks had passed only because they named two runs as listed
misses: ``meet_events`` in the probe check, and ``clock_stop`` at 867, 876 and 941.176 ps in the
period sweep. The listing is gone, and ``scripts/probe_check.py`` no longer takes a list of misses.
No RTL, constraint or layout changed.

``clock_stop``. Where the stop's flush comes before the stopped clock is back, the lane is unready at
its first edge back and its write side is in reset there. A clock-alive bit at 1 falls at that edge,
so the core counts the stop as the vectors give it. A bit at 0 first rises at the third edge that
finds the lane's hold low, after two edges have released the reset synchronizer. The probe now
records, for each stopped lane, whether it was ready at its first edge back, the bit it held, and
that third edge, and adds the core edges from the first edge back up to the third one to the
expected count. A lane that was ready at its first edge back keeps the old expectation, as do the
stops of both clocks and the 10-cycle stops, which end before their flush. Counts of the six stops
whose lane was unready, against the vectors' length (``make period-sweep``):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Period
     - Lane, length from the vectors, count, and the bit held
   * - 867 ps
     - I 64: 64 (1); Q 30: 30 (1); I 30: 37 (0, third edge 6 ns after the first, since the hold was
       still up at the first edge back); Q 63: 68 (0); I 63: 68 (0); Q 64: 69 (0)
   * - 870 ps
     - all six as the vectors give, each with the bit at 1
   * - 876 ps
     - I 64: 64 (1); Q 30: 30 (1); I 30: 35 (0); Q 63: 68 (0); I 63: 63 (1); Q 64: 64 (1)
   * - 941.176 ps
     - I 64: 69 (0); Q 30: 34 (0); I 30: 30 (1); Q 63: 67 (0); I 63: 67 (0); Q 64: 68 (0)

Each count equals the probe's expectation, and all four periods pass with ``meet_drop``. At 870 ps,
the period of the sign-off, no unready lane held a 0, so only the sweep's other periods use that
branch. ``make period-sweep-alive-bad`` runs ``clock_stop`` at 870 ps on a copy of the RTL whose
write sides reset their clock-alive bit to 1: the bench passes and the probe fails on all six stops
(for example 30 counted where it expects 35). ``make period-sweep-bad`` still fails as before, with
lane I's 30-cycle stop counted as 29.

``meet_events``. The sweep of the ``lanes_started`` clear planned each trial from the last flush-to-
rise delay seen at the same lag of lane Q. With release 3.3's handshake that delay depends on where
the hold's fall lands between the forwarded edges, and it took 9, 10 and 11 cycles at one lag. The
plan now predicts the rise from the handshake: the hold falls a whole number of core cycles after the
flush, each lane is released by its second rising edge after that, and ``lanes_running`` rises a
whole number of cycles after the first core edge that follows the later lane's release. The lane
trials learn both numbers, keeping for each hold from 0 to 8 cycles the one rise delay that every
trial agreed on, and the plan avoids a fall slot whose hold or release lies within 0.02 ns of a
deciding edge. Every trial agreed on a hold of 4 cycles and a rise 2 cycles after that edge. At 870 ps
the seven planned trials reached offsets -3 to 3 once each (``make fast-probes``, 16 runs, passed).
The sweep also reached every offset at 876 and 941.176 ps. At 867 ps, which no check runs
``meet_events`` at, the ``lanes_started`` sweep reached every offset but the unchanged ``STATUS``
read sweep missed offset 3.

Release run with the mended probes
----------------------------------

Run release-3.3b: a fresh clone of commit 1cac4b3 in ``/work/rel33b``, set up as run release-3.3. A
CI trial of the same commit ran beside it for its first 9.4 minutes and passed.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Result
     - Time from the start
   * - ``make signoff``: layout, views, sign-off and every check of ours, the probe check (16 runs)
       and the period sweep at four periods with nothing listed
     - passed, SIGNOFF PASS with 32 passed
     - 32.0 min
   * - ``make release-hashes-check``: final DEF and GDS against the committed list
     - passed, both equal byte for byte
     - 32.0 min
   * - ``signoff run signoff/cygnus_demod_lane_reset.toml --release``
     - SIGNOFF PASS with 32 passed
     - 44.4 min

The final DEF and GDS again equal run lane-reset-1's.

What was not checked
--------------------

- Hold into the buffer SRAMs' data pins is +1.7 ps at FF (``u_symbol_buffer.write_word[45]`` to
  bank 0), against SRAM views that are typical only. Release 3.0 had +10.4 ps there. No ECO was made
  for it.
- The power-up runs cover eight start states; the handshake's argument covers the rest
  (specification, section Lane FIFO and reset handshake).
- At 867 ps ``meet_events`` misses offset 3 of its ``STATUS`` read sweep (run probes-3.3). No check
  runs ``meet_events`` at that period.
