Requests that meet in one core cycle
====================================

The interface description fixes an outcome for each pair of requests that can meet in one core cycle
("Requests that meet"), and the review table (D14) listed the ones that no run reached. Four runs now
sweep each meeting over the neighbouring cycles and check the table's outcome at every offset. An offset
is the core cycle of the register request at its unit less that of the other strobe, so a positive
offset is a request that came later. A monitor counts the trials that met in one cycle, and a run fails
when a case has none, or when a swept offset from -3 to +3 was never reached.

The monitor reads the core's strobes (the register access as the control registers see it, the switch
edge, the swap, the pending flag, the event and drop strobes, and the core's acknowledge towards the
register side), and ``meet_switch`` also reads a sequence bank's word to see which bank a commit wrote.
The sign-off's bench may only use the ports, so these runs build with the probes and run in the probe
check (``make check-probes``), in CI and in ``make signoff``. The mutation check does not replay them.

==================== ======= ================================================================
Run                  Time    Cases, same-cycle trials
==================== ======= ================================================================
``meet_switch``      62 us   ``beam_switch`` edge against an arm (2), a ``SEQ_COMMIT`` (1), an
                             activate (1), a ``SEQ_COMMAND`` with both bits (2) and a write to
                             nine other addresses (12); arm, commit and activate held by
                             ``switch_pending`` (2 each); a ``STAGEn`` write while a switch is
                             pending (1); a ``STATUS`` read against the swap (2)
``meet_events``      14 us   ``EVENTS`` clear and read against ``switch_ignored`` (1, 1), clear
                             against ``lane_flush`` (1), ``STATUS`` read against the fall of
                             ``lanes_running`` (1)
``meet_drop``        32 us   ``DROP_COUNT`` clear against a drop (3), ``words_dropped`` clear
                             against its event (3), on the backpressure vectors; a
                             ``SEQ_COMMAND`` with both bits while locked
``meet_pending``     32 us   a ``SEQ_COMMIT`` held by a pending switch with a dwell open (1), and
                             a second edge while the switch is pending (1), on the beam_switch
                             vectors
==================== ======= ================================================================

The times are simulated. The whole probe check (eleven bench runs and these four) took 63 s at four
threads on the frozen RTL.

Cases added after release 1.0
-----------------------------

``meet_drop`` used to reach offsets -2 to +3 only, because the register clock and the lanes share one
2 ns grid and a lane phase reaches only some offsets. From the ninth clear on, lane Q now moves 0.25 ns
later before each of four clears, between a slot's data and its edge, which moves the drops by about a
core cycle. Each clear aims at the offset that its case has reached least, and aims that missed count
against that offset, so the clears turn to the new offsets once the phase has moved. Every offset from
-3 to +3 is now reached at least twice for both cases, and both are swept. A single 1 ns step reached the
same offsets but stretched one sample gap, so that one loop update took 14 cycles, which would have moved
the probe check's figure. With the four steps it stays at 13.

A ``words_dropped`` clear in the cycle of a drop is now also checked in the next cycle, where the bit must
be set exactly when a drop came in the cycle of the clear. A port read cannot show it, because the next
drop follows six or seven cycles later and sets the bit again.

``meet_switch`` has three new sweeps. A ``SEQ_COMMAND`` of 3 against an edge, with the next bank armed
and unarmed, must swap the banks once and set ``switch_ignored`` when the command comes first, and swap
twice with no event when the edge comes first or in its cycle (armed), or once with ``switch_ignored``
(unarmed). The order-free writes go to ``SF_INTERVALS``, ``THRESHOLD`` and ``LOOP_GAIN`` against an
accepted and an ignored edge, and to ``DROP_COUNT``, ``ID``, ``HEADER_LAGS``, ``STATUS`` and two unmapped
addresses against one of them. Each write must return the value before it, leave the register as a
lone write would, and leave the switch to the bank state. Every address met its edge in one cycle. The
commit trials now also write ``STAGE0`` after the commit's ``reg_ack`` and check that the committed word
kept its value. ``meet_drop`` writes 3 to ``SEQ_COMMAND`` once while the detector is locked and expects
the bank armed, no swap, lock kept and ``switch_ignored``.

