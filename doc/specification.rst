Cygnus-DEMOD specification
==========================

Cygnus-DEMOD is the wideband demodulator of a beam-hopping satellite terminal.
It takes two double-data-rate sample lanes from the front-end converter,
recovers symbol timing, finds the start of each superframe, tracks carrier
phase on the pilot fields and hands derotated symbols to the demapper. It
handles superframe format 4 of the DVB-S2X superframing annex (ETSI EN 302 307-2,
Annex E). The block is one flat level, ``cygnus_demod``, in ASAP7 with a 941 ps
core clock (1.0625 GHz).

This document is the behaviour that the RTL, the reference model and the
testbench share. Every arithmetic step that changes an output bit is given
here exactly, so that the model and the RTL agree word for word. The ports and
registers, with the outcome of requests that meet, are in the interface
description; the converter's and the SoC's side of the contract is in the
integration notes.

Data flow
---------

Samples arrive at 1.0 GS/s on each lane, two samples per symbol. Each lane is
captured on both edges of its own forwarded clock, packed two samples to a
word and passed through its own dual-clock FIFO. The core pairs the I and Q
words and processes one complex sample per core cycle. At 1.0625 GHz this
leaves one idle cycle in about seventeen, so the core never stalls the lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``lane_capture`` (2)
     - ``fwd_clk_i``, ``fwd_clk_q``
     - captures 12 bits and valid on both edges, packs a rising and the
       following falling sample into one word
   * - ``lane_fifo`` (2)
     - forwarded to core
     - 8 words, Gray pointers, reset handshake, clock-alive monitor
   * - ``sample_pairing``
     - core
     - pairs I and Q words, flushes both lanes on a fault
   * - ``interpolator``
     - core
     - cubic interpolation of the on-time and mid-point samples
   * - ``timing_loop``
     - core
     - Gardner timing error, proportional-integral filter, NCO
   * - ``header_detector``
     - core
     - ``HEADER_LAGS`` correlators on the start-of-superframe sequence, peak
       search, superframe counter, header check while locked
   * - ``pilot_estimator``
     - core
     - 36-symbol pilot correlation and CORDIC phase
   * - ``phase_smoother``
     - core
     - smoothed phase and per-symbol phase step for each pilot interval
   * - ``symbol_buffer``
     - core
     - six 256x64 SRAMs as a ring of 1,536 words, writer, reader, drop rule
   * - ``derotator``
     - core
     - phase accumulation and CORDIC rotation of every buffered symbol
   * - ``symbol_output``
     - core
     - 64-bit valid/ready port with a skid register
   * - ``sequence_store``
     - core
     - two 64x256 SRAMs for the current and next dwell, staging register,
       beam switch
   * - ``control_registers``
     - core
     - configuration and status
   * - ``register_port``
     - ``reg_clk`` and core
     - request/acknowledge port with a four-phase handshake into the core
   * - ``return_bus_pipe``
     - core
     - two register stages on the 256-bit return-link bus

Superframe structure
--------------------

A superframe holds ``SF_INTERVALS`` pilot intervals of 1,476 symbols, so its
length is N = 1,476 x ``SF_INTERVALS`` symbols. Format 4 has 415 intervals
(N = 612,540), which is the reset value. Smaller values (4 at least) serve
tests and bench equipment.

A symbol's superframe position p (0 to N-1) splits into the interval
k = p div 1476 and the offset j = p mod 1476. Interval 0 begins with the
720-symbol header, whose first 270 symbols are the start-of-superframe (SOSF)
sequence. Every other interval begins with a 36-symbol pilot field. For phase
tracking the first 36 SOSF symbols serve as the pilot field of interval 0, so
every interval has a known 36-symbol field at offsets 0 to 35.

Known symbols are given by sequence bits. Bit b stands for the symbol
c = (1 - 2b)(1 + j), up to scale, so correlating a received symbol y = yI + j yQ
against it needs only the sums u = yI + yQ and v = yQ - yI:

   y conj(c) = (1 - 2b) (u + j v)

Sequence layout
~~~~~~~~~~~~~~~

Each dwell's sequences fill one 64x256 SRAM bank. Bit n of word w is bit n of
the 256-bit word.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0
     - SOSF bits 0 to 255 in bits 0 to 255
   * - 1
     - SOSF bits 256 to 269 in bits 0 to 13; bits 14 to 255 unused
   * - 2 to 61
     - pilot fields 1 to 414, seven to a word: field k is in word
       2 + (k - 1) div 7, slot s = (k - 1) mod 7, with its bit i in word bit
       36 s + i; bits 252 to 255 unused
   * - 62, 63
     - unused

The pilot field of interval 0 is SOSF bits 0 to 35.

Lanes and alignment
-------------------

Lane capture
~~~~~~~~~~~~

Each lane has 12 data bits and a valid bit, centre-aligned to both edges of its
forwarded clock. A sample taken on a rising edge and the sample on the
following falling edge form one FIFO word: bits 23 to 12 hold the rising-edge
sample and bits 11 to 0 the falling-edge one, each as a two's complement
value.

A write side is armed by the first rising-edge sample with valid high that
follows a rising-edge sample with valid low, counted from the end of its reset.
Once armed it writes every word whose two samples both have valid high. Valid
must therefore rise on a rising-edge sample, on the same sample index on both
lanes. An armed write side that sees valid low on any sample, on either edge,
sets its fault flag, exactly as an overflow does, and the core flushes both
lanes.
A converter that pauses or restarts a lane thus always realigns both.

