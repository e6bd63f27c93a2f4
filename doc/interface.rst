Cygnus-DEMOD interface
======================

Cygnus-DEMOD has four clocks at its ports. Each sample lane brings its own
forwarded clock on the west edge, the core clock runs the datapath, the
symbol port and the return-link bus, and the register clock runs the
register port on the south edge. The behaviour behind the ports is the one
that the Cygnus-DEMOD specification defines. This description gives what is
seen at the pins: the ports, the registers, and the outcome wherever two
requests meet on one register, bank or resource. Points that the specification does not settle
yet are marked *Open* and listed at the end, and a check must not depend on
them until they are settled.

Ports
-----

Budgets on core-clock ports count from the mean clock arrival at the block's
registers (Cygnus-DEMOD integration notes, section Port timing). Every output
is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 22 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``fwd_clk_i``, ``fwd_clk_q``
     - in
     - 1
     - own
     - 500 MHz
     - forwarded clock of each lane, centre-aligned to its data, both edges
       used
   * - ``lane_i_data``, ``lane_q_data``
     - in
     - 12
     - own lane, both edges
     - 200 ps setup and 200 ps hold to each edge at the pin
     - one two's complement sample per edge, 1.0 GS/s
   * - ``lane_i_valid``, ``lane_q_valid``
     - in
     - 1
     - own lane, both edges
     - as the data
     - qualifies the sample on the same edge
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz (941 ps)
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low, synchronized inside
   * - ``sym_data``
     - out
     - 64
     - ``core_clk``
     - 425 ps output delay
     - three symbols and four flags in the word layout of the specification
       (section Symbol buffer, Writer)
   * - ``sym_valid``
     - out
     - 1
     - ``core_clk``
     - 425 ps output delay
     - ``sym_data`` holds a word
   * - ``sym_ready``
     - in
     - 1
     - ``core_clk``
     - 425 ps input delay
     - the demapper takes the word
   * - ``return_in``
     - in
     - 256
     - ``core_clk``
     - 470 ps input delay
     - return-link bus from the north
   * - ``return_out``
     - out
     - 256
     - ``core_clk``
     - 470 ps output delay
     - ``return_in`` delayed by exactly two core cycles, to the south
   * - ``beam_switch``
     - in
     - 1
     - ``core_clk``
     - 375 ps input delay
     - a rising edge asks for a beam switch
   * - ``reg_clk``
     - in
     - 1
     -
     - 125 MHz
     - register clock, asynchronous to the others
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - register port reset, active low, synchronized inside
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 3.2 ns input delay
     - access request, held by the master until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 3.2 ns input delay
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 3.2 ns input delay
     - byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 3.2 ns input delay
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 3.2 ns output delay
     - the access has been performed
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 3.2 ns output delay
     - read data, valid with ``reg_ack`` after a read
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz
     - shift clock, replaces all four functional clocks in ``shift``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 4.0 ns input delay in ``shift``
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - 4.0 ns input delay
     - one input per scan chain, ignored in ``func``
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 4.0 ns output delay
     - one output per scan chain, no data in ``func``

Lanes
~~~~~

A lane delivers one sample on every edge of its forwarded clock. The
rising-edge sample and the falling-edge sample after it travel together, so
the lane accepts samples in pairs. The write side arms on the first
rising-edge sample with valid high that follows a rising-edge sample with
valid low after its reset. From then on it keeps every pair whose two samples
both have valid high and discards any other pair whole. The rules that the
converter must keep on valid are in the integration notes (section
Converter).

Symbol port
~~~~~~~~~~~

A word moves to the demapper on every ``core_clk`` edge at which ``sym_valid``
and ``sym_ready`` are both high. With ``sym_ready`` high the port keeps up
with the lanes, which is 500 Msym/s averaged over three pilot intervals or
more, and a symbol leaves at most 4,428 symbols plus 32 core cycles after the
interpolator produced it. The 4,428 symbols are the three-interval wait of the
phase smoother. Whether ``sym_valid`` may fall before its word has been taken
is *Open 1*.

``sym_ready`` may be held low for up to 300 core cycles at any point without
the loss of a word. If it stays low longer, the buffer fills and drops whole
words by the drop rule of the specification (section Symbol buffer, Writer).
Every dropped word counts in ``DROP_COUNT`` and sets ``words_dropped``, and the
output continues with the next kept word, which is always at the start of a
pilot interval.

Return bus
~~~~~~~~~~

