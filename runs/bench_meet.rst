Requests that meet in one core cycle
====================================

The interface description fixes an outcome for each pair of requests that can meet in one core cycle
("Requests that meet"), and the review table (D14) listed the ones that no run reached. Four runs now
sweep each meeting over the neighbouring cycles and check the table's outcome at every offset. An offset
is the core cycle of the register request at its unit less that of the other strobe, so a positive
offset is a request that came later. A monitor counts the trials that met in one cycle, and a run fails
when a case has none, or when a swept offset from -3 to +3 was never reached.

The monitor reads the core's strobes (the register access as the control registers see it, the switch
edge, the swap, the pending flag, the event and drop strobes), and ``meet_switch`` also reads a sequence
bank's word to see which bank a commit wrote. The sign-off's bench may only use the ports, so these runs
build with the probes and run in the probe check (``make check-probes``), in CI and in ``make
signoff``. The mutation check does not replay them.

==================== ======= ================================================================
Run                  Time    Cases, same-cycle trials
==================== ======= ================================================================
``meet_switch``      17 us   ``beam_switch`` edge against an arm (2), a ``SEQ_COMMIT`` (1) and an
                             activate (1); arm, commit and activate held by ``switch_pending``
                             (2 each); a ``STAGEn`` write while a switch is pending (1); a
                             ``STATUS`` read against the swap (2)
``meet_events``      14 us   ``EVENTS`` clear and read against ``switch_ignored`` (1, 1), clear
                             against ``lane_flush`` (1), ``STATUS`` read against the fall of
                             ``lanes_running`` (1)
``meet_drop``        32 us   ``DROP_COUNT`` clear against a drop (4), ``words_dropped`` clear
                             against its event (4), on the backpressure vectors
``meet_pending``     32 us   a ``SEQ_COMMIT`` held by a pending switch with a dwell open (1), and
                             a second edge while the switch is pending (1), on the beam_switch
                             vectors
==================== ======= ================================================================

Every case met the table's outcome at every offset on the frozen RTL. Each check was seen to fail on a
faulty copy of the RTL: an event clear that wins over its event, a ``DROP_COUNT`` clear that wins over a
drop, a command that acts before the edge of its cycle, a command that a pending switch does not hold, a
``STAGEn`` write that waits, and a read that returns the next cycle's value, each failing the runs that
test it and no others. A bench that expects the opposite order at offset 0, and one whose sweeps miss
offset 0, failed all four.

What the runs leave open
------------------------

- ``meet_drop`` reaches offsets -2 to +3 but not -3 or +2, because the register clock and the lanes
  share one 2 ns grid and only the core clock's drift moves the phase between them.
- A ``words_dropped`` clear that wins over its event passes ``meet_drop``, because the next drop sets
  the bit again before any read. ``meet_events`` catches that fault on ``switch_ignored``.
- Offsets are measured at the core's strobes, so the latency from the pins to those strobes is not
  checked here.
- The pending switch with a dwell open has one trial, a commit. The other commands and the ``STAGEn``
  write were tried against the one-cycle pending window with no dwell.
- No run covers an ``EVENTS`` read against ``words_dropped`` alone, a ``SEQ_COMMAND`` with both bits set
  against an edge, the order-free writes against an edge, or the timing of a held command's ``reg_ack``.
- ``meet_pending`` moves the vectors' accepted strobe up to 16 samples earlier, inside the model's
  latitude, and ``meet_events`` changes lane Q's lag between bursts while valid is low.