The converter holds valid low on both lanes for at least 64 samples after
``core_rst_n`` rises and whenever it restarts the lanes (integration notes).
The write side cannot leave reset before the reset handshake below has run:
the core leaves its own reset (three core edges), reads the lane reset
synchronizer cleared and releases ``lane_hold`` (one core cycle, since the
core's own synchronizer starts cleared), and the write side leaves reset at
the third edge of its clock after the release. With one synchronizer
resolution time and one forwarded period of phase this is at most about 13 ns,
so 64 samples (64 ns) leave a margin of more than four. If valid rose before a
write side left reset, that lane would never arm, the other lane would
overflow, and the flush would wait for the next restart of the converter.

Lane FIFO and reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO holds 8 words. Pointers cross as Gray codes through two-flop
synchronizers. A word that arrives while the FIFO is full is dropped and sets
the lane's overflow flag, which stays set until the lane is reset.

The write side is reset from ``core_rst_n`` through a reset synchronizer in
its own clock domain, and the core can hold it in reset with ``lane_hold``.
Both clear the synchronizer at once, with or without a forwarded clock, and
the capture and write side are reset synchronously on every forwarded edge
while it is cleared. A stopped forwarded clock keeps a synchronously reset
write side as it was, whatever power-up or the last stream left in it, so the
core never trusts it until a handshake completes:

#. The core raises ``lane_hold`` (it comes out of a core reset with it raised)
   and keeps its read side empty.
#. The core reads the synchronizer's last stage through a two-flop
   synchronizer of its own. Once it reads it cleared, it drops ``lane_hold``.
#. The synchronizer is released by two edges of the forwarded clock, and the
   first of them resets the write side once more. Only a running forwarded
   clock can release it.
#. Once the core reads the release, the lane is ready, its read side starts
   from pointer 0, and the write side's fault flag counts towards
   ``lane_overflow`` and the flush.

Everything that the core takes from the write side was therefore made by a
forwarded edge after ``lane_hold`` rose. A lane whose forwarded clock has not
run since then stays unready, so ``lanes_running`` stays 0 and no flush is
made. A release that the core reads after reading the synchronizer cleared is
at least one forwarded period later than the edge that last reset the
pointers, which is longer than the two core cycles by which the pointer's
synchronizer can lag the release's.

Each write side also toggles a clock-alive bit on every rising edge out of reset. The core
declares the lane dead when the synchronized bit has not changed for 64 core
cycles.

Pairing and flush
~~~~~~~~~~~~~~~~~

When both lanes are ready and both FIFOs hold a word, the core reads one word
from each and emits two complex samples on consecutive cycles, the rising-edge
pair first. While both lanes are ready, a dead lane or an overflow on either
lane flushes both: the core raises ``lane_hold`` on both, sets the lane-flush
event, and restarts the stream. A stream restart resets the timing loop, the
header search and the pilot estimator, drops lock and closes the open dwell.
Both lanes then repeat the reset handshake and wait for the next rise of valid.

The converter cannot see a flush, so the SoC restarts both lanes when it reads
the lane-flush event, and the converter restarts them whenever one of its
forwarded clocks has stopped. A restart holds valid low on both lanes for at
least 64 samples, counted from the moment both forwarded clocks run, and the
valid-low samples themselves cause a flush if none has happened yet.

Interpolator and timing loop
----------------------------

The interpolator, the timing error detector, the loop filter and the NCO form
one pipeline that advances once for each accepted sample (a sample step) and
holds while no sample arrives. The loop's behaviour therefore depends only on
the sample sequence, never on when idle cycles fall. A stream restart clears
every register of the pipeline to zero, the sample history included.

NCO
~~~

The NCO holds eta, an unsigned 24-bit fraction of a sample. On each sample
step n, with eta(n) and the step W(n):

- strobe(n) = eta(n) < W(n)
- eta(n + 1) = (eta(n) - W(n)) mod 2^24
- when strobe(n) is set, mu(n) = min(255, eta(n) >> 15)

W(n) = 2^23 + v(n), where v(n) is the loop filter output (below) as it stands
at step n. The nominal step 2^23 is half a symbol per sample.

A strobe at sample n asks for the on-time interpolant at n + mu/256 samples
and the mid-point interpolant one sample earlier, at n - 1 + mu/256.

Cubic interpolation
~~~~~~~~~~~~~~~~~~~

The interpolant between x[m] and x[m + 1] at fraction mu (8 bits) uses the
cubic convolution kernel with a = -1/2, evaluated in Horner form. With
a = x[m - 1], b = x[m], c = x[m + 1], d = x[m + 2] (12-bit signed, I and Q
alike):

- c1 = c - a
- c2 = 2a - 5b + 4c - d
- c3 = d - a + 3b - 3c
- t3 = (c3 mu) >>> 8
- t2 = ((t3 + c2) mu) >>> 8
- t1 = ((t2 + c1) mu) >>> 8
- y2 = t1 + 2b
- y = sat10(y2 >>> 3)

">>>" is an arithmetic shift right (a floor), and sat10 clips to -512 to 511.
The on-time interpolant uses m = n, the mid-point one m = n - 1, both with the
strobe's mu. Both are formed when x[n + 2] arrives. Before the first samples
after a restart, the history holds zeros.

The on-time interpolants are the symbols; they leave the interpolator as
10-bit I and Q.

Timing error and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For strobe k, with the on-time symbol s(k) and the mid-point symbol h(k), which
lies between s(k - 1) and s(k):

- e(k) = hI(k) (sI(k) - sI(k - 1)) + hQ(k) (sQ(k) - sQ(k - 1))

e is 22 bits signed. s(-1) after a restart is zero. The loop filter keeps a
22-bit signed integrator:

- acc(k) = clamp(acc(k - 1) + (e(k) >>> KI_SHIFT))
- v = clamp((e(k) >>> KP_SHIFT) + acc(k))

where clamp limits a value to -(2^19 - 2^13) to 2^19 - 2^13 - 1 (-516,096 to
516,095). W therefore stays between 0.46924 and 0.53076, strobes are at most
three samples apart, and the loop can never stop its own strobes. While W is
above one half, two strobes can fall on consecutive samples (when
eta(n) < 2v), so the interpolator spaces its symbol outputs by a small queue,
which the lanes' idle cycles drain. The queue holds three symbols, and the
output takes at most one symbol every two core cycles. With the lanes at their
nominal rate, 16 samples arrive in 17 core cycles, so the queue balances at
W = 17/32. The upper limit lies 920 ppm below that point. The lanes and
``core_clk`` come from different oscillators, and the block accepts lanes up
to 500 ppm fast against ``core_clk`` (see the integration notes). Within that
tolerance the queue never overflows, whatever the samples. A formal proof
covers the timing loop and the interpolator together, with the loop's error
inputs free in every cycle and the samples arriving up to 920 ppm fast, which
includes the tolerance (``formal/README.rst``). The bound on the arrivals is
derived there from the lane FIFO's timing by hand.

The clamp bounds W but is not the loop's pull-in range. The reference model
measures (``loop_figures.py``), at the reset gains and the bench's signal level
(amplitude 820), a pull-in range of -0.30% to +0.35% of 500 Msym/s for a constant symbol-rate
offset, with W within 0.002 of its ideal value from symbol 1,000 on. The loop
follows a ramp of up to 3 ppm per symbol, and a ramp of 1 ppm per symbol until
the offset reaches +6.1% or -6.2%, where W meets its limits. A symbol-rate
offset within the pull-in range keeps W near one half, because the timing
error pulls it there.

Release 1.0 (commit 39cf76d) clamped at -2^21 to 2^21 - 1, which let W reach
0.625. A sample stream built to hold every timing error positive then
overflowed the queue about 40 cycles after W passed 17/32, and the
interpolator dropped a symbol. The narrower clamp of release 1.1 removes that
case.

KP_SHIFT and KI_SHIFT come from the ``LOOP_GAIN`` register (reset values 0 and
8, which settle the loop in about 200 symbols). A positive error means that the
symbols are sampled late, and it raises W, which brings the next strobe
earlier. At the reset gains the proportional term of one large error can reach
1,047,552, twice the limit, so one error can saturate v for a strobe. The model
measured the settling again at the strongest input that the lanes carry
without clipping: QPSK at amplitude 840, which no data and carrier phase can
clip, and the largest amplitude that a given stream carries unclipped (855 to
1,121). Over 40 streams at each level, 90% settled within 200 symbols at
amplitude 840 and within 140 at the largest, the same as with release 1.0's
clamp. QPSK at these levels never drove v to a limit, since its largest timing
error was about 101,000. These figures come from the patched model's
``loop_figures.py`` (runs/loop_range_eco.rst).

Loop latency
~~~~~~~~~~~~

The error of a strobe at sample n changes v from sample step n + 12 onwards:
W(n + 12) is the first step to include e(k). The completing sample x[n + 2]
thus reaches the NCO 10 steps after it enters (5 for interpolation, 2 for the
error, 2 for the loop filter and 1 for the NCO).

A sample x[m] first takes part in the interpolants of the first strobe n at or
after m - 2, and because strobes are at most three samples apart, n is at most
m. The NCO update that the sample causes therefore comes at most 12 sample
steps after it enters. Samples reach the core in pairs, one pair per 2 ns, so
12 steps take at most 13 ns plus one cycle of read jitter, which is 15 core
cycles, inside the 16-cycle bound of the architecture. An RTL assertion checks
the step count of every strobe, and a second one the cycle count while the
lanes run and the samples arrive at their rate, which leaves at most one idle
cycle between sample steps. A forwarded clock that stops without a fault (for
example both clocks for less than 64 cycles) holds the pipeline, and the
samples already inside it wait for the next ones. The loop then follows the
sample sequence as always, but the update comes later in cycles, so a window
with a step after more than two idle cycles is left out of the cycle count.

Header detector
---------------

Correlation
~~~~~~~~~~~

Each of the ``HEADER_LAGS`` (L) correlators tests one start position q. Over
the 270 symbols y(q) to y(q + 269) it accumulates

- X = sum over i of (1 - 2 h_i) u(q + i)
- Y = sum over i of (1 - 2 h_i) v(q + i)

with h the SOSF bits, u and v as above (11 bits each), X and Y 20 bits signed.
The metric is M = abs(X) + abs(Y), 21 bits unsigned.

Search schedule
~~~~~~~~~~~~~~~

Passes follow a free-running symbol count t, which starts at 0 with the first
symbol after a stream start (a core reset or a stream restart) and keeps
running through lock, loss of lock and beam switches. The count is cut into
search frames of N + L symbols, with N from ``SF_INTERVALS``. With P = 270 + L,
a pass starts at every frame position k = t mod (N + L) that is a multiple of
P and leaves room for a whole pass before N (k + P <= N), provided a bank is
current and the detector is searching. Passes never overlap, and the last L
symbols of every frame are idle. After a bank swap the detector reloads the 270
SOSF bits from the new bank, and a pass whose first symbol arrives within the
seven cycles of that reload (at most three symbols) is skipped. The reference
model does not skip it, so the bench places the new dwell's header elsewhere.

Because a frame is L symbols longer than a superframe, the header moves by L
against the pass grid from one frame to the next, and the L start positions
that a pass tests slide over the 270-symbol gaps between passes and over the
longer gap at the frame's end. The reference model tests every start position
for every L from 48 to 80, at 415 and at 4 intervals: each is tested within 13
frames (12 at L = 64 with 415 intervals). Because the schedule is tied to the
stream and not to the moment a search starts, acquisition does not depend on
when a register command or a switch arrives, only on which passes it allows.

A pass that starts at t runs correlator j (0 to L - 1) on start position
t + j. Its last correlator finishes on symbol t + L + 268, and the pass's
result is the largest metric, the lowest j on a tie. If that metric is at least
``THRESHOLD``, the detector locks with the header starting at symbol t + j.
Otherwise the search goes on. The reference model shows for every L from 48 to
80, with 415 intervals, that each start position is tested within a bounded
number of superframes, and it prints that number.

Superframe counter and header check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once locked, every symbol carries its superframe position p, as interval k and
offset j. Lock always takes effect within interval 0 of the superframe that was
found (at position L + 269 - j at the latest), so the first interval boundary
after lock is interval 1.

While locked, one correlator runs over positions 0 to 269 of every superframe.
A metric below ``THRESHOLD`` is a missed header. Two consecutive misses drop
lock, set the lock-lost event and restart the search.

Pilot estimator
---------------

While a dwell is open (see the symbol buffer), the estimator correlates the 36
symbols of the known field of every interval: for interval k the field bits are
g_i, i = 0 to 35 (SOSF bits for k = 0, pilot field k otherwise).

- X = sum over i of (1 - 2 g_i) u_i, Y = sum over i of (1 - 2 g_i) v_i
  (17 bits signed each)

The field's phase theta is the CORDIC angle of (X, Y) in units of 2^-16 turn:

#. x = X, y = Y, z = 0, all held in 19 bits. If X < 0: x = -X, y = -Y,
   z = 32768.
#. For i = 0 to 13: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i),
   z' = z + A_i; otherwise x' = x - (y >>> i), y' = y + (x >>> i),
   z' = z - A_i. z is taken mod 2^16.
#. theta = z.

A_i = floor(atan(2^-i) 65536 / (2 pi) + 0.5), that is 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

A field counts as measured only when all 36 of its symbols arrived while the
dwell was open.

Phase smoother
--------------

The smoother numbers the intervals of a dwell from i = 0, the first written
interval, and keeps the measured phases theta_i. All phase arithmetic is
modulo 2^16, and wrap16 maps a difference to -32768 to 32767.

- d_i = wrap16(theta_(i+1) - theta_i)
- phi_i = (theta_i + (((d_i - d_(i+1)) x 10923) >>> 16)) mod 2^16
- delta_i = ((d_i + d_(i+1)) x 5683) >>> 16, a signed per-symbol step in units
  of 2^-24 turn

phi_i and the slope (d_i + d_(i+1)) / 2 are the least-squares line through
theta_i, theta_(i+1) and theta_(i+2), evaluated at field i (10923 / 2^16 is
1/6, and 5683 / 2^16 is 128 / 1476 to 0.01%). Interval i therefore needs theta
up to theta_(i+2), and its first symbol waits two intervals and one pilot field
(2,988 symbols) plus processing, well inside the architecture's bound of
4,428 symbols plus 32 cycles. The frequency offset must keep the phase change
between fields below half a turn, about 169 kHz at 500 Msym/s.

Closing a dwell
~~~~~~~~~~~~~~~

When a dwell closes, the fields that its last intervals lack are extrapolated
from the last measured one. With m the last measured field and
sigma = wrap16(theta_m - theta_(m-1)) (zero if m = 0), theta_(m+r) =
theta_m + r sigma. If no field was measured, every theta is zero. The smoother
then gives phi and delta for every written interval of the dwell.

Symbol buffer
-------------

Writer
~~~~~~

A dwell opens at the first symbol with offset j = 0 after the detector locks,
and symbols are written only while a dwell is open. Three consecutive symbols
form a word, the first in slot 0. Because the interval, the pilot field, the
SOSF and the header are all multiples of three symbols, every flag applies to
whole words.

.. list-table:: Word layout, in the buffer and at ``sym_data``
   :header-rows: 1

   * - Bits
     - Content
   * - 20 s + 19 to 20 s + 10
     - I of slot s (s = 0, 1, 2)
   * - 20 s + 9 to 20 s
     - Q of slot s
   * - 60
     - pilot: a word of a pilot field (k > 0, j < 36)
   * - 61
     - start of superframe: the word at position 0
   * - 62
     - first word of the dwell
   * - 63
     - dwell end: the last word of the dwell that reaches the output

The dwell closes when the detector loses lock, when the stream restarts, or
when a beam switch is accepted. A lost lock or a restart closes it at once, and
a partly filled word is discarded. At a flush the samples and symbols still on
their way from the lane pins to the writer are lost as well, so the dwell ends
up to 12 symbols before the last symbol that the samples with valid high could
form (from the RTL's pipeline). An accepted switch closes it at the next
word boundary, after the word in progress has been written. The dwell's last
interval is the one in which it closed.

The ring holds 1,536 words in six banks of 256 (bank = address div 256). If
the ring is full when a word completes, the word is dropped, the drop count
goes up by one, and the writer drops every further word until the next
interval boundary. At that boundary it resumes if the ring has room for a
word, and otherwise drops the next interval too. The dropped words of an
interval are therefore always its tail, and an interval is kept as its first n
words. The writer also
keeps a record of up to eight intervals that wait to be read, and an interval
that would be the ninth is dropped whole, in the same way. The first-word flag
belongs to word 0 of the dwell, so if that word is dropped no output word
carries it.

Reader and derotation
~~~~~~~~~~~~~~~~~~~~~

The reader takes the intervals in order, each once the smoother has given its
phi and delta, and reads the interval's kept words. Each symbol at offset j of
interval i is rotated by the angle

- a_0 = (phi_i x 256 - ((35 x delta_i) >>> 1)) mod 2^24
- a_(j+1) = (a_j + delta_i) mod 2^24

A field's phase belongs to its centre, offset 17.5, so a_0 steps back from it
by 17.5 symbols.

taken as alpha = (-(a_j >> 8)) mod 2^16, in 2^-16 turn. The rotation is a
CORDIC in rotation mode:

#. x = yI, y = yQ in 12 bits. If alpha lies in 16384 to 49151 (more than a
   quarter turn either way), x = -x, y = -y and alpha = (alpha - 32768)
   mod 2^16. alpha is then taken as signed.
#. For i = 0 to 11: if alpha >= 0, then x' = x - (y >>> i),
   y' = y + (x >>> i), alpha' = alpha - A_i; otherwise x' = x + (y >>> i),
   y' = y - (x >>> i), alpha' = alpha + A_i.
#. I = sat10((x x 311) >>> 9), Q = sat10((y x 311) >>> 9), which removes the
   CORDIC gain (311 / 512 = 0.6074).

The flags pass unchanged, and the dwell-end flag is added to the last word that
the dwell sends.

Backpressure
~~~~~~~~~~~~

When interval i becomes readable the ring holds intervals i and i + 1 (984
words), the 12 pilot words of interval i + 2 and the few words that arrive
while the estimate is formed, about 1,000 words in all, which leaves about 536
free slots. At one word per 6.4 cycles they last about 3,400 cycles, so
``sym_ready`` may be held low for up to 300 cycles at a time without loss, as
long as it is high on average for at least a quarter of the cycles in any
window of 1,000 cycles (the output drains up to one word a cycle). A longer
stall fills the ring, the drop rule applies, and output resumes at the next
pilot field.

Output port
~~~~~~~~~~~

``sym_valid`` stays high until its word is taken (``sym_valid`` and
``sym_ready`` high on one edge), and ``sym_data`` holds its value while a word
waits and while ``sym_valid`` is low. The return-link bus has no reset and
follows ``return_in`` two cycles later in the functional mode, also during a
core reset. Its stages are scan flops, so in the shift mode they carry chain
data.

Sequence store and beam switch
------------------------------

One bank is current and the other is next. After reset no bank is current and
the detector is idle. The register port writes only the next bank, through a
256-bit staging register that is filled by eight 32-bit writes and committed to
a word address. A load-complete command arms the next bank. A commit clears
the armed state, so a bank must be armed again after any change.

A rising edge on ``beam_switch``, registered at the pin, asks for a switch. If
the next bank is armed, the switch is accepted: the open dwell closes at the
next word boundary, the banks swap, the new next bank is unarmed, and the
search restarts on the new current bank. If the next bank is not armed, the
strobe is ignored and sets the switch-ignored event. An activate command does
the same as an accepted switch while the detector is not locked, for start-up
and for a terminal that does not hop; while locked, or with the next bank
unarmed, it is ignored and sets the switch-ignored event.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A ``beam_switch`` edge and a register write that reach the sequence store in
  the same cycle: the edge is judged first, against the state before the write,
  so an arm in that cycle does not let that switch be accepted.
- One ``SEQ_COMMAND`` write with both bits set: the arm acts before the
  activate.
- A ``beam_switch`` edge while a switch is pending is ignored and sets the
  switch-ignored event.
- An event that is set in the cycle in which software clears it stays set, and
  a word dropped in the cycle in which ``DROP_COUNT`` is cleared leaves it at 1.
- A buffer write and a read of the same bank in one cycle: the write goes
  first and the read follows a cycle later, which the prefetch hides.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - ``core_clk``
     - 0.941 ns
     - 25 / 8 ps
     - all core units, eight SRAMs, the return bus
   * - ``fwd_clk_i``, ``fwd_clk_q``
     - 2.0 ns, both edges
     - 50 / 8 ps
     - own lane capture and FIFO write side
   * - ``reg_clk``
     - 8.0 ns
     - 200 / 8 ps
     - register port
   * - ``scan_clk``
     - 10.0 ns
     - 25 / 8 ps
     - every flop in shift mode

In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the ``shift``
mode both are 1, and a clock multiplexer behind each of the four functional
clock ports selects ``scan_clk``. Clock gates are ASAP7 ICG cells with their
test enable on ``scan_en``.

ASAP7's scan flops have no asynchronous reset. Flops that need a reset have a
synchronous one, and data registers that a valid bit qualifies have none. The
reset synchronizers alone assert asynchronously, and ``scan_mode`` holds them
inactive. Each core and register unit registers its domain's synchronized
reset once more. The lane capture and write sides take their synchronizer's
output directly, so they are reset on the first forwarded edge after it falls.

A synchronous reset acts only two edges after the reset pin falls, so the port
handshakes are also gated by the synchronizer outputs, which fall at once:
``sym_valid`` and ``reg_ack`` go low, and the lane write sides stop writing, as
soon as the reset behind them is asserted. No port accepts a transfer while
the logic behind it is in reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets every core unit and, through the lane reset synchronizers, both
       lanes' capture and write sides. Registers return to their reset values;
       no bank is current and none is armed, though the SRAM contents stay.
       The core-reset event is set. The register handshake is cleared on both
       sides; an access that the master still holds is performed once after
       the core leaves reset, as a new one. Software that sees the core-reset
       event loads and arms the sequences again, because such a repeated
       access may have armed a bank whose contents are stale.
   * - ``reg_rst_n``
     - Resets the register port. An access in progress is abandoned; the core
       side clears its half of the handshake and accepts nothing until the
       register side shows its request cleared. Core state is unchanged.

Register handshake
~~~~~~~~~~~~~~~~~~

The register side and the core exchange a request level and an acknowledge
level, each through a two-flop synchronizer, in a four-phase handshake. The
register side raises its request when the master requests and neither reset is
active, and holds the address, write flag and data stable. The core performs
the access once when it sees the request, raises its acknowledge, and drops it
when the request falls. The register side raises ``reg_ack`` with the read data
when it sees the acknowledge, drops its request, and takes a new request only
after the master has dropped ``reg_req`` and the acknowledge has fallen.

After any reset each side first waits for the other side's level to read 0:
the core for the request, the register side for the acknowledge. A core reset
also reaches the register side through a reset synchronizer that asserts at
once, so a pulse of any length drops the request there. A stale level left by
a short reset of either side can therefore never start a second access.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size
     - Job
   * - ``u_symbol_buffer/u_bank[0..5]``
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - symbol ring, three pilot intervals
   * - ``u_sequence_store/u_dwell[0..1]``
     - ``fakeram7_64x256``
     - 33.25 x 46.8 um
     - header and pilot sequences, current and next dwell

Each SRAM sits behind a wrapper (``sram_256x64``, ``sram_64x256``). Both
macros are single-port. Read data is undefined while ``ce_in`` is low, so the
wrappers hold it in a register. Both have a typical timing view only, so every
figure that rests on them is an estimate.

Layout
------

Releases 1.0 and 1.1 share one layout. Its die is 201.528 by 144.180 um
(29,056.3 um2), sized from the first synthesis at 52% starting utilization
and 1.4:1 with a 1.08 um core margin. The SRAMs, the regions, the power grid
and the clock trees follow the architecture's floorplan, and the integration
notes give the pins and supply straps. Release 2.0 takes release 1.1's
synthesized netlist (commit 8850bef) and lays it out afresh in a die of at
most 80% of release 1.0's. The ports, the order of the pins along each edge,
the power grid and the clock structure stay those of release 1.1. The flow's
stage scripts read the derivative's settings from ``flow/compact.tcl``, which
``flow/settings.tcl`` sources. The figures in this section come from run
compact-1, the flow from the floorplan to the ECO round at commit effb6c3
(``make compact-views``), unless they name another run.

Outline of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The die must stay within 80% of release 1.0's, which is 23,245 um2, at 1.4:1
and with the same core margin. At 1.4:1 that area allows a die 128.85 um
high, and the core inside the margins must be a whole number of 0.27 um rows.
469 rows (126.630 um) is the most that fits, so the die is 128.790 um high
and 1.4 times that, 180.306 um, wide. The core is then 178.146 um wide, which
is 3,299 sites of 0.054 um with nothing left over, and the die is 23,221.6 um2,
79.92% of release 1.0's. One more row would give 23,319.1 um2 (80.26%). The
flow therefore fixes the outline as 3,299 sites by 469 rows rather than
sizing it from the utilization.

Release 1.1's netlist has 7,476.6 um2 of cells once the scan flops are
swapped in, and the SRAMs take 7,325.6 um2, so the starting utilization is
65.62% of the 22,558.6 um2 core. The 52% target of release 1.x does not apply
to a fixed outline. What limits the utilization is the placer, which spreads
the cells to a density of 62% over the rows that the SRAMs, their halos and
the taps leave free. Those rows cover 13,504 um2, and the cells fit as long
as the starting utilization stays below the SRAM area plus 62% of the free
rows, over the core area. That bound is 69.59%, and the floorplan check holds
the floorplan to it.

Regions
~~~~~~~

The regions are x ranges from the core's west edge, as in release 1.x. The
SRAM regions take their widths from the macros (see Memories) and the 2.16 um
halo, and the east strip is sized for the derotator. The return band gets
what is left, 178.146 - 84.7 - 53.8 - 13.6 = 26.0 um, which is twice what its
pins need.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 56

   * - Region
     - x (um)
     - Width (um)
     - Content and width
   * - Sequence SRAMs, south edge
     - 0 to 82.5
     - 82.5
     - The two 64x256 SRAMs (33.25 um each), mirrored about their 15 um
       channel with the staging register and read multiplexer. They take
       2 x 33.25 + 15 = 81.5 um, centred in the region.
   * - West units, above the sequence SRAMs
     - 0 to 84.7
     - 84.7
     - Lane capture and FIFOs at the west pins, pairing, interpolator, timing
       loop, header detector, pilot estimator, smoother and the register
       port. The region ends one halo east of the sequence SRAMs
       (82.5 + 2.16 = 84.66 um).
   * - Return band
     - 84.7 to 110.7
     - 26.0
     - The return bus's two stages under its north and south pins, the core
       clock and reset pins at its west end, and the cells of the west units
       that spread into it. Its 256 pins a side need 12.29 um.
   * - Buffer SRAMs
     - 110.7 to 164.5
     - 53.8
     - Two columns of three 256x64 SRAMs with their pin edges facing a 16 um
       channel that holds the buffer controller. With the halos they take
       2.16 + 16.72 + 16.0 + 16.72 + 2.16 = 53.76 um.
   * - East strip
     - 164.5 to 178.1
     - 13.6
     - Derotator and symbol output at the east pins. Its rows
       (13.6 x 126.6 um, less the taps) hold the plan's 1,000 um2 at about
       60%.

The return bus has 256 pins on each of the north and south edges, on M5. In
release 1.x the pin placer set them two tracks (0.096 um) apart over 24.5 um.
Here ``core_clk`` and ``core_rst_n`` sit in the middle of the south edge,
where the clock tree starts, at x = 90.16 and 90.64 um from the die's origin,
which is 4.4 um inside the band's west end, so a bus 24.5 um wide would run
into them. The flow therefore places each side's 256 pins by hand, one M5
track apart (256 x 0.048 = 12.29 um) and centred in the band, from
x = 92.652 to 104.892 um on both edges. The pin placer places the other
groups, each in the order that it has in release 1.1's abstract. The
floorplan check compares each pin's edge and order with that abstract (west
28, east 66, north 256 and south 375 signal pins).