Every held command (eight in ``meet_switch``, one in ``meet_pending``) is now checked for the timing of
its acknowledge. It is performed in the cycle after the swap at the earliest, so the core's acknowledge
must not be raised before the end of that cycle. At the pins ``reg_ack`` then needs the two synchronizer
flops and its own register, so it must not rise before the third ``reg_clk`` edge after that cycle ends.
Every held command acknowledged exactly at that bound or later.

Each new check was seen to fail on a faulty copy of the RTL in the build folder, or with the expectation
changed:

=================================================== ================ ===========================================
Fault                                               Run              First failure
=================================================== ================ ===========================================
an event clear that wins over its event             ``meet_drop``    ``words_dropped`` at 0 the cycle after a
                                                                     same-cycle clear (three trials)
no lane phase step                                  ``meet_drop``    sweeps never reach offset -3
activate acts before arm in one command             ``meet_switch``  both bits, unarmed, offset 0: no swap
a command acts before the edge of its cycle         ``meet_switch``  both bits, armed, offset 0: one swap, not
                                                                     two (the new sweeps run first)
configuration writes wait while the store is busy   ``meet_switch``  ``SF_INTERVALS`` keeps its value at offset 0
a register write hides a ``beam_switch`` edge       ``meet_switch``  write to ``SF_INTERVALS``: no swap
commands acknowledged when presented                ``meet_switch``, acknowledge in the swap cycle
                                                    ``meet_pending``
the acknowledge reaches reg_ack unsynchronized      ``meet_switch``, ``reg_ack`` 16 ns before the bound
                                                    ``meet_pending``
a ``STAGEn`` write also rewrites the committed word ``meet_switch``  word 62 holds the later ``STAGE0`` value
activate accepted while locked                      ``meet_drop``    the banks swap while locked
=================================================== ================ ===========================================

Two of these faults also break older sweeps, which then fail first, so the new sweeps were run first in a
copy of the bench to see them fail on their own.

Release 1.1 RTL
---------------

The probe check was run once more with the RTL of release 1.1 (``make loop-range-src``, then
``scripts/probe_check.py --rtl-root build/loop_range_src/rtl``), where only the timing loop's clamp
differs. The four runs passed with the same trials and offsets as on the frozen RTL, and so did ten of
the eleven bench runs. ``clock_stop`` failed, as it also does with the bench before these changes:

.. code-block:: text

   FAIL probes: clock_stop: the run failed (exit 1), see build/checks/probes_loop_range/clock_stop.log
   ERROR: tb/probes.sv:400: interpolator_probe: segment 7 symbol 8 is 8fe0a, the model gives 8ba00

Its clamp segment compares the interpolator with release 1.0's model and looks for the old lower limit,
and the bench and model patches of release 1.1 that move them are not yet in ``eco/loop_range/``.

Any core period
---------------

The sweep of ``meet_drop`` above was worked out at 941 ps. Its aim projected the last eight drops in
steps of 51 cycles, which is 48 ns, eight words of 6 ns, only at that period, and lane Q moved at clears
8 to 11 alone, while each lag reaches only some offsets. Run meet-0 ran it unchanged with the probes from
the grade's design file at each period. It passed at 941 ps, with seven offsets at exactly two hits,
and failed at every other.

The sweep now predicts the drops in time. It keeps the window in which a drop's cause lies, less lane
Q's lag, narrows it with every drop and turns it into cycles with the core period. Each clear takes the
first of the next six falling ``reg_clk`` edges whose predicted offset its case still needs. Lane Q
moves one 0.25 ns step later only when no coming clear offers a needed offset, heading for the lag that
offers both cases the most, and drops of the next 20 ns after a move neither narrow the window nor draw
an aim. Lane Q never moves earlier, since that would cut one ``fwd_clk_q`` period below 2 ns, and the
run now fails on any such period while it moves lane Q. It also fails a drop case with fewer than two
hits on any offset from -3 to +3. Hits per offset, from -3 to +3:

