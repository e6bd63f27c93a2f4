Cygnus-DEMOD design review
==========================

Before any design work the plan of Cygnus-DEMOD was reviewed by reviewers who
had no part in it and got only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. The plan was then fixed, and the
Cygnus-DEMOD specification describes the fixed design. The changed plan was
reviewed again in the same way, and that review found four more cases
(S1 to S4). Three were fixed; the design already handled the fourth, and a
test now shows it.

The specification was then reviewed in the same way, by a reviewer who had no
part in it and got only the requirements, the specification, the interface
description and the integration notes. That review found fourteen cases
(D1 to D14). The specification was changed wherever a fix was needed and
reviewed again. Some fixes of the earlier reviews were replaced then, and
their rows say so.

Release 1.1, which narrows the timing loop's clamp as a functional ECO on
release 1.0's layout, was reviewed in the same way before its work began. That
review found seven cases (E1 to E7).

Release 2.0, which lays release 1.1's netlist out afresh in a die of at most
80% of release 1.0's, was reviewed in the same way. That review found five
cases (C1 to C5). The fix of C1 was changed once the router had tried it, and
its row says how.

Release 3.0, the 870 ps grade of release 2.0, was reviewed in the same way.
That review found six cases (G1 to G6). One fault that it did not find came up
in the first bench runs at 870 ps: the bench's ``clock_stop`` run could not
place its 30-cycle stop of lane I at that period, and the probe check's
``meet_drop`` sweep lost three of its offsets. It has a row of its own (B1),
and the specification's section on release 3.0 gives the cause and the fix.

Release 3.1, which adds spare cells to release 3.0's routed layout for later
metal-only changes, was reviewed in the same way before its work began. That
review found five cases (H1 to H5); H5 concerns the metal-only release that
followed, and its row names that release's check.

Release 3.2, the metal-only change on release 3.1's spares, was reviewed in the
same way before its work began. That review found five cases (J1 to J5).