Buffer SRAM columns
~~~~~~~~~~~~~~~~~~~

Three 256x64 SRAMs stacked are 126.0 um high and the core is 126.63 um, so the
gaps of about 4 um that release 1.x leaves between the banks of a column
cannot stay. The banks of a column are stacked off the rows at a fixed pitch
instead. The kit puts their pins on M4, and the pitch is a whole number of M4
track pitches (0.048 um), so every bank's pins land on the tracks once the
lowest bank's do. The lowest pins' centres are 0.060 um above a bank's origin
and the M4 tracks lie at 0.012 + 0.048 k um, so the column starts at y = 1.104
um from the die's origin, the lowest point in the core at which the pins sit
on a track (1.164 um is track 24).

The plan abutted the banks at 875 pitches (42.0 um). The router left
violations there, and the two trial routes that preceded compact-1 and
compact-1 itself found the pitch that routes cleanly:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bank pitch
     - Gap between banks
     - Detailed route
   * - 875 M4 pitches (42.000 um)
     - none (abutted)
     - 4 M4 spacing violations, one at the lowest pin of each upper bank
       (banks 0, 1, 3 and 4)
   * - 876 M4 pitches (42.048 um)
     - 48 nm
     - 4 M4 spacing violations, between the obstructions of two banks
   * - 877 M4 pitches (42.096 um)
     - 96 nm
     - no violation (compact-1)