``return_out`` equals ``return_in`` of two core cycles earlier. The two stages
hold data only and see no other signal of the block. Whether the relation
must also hold while the core is in reset is *Open 2*.

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it sees ``reg_ack``. The core performs
the access exactly once, and ``reg_ack`` then rises with ``reg_rdata``. The
master drops ``reg_req`` after it has seen ``reg_ack``, and the port takes the
next request only after ``reg_req`` has been seen low and the core's
acknowledge has fallen. The port carries one access at a time, so two
accesses never meet inside the block. When ``reg_ack`` falls, and what
``reg_rdata`` shows after a write or while ``reg_ack`` is low, is *Open 3*.

The request and the acknowledge each cross between ``reg_clk`` and
``core_clk`` through a two-flop synchronizer. The core cycle in which an
access is performed can therefore vary by a cycle or two against the pins, and
a bench check of an access that races a ``core_clk`` event must accept either
order.

Registers
---------

Addresses are byte addresses. ``reg_addr[1:0]`` is ignored, an unmapped
address reads 0, and a write to it is ignored. Reset values apply after a
core reset. A register port reset changes no register. Whether the bits of a
register that the table does not list read 0 is *Open 4*.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 20 14 30

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - Effect
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 32'h4347_4E31
     - identifies the block
   * - 0x004
     - ``STATUS``
     - RO
     - [5:0], see below
     - see below
     - live state
   * - 0x008
     - ``EVENTS``
     - RO, write 1 to clear
     - [4:0], see below
     - 0
     - sticky events, a written 1 clears its bit
   * - 0x00C
     - ``DROP_COUNT``
     - RO, any write clears
     - [15:0]
     - 0
     - dropped words, saturates at 65,535
   * - 0x010
     - ``SF_INTERVALS``
     - RW
     - [8:0]
     - 415
     - pilot intervals per superframe. A write below 4 stores 4 and one above
       415 stores 415 (*Open 5*)
   * - 0x014
     - ``THRESHOLD``
     - RW
     - [20:0]
     - 21'h10000
     - lowest header metric that locks or confirms a header
   * - 0x018
     - ``LOOP_GAIN``
     - RW
     - [4:0] ``KP_SHIFT``, [12:8] ``KI_SHIFT``
     - 2 and 10 (32'h0000_0A02)
     - shifts of the timing loop filter
   * - 0x01C
     - ``HEADER_LAGS``
     - RO
     - [31:0]
     - the parameter
     - number of header correlators (64 as built, 48 to 80 allowed)
   * - 0x020
     - ``SEQ_COMMIT``
     - WO, reads 0
     - [5:0] word address
     - 
     - writes the staging register into the next bank at the given word and
       clears ``next_armed``
   * - 0x024
     - ``SEQ_COMMAND``
     - WO, reads 0
     - [0] arm, [1] activate
     - 
     - arm marks the next bank loaded. Activate makes it current, as below
   * - 0x040 to 0x05C
     - ``STAGE0`` to ``STAGE7``
     - RW
     - [31:0]
     - 0
     - staging register, ``STAGEn`` holds bits 32n + 31 to 32n of the
       256-bit word

``SF_INTERVALS``, ``THRESHOLD`` and ``LOOP_GAIN`` drive the datapath directly.
``SF_INTERVALS`` must be written before the stream starts, since the search
schedule and the superframe counter depend on it. The sample step or symbol at
which a change of ``THRESHOLD`` or ``LOOP_GAIN`` first acts is *Open 6*.

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 8 18 12 62

   * - Bit
     - Name
     - Reset
     - Meaning
   * - 0
     - ``locked``
     - 0
     - the header detector is locked
   * - 1
     - ``bank_valid``
     - 0
     - a sequence bank is current
   * - 2
     - ``current_bank``
     - *Open 7*
     - which SRAM bank (0 or 1) is current
   * - 3
     - ``next_armed``
     - 0
     - the next bank is armed
   * - 4
     - ``switch_pending``
     - 0
     - a switch has been accepted and waits for the open dwell to close
   * - 5
     - ``lanes_running``
     - 0
     - both lanes have finished their reset handshake

.. list-table:: ``EVENTS`` fields
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Set by
   * - 0
     - ``lane_flush``
     - a lane flush, which also restarts the stream
   * - 1
     - ``lane_overflow``
     - either lane's overflow flag. The flag stays set until that lane is
       reset, so a clear while it is set does not hold
   * - 2
     - ``switch_ignored``
     - a ``beam_switch`` edge or an activate command that was ignored
   * - 3
     - ``words_dropped``
     - a word dropped by the buffer
   * - 4
     - ``lock_lost``
     - two missed headers in a row, which drop lock (*Open 8*)

Loading a sequence bank
~~~~~~~~~~~~~~~~~~~~~~~

Software loads the next bank one 256-bit word at a time. For word 0 it writes
the first 256 start-of-superframe bits into ``STAGE0`` to ``STAGE7`` (bit 0 of
the sequence in bit 0 of ``STAGE0``) and then writes 0 to ``SEQ_COMMIT``. The
other words follow in the same way, in the bank layout of the specification
(section Sequence layout). A run with ``SF_INTERVALS`` = 4 needs words 0, 1
and 2. Writing 1 to ``SEQ_COMMAND`` then arms the bank. At start-up, with no
bank current and the detector idle, writing 2 to ``SEQ_COMMAND`` makes the
armed bank current and starts the search. A terminal that hops instead
strobes ``beam_switch``. After a core reset bank 0 is the next bank and
neither bank is armed. The SRAM contents survive the reset but must be armed
again before use.

Whether ``SEQ_COMMIT`` leaves the staging register as it was is *Open 9*. A
loader that writes all eight ``STAGE`` registers before every commit does not
depend on it.

Beam switch and activate
------------------------

A rising edge on ``beam_switch`` is accepted when the next bank is armed, in
any state of the detector. The open dwell then closes at the next word
boundary, its last word carries the dwell-end flag, and ``switch_pending``
stays high until it has closed. The banks then swap, the new next bank is
unarmed, lock drops and the search restarts on the new current bank. With no
dwell open the banks swap at once. An activate command does the same when the
detector is not locked, and no dwell is open then.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``beam_switch`` with the next bank unarmed
     - ignored, sets ``switch_ignored``. Lock, the dwell and both banks are
       unchanged
   * - ``beam_switch`` during a load of the next bank
     - the first ``SEQ_COMMIT`` of the load cleared ``next_armed``, so the
       strobe is ignored and sets ``switch_ignored``
   * - ``beam_switch`` after a core reset, next bank armed
     - accepted. Bank 0 becomes current, bank 1 becomes next and unarmed
   * - activate while locked
     - ignored, sets ``switch_ignored``
   * - activate with the next bank unarmed
     - ignored, sets ``switch_ignored``
   * - activate while not locked, next bank armed
     - the banks swap at once and the search starts on the new current bank
   * - a second ``beam_switch`` edge while ``switch_pending`` is high
     - *Open 10*

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``STAGEn`` write against ``SEQ_COMMIT``
     - never in one cycle, because the port carries one access at a time.
       The commit writes the staging register as the last acknowledged
       ``STAGEn`` writes left it, and a ``STAGEn`` write issued after the
       commit's ``reg_ack`` cannot change the committed word
   * - ``SEQ_COMMIT`` or ``SEQ_COMMAND`` while ``switch_pending`` is high
     - held without ``reg_ack`` until the banks have swapped, then performed
       on the new next bank. No other access passes meanwhile. For example, a
       held activate finds the new next bank unarmed and is ignored with
       ``switch_ignored``
   * - ``STAGEn`` write while ``switch_pending`` is high
     - performed at once, since the staging register is not a bank
   * - ``SEQ_COMMAND`` with both bits set
     - *Open 11*
   * - ``SEQ_COMMAND`` arm, ``SEQ_COMMIT`` or activate performed in the same
       core cycle as a ``beam_switch`` edge is taken
     - *Open 12*
   * - any other register write in the same core cycle as a ``beam_switch``
       edge
     - order free. The write touches no state that the switch reads or
       changes, except the ``EVENTS`` case below
   * - ``EVENTS`` clear of a bit in the same cycle as the event that sets it,
       or a ``DROP_COUNT`` clear in the same cycle as a drop
     - *Open 13*
   * - ``STATUS`` or ``EVENTS`` read in the same cycle as a change
     - *Open 12*
   * - symbol buffer write and read of the same SRAM bank in one cycle
     - order free at the ports. The writer never overwrites a word that has
       not been read, so only the timing of the output moves, inside the
       latency bound. The write is served first and the read a cycle later
       (*Open 14*)
   * - ``SEQ_COMMIT`` write and a sequence read
     - never on one bank. The register port writes only the next bank, the
       header detector and the pilot estimator read only the current one, and
       a commit waits out a pending swap
   * - header detector and pilot estimator reads of the current bank
     - one read a cycle, the header detector first. The pilot estimator's
       read follows in a later cycle, which is invisible at the ports

Resets
------

Each reset acts on its own domain. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n`` alone
     - ``sym_valid`` is 0 and ``sym_ready`` is ignored. Both lanes' write
       sides are in reset and discard samples. ``beam_switch`` is ignored.
       The register port takes no request and ``reg_ack`` stays low, and an
       access in progress is dropped on both sides. Every register and
       ``STATUS`` field returns to its reset value, and the SRAM contents
       stay
     - each lane repeats its reset handshake and waits for valid to rise
       (``lanes_running`` reads 0 until both are ready). A request that the
       master still holds, or raises in the first ``reg_clk`` cycle after
       the release, is performed once after the core has left reset, as a
       new access. For example, a ``SEQ_COMMIT`` held through the reset
       writes the reset staging register (all zeros) into bank 0
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is 0. The access in progress is abandoned and has been
       performed once or not at all. The core side clears its half of the
       handshake. The datapath, the lanes and every register keep running
       and keep their values
     - the port waits until the core's acknowledge reads 0 and then takes
       the next request. An access raised in the first ``reg_clk`` cycle
       after the release is performed once. Whether a ``reg_req`` held
       through the reset is taken as a new access is *Open 15*

A core reset pulse of any length clears the register side's request, because
it reaches the register side through a reset synchronizer that asserts at
once. After either reset each side waits for the other side's level to read
0 before it acts, so a level left by a short reset never starts a second
access.

Lane faults
~~~~~~~~~~~

While both lanes are running, a lane whose forwarded clock stops for 64 core
cycles, or a lane FIFO that overflows, flushes both lanes. The flush sets
``lane_flush`` (and ``lane_overflow`` for an overflow) and restarts the stream.
Lock drops, a partly filled word is discarded, and the open dwell closes at
once. Its tail drains with extrapolated phase estimates, and its last word
carries the dwell-end flag. Both lanes then repeat the reset handshake and
wait for valid to fall and rise again (integration notes, section
Converter). If a forwarded clock is stopped while the core leaves reset, that
lane never becomes ready, ``lanes_running`` stays 0 and no flush is made. The
stream starts once the clock runs and valid rises.

Open points
-----------

The specification does not settle these yet.

#. Whether ``sym_valid``, once high, stays high with ``sym_data`` unchanged
   until the word has been taken.
#. Whether ``return_out`` keeps following ``return_in`` while the core is in
   reset. The two stages have no reset.
#. When ``reg_ack`` falls (after ``reg_req`` falls, or after one cycle), and
   the value of ``reg_rdata`` after a write and while ``reg_ack`` is low.
#. Whether register bits not listed in the map read 0 and ignore writes.
#. Whether the ``SF_INTERVALS`` clamp compares ``reg_wdata[8:0]`` or the whole
   of ``reg_wdata`` (a write of 32'h0000_0200 stores 4 in one reading and 415
   in the other).
#. The sample step or symbol at which a live change of ``THRESHOLD`` or
   ``LOOP_GAIN`` first takes effect, and what a change of ``SF_INTERVALS``
   does to a running stream.
#. The value of ``current_bank`` while ``bank_valid`` is 0.
#. Whether a loss of lock by a stream restart or a bank swap also sets
   ``lock_lost``.
#. Whether ``SEQ_COMMIT`` keeps or clears the staging register.
#. The outcome of a second ``beam_switch`` edge while a switch is pending,
   the shortest time between two edges, and whether a ``beam_switch`` held
   high through a core reset counts as an edge after the release.
#. The order of arm and activate in one ``SEQ_COMMAND`` write with both bits
   set.
#. The order in the core of a register access and a ``beam_switch`` edge, or
   any other event, in the same core cycle. This covers arm against a strobe
   that finds the bank unarmed, ``SEQ_COMMIT`` against a strobe that finds it
   armed, activate against a strobe, and a ``STATUS`` read against the change
   it reports.
#. Whether a set or a clear wins when an ``EVENTS`` bit is set and cleared in
   the same cycle, and whether a drop in the cycle of a ``DROP_COUNT`` clear is
   counted.
#. The buffer's rule that a write goes before a read of the same bank, which
   is not yet in the specification.
#. Whether a ``reg_req`` still held when ``reg_rst_n`` is released is taken as
   a new access, which may perform a write a second time, or ignored until it
   falls.