=========== ===================================== ===================================== =============
Period      before (meet-0), ``words_dropped``    after (sweep-1), ``words_dropped``    lane Q moves,
            and ``DROP_COUNT`` clears             and ``DROP_COUNT`` clears             last lag
=========== ===================================== ===================================== =============
867 ps      1 2 2 5 3 1 5, 1 3 0 6 7 2 1 (fail)   3 2 3 3 3 2 3, 3 3 3 3 3 2 3          4, 1.35 ns
870 ps      0 0 0 4 8 5 2, 2 2 2 1 4 3 5 (fail)   2 3 2 3 3 3 3, 2 4 2 3 3 2 4          4, 1.35 ns
876 ps      1 5 1 5 2 2 2, 0 5 2 6 3 1 1 (fail)   2 4 2 4 2 3 3, 3 3 2 3 3 3 3          5, 1.60 ns
941.176 ps  2 3 2 5 1 5 1, 2 2 3 3 2 8 0 (fail)   3 3 2 3 2 3 2, 3 3 2 3 2 3 2          4, 1.35 ns
941 ps      2 2 3 3 2 3 2, 2 2 2 3 2 4 2          2 3 2 4 2 3 2, 3 2 3 3 2 3 3          3, 1.10 ns
=========== ===================================== ===================================== =============

The 941 ps row after the change is from the probe check on release 1.1's design file (``make
loop-range-probes``). At 941 ps the stimulus of ``meet_drop`` changed from its second clear on: the
clears fall on other ``reg_clk`` edges, 61 clears instead of 59 reach the ring's drops, and lane Q moves
three times to 1.10 ns, where it moved four times to 1.35 ns. Every other line of its log, the words
checked and skipped and the loop figures, is the same. The other three meet runs are the same line for
line at 941 and 870 ps. A copy of the bench whose sweep stops after 28 clears fails on offset -3 with
one hit, and a copy whose first lane move is 0.25 ns earlier fails with a ``fwd_clk_q`` period of
1.75 ns. Both copies were run once and are not make targets.

What the runs leave open
------------------------

- Offsets are measured at the core's strobes, so the latency from the pins to those strobes is not
  checked here.
- A pending switch lasts one or two cycles, so a held command waits at most two cycles. The core-side
  check catches a command that is acknowledged before it is performed, but the pin-side bound has no
  room to tell such a fault apart, and it would take a hold of several ``reg_clk`` cycles.
- The pending switch with a dwell open has one trial, a commit. The other commands and the ``STAGEn``
  write were tried against the one-cycle pending window with no dwell.
- No run clears ``lock_lost`` or ``lane_overflow`` in the cycle of their event, and none reads ``EVENTS``
  against ``words_dropped`` alone.
- ``SEQ_COMMAND`` with both bits while locked is tried once, not against an edge. The order of arm and
  activate does not change that outcome, so only an activate accepted under lock would show there.
- The symbol buffer's write and read of one bank, and the two sequence reads, have no run of their own.
  Every bench run checks the output against the model, and RTL assertions check one grant a cycle and no
  commit in a swap cycle.
- ``meet_pending`` moves the vectors' accepted strobe up to 16 samples earlier, inside the model's
  latitude, ``meet_events`` changes lane Q's lag between bursts while valid is low, and ``meet_drop``
  moves it in the middle of its stream.
- ``meet_events`` also sets lane Q's lag earlier while its clock runs, which gives ``fwd_clk_q`` periods
  of 1.75 and 1.5 ns at 941 ps, under the interface's 2 ns. Only ``meet_drop`` checks the period.
- ``meet_drop`` fails at a core period of 1.0 ns, where drops come every six cycles and offset -3 cannot
  occur. No release runs at that period.