The kit's abstract of ``fakeram_256x64`` puts an obstruction over the whole
bank on M1 to M4, and the PDK asks for 72 nm between wide and minimum-width
metal on M4. Abutted, the lowest pin of the upper bank (``rd_out[0]``, 48 to
72 nm above its bottom edge) lies only 48 nm from the obstruction of the bank
below, so no wire can reach it legally. At 876 pitches the pin is clear, but
the two obstructions are only 48 nm apart. At 877 pitches the gap is 96 nm
and the route is clean. The banks therefore stand at a pitch of 42.096 um, at
y = 1.104, 43.200 and 85.296 um, and the top bank ends at 127.296 um, 0.414 um
under the top of the core. The columns are 16.11 um apart at their pin edges.
The floorplan check holds the pitch and the pins on the tracks, and the
banks of a column are the one exception to the 2.16 um spacing between SRAMs.

The plan's fallback, three columns of two with the band narrowed to 23.3 um
and the derotator above and below the columns, was laid out through detailed
routing to compare (run compact-fallback). It routed clean, with 6 gcell
edges over the router's adjusted capacity against 22 and 4.0 ps more setup at
SS, which is within the spread of the runs that changed only the bank pitch.
Its columns still stack two banks at 877 pitches, and it took 1.7% more wire
and a core-clock tree 22 ps longer on average. The release keeps two columns
of three.