The last column names what covers each case: a run of the top-level testbench
(``+test=NAME``), a check of the reference model, an assertion in the RTL,
one of the project's own scripts, or a layout run from the run records. It
names the check, not its result. Layout checks that have no run yet are
marked so.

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
       every output word compared with the model's
   * - R2
     - ``fwd_clk_q`` stops. The I FIFO fills within 16 ns and drops words.
       If the core reset pulses while the clock is stopped, the Q write
       pointer keeps its old value, the core reads stale words, and the
       pointer later jumps back to 0 in a step that is not a Gray step.
     - serious
     - A reset handshake per lane that only a running forwarded clock can
       complete: ``lane_hold`` clears the lane's reset synchronizer at once,
       the core releases it once it reads it cleared, and trusts the write
       side only after two forwarded edges have released it, so it takes
       nothing that a forwarded edge has not made since the hold. A lane's
       fault flag counts only while the lane is ready. A clock-alive bit
       checked over 64 core cycles, a flush of both lanes with the
       ``lane_flush`` and ``lane_overflow`` events, and a full FIFO that drops
       the incoming word and sets the overflow flag.
     - ``lane_stop``, with both forwarded clocks idle from power-up through
       the core reset and started 1 to 4 us after it, a stop of 1 us alone,
       one with a core reset pulse while the clock is stopped, and one in
       which ``fwd_clk_q`` stops 1 to 8 edges after a fault and a core reset
       follows; ``make lane-reset-power-up`` (the same run from drawn and from
       two chosen write-side start states, with one or both clocks idle);
       the four-state reset check with one or both forwarded clocks idle
       through the core reset; ``make lane-reset-bench-bad`` and ``make
       check-reset-xcheck-release-bad`` (release 3.2's RTL fails both)
   * - R3
     - Header passes of 270 + L symbols run back to back and move across the
       superframe by N mod (270 + L) each superframe. At L = 62 and
       N = 612,540 they stay in place, and 81% of the start positions are
       never tried (65% at L = 58).
     - serious
     - Passes follow a free-running symbol count modulo the superframe
       length, and the window offset moves by L each superframe. This
       schedule still missed positions and was replaced after D1.
     - ``tests/model/search_coverage.py`` for every L from 48 to 80, and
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
       new dwell), ``lane_stop`` and ``lane_restart`` (tail cut by a flush),
       and the processing-budget assertion in the symbol buffer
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
     - ``scripts/clock_report.py`` (port registers against the mean) from
       the first clock tree on. Runs cts-3 (-14 to +13 ps), full-3 (-5 to
       +14 ps) and full-6 (-8.1 to +9.0 ps at SS). The whole sign-off of
       full-6 passed setup and hold in both modes at every corner
   * - R7
     - A sample that feeds only a mid-point interpolant cannot form its
       error until the next input arrives 2 to 4 cycles later, so a 14-cycle
       pipeline takes 16 to 18 cycles against the 16-cycle bound.
     - moderate
     - The bound counts from every sample. The sample that completes an
       error reaches the NCO in 10 sample steps (5, 2, 2 and 1). The count
       from the earliest sample was changed after D3.
     - the timing loop's step-count and cycle-count assertions in every
       bench run, and ``rate_offset``
   * - R8
     - A stage with 760 ps of logic needs 960 ps once the RVT scan flops'
       95 ps clock to output and 37 ps setup, 25 ps of uncertainty and 5%
       OCV are added, against a 941 ps period and before any skew.
     - moderate
     - About 700 ps of logic per stage, with at most 40 ps of local skew.
     - placement timing at SS. full-3 placed with a worst slack of 0 ps, and
       so did the placements at 64, 66 and 70 lags (run record "Setting
       HEADER_LAGS from placed cell counts"). full-6 placed with +32.9 ps on
       the worst core-clock register path and kept it to the ECO round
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
       ``words_dropped``, and output resumes at the next pilot field. The
       condition between stalls came with D7.
     - ``backpressure`` (300 cycles without loss, 5,000 cycles with the count
       and the resumption), ``record_limit``
   * - R11
     - With data delay minus clock insertion at +120 ps the capture flops
       have -23 ps of setup slack, and the stated lower end of -180 ps is
       unreachable.
     - minor
     - The capture window is -150 to +100 ps, derived from the flops' setup
       and hold, the 50 and 8 ps uncertainties and 5% OCV. The per-lane
       spread check uses it.
     - ``scripts/lane_spread.py`` on the routed layout. full-6 gave up to
       118.4 ps of capture latency, 11.2 ps of clock spread and a window of
       -101.1 to -41.6 ps over SS and FF (``runs/full_6_lane_spread.rst``)
   * - S1
     - Valid is held low only four samples after a core reset. With the
       lanes' clocks far apart, one write side leaves reset after valid has
       risen, never sees the rise and stays stopped while the other lane
       runs.
     - serious
     - Valid is held low for at least 64 samples after a core reset and at
       every restart, counted from when both forwarded clocks run. The reset
       handshake takes at most about 13 ns, so the margin is more than four
       (raised from 16 samples after D5).
     - ``core_reset`` (exactly 64 samples at lane phases of 200, 1,000 and
       1,800 ps), and ``lane_stop`` (restart with 64 samples)
   * - S2
     - A lane flush loses symbols, but the detector stayed locked and the
       symbol positions ran on across the gap.
     - serious
     - Every flush restarts the stream. Lock drops and the open dwell closes
       at once with extrapolated estimates, its last word flagged.
     - ``lane_stop`` and ``lane_restart`` (flush event, cut tail with its
       dwell-end flag, reacquired output)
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
       ``core_reset`` (an access in the first ``reg_clk`` cycle after each
       reset)
   * - S4
     - Software reloads a next bank that is already armed, and a beam switch
       in the middle of the reload takes a half-written sequence.
     - serious
     - Already handled: staging writes never touch a bank, and every
       ``SEQ_COMMIT`` clears the armed state, so a switch before the first
       commit takes the whole old sequence and one after it is ignored and
       flagged. No change.
     - ``beam_switch`` (the next bank is armed before the reload, and a
       strobe in the middle of the reload must be ignored and flagged while
       the old dwell's output runs on)
   * - D1
     - The schedule of R3, with the window offset moved by L each superframe
       and a pass only where it ends before the next superframe's first pass,
       never tests 228 start positions (5,676 to 5,903) at L = 64 with 4
       intervals, and at 415 intervals 28 of the 33 lag counts leave
       positions untested. The next version, passes back to back with a
       put-back at every superframe boundary, still left a range of
       positions untested in the reference model's coverage check.
     - serious
     - Passes run in search frames of N + L symbols, one at every multiple
       of 270 + L that leaves room for a whole pass before N. The header
       then moves by L against the passes from one frame to the next.
     - ``tests/model/search_coverage.py`` (every position tested for every L
       from 48 to 80, at 415 and 4 intervals, within 13 frames and within 12
       at L = 64 with 415 intervals). It exits with 1 on passes back to back,
       the failing case of R3. ``acquire_offset``
   * - D2
     - Interval i was derotated between the phases of fields i and i + 1, so
       its first symbol waited for field i + 3, which is 4,463 symbols plus
       processing against the architecture's 4,428 symbols plus 32 cycles.
     - serious
     - Phase and slope come from the least-squares line through fields i to
       i + 2, so interval i waits 2,988 symbols plus processing.
     - processing-budget assertions in the pilot estimator, the smoother,
       the symbol buffer and the derotator, and the word comparison in every
       bench run
   * - D3
     - With W below one half, strobes fall three samples apart, and the
       earliest sample of an error entered 16 sample steps (17 to 18 core
       cycles) before the NCO update that it caused.
     - serious
     - The bound counts from each sample to the first update that it
       causes, at most 12 sample steps or 15 core cycles with the pairing's
       read jitter. v is clamped to plus or minus 2^21, so strobes are at
       most three samples apart.
     - the timing loop's two assertions (update at sample step n + 12, at
       most 16 cycles from the earliest sample while samples flow) in every
       bench run, ``rate_offset``, and the probe check's measured worst of
       13 cycles over every run
   * - D4
     - A field's phase belongs to its centre (offset 17.5), but derotation
       applied it from the field's first symbol. That is a constant bias of
       0.6 to 2.0 degrees at 50 to 160 kHz of frequency offset.
     - moderate
     - The first angle of an interval steps back 17.5 symbols from the
       field's phase.
     - the word comparison in every bench run, ``rate_offset`` having the
       largest frequency offset, and ``tests/model/check_model.py``
       (derotated output within -15 dB of QPSK)
   * - D5
     - With 16 samples of valid low after ``core_rst_n``, the margin was
       almost gone once the ``lane_hold`` handshake is counted, which takes
       about 13.6 to 17 ns.
     - moderate
     - 64 samples after a core reset and at every converter restart, counted
       from when both forwarded clocks run (integration notes).
     - ``core_reset`` (exactly 64 samples at lane phases of 200, 1,000 and
       1,800 ps), ``lane_stop`` and ``lane_restart``
   * - D6
     - A forwarded clock that stops for less than 64 core cycles, before the
       other FIFO fills, raises no fault, and I and Q stay misaligned for
       good.
     - moderate
     - An armed write side that sees valid low on any sample sets its fault
       flag, and the core flushes both lanes. The converter restarts both
       lanes after any clock stop, and the valid-low samples of the restart
       cause the flush.
     - ``lane_restart`` (one lane drops valid for two samples, each lane in
       turn, then both together), and ``clock_stop``: each clock alone for
       10, 30, 63 and 64 cycles and both for 63 and 64, each followed by a
       restart. One clock overflows the other lane's FIFO from 30 cycles on,
       both for 64 give a dead lane without an overflow, and the others fault
       nothing until the restart. The probe check measures each length as the
       core counts it and covers 63 cycles without and 64 with a dead lane
   * - D7
     - The promise of 300 cycles without loss set no condition on the time
       between stalls, so stalls of 300 cycles close together could fill the
       ring.
     - moderate
     - With the two-interval wait the ring has about 536 free slots.
       ``sym_ready`` may be low for 300 cycles at a time while it is high for
       at least a quarter of the cycles in any 1,000.
     - ``backpressure`` (300 cycles at the first word of an interval, no
       drop), ``record_limit``, and ``tests/model/check_model.py`` (free
       ring slots at each stall)
   * - D8
     - A ``SEQ_COMMAND`` held through a core reset in the middle of a bank
       load is performed again after the reset and arms a bank whose
       contents are stale, and nothing shows it.
     - moderate
     - ``EVENTS`` bit 5 (``core_reset``) resets to 1, and software loads and
       arms the banks again when it finds it set.
     - ``core_reset`` (the bench checks the event after each reset and
       clears it)
   * - D9
     - ``sym_valid`` and ``reg_ack`` stayed high for up to two edges after
       their reset asserted, because their flops have a synchronous reset.
     - moderate
     - Both are gated by the outputs of the reset synchronizers, which
       assert at once.
     - ``core_reset`` and ``reg_reset`` (the bench fails on ``sym_valid`` or
       ``reg_ack`` high while a reset is asserted), and the four-state reset
       check ``scripts/reset_xcheck.py``
   * - D10
     - The core-clock port budgets hold only when the SoC times the ports
       from the mean clock arrival at our registers, not from the
       ``core_clk`` pin.
     - moderate
     - None. It is the block's convention, stated in the integration notes
       and used by sign-off. The port registers' offset from the mean is
       measured from the first clock tree on.
     - ``scripts/clock_report.py``. Runs cts-3, full-3 and full-6 (within
       30 ps of the mean, see R6)
   * - D11
     - The specification had no floorplan, clock tree or power grid section,
       and the M8 pitch that the IR-drop analysis assumes was left open.
     - moderate
     - The floorplan, the grid and the trees are in the flow's scripts and
       the integration notes. The notes state the M7 supply straps and what
       the SoC's M8 grid must do.
     - ``scripts/check_floorplan.py`` in CI, and the sign-off's static IR
       drop on full-6 (1.27% against 2.5%)
   * - D12
     - The smoother's phase and slope were not the least-squares fit that
       the specification claimed.
     - minor
     - Weights of 1/6 (10923 / 2^16) and 128 / 1476 (5683 / 2^16).
     - the word comparison in every bench run
   * - D13
     - At v = -2^23 the NCO step W is zero, and the loop stops its own
       strobes.
     - minor
     - The clamp of v to plus or minus 2^21 of D3 keeps W between 0.375 and
       0.625.
     - ``clock_stop``: a lane pattern that makes every timing error negative
       holds the integrator and v at -2^21 (W = 0.375) for 1,021 strobes, and
       the stream then locks and its words are compared with the model's. The
       probe check compares every interpolator symbol of that stream. No
       symbol-rate offset reaches a clamp (``runs/bench_clock_stop.rst``).
       The upper clamp is covered formally: the interpolator's overflow
       assertion is proved for all time while W stays at or below 17/32,
       and at W = 0.625 the queue overflows 38 to 43 cycles after the first
       sample (``formal/queue.sby``, ``formal/README.rst``). Release 1.1
       narrows the clamp (E1): ``clock_stop`` holds the loop at -516,096
       and ``upper_limit`` at 516,095
   * - D14
     - The specification and the interface description disagreed on several
       requests that meet on one register, bank or resource.
     - minor
     - The interface description gives the specification's outcomes, and
       what the RTL does where the specification is silent.
     - ``beam_switch`` (strobes with the next bank unarmed and during a
       load, activate while locked) and ``reg_reset``. The cases within one
       core cycle run in the probe check: ``meet_switch`` (an edge against an
       arm, a commit, an activate, commands held by a pending switch, a
       ``STAGEn`` write and a ``STATUS`` read), ``meet_events`` (``EVENTS``
       clears and reads against their events, a ``STATUS`` read against
       ``lanes_running``), ``meet_drop`` (``DROP_COUNT`` and
       ``words_dropped`` clears against drops, each offset from -3 to +3
       reached, and the clear checked on ``words_dropped`` itself) and
       ``meet_pending`` (a commit held with a dwell open). ``meet_switch``
       also runs an arm and an activate in one write against an edge, nine
       order-free register writes against edges, and the held command's
       ``reg_ack`` timing. Each sweeps -3 to +3 cycles and fails when no
       trial met in one cycle (``runs/bench_meet.rst``)
   * - E1
     - An upper clamp at 17/32 leaves the queue no frequency margin. With the
       loop held there and the lanes 20 ppm fast against ``core_clk``, the
       backlog grows by 1e-5 symbols a cycle and the first symbol drops after
       about 250,000 cycles. The bench's 941 ps core clock is 187 ppm fast and
       would hide it.
     - serious
     - Clamp at -(2^19 - 2^13) to 2^19 - 2^13 - 1, which keeps W at most
       0.53076, 920 ppm below the balance point. The integration notes state
       500 ppm of lanes fast against ``core_clk`` as the accepted tolerance.
     - ``upper_limit`` (release 1.1 bench): the integrator and v at 516,095
       for 1,022 strobes with ``core_clk`` at 941.176 ps and the lanes
       500 ppm fast, measured at the ports (``FIGURE lane_rate_ppm``), and
       every word compared with the patched model. The queue proof on the
       patched RTL with the lanes 500 ppm fast and no bound on W
       (``make formal-loop-range``)
   * - E2
     - The ``[frozen]`` placement keep fails on fill. New cells need the
       fillers' sites, so every moved or renamed filler would fail the
       placement keep and the cell-count target.
     - serious
     - Fill is removed first and put back last, and the cell targets leave
       fill out. The sign-off's frozen check turned out to leave fill out of
       its placement comparison: with ``FILLER_*`` listed it failed the entry
       as matching no change, so only the 61 removed gates are listed.
     - the release 1.1 sign-off's frozen check (runs/loop_range_eco.rst)
   * - E3
     - The ECO script has no timing repair. The old cone of ``integ`` and
       ``filter_out`` grew from 169 synthesized cells to 205 routed ones,
       and a freshly synthesized cone has seen no wires, against 32.9 ps of
       setup and 4.8 ps of hold margin.
     - serious
     - ``repair_design`` and setup and hold repair on the new cells with
       every old cell and untouched net kept from them, before legalizing.
       Repair buffers count in the targets.
     - the release 1.1 sign-off at every corner in both modes, and the ECO
       record's slack of the loop filter's paths before and after
       (runs/loop_range_eco.rst)
   * - E4
     - The clamp was given as a pull-in range, but the loop follows only slow
       ramps, and a constant +5% offset is not pulled in.
     - serious
     - The specification states the clamp values only and quotes the tracking
       range that the model measures.
     - the patched model's ``loop_figures.py``: -0.30% to +0.35% for a
       constant offset, ramps up to 3 ppm per symbol, and a 1 ppm per symbol
       ramp followed to +6.1% and -6.2%
   * - E5
     - At the reset gains one large error now saturates v. The proportional
       term can reach 1,047,552, twice the new limit, and the bench's QPSK at
       amplitude 820 never reaches it.
     - minor
     - The specification says so, and the model measures the settling again
       at the strongest input allowed.
     - ``loop_figures.py`` at amplitude 840 and at the largest unclipped
       amplitude of each stream (90% settled within 200 and 140 symbols), and
       a strong-signal acquisition (amplitude 880) in ``upper_limit``. QPSK
       at these levels never saturates v, so the saturating case itself has
       no run
   * - E6
     - The upper-limit run would fail on release 1.0 for any change of
       clamp, since its vectors come from the patched model.
     - minor
     - The same stimulus on release 1.0's RTL with release 1.0's model is
       shown to reach the overflow.
     - ``make loop-range-replay``: the interpolator's overflow assertion
       fires in the run's third stream on release 1.0's RTL
   * - E7
     - The repository has no ``v1.0`` tag, yet the README and the release
       record named one.
     - minor
     - Releases are named by commit.
     - the README and runs/release_1_0.rst, runs/release_1_1.rst
   * - C1
     - The middle bank of each buffer column is off the M4 tracks. Banks on
       rows 0, 156 and 312 sit at 0, 42.12 and 84.24 um, which is 0, 877.5
       and 1,755 M4 pitches. With banks 0 and 2 on the tracks every M4 pin of
       bank 1 is 0.024 um off them, and the banks are 0.12 um apart, so the
       abutment that the plan wanted checked is never built.
     - serious
     - The banks of a column stand off the rows at a whole number of M4
       pitches, from the lowest point in the core at which their pins, taken
       from the LEF, sit on the tracks (y = 1.104 um). The fix differs from
       the plan, which abutted them at 875 pitches (42.0 um). Abutted, the
       router left a spacing violation at the lowest pin of each upper bank,
       because the kit's abstract obstructs M4 over the whole bank and wide
       metal needs 72 nm on M4, while that pin is 48 nm from the bank below.
       At 876 pitches the two obstructions were 48 nm apart and broke the M4
       spacing themselves. The banks now stand at 877 pitches (42.096 um),
       96 nm apart, and the column still fits the core with 0.414 um to
       spare.
     - the floorplan check's ``buffer_columns`` and ``buffer_grid`` on
       compact-1 (two columns at 42.096 um, all 139 M4 signal pins of every
       bank on the tracks), compact-1's detailed route with 0 violations,
       and the merged GDS through the DRC of compact-1's sign-off, which
       passed. The kit's SRAMs have no layout and stand in the GDS as their
       LEF pins, and the deck ran on 50 of the die's 247 windows, so the gap
       between two banks' own shapes is not checked
   * - C2
     - The fallback of three columns of two did not fit. Three columns need
       2.16 + 16.72 + 16.1 + 2 x 16.72 + 2.16 = 70.6 um, and only 67.8 um
       lies east of a 26 um return band.
     - serious
     - The fallback narrows the band to 23 um (its pins need 12.3 um) and
       takes 0.5 um from the west units.
     - run compact-fallback (``runs/compact_fallback.rst``, ``make
       compact-fallback``): the fallback built with release 2.0's netlist
       through detailed routing, band 23.3 um, with its global route per
       region beside release 2.0's: 6 gcell edges over the adjusted capacity
       against 22, none in the band, 0 router violations, setup +28.9 ps at
       SS extracted. The floorplan check, run on it, fails the four items
       that hold release 2.0's columns. Release 2.0 keeps two columns of
       three, since the fallback stacks its banks at the same 96 nm and the
       plan's reasons to take it did not arise
   * - C3
     - The plan did not say which target the derivative replaces. The
       floorplan check tests 52% starting utilization and the 2.16 um
       keep-outs, so it fails on every compact layout.
     - serious
     - The outline is the one target replaced: a fixed die of 3,299 sites by
       469 rows with its own goal, and no starting-utilization target. The
       floorplan check reads the derivative's outline, aspect, pin sides and
       order, and keep-outs, with the bank pitch of a column as the one
       exception to the SRAM spacing. It holds the starting utilization to
       the placer's bound, the SRAM area plus 62% of the free rows over the
       core (65.62% against 69.59% on compact-1).
     - ``make check-floorplan-compact`` on compact-1 (27 items pass), and
       ``make check-floorplan-compact-bad``. Release 1.0's floorplan fails
       ``outline`` (29,056.3 um2 over the goal, 3,692 sites by 526 rows) and
       ``buffer_columns``, and a copy of compact-1's floorplan with ``u_bank[1]`` 0.12 um higher
       fails ``buffer_columns`` (steps of 42.216 and 41.976 um, 139 of 139
       pins off the M4 tracks) and ``sram_spacing``
   * - C4
     - The die was not 20% smaller. 23,319.1 / 29,056.3 = 80.26%, and the
       goal of 23,320 um2 came from the plan's own die, so it could not fail.
     - serious
     - 3,299 sites by 469 rows: core 178.146 x 126.630 um, die
       180.306 x 128.790 um, 23,221.6 um2 (79.92%), 1.4:1. The goal is
       23,245 um2, 80% of release 1.0's die.
     - the sign-off goal ``die_area_um2`` at most 23,245 in release 2.0's
       configuration, which compact-1's sign-off passed with 23,221.6 um2.
       The floorplan check's ``outline`` reads the same goal
   * - C5
     - Routing demand was understated. The plan scaled the wire length with
       the core area and got 12%, but the SRAMs do not shrink, so the area
       left for cells falls to 0.69 of release 1.0's, and demand per unit of
       cell area rises by about 20%, more in the west.
     - minor
     - The specification derives the demand from the free rows (0.724 of
       release 1.0's, about 18%) and compares it with compact-1's routed
       wire length. Congestion is judged at global route for each region
       (west, band, channel, east strip).
     - global-route congestion per region, with its map, in the floorplan
       record of compact-1 (``runs/compact_floorplan.rst``), and the wire
       length of compact-1's sign-off (326,139 um against 329,664 um in
       release 1.1, 37% more per unit of free row area)
   * - G1
     - Nothing held the drop-in's pin positions. Only the lanes, the return
       bus, ``core_clk`` and ``core_rst_n`` were placed by position, and the
       floorplan check compared edge and order only, so a grade with its
       symbol group one track or 40 um away passed every check.
     - serious
     - Every pin is placed by name at its layer and rectangle in release
       2.0's abstract, none by the pin placer. The floorplan check compares
       both DEFs with that abstract in database units. The grade's sign-off
       keeps release 2.0's ports, pins, pin order and outline in ``[frozen]``
       and compares its abstract with release 2.0's in ``[[rebuilt]]``.
     - the grade's ``frozen`` and ``rebuilt`` items in run fast-2, ``make
       check-floorplan-fast`` and ``make check-floorplan-fast-bad``
       (``sym_data[5]`` one M4 track higher must fail)
   * - G2
     - The RTL retiming step could not serve the worst class. The integrator,
       the filter output and the NCO phase each loop through one register and
       step on consecutive cycles, so a register added to any of them breaks
       the model, the bench and the step assertion.
     - serious
     - That class closes by cell choice and structure. Synthesis gives its 68
       registers a 60 ps margin of their own, and they must meet in
       synthesis's own timing before the netlist is laid out. The layout
       netlist is proved equal to release 1.1's RTL.
     - the loop check of ``make fast-synth`` (``scripts/loop_slack.py``) and
       ``make fast-loop-slack-bad``, ``make fast-class-slack`` at placement,
       global route and the ECO round, the bench with the RTL's assertions at
       870 ps and the ``equiv`` and ``rtl`` items in run fast-2, ``make
       fast-eq``
   * - G3
     - The lanes were never run against an 870 ps core, because with
       ``lane_ppm`` set the locked bench runs the core at 941.176 ps.
     - minor
     - A formal task takes release 1.1's queue proof and the loop assertions
       with arrivals from 500 ppm slow to 500 ppm fast against 870 ps. The
       same bench also could not run ``clock_stop`` at 870 ps, which the
       review missed (B1).
     - ``make formal-fast``, with its task that must fail
   * - G4
     - Our own checks wrote the period as 941 ps: the probe check's smoothing
       bound and the reset X-check's clock.
     - minor
     - Both read the core period from the design file they are given.
     - ``make fast-probes`` (bound 8,883.8 ns) and ``make fast-probes-bad``
       (a copy at 700 ps must fail on the loop bound), the reset X-check in
       ``make fast-own-checks`` at 870 ps
   * - G5
     - The shared sign-off settings defined the modes without variables, so
       the grade would have read the constraints at 941 ps.
     - minor
     - The constraints read ``CORE_PERIOD_PS``. Each configuration defines
       its own modes with it, and releases 1.0 to 2.0 keep 941 ps.
     - ``signoff validate`` of each configuration, ``period_ns`` = 0.87 in
       run fast-2, and the rebuild of releases 1.0 to 2.0 byte for byte in
       run release-3.0
   * - G6
     - "One slot" ignored the core clock's mean arrival, which can move by
       several picoseconds between two layouts.
     - minor
     - The drop-in is physical only. The SoC times the grade with the grade's
       own Liberty, and the integration notes give both mean arrivals.
     - the grade's clock report beside release 2.0's in run fast-2, and the
       integration notes, section on release 3.0; the cause of the later
       arrival traced by ``make clock-trace`` in run release-3.0b and ``make
       clock-trial`` in run trace-1 (closure record of release 3.0)
   * - B1
     - The bench tied a stop of lane I to a whole number of 2 ns words,
       though the forwarded clocks are asynchronous to ``core_clk`` and a stop
       is a length of time. At 870 ps no whole number of words holds the
       30-cycle stop of lane I, and from 875 to 878 ps none holds the 64-cycle
       stops, so ``clock_stop`` aborted and the coverage, mutant and
       gate-level checks that need it failed with it. The probe check's
       ``meet_drop`` projected drops in steps of 51 cycles, which holds at
       941 ps only, and no longer reached the offsets -3 to -1 of the
       ``words_dropped`` clear at 870 ps.
     - serious
     - Each stop is placed by the time of its restart: lane I keeps whole
       words where they give the length and otherwise comes back at a new
       phase, half a core period after the edge that completes the length,
       with its clock and data moved together. The model and the vector
       generator take the core period from the design file. ``meet_drop``
       predicts the drops in time from the core period and moves lane Q only
       later, and requires two hits on every offset.
     - ``+test=clock_stop`` at 870 ps in the grade's sign-off (bench,
       coverage, mutants, gatesim), ``make period-sweep`` (``clock_stop`` and
       ``meet_drop`` at 867, 870, 876 and 941.176 ps) and ``make
       period-sweep-bad``, ``make fast-probes``; at
       release, run release-3.0b: the grade's whole sign-off and its
       ``--release`` run at 870 ps, and ``make signoff``'s period sweep and
       probe checks
   * - H1
     - The spare flip-flop could not be stitched into a chain. A DFFHQNx1
       spare has only ``CLK``, ``D`` and ``QN``, so a register added with it
       stays off every chain; an SDFH spare instead fails a chain check that
       needs every scan flop on exactly one chain.
     - serious
     - The spare flip-flop is SDFHx1 with ``CLK``, ``D``, ``SE`` and ``SI``
       tied low. The chain check needs every scan flop on exactly one chain
       and exempts ``spare_*`` by name, with the reason; the proof of the hold
       exceptions takes a spare flip-flop only with its ``SE`` held at 0 by a
       tie cell. A change that uses one stitches it and writes a new chain
       file.
     - ``make spare-own-checks`` (the scan shift check on release 3.1's
       database, 103 spares exempt) and ``make spare-chain-check-bad`` (one
       design register left off its chain must fail) in run spare-1; the
       chain cover's faulty input on release 1.0's placement in CI
   * - H2
     - Fractional-drive spares are slower than every logic gate around them:
       at SS, LVT, 20 ps slew and 5.76 fF, NOR2xp33 rises in 93.6 ps against
       38.8 ps for NOR2x1, and a metal-only change cannot upsize it.
     - serious
     - Every logic spare is an x1 or larger LVT cell: NAND2x1, NOR2x1,
       AOI22x1, OAI22x1, XNOR2x1, INVx2 and BUFx4f.
     - ``make spare-check``: the count by master and no ``*xp*`` master among
       ``spare_*``, run spare-1
   * - H3
     - Island count, area and distance bound did not agree: 60 islands leave
       about 39 tiles with cells without one, and a 15 um bound fails for any
       island off its tile's centre, since a tile's corner is already 15 um
       away along the wires.
     - serious
     - 13 cells an island, one island per 15 um tile with rows and four in
       the register block (103 islands, 1,339 cells); the bound is the
       Manhattan distance from each cell's centre to the nearest spare of
       each kind, at most 20 um.
     - ``make spare-check`` (counts by kind, worst distance per kind) and
       ``make spare-check-bad`` (the north-west corner island left out must
       fail), run spare-1
   * - H4
     - "The nearest leaf net of its domain" could be a gated clock. About 69
       of the control registers' flip-flops sit behind clock gates, and a
       spare flip-flop clocked from a gated leaf would miss updates.
     - serious
     - A spare flip-flop's clock comes from a leaf of the ungated
       ``core_clk`` or ``reg_clk`` tree, or of a gate whose enable covers
       every update of the new register (specification and integration
       notes, release 3.1).
     - ``make spare-check``: the distance from each register-block spare
       flip-flop to the nearest pin of an ungated ``core_clk`` leaf net, run
       spare-1 (0.3 to 5.8 um); it is a figure with no bound
   * - H5
     - The follow-on change reconnects existing cells too: setting bit 1 of
       ``ID`` moves the ``D`` pin of the existing ``creg_rdata[1]`` register,
       so a ``[frozen]`` that keeps ``logic`` with only ``spare_*`` excepted
       fails on that end.
     - minor
     - The plan says that input pins of existing cells are reconnected; the
       metal-only release keeps ``base_layers`` and ``clock_tree`` and lists
       its changed register ends under ``except``, with the reason.
     - release 3.2's ``frozen`` check (``base_layers``, ``clock_tree`` and
       the layers V4 to M7 kept, the two used spare flip-flops excepted), run
       metal-1
   * - J1
     - The router cannot keep M5 to M7 as they are by adding a V4 via to an
       existing wire. Every net that gains or loses a pin is ripped up whole
       and routed again up to M7, and release 3.1 already rewired 86 nets
       that kept their pins, a trunk on M5 and M6 among them, so a correct
       change would fail ``[frozen]`` ``layers``.
     - serious
     - The change is routed on M2 to M4 alone, in a routing session where
       every other net is held as special wiring. The layers of every net
       that gains or loses a pin are read from release 3.1's DEF before the
       mapping, and only nets routed wholly on M4 and below are tapped. Where
       a register's ``D`` net has M5 wiring (read-data bit 0), the patch
       drives the input of the single-load inverter in front of it. The
       frozen layers are V4 to M7, and the mask list is what the GDS
       comparison finds.
     - ``make metal-masks`` (per-layer XOR of releases 3.1 and 3.2) and
       ``make metal-masks-bad`` (a gate moved one site, an M5 wire moved one
       track), the sign-off's ``frozen`` check with ``layers``, and the
       record's table of tapped nets with their layers before the change, run
       metal-1
   * - J2
     - A spare flip-flop could be stitched between two ``reg_clk`` registers,
       with no lockup latch between the clock groups; in shift mode the hop
       into the spare's ``SI`` would see the whole difference between the
       two trees.
     - serious
     - The spare is stitched only between two rising-edge flip-flops of the
       ``core_clk`` group, taken from the chain file.
     - the chain check naming the clock group of each used spare's
       neighbours and ``make metal-chain-check-bad`` (a used spare left off
       its chain), scan shift simulation through every chain of release 3.2,
       and hold in shift mode at FF in the sign-off, run metal-1
   * - J3
     - The hold-exception proof took a spare flip-flop only with its ``SE``
       tied, so it failed on a correct release 3.2.
     - minor
     - A used spare whose ``SE`` comes from ``scan_en`` is an ordinary scan
       flip-flop to the proof; an unused one must have its ``SE`` tied.
     - ``make metal-own-checks`` (the proof on release 3.2's netlist) and
       ``make metal-exception-proof-bad`` (a used spare's ``SE`` left on its
       tie net), run metal-1
   * - J4
     - Rewiring stops on the do-not-touch marks that the spare stage set on
       every spare and tie net.
     - minor
     - The stage lifts the marks of the used spares and their tie nets
       first and sets them again after.
     - the ECO stage's log in the run record, run metal-1
   * - J5
     - Release 1.1's net matching stops on a register found only in the new
       cone, and uniform samples hit the ``ID`` decode with p = 2^-10 and the
       clear of bit 6 with p = 2^-13.
     - minor
     - The two new registers map onto named spare flip-flops, and the
       samples weight the ``ID`` and ``EVENTS`` words and the write strobe.
     - the cone proof before the layout and ``make metal-cone-bad`` (two
       outputs of the patched cone swapped), run metal-1
