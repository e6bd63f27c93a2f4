Cygnus-DEMOD design review
==========================

Before any design work the plan of Cygnus-DEMOD was reviewed by reviewers who
had no part in it and got only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. The plan was then fixed, and the
Cygnus-DEMOD specification describes the fixed design. The changed plan was
reviewed again in the same way, and that review found three more cases
(S1 to S3), which were fixed as well.

The last column names the check that covers each case: a run of the
top-level testbench (``+test=NAME``), the reference model's search coverage
check, an assertion in the RTL, or a layout run. When this table was written
the testbench and the model check were still being written, and no run named
here had been made. The layout runs are marked as not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes stream with valid high, ``fwd_clk_q`` lags ``fwd_clk_i`` by 0.2
       to 1.0 ns, and ``core_rst_n`` is released between the two lanes'
       edges. The lanes leave reset one forwarded cycle apart, and counting
       valid words from reset pairs I of sample n + 2 with Q of sample n for
       good, with nothing to detect it.
     - serious
     - A write side starts only at the first rise of valid after its own
       reset, and the converter holds valid low after a core reset. The core
       keeps a lane's read side empty until its reset handshake completes.
     - ``core_reset`` at lane phase offsets of 200, 1,000 and 1,800 ps, with
       every output word compared with the model
   * - R2
     - ``fwd_clk_q`` stops. The I FIFO fills within 16 ns and drops words.
       If the core reset pulses while the clock is stopped, the Q write
       pointer keeps its old value, the core reads stale words, and the
       pointer later jumps back to 0 in a step that is not a Gray step.
     - serious
     - A reset handshake per lane that only a running forwarded clock can
       complete, a clock-alive bit checked over 64 core cycles, a flush of
       both lanes with the ``lane_flush`` and ``lane_overflow`` events, and a
       full FIFO that drops the incoming word and sets the overflow flag.
     - ``lane_stop``, with a stop alone and a stop with a core reset pulse
   * - R3
     - Header passes of 270 + L symbols run back to back and move across the
       superframe by N mod (270 + L) each superframe. At L = 62 and
       N = 612,540 they stay in place, and 81% of the start positions are
       never tried (65% at L = 58).
     - serious
     - Passes follow a free-running symbol count modulo the superframe
       length, and the window offset moves by L each superframe, which tests
       every start position for any L from 48 to 80.
     - model search coverage check for every L from 48 to 80, and
       ``acquire_offset``
   * - R4
     - A beam switch after pilot field K leaves the old dwell's tail waiting
       for the estimates of fields K + 1 to K + 3, which never arrive. The
       reader stalls and the spare words fill in about 350 cycles. Before
       lock there are no estimates at all, and the whole ring fills in
       9.2 us.
     - serious
     - The smoother closes a dwell with extrapolated estimates, so the tail
       drains and its last word carries the dwell-end flag. The buffer writes
       only while a dwell is open, which needs lock.
     - ``beam_switch`` (old dwell's tail, dwell-end flag, first words of the
       new dwell), and the latency assertion in the symbol buffer
   * - R5
     - A strobe after 30 of the 64 words of the next dwell's load makes the
       half-loaded bank current, and the rest of the load goes into the old
       one. After reset only a strobe makes a bank current, so a terminal
       without beam hopping never locks.
     - serious
     - A load-complete command arms the next bank, and every commit disarms
       it. A strobe with the bank unarmed is ignored and sets
       ``switch_ignored``. The activate command makes the armed bank current
       while the detector is not locked.
     - ``beam_switch`` (strobe with the bank unarmed, strobe during a load,
       start-up by activate with no strobe)
   * - R6
     - Output budgets taken from the ideal clock edge lose the 350 ps of
       insertion and about 120 ps of clock to pin, and ``return_out`` misses
       its 446 ps by up to 47 ps.
     - moderate
     - Core-clock port budgets count from the mean clock arrival at the
       registers, which the SoC balances to. Port flops are LVT, at their
       pins and within 30 ps of the mean, and the budgets include clock to
       pin.
     - first clock tree (port flops against the mean, ``return_out`` and
       ``sym_*`` slack at SS), not run yet
   * - R7
     - A sample that feeds only a mid-point interpolant cannot form its
       error until the next input arrives 2 to 4 cycles later, so a 14-cycle
       pipeline takes 16 to 18 cycles against the 16-cycle bound.
     - moderate
     - The bound counts from every sample. The sample that completes an
       error reaches the NCO in 10 sample steps (5, 2, 2 and 1), and the
       earliest sample that the error depends on reaches it in 15, which is
       15.9 core cycles at 1.0 GS/s.
     - step-count assertion in the interpolator and timing loop, and
       ``rate_offset``
   * - R8
     - A stage with 760 ps of logic needs 960 ps once the RVT scan flops'
       95 ps clock to output and 37 ps setup, 25 ps of uncertainty and 5%
       OCV are added, against a 941 ps period and before any skew.
     - moderate
     - About 700 ps of logic per stage, with at most 40 ps of local skew.
     - placement timing at SS, worst slack within 47 ps of the period, not
       run yet
   * - R9
     - A superframe that starts in slot 1 of a word puts every pilot field
       in slot 1, and a flag that covers a whole word marks one or two wrong
       symbols at both ends of every field.
     - moderate
     - Writing starts at a pilot field in slot 0, every part of the frame is
       a multiple of three symbols, and an accepted switch closes the dwell
       at a word boundary.
     - every bench run compares all 64 bits of every output word, flags
       included, with the model (``workload`` and the others)
   * - R10
     - With ``sym_ready`` low, the ring's 55 or so free words fill at one
       every 6.4 cycles, and after about 350 cycles unsent words are
       overwritten without any flag.
     - moderate
     - No loss for up to 300 cycles. Beyond that the writer drops whole
       words to the end of the interval, counts them in ``DROP_COUNT``, sets
       ``words_dropped``, and output resumes at the next pilot field.
     - ``backpressure`` (300 cycles without loss, 2,000 cycles with the count
       and the resumption)
   * - R11
     - With data delay minus clock insertion at +120 ps the capture flops
       have -23 ps of setup slack, and the stated lower end of -180 ps is
       unreachable.
     - minor
     - The capture window is -150 to +100 ps, derived from the flops' setup
       and hold, the 50 and 8 ps uncertainties and 5% OCV. The per-lane
       spread check uses it.
     - routed per-lane clock and data spread table at SS and FF, not run yet
   * - S1
     - Valid is held low only four samples after a core reset. With the
       lanes' clocks far apart, one write side leaves reset after valid has
       risen, never sees the rise and stays stopped while the other lane
       runs.
     - serious
     - Valid is held low for at least 16 samples, twice the 8 ns in which a
       write side leaves reset in the worst case. The runs use exactly that
       minimum across lane phases.
     - ``core_reset`` (16 samples at 200, 1,000 and 1,800 ps), and
       ``lane_stop`` (restart with 16 samples)
   * - S2
     - A lane flush loses symbols, but the detector stayed locked and the
       symbol positions ran on across the gap.
     - serious
     - Every flush restarts the stream. Lock drops and the open dwell closes
       at once with extrapolated estimates, its last word flagged.
     - ``lane_stop`` (flush event, cut tail with its dwell-end flag,
       reacquired output)
   * - S3
     - A short reset of one domain leaves the other side's handshake state
       looking like a new request, and the core performs the last register
       access a second time.
     - moderate
     - A four-phase level handshake. After any reset each side waits for the
       other side's level to read 0, and a core reset reaches the register
       side through a reset synchronizer that asserts at once.
     - ``reg_reset`` (one-cycle resets of each domain at each phase of the
       handshake, an access in the first cycle after each), and
       ``core_reset``