Placement density and routing demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells fill 55.4% of the 13,504 um2 of free rows at the floorplan, and
57.4% once placement has added its repair buffers, against 43.0% of
18,651 um2 in release 1.0 (full-6). The table takes the cells of compact-1's
placed and final DEFs by the region in which their centre lies. The routed
column includes the clock tree and the buffers of timing repair, but no fill.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - Free rows (um2)
     - Cells placed (um2)
     - Density placed
     - Density routed
   * - West units
     - 7,080
     - 4,272
     - 60.3%
     - 64.8%
   * - Return band
     - 3,265
     - 1,985
     - 60.8%
     - 66.2%
   * - Buffer controller channel
     - 1,463
     - 425
     - 29.1%
     - 32.4%
   * - East strip
     - 1,696
     - 1,076
     - 63.4%
     - 69.4%
   * - Whole core
     - 13,504
     - 7,758
     - 57.4%
     - 62.2%
   * - Release 1.0, whole core (full-6)
     - 18,651
     - 8,028
     - 43.0%
     - 45.4%

Parts of the header detector, pilot estimator and smoother lie in the band,
as the plan expected, and the band is as full as the west. The controller channel keeps
its 45% cap because every bank pin is routed out through it.

The SRAMs block M1 to M4, so most of the cells' wiring must fit over the free
rows, which are 0.724 of release 1.0's (the plan took 0.69). If the total wire
length falls with the square root of the area over which the cells spread, the
usual estimate, the wire length per unit of that area rises by 1/sqrt(0.724) =
1.18, about 18% (20% at the plan's 0.69). Scaling with the whole core (0.797)
gives only 12%, since that leaves out the SRAMs, which do not shrink. In
compact-1 the wire length hardly fell. Its sign-off counts 326,139 um of wire
against 329,664 um in release 1.1 (loop-range-1), so the demand rose by 37%
per unit of free row area and by 24% per unit of core area, well beyond the
estimate. The floorplan record of compact-1 measures it for each region from
the route stage's last global route. Wire per um2 of region rose by 33% in
the west, 36% in the band, 11% in the controller channel and 72% in the east
strip, while wire per um2 of cell area stayed within 6% of release 1.0's in
each of them. The busiest layer's mean use of its free tracks rose from 0.25
to 0.32 in the west, 0.34 to 0.43 in the band, 0.29 to 0.32 in the channel
and 0.17 to 0.27 in the east strip, and its 99th percentile stayed at 0.75 or
less in all four. Global route left 22 gcell edges one track over their
adjusted capacity, each with free tracks left (release 1.0 had one). 18 of
them lie at the pin edge of the east sequence SRAM, in the lowest 16 um of its
channel, and 4 at the two ends of the return band, where the bus pins and
their registers are. Detailed route finished with no violation.

Power grid
~~~~~~~~~~

The grid is release 1.x's on the smaller core: M1 and M2 rails along the rows,
M5 straps 0.12 um wide and M6 straps 0.288 um wide at a 5.4 um pitch over the
whole core, the SRAMs included, and M7 straps 0.544 um wide, 10.8 um apart on
each net, which are the block's supply pins. The first ``VSS`` strap stays at
x = 3.08 um and the first ``VDD`` strap at x = 8.48 um. The narrower die holds
17 ``VSS`` and 16 ``VDD`` straps, 33 against 37 in release 1.x, which is 11%
fewer for the same power. The plan expected the static drop to rise from
release 1.x's 1.27% to about 1.5% for that reason. It fell instead. The
sign-off of compact-1 found 0.68% (4.74 mV) on ``VDD`` and 0.53% (3.74 mV) on
``VSS`` with the workload's 52.9 mW at the typical corner, against 0.68% and
1.27% (8.9 mV) in release 1.1 (loop-range-1). Both rest on the SRAMs'
estimated power, so both are estimates. The analysis feeds every M7 strap as
an ideal supply, so the drop depends on the strap pitch, which has not
changed, and on the current drawn near the worst point, not on the number of
straps. The worst points, read from the sign-off's
voltage maps of both releases in run release-2.0, show where the difference
lies. Release 1.1's worst ``VSS`` point is at the east end of the rows that
stop at the west edge of buffer bank 2 (x = 125.1 um, y = 9.7 um), among the
return bus's output registers and output buffers. Along that row the drop
climbs from 4.2 mV at x = 118.8 um to 8.9 mV at the row's end. The nearest
``VSS`` straps stand at x = 121.6 um and, over the bank, at x = 132.4 um. In
release 2.0 the return bus's output registers moved west with their pins into
the band. The rows that stop at the bank column's west edge then reach at most
3.1 mV, and the worst ``VSS`` point, 3.74 mV, lies among the output registers
at x = 91 um, 1.4 um from a strap. So the drop fell because the output
registers left the row ends by the bank, not because of the number of straps.

The rise past the strap in release 1.1 comes from the grid's geometry and
three clock buffers, read from the same run's voltage and current maps, its
instance power and the final DEF (die coordinates). The M7 strap at x = 121.6
to 122.2 um reaches the rails only through the M6 and M5 straps, and the last
``VSS`` via stack from an M5 strap down to the rails of that row is at
x = 120.18 um. The next ``VSS`` M5 strap, at x = 125.58 um, lies over the
bank's halo, 0.41 um past the rails' end at x = 125.17 um, so it has no vias
to them. The rails' last 5.0 um are therefore fed from their west end alone.
On the rail at y = 9.72 um that stub holds 15 cells drawing about 54 uW, of
which 44 uW are three clock buffers of the core tree (a BUFx12f of its fifth
level and two leaf buffers), beside three return-bus output registers and
three output buffers. Along it the drop climbs from 3.87 mV at the via stack
to 8.90 mV at the leaf buffer at x = 124.58 um. The rails above and below,
with the same stub and no clock buffer, end at 3.1 and 4.4 mV. ``VDD``'s last
via stack in those rows is at x = 122.88 um, 2.3 um from the end.

Clock trees
~~~~~~~~~~~

The core tree is built as in release 1.x, from ``core_clk`` in the middle of
the south edge through the scan clock multiplexer and a trunk to the centre of
the core. The die is 10.5% narrower and 10.7% lower. The mean arrival at the
registers falls with it, by 10.3 ps at the slow corner, but there the latest
arrival stays where it was, and the skew almost doubles because the earliest
registers now get the clock about 17 ps sooner. All three figures stay well
inside their limits of 350 ps insertion, 80 ps skew and 30 ps for a port
register against the mean. The figures come from the project's clock report on
the ECO round of each run, with extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``core_clk``
     - Release 1.0 (full-6)
     - Release 2.0 (compact-1)
   * - Insertion delay, SS / FF
     - 311.6 / 191.9 ps
     - 311.0 / 185.1 ps
   * - Mean arrival, SS / FF
     - 302.2 / 180.9 ps
     - 291.9 / 172.7 ps
   * - Skew, SS / FF
     - 18.2 / 20.8 ps
     - 34.4 / 22.3 ps
   * - Port registers against the mean, SS
     - -8.1 to +9.0 ps
     - -14.6 to +11.7 ps
   * - Port registers against the mean, FF
     - -6.1 to +8.9 ps
     - -6.9 to +8.0 ps

The flow's own clock report, which takes the midpoint of the early and late
arrival, shows the same change. At the slow corner its mean falls from 289.7
to 279.5 ps and its skew rises from 18.2 to 33.6 ps after the ECO round, and
compact-1's clock tree stage, with wires estimated from placement, already
had 293.1 ps and 32.6 ps. The project's clock-gate report on both final
databases traces the change. In both releases the latest registers sit behind
clock gates whose registers spread along a narrow region: release 1.1's
derotator stages up the east strip, and in release 2.0 the phase smoother's
four gates, whose registers run 89 um along the return band. The 2,028
registers behind no gate arrive at 293.4 to 311.4 ps in release 1.1 and at
276.6 to 306.3 ps in release 2.0, since the tree builder does not delay the
shorter branches of the smaller die to match the gated ones
(``runs/compact_clock_trees.rst``). The lane trees and capture flops are placed as
before. In compact-1 the forwarded clocks reach their capture flops in at
most 115.8 ps with at most 10.5 ps of spread, and data less clock lies within
-98.6 to -41.3 ps over SS and FF.

Timing of release 2.0
~~~~~~~~~~~~~~~~~~~~~

After the ECO round, on extracted wires, the worst ``core_clk`` setup slack at
SS is +24.9 ps, against +32.9 ps in release 1.0 at the same stage and +8.1 ps
in release 1.1, whose new loop filter cells were fitted into a finished
layout. Hold at FF was -1.3 ps after routing, at a data pin of buffer bank 3,
and the ECO round's four hold buffers left +5.5 ps on ``core_clk`` and
+5.7 ps on ``reg_clk``. The sign-off of compact-1 passed setup and hold in both
modes at every corner. Its least hold slack was 2.9 ps, in the shift mode at
FF, and 5.6 ps in the functional mode at FF.

Release 3.0: the 870 ps grade
-----------------------------

Release 3.0 runs ``core_clk`` at 870 ps (1.149 GHz) and is otherwise release
2.0: release 1.1's RTL and vectors, with the bench and model changed only so
that the clock stops run at any core period ("Function at 870 ps"),
synthesized again at the new period and laid out afresh in release 2.0's
outline, with every pin at its
layer and rectangle in release 2.0's abstract and the same M7 supply straps.
The forwarded clocks, ``reg_clk`` and ``scan_clk``, every uncertainty and
every port budget in picoseconds are release 2.0's. The SoC takes either grade
in one slot and times the grade with the grade's own Liberty and SDC
(``views/fast/``). The figures below come from run fast-2, the grade's layout
through its ECO round with the sign-off and our own checks on it.

Period
~~~~~~

The period is set by the timing loop's bound of 16 core cycles from a sample
to the NCO update that it causes (see "Loop latency"). The update comes at
most 12 sample steps after the sample enters. Samples arrive in pairs every
2 ns, so 12 steps take at most 13 ns plus one cycle of read jitter, and the
bound holds while ceil(13 ns / T) + 1 is at most 16, that is for T of 866.7 ps
or more. We took 870 ps, the nearest round figure, which leaves 50 ps over
the 13 ns. Lanes up to 3,800 ppm slow still meet the bound. The other
cycle-counted targets get easier. The smoothing bound of 4,428 symbols plus
32 cycles becomes 8,883.8 ns, and the symbol queue sees 16 samples in 18.4
core cycles rather than 17, so it balances at an NCO step of 0.575 against
the clamp's 0.53076. The model's clock-stop outcomes are unchanged, since a
10-cycle stop is 4.35 words and is absorbed and a 30-cycle stop is 13.05 words
and overflows.

With the probes bound in, every bench run at 870 ps gave an NCO update at most
14 cycles after its earliest sample, and the workload's smoothing delay was
6,000.4 ns against the bound of 8,883.8 ns (``make fast-probes``).

Budgets at 870 ps
~~~~~~~~~~~~~~~~~

At SS a core register path has 870 - 25 = 845 ps before derates, against
916 ps at 941 ps. An SRAM read takes 218 ps to its output, 240 ps with the
SRAMs' 10% derate, which leaves about 560 ps for the logic behind it. Write
and address paths must meet the SRAM's 55 ps setup. Every crossing and
scan-input bound of one core period (``set_max_delay``) is now 870 ps, since
the constraints take the period from ``CORE_PERIOD_PS``. The port budgets
stay in picoseconds, so each port path loses 71 ps of slack. The table gives
the worst slack of each core-clock port group at SS from our port report on
the ECO round, without derates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port group, SS
     - Release 2.0 (compact-1)
     - Release 3.0 (fast-2)
   * - ``return_in`` setup
     - +183.8 ps
     - +60.2 ps
   * - ``return_out`` setup
     - +207.2 ps
     - +144.3 ps
   * - ``sym_ready`` setup
     - +173.2 ps
     - +91.1 ps
   * - ``sym_data``, ``sym_valid`` setup
     - +148.7 ps
     - +148.0 ps
   * - ``beam_switch`` setup
     - +359.3 ps
     - +239.0 ps
   * - ``beam_switch`` hold at FF
     - +5.8 ps
     - +25.8 ps

The timing loop
~~~~~~~~~~~~~~~

The integrator (``integ`` from ``integ`` and the scaled error, clamped), the
filter output that feeds the NCO step (``filter_out``) and the NCO phase
(``eta`` from ``eta`` and the step) are each a loop through one register, and
the two samples of a pair step them on consecutive cycles. A register added to
any of them moves the first use of an error from W(n + 12) to W(n + 13) or
makes the integrator skip a step, which the model and the RTL's step assertion
reject. This class can therefore only close by cell choice, placement and
logic structure between the same registers.

Synthesized at 870 ps as release 1.x was at 941 ps, the class missed in
synthesis's own timing by 20.5 ps at ``integ`` and 13.2 ps at ``filter_out``,
because synthesis built its 22-bit adders as ripple chains. Synthesis now
gives these 68 registers a margin of 60 ps that only it sees, the shortfall
that release 1.1's +8.1 ps at 941 ps foretold. The netlist must meet the class
in synthesis's own timing under the plain constraints before it is laid out
(``make fast-synth``). It gives +73.7 ps at ``integ``, +61.9 ps at
``filter_out`` and +56.0 ps at ``eta``. The layout netlist is proved equal to
release 1.1's RTL by the equivalence check and by the sign-off. The class
keeps +63.9 ps at placement, +54.1 ps after global route and +60.3 ps after
the ECO round at SS, more than any other class (``make fast-class-slack``).
No RTL was restructured and no class was retimed.

.. list-table:: Worst setup slack of ``core_clk`` at SS by class, ECO round of fast-2
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Worst slack
     - Failing ends
   * - Timing loop (``integ``, ``filter_out``, ``eta``)
     - +60.3 ps
     - 0
   * - Pilot estimator
     - +25.6 ps
     - 0
   * - Derotator
     - +27.6 ps
     - 0
   * - Interpolator
     - +31.6 ps
     - 0
   * - Header detector
     - +32.7 ps
     - 0
   * - Rest of the timing loop
     - +33.9 ps
     - 0
   * - Phase smoother
     - +39.2 ps
     - 0
   * - Symbol buffer
     - +54.7 ps
     - 0

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis mixes the three threshold voltages and gave 16.0% SLVT cells at
870 ps, against 11.0% at 941 ps. The layout swaps every flop for its RVT scan
twin and repair takes no SLVT cell, as in release 2.0, so the final layout has
1,965 SLVT cells of 57,759, or 3.4%, against 32% allowed and the 20% budget
that the plan set for repair. No class needed more.

Core clock tree
~~~~~~~~~~~~~~~

Release 2.0's skew of 34.4 ps at SS came from clock gates whose registers
spread along the return band. We tried the grade's tree with every clock gate
moved to the median of its registers before the tree was built (``make
fast-gate-trial``). The gated registers then arrived within 294.0 to 312.6 ps,
but the two lowest buffer banks' SRAM clocks, fed from a leaf one level deeper
than its neighbours, came at 336.6 ps, so the skew rose to 42.6 ps. With the
gates where placement puts them, as in release 2.0, the grade's skew is
27.3 ps, and release 3.0 keeps that tree. The figures come from our clock
report on each ECO round with extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``core_clk``
     - Release 2.0 (compact-1)
     - Release 3.0 (fast-2)
     - Gates at registers (fast-1)
   * - Insertion delay, SS / FF
     - 311.0 / 185.1 ps
     - 328.7 / 198.7 ps
     - 336.6 / 200.7 ps
   * - Mean arrival, SS / FF
     - 291.9 / 172.7 ps
     - 312.5 / 185.6 ps
     - 303.7 / 180.8 ps
   * - Skew, SS / FF
     - 34.4 / 22.3 ps
     - 27.3 / 21.1 ps
     - 42.6 / 27.9 ps
   * - Port registers against the mean, SS
     - -14.6 to +11.7 ps
     - -5.3 to +8.5 ps
     - -9.3 to +7.3 ps

The mean arrival is 20.6 ps later at SS and 12.9 ps later at FF than in
release 2.0. We did not trace the cause beyond the clock report. An SoC that changes grade must balance its core-clock flops to the mean
of the grade it takes, which the grade's timing views carry.

Power and IR drop
~~~~~~~~~~~~~~~~~

The sign-off's power run on the bench workload at TT gives 56.0 mW, against
52.9 mW for release 2.0. Leakage is 1.08 mW against 1.07 mW, since SLVT rose
only from 2.7% to 3.4% of the cells, and the clock tree draws 2.80 mW against
2.45 mW. The SRAMs' share, 41.8 mW against 39.9 mW, rests on their typical
Liberty and on the specification's estimate of 2.0 mW a macro, which is
release 1.x's frequency. At 870 ps that estimate would be 2.0 x 941 / 870 =
2.16 mW, 1.3 mW more for the eight macros. The sign-off finds a static drop of
0.82% (5.75 mV) on ``VDD`` and 0.75% (5.26 mV) on ``VSS``, against 0.68% and
0.53% in release 2.0, both within 2.5%. Scaled by hand to the total power with
the higher SRAM estimate (57.3 mW), the ``VDD`` drop would be about 0.84%. The
worst ``VDD`` point lies at (109.1, 10.0) um, at the foot of the buffer bank
columns, and the worst ``VSS`` point at a clock buffer at (101.5, 9.7) um.

Function at 870 ps
~~~~~~~~~~~~~~~~~~

The grade's design file is release 1.1's with ``core_clk`` at 0.87 ns, and
the sign-off runs every bench run at that period. With ``lane_ppm`` set, the
bench runs the core at 941.176 ps whatever the period says, so the
``upper_limit`` run measures the 941 ps case. A formal task covers the lanes
against an 870 ps core instead (``make formal-fast``).

The forwarded clocks are asynchronous to ``core_clk`` with unknown phase, so
a stopped clock may come back at any phase of the core, and a stop is a length
of time. Release 1.1's bench brought lane I back after a whole number of 2 ns
words. A stop of w words spans 2,000 w / T core periods and holds the floor or
the ceiling of that, less one, so from 866.7 to 875 ps no whole number of
words held the run's 30-cycle stop of lane I, and from 875 to 878 ps none held
its 64-cycle stops. The bench now places each stop by the time of its restart.
Lane I still comes back after whole words where they give the stop's length,
as they do for every stop at 941 ps, so the run's stimulus there is unchanged.
Otherwise it comes back as lane Q always has, half a core period after the
core edge that completes the length, with its clock and data moved together
and each edge at its time rounded to 1 ps. The core clock's edges follow the
design file's period in the same way, so a period that is not a whole number
of picoseconds, such as 941.176 ps, keeps its mean. Data and valid change half
a slot (500 ps) before each edge, against the 200 ps of setup and hold that
the integration notes give the lanes.

The model's ``clock_stop_outcome`` and the vector generator take the period
from the design file. Every outcome of the run is the same from 866.7 to
941.176 ps: a 10-cycle stop of one clock is 4.3 to 4.7 words and is absorbed,
and a 30-cycle stop is 13.0 to 14.1 words and overflows the running lane. The
vectors written from the grade's design file equal the bench's but for their
first line (``make fast-cases``).

``make period-sweep`` runs ``clock_stop`` and the probe check's ``meet_drop``
at 867 ps (the loop bound), 870 ps, 876 ps (where no whole number of words held
the 64-cycle stop) and 941.176 ps, each with the grade's design file at that
period, and the probe check measures every stop's length as the core counts
it (run sweep-1). At 867 and 870 ps the 30-cycle stop of lane I comes back by time, at 876
ps the 64-cycle stops of lane I and of both clocks, and at 941.176 ps whole
words hold every stop. ``meet_drop`` predicts the drops in time from the core
period and moves lane Q only later, so both of its cases reach every offset
from -3 to +3 at least twice at each period. A copy of the bench that puts the
restart of lane I back on the word grid fails at 870 ps, where the 30-cycle
stop is held for 29 cycles (``make period-sweep-bad``). The grade's sign-off
runs ``clock_stop`` at 870 ps with every other bench run, in the bench,
coverage, mutant and gate-level checks, which all passed in run fast-3.

Release 3.1: spare cells
------------------------

Release 3.1 is release 3.0's routed layout with islands of spare cells in its
free sites, so that a later functional fix can be made in the metal and via
layers alone. It is an ECO on release 3.0's final database (``make spare``):
no cell of release 3.0 moves, changes size or connection, and every target of
release 3.0 stands (870 ps, release 2.0's die, pins and abstract, both modes,
every corner). The RTL, bench, model and vectors are release 3.0's. The
figures below come from run spare-1.

Islands
~~~~~~~

An island holds 13 LVT cells: two INVx2, one BUFx4f, two NAND2x1, two
NOR2x1, one AOI22x1, one OAI22x1, one XNOR2x1, one SDFHx1, one TIEHIx1 and
one TIELOx1. No fractional-drive cell is used. The core is cut into tiles of
15 um by 15 um from its south-west corner (12 by 9); each of the 99 tiles that
hold standard-cell rows gets one island, outside the macros' halos and the
lane capture cells, at the free sites nearest its centre. Four more islands
stand beside the control registers and the register port. That is 103
islands and 1,339 cells, 154.7 um2 of cell area, which moves the
utilization (cell and SRAM area over the core) of the final layout from
71.5% to 72.2%; the plan's 66.1% to 66.8% counted from the floorplan. In the
column of tiles under
the buffer SRAMs the widest five cells of each island take the nearest free
sites up to half a tile beyond the tile. Every standard cell of release 3.0
lies within 20 um (Manhattan, centre to centre) of a spare of each kind.

A spare is named ``spare_`` and its tile (``x<column>y<row>``, or
``reg<k>`` for the register block), then its kind (``inv0``, ``inv1``,
``buf``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``oai``,
``xnor``, ``dff``, ``tiehi``, ``tielo``). Spares are fixed and marked
do-not-touch.

Tie-offs
~~~~~~~~

Every input of a spare is tied to its own island's tie cells, through the
nets ``<island>_high`` and ``<island>_low``: the inverters' and the buffer's
inputs high, every other input low, the flip-flop's ``CLK``, ``D``, ``SE``
and ``SI`` among them. Outputs are open, so every output is static and no
spare adds a timing path. A later ECO may use the tie nets as constants.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is on no scan chain and in no clock tree. The chain check
exempts ``spare_*`` by name and still needs every other scan flop on exactly
one chain; the proof of the hold exceptions takes a spare flip-flop only with
its ``SE`` held at 0 by a tie cell. A change that uses a spare flip-flop
connects its clock to a leaf net of the ungated ``core_clk`` or ``reg_clk``
tree, or of a clock gate whose enable covers every update of the new
register, stitches it into a chain, writes a new chain file and times both
modes again. The register block's four spare flip-flops lie 0.3 to 5.8 um
from a pin of an ungated ``core_clk`` leaf net.

Release 3.2: a metal-only change on release 3.1
-----------------------------------------------

Registers
~~~~~~~~~

Release 3.2 changes two things in the control registers, both in the core
domain, as a patch on release 1.1's sources, from which releases 3.0 and 3.1
are built. ``ID`` reads 32'h4347_4E32 in place of 32'h4347_4E31, so that
software can tell the revision, and ``EVENTS`` gains bit 6, ``lanes_started``
(interface description, section Registers). The reference model holds no
registers, so the model and the vectors are release 3.1's.

``lanes_started`` is set in the cycle in which ``lanes_running`` rises, which
is when both lanes have finished their reset handshake after a core reset, a
lane flush or a lane's own reset, so software learns that the stream can start
again without polling ``STATUS``. The rise is taken from one register that
holds the previous ``lanes_running``. It has no reset, because
``lanes_running`` is 0 throughout a core reset and ``EVENTS`` is held in reset
on the edges at which the old value could still be 1. ``lanes_running`` is
made in the core domain from the two lanes' ready registers, so no new
crossing appears.

The bench reads ``ID`` at its new value wherever it read it before. It checks
``lanes_started`` after every kind of lane start that it drives (power-on and
core resets, a core reset while ``fwd_clk_q`` is stopped, the flushes of
``lane_stop``, ``clock_stop`` and ``lane_restart``, and ``fwd_clk_q`` coming
back after the final flush of ``reg_reset``), its rules on writes and on a
register port reset in ``reg_reset``, which also reads and clears it in
``scan_mode``, and its clear against its event in ``meet_events``. Release
3.1's bench fails on release 3.2's RTL at ``ID``, and release 3.2's bench
fails on release 3.1's RTL at ``lanes_started`` (``make
lanes-started-bench-bad``).

Layout
~~~~~~

The change is made on release 3.1's final routed database (``make metal``), in
the metal and via layers alone: no cell is added, removed, moved or resized,
fill included. The patched copy is synthesized with release 3.0's script and
constraints, and its netlist is the reference for the five registers whose
next state changed. We take every signal that the change needs from an old net
that carries it, in either polarity, and build the rest from 15 spare gates of
the register block's islands (seven INVx2, four NAND2x1, two NOR2x1, one
AOI22x1 and one OAI22x1). ``events[6]`` and ``lanes_running_q`` go onto the
spare flip-flops ``spare_reg1_dff`` and ``spare_reg3_dff``. Each has its
``CLK`` on the nearest ungated ``core_clk`` leaf net, its ``SE`` on a
``scan_en`` branch, and a place in chain 6 or 7 between two rising-edge
``core_clk`` flip-flops, so those chains are one flip-flop longer.

M5 to M7 carry the straps, the clock trunks, the return bus and the symbol
crossings, so the change is routed on M2 to M4 only, and every net that gains
or loses a pin must be routed on M4 and below in release 3.1. Read-data bit 0's ``D`` net has a
short M5 jog, so the patch drives the input of the single-load inverter in
front of it instead. The result needs new masks for V1, M2, V2, M3, V3 and M4
only. The sign-off's ``[frozen]`` table keeps the ports, pins, outline, base
layers, the clock tree and the layers V4 to M7, with the two new clock sinks
excepted. The run record gives the spares, the tapped nets and the figures
against release 3.1.

Release 3.3: the lane reset handshake
-------------------------------------

RTL
~~~

Release 3.3 changes each lane's reset handshake to the one in section Lane FIFO
and reset handshake, as a patch on release 3.2's sources, and ``ID`` reads
32'h4347_4E33. Registers, events, ports and the reference model are release
3.2's. Per lane the change is this:

- The capture and the write side take the lane reset synchronizer's output as
  their synchronous reset. Their own reset registers and the write side's
  reset report are gone.
- The synchronizer's last stage leaves it on a port of its own, without the
  scan bypass, and the core reads it through a new two-flop synchronizer.
- The core holds ``lane_hold`` until it reads the stage cleared and is ready
  once it reads it released.
- The fault flag reaches ``lane_overflow`` and the flush only while the lane
  is ready.

That is three flip-flops fewer per lane. No new clock domain or crossing kind
appears: the stage crosses into the core as a level, as the report did.

The bench's ``lane_stop`` run now starts with both forwarded clocks idle from
power-up through the power-on reset. They start 1 to 4 us after it, up to
5 ns apart, with valid low from their first edges, and the run checks
``EVENTS`` and ``lanes_running`` while they are idle and every output word
after. Its stop with a core reset pulse is followed by a second one, in which
valid falls after 200 samples, ``fwd_clk_q`` stops 1 to 8 of its edges later
(the seed picks the count), a core reset follows 300 ns after the stop, and
``EVENTS`` must read 32'h0000_0020 and ``lanes_running`` 0 until the clock
runs again. ``make lane-reset-power-up`` runs the same from drawn start
states of the design and from two chosen states of lane I's write side, and
the four-state reset check holds one or both forwarded clocks idle through
the core reset.

Layout
~~~~~~

Release 3.3 is laid out afresh with release 3.0's flow and settings: 870 ps,
release 2.0's outline and every pin at release 2.0's abstract, the ECO round,
and the spare islands of release 3.1 on the ECO round's database. Its abstract
equals release 3.0's byte for byte, so it takes the same slot. Its timing,
cells and figures are given in the README and in the run record.

