Cygnus-DEMOD interface
======================

Cygnus-DEMOD has four clocks at its ports. Each sample lane brings its own
forwarded clock on the west edge, the core clock runs the datapath, the
symbol port and the return-link bus, and the register clock runs the
register port on the south edge. The behaviour behind the ports is the one
that the Cygnus-DEMOD specification defines. This description gives what is
seen at the pins: the ports, the registers, and the outcome wherever two
requests meet on one register, bank or resource. Where the specification
says nothing, it gives what the RTL does.

Ports
-----

Budgets on core-clock ports count from the mean clock arrival at the block's
registers (Cygnus-DEMOD integration notes, section Port timing). Every output
is driven from a register. ``sym_valid`` and ``reg_ack`` also pass an AND gate
with the reset synchronizers behind them, so that they fall as soon as a reset
asserts.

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
     - ``sym_data`` holds a word, until the word is taken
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
valid low after its reset. From then on it keeps every pair, and valid must
stay high on both samples of each. An armed write side that sees valid low on
any sample, on either edge, sets its fault flag as an overflow does, and the
core flushes both lanes (section Lane faults). The rules that the converter
must keep on valid are in the integration notes (section Converter).

Symbol port
~~~~~~~~~~~

A word moves to the demapper on every ``core_clk`` edge at which ``sym_valid``
and ``sym_ready`` are both high. Once ``sym_valid`` is high it stays high until
its word has been taken, and ``sym_data`` holds its value while a word waits
and while ``sym_valid`` is low. ``sym_data`` changes only at an edge that loads
a new word, and ``sym_valid`` is high after that edge. The one exception is the
start of a core reset. ``sym_valid`` falls as soon as ``core_rst_n`` falls, but
``sym_data`` can still load a word at each of the next two ``core_clk`` edges,
because the registered resets of the port and of the derotator ahead of it act
an edge later. From then on it holds until the first word after the reset.

With ``sym_ready`` high the port keeps up with the lanes, which is 500 Msym/s
averaged over three pilot intervals or more. A symbol leaves at most 4,428
symbols plus 32 core cycles after the interpolator produced it, which is the
architecture's bound. The longest wait is that of an interval's first symbol,
which needs the pilot field two intervals later (2,988 symbols) and the
processing after it.

``sym_ready`` may be held low for up to 300 core cycles at a time without the
loss of a word, as long as it is high for at least a quarter of the cycles in
any window of 1,000 cycles. A longer stall fills the buffer, which then drops
words by the drop rule of the specification (section Symbol buffer, Writer):
the tail of an interval, whole intervals, and any interval that would be the
ninth waiting to be read. Every dropped word counts in ``DROP_COUNT`` and sets
``words_dropped``, and the output continues with the next kept word, which is
always the first word of an interval.

Return bus
~~~~~~~~~~

``return_out`` equals ``return_in`` of two core cycles earlier in the ``func``
mode, also while the core is in reset, because the two stages have no reset.
They hold data only and see no other signal of the block. In the ``shift``
mode they are scan flops and carry chain data.

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it sees ``reg_ack``. The core performs
the access exactly once, and ``reg_ack`` then rises, with ``reg_rdata`` loaded
on the same ``reg_clk`` edge. The master drops ``reg_req`` after it has seen
``reg_ack``. ``reg_ack`` stays high until the first ``reg_clk`` edge that
samples ``reg_req`` low and falls after that edge. The port takes the next
request once ``reg_ack`` is low and the core's acknowledge has been seen low,
so the master may raise ``reg_req`` again as soon as ``reg_ack`` has fallen. The port carries one
access at a time, so two accesses never meet inside the block.

``reg_rdata`` is loaded at every access, write or read, and holds until the
next access completes, through the fall of ``reg_ack`` and through a reset of
either domain. Neither reset clears it, so it is unknown after power-up until
the first access. After a write it shows the value that the register held just
before the write, as a read in the same core cycle would have returned it.
``SEQ_COMMIT``, ``SEQ_COMMAND`` and unmapped addresses give 0. For example, a
write of 1 to ``DROP_COUNT`` returns the count that it cleared.

The request and the acknowledge each cross between ``reg_clk`` and
``core_clk`` through a two-flop synchronizer. The core cycle in which an
access is performed can therefore vary by a cycle or two against the pins, and
a bench check of an access that races a ``core_clk`` event must accept either
order.

Registers
---------

Addresses are byte addresses. ``reg_addr[1:0]`` is ignored, an unmapped
address reads 0, and a write to it is ignored. Bits that the table does not
list read 0, and writes to them are ignored. Reset values apply after a core
reset. A register port reset changes no register.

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
     - by release, below
     - identifies the block and its release
   * - 0x004
     - ``STATUS``
     - RO
     - [5:0], see below
     - 0
     - live state
   * - 0x008
     - ``EVENTS``
     - RO, write 1 to clear
     - [6:0], see below
     - 32'h0000_0020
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
     - pilot intervals per superframe. A write takes ``reg_wdata[8:0]`` and
       stores 4 for a value below 4 and 415 for one above 415, so a write of
       32'h0000_0200 stores 4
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
     - 0 and 8 (32'h0000_0800)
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

``ID`` is the one register whose value depends on the release.

.. list-table:: ``ID`` by release
   :header-rows: 1
   :widths: 30 70

   * - Release
     - ``ID``
   * - 1.0 to 3.1
     - 32'h4347_4E31
   * - 3.2
     - 32'h4347_4E32
   * - 3.3
     - 32'h4347_4E33

``SF_INTERVALS``, ``THRESHOLD`` and ``LOOP_GAIN`` drive the datapath directly.
``THRESHOLD`` is compared at each pass result and each header check, so a new
value acts on the first decision after the write. A new ``LOOP_GAIN`` acts from
the next timing error. ``SF_INTERVALS`` acts at once on the search frames and
the superframe counter. Software sets it before the stream starts, because a
change while the stream runs moves the symbol positions until the next lock.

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
     - 0
     - which SRAM bank (0 or 1) is current. It reads 0 while ``bank_valid``
       is 0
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
     - either lane's fault flag, which an overflow or valid low on an armed
       write side sets. It counts only while that lane is ready, so a clear
       holds once a flush or a reset has made the lane unready, and not
       before
   * - 2
     - ``switch_ignored``
     - a ``beam_switch`` edge or an activate command that was ignored
   * - 3
     - ``words_dropped``
     - a word dropped by the buffer
   * - 4
     - ``lock_lost``
     - two missed headers in a row, which drop lock. A loss of lock by a
       stream restart or a bank swap does not set it
   * - 5
     - ``core_reset``
     - a core reset. It is 1 after the reset, and software clears it by
       writing 1
   * - 6
     - ``lanes_started``
     - a rise of ``lanes_running``, when both lanes have finished their
       reset handshake after a core reset, a lane flush or a lane's own
       reset. A core reset clears it, so ``EVENTS`` reads 32'h0000_0020
       after the reset and 32'h0000_0060 once the lanes run. Release 3.2
       only. Releases 1.0 to 3.1 read it as 0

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
strobes ``beam_switch``.

``SEQ_COMMIT`` leaves the staging register as it was, so a loader needs to
rewrite only the ``STAGE`` registers that differ from the previous word. A
core reset clears the staging register.

After a core reset bank 0 is the next bank and neither bank is armed. The SRAM
contents survive the reset but must be armed again before use. Software that
finds ``core_reset`` set in ``EVENTS`` loads and arms the sequences again,
because an access held through the reset is performed again after it (section
Resets) and may have armed a bank whose contents are stale.

Beam switch and activate
------------------------

A rising edge on ``beam_switch`` is accepted when the next bank is armed, in
any state of the detector. The open dwell then closes at the first word
boundary after the symbol that the buffer's writer holds when the pin register
samples the edge, which is the symbol whose last sample reached the lane pins
17 to 23 ns earlier (from the RTL's pipeline). Its last word carries the
dwell-end flag, and ``switch_pending`` stays high until it has closed. The
banks then swap, the new next bank is unarmed, lock drops and the search
restarts on the new current bank. With no
dwell open the banks swap at once. An activate command does the same when the
detector is not locked, and no dwell is open then.

``beam_switch`` is registered at the pin on every ``core_clk`` edge, and an
edge is a sample of 1 after a sample of 0. The strobe must therefore stay high
for at least one core cycle, and low for at least one core cycle before the
next edge. There is no other spacing rule. An edge that comes while
``switch_pending`` is high is ignored, and so is one that comes after the swap
but before the new next bank has been armed. Both set ``switch_ignored``.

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
     - ignored, sets ``switch_ignored``. The pending switch goes on

Requests that meet
------------------

A sequence command reaches the sequence store in the core cycle after the
register port presents it, and that is the cycle meant below for commands.
The last column names the run that checks each outcome. The ``meet_`` runs
belong to the probe check. They sweep the request from three cycles before the
other event to three cycles after it and read the core's strobes to find the
cycle of each.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Run
   * - ``STAGEn`` write against ``SEQ_COMMIT``
     - never in one cycle, because the port carries one access at a time.
       The commit writes the staging register as the last acknowledged
       ``STAGEn`` writes left it, and a ``STAGEn`` write issued after the
       commit's ``reg_ack`` cannot change the committed word
     - ``meet_switch``, commit trials
   * - ``SEQ_COMMIT`` or ``SEQ_COMMAND`` while ``switch_pending`` is high
     - held without ``reg_ack`` until the banks have swapped, then performed
       on the new next bank. No other access passes meanwhile. For example, a
       held activate finds the new next bank unarmed and is ignored with
       ``switch_ignored``
     - ``meet_switch`` (no dwell open), ``meet_pending`` (a commit with a
       dwell open)
   * - ``STAGEn`` write while ``switch_pending`` is high
     - performed at once, since the staging register is not a bank
     - ``meet_switch``
   * - ``SEQ_COMMAND`` with both bits set
     - the arm acts first and the activate after it, so the activate finds
       the bank armed. While the detector is not locked the banks swap.
       While it is locked the bank stays armed and the activate is ignored
       with ``switch_ignored``
     - ``meet_switch`` (not locked, against an edge), ``meet_drop``
       (locked)
   * - ``SEQ_COMMAND`` arm, ``SEQ_COMMIT`` or activate in the same core
       cycle as a ``beam_switch`` edge
     - the edge is judged first, against the state before the command. The
       command waits that cycle, or until the swap if the edge was accepted,
       and then acts on the state that it finds. An arm therefore does not
       let that edge be accepted. The edge is ignored with
       ``switch_ignored``, and the bank is armed a cycle later. A commit
       against an edge that finds the bank armed writes the new next bank
       after the swap. An activate alone finds the next bank unarmed either
       way and is ignored with ``switch_ignored``
     - ``meet_switch``
   * - any other register write in the same core cycle as a ``beam_switch``
       edge
     - order free. The write touches no state that the switch reads or
       changes, except the ``EVENTS`` case below
     - ``meet_switch``, writes to nine addresses
   * - ``beam_switch`` edge accepted while a second missed header check is
       decided
     - whichever closes the dwell first decides. The switch does if the
       writer holds position 266 of the superframe or an earlier one when
       the pin register samples the edge (section Beam switch and activate).
       The dwell then closes at the switch's word boundary, the banks swap
       and ``lock_lost`` stays clear. Otherwise the loss closes the dwell
       behind position 269, ``lock_lost`` is set, and the banks swap after
       that
     - none, because no bench run makes a header check miss
   * - ``EVENTS`` clear of a bit in the same cycle as the event that sets it,
       or a ``DROP_COUNT`` clear in the same cycle as a drop
     - the event stays set, and ``DROP_COUNT`` reads 1 after the clear. The
       event of ``lanes_started`` is the first cycle in which a ``STATUS``
       read would return ``lanes_running`` as 1
     - ``meet_events`` (``lane_flush``, ``switch_ignored``,
       ``lanes_started``), ``meet_drop`` (``words_dropped``,
       ``DROP_COUNT``)
   * - ``STATUS`` or ``EVENTS`` read in the same cycle as a change
     - the read returns the value before the change, and the next read
       shows it
     - ``meet_switch``, ``meet_events``
   * - symbol buffer write and read of the same SRAM bank in one cycle
     - the write goes first and the read a cycle later, which the reader's
       two-word prefetch hides. Only the timing of the output can move, inside
       the latency bound, and the writer never overwrites a word that has not
       been read
     - every bench run (output word by word against the model), and the
       workload's smoothing delay
   * - ``SEQ_COMMIT`` write and a sequence read
     - never on one bank. The register port writes only the next bank, the
       header detector and the pilot estimator read only the current one, and
       a commit waits out a pending swap
     - ``meet_switch``, ``meet_pending``, and an RTL assertion
   * - header detector and pilot estimator reads of the current bank
     - one read a cycle, the header detector first. The pilot estimator's
       read follows in a later cycle, which is invisible at the ports
     - an RTL assertion of one grant a cycle, in every bench run

Resets
------

Each reset acts on its own domain. No port accepts a transfer while the logic
behind it is in reset. ``sym_valid`` falls as soon as ``core_rst_n`` asserts,
and ``reg_ack`` as soon as either reset asserts, without waiting for a clock
edge, because both are gated by the outputs of the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n`` alone
     - ``sym_valid`` is 0 and ``sym_ready`` is ignored. Both lanes' write
       sides are in reset and discard samples. ``beam_switch`` edges are
       ignored. ``return_out`` keeps following ``return_in``. The register
       port takes no request and ``reg_ack`` is 0, and an access in progress
       is dropped on both sides. Every register and ``STATUS`` field returns
       to its reset value, ``EVENTS`` to 32'h0000_0020, and the SRAM
       contents stay
     - each lane repeats its reset handshake and waits for valid to rise
       (``lanes_running`` reads 0 until both are ready). A request that the
       master still holds, or raises in the first ``reg_clk`` cycle after
       the release, is performed once after the core has left reset, as a
       new access. For example, a ``SEQ_COMMIT`` held through the reset
       writes the reset staging register (all zeros) into bank 0. A
       ``beam_switch`` held high through the reset is no edge and must fall
       and rise again. A rise counts only if the pin register first samples
       it high at the third ``core_clk`` edge after ``core_rst_n`` rises or
       later (the fourth if the reset synchronizer resolves late)
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is 0. The access in progress is abandoned and has been
       performed once or not at all. An access that the core has already
       started runs to its end there. The core side clears its half of the
       handshake. The datapath, the lanes and every register keep running
       and keep their values, and so does ``reg_rdata``
     - the port waits until the core's acknowledge reads 0 and then takes
       the next request. An access raised in the first ``reg_clk`` cycle
       after the release is performed once. A ``reg_req`` held through the
       reset is taken as a new access, even if the abandoned one was
       performed, so the master must drop ``reg_req`` during a register port
       reset if a repeat would matter

A core reset pulse of any length clears the register side's request, because
it reaches the register side through a reset synchronizer that asserts at
once. After either reset each side waits for the other side's level to read
0 before it acts, so a level left by a short reset never starts a second
access. Only a request that the master itself still holds is taken again.

Lane faults
~~~~~~~~~~~

While both lanes are running, a lane whose forwarded clock stops for 64 core
cycles, a lane FIFO that overflows, or an armed write side that sees valid low
flushes both lanes. The flush sets ``lane_flush`` and restarts the stream. An
overflow or a lost valid also sets ``lane_overflow``. When one clock stops
while the other runs, the running lane's FIFO fills within 16 ns, and its
overflow makes the flush well before the 64 cycles have passed. Lock drops, a partly filled word is discarded, and the open dwell closes
at once. Its tail drains with extrapolated phase estimates, and its last word
carries the dwell-end flag. Both lanes then repeat the reset handshake and
wait for valid to fall and rise again (integration notes, section Converter).
If a forwarded clock is stopped while the core leaves reset, that lane never
becomes ready, ``lanes_running`` stays 0 and no flush is made. The stream
starts once the clock runs and valid rises. A lane's fault flag reaches
``lane_overflow`` only while the lane is ready, so neither the state that
power-up leaves in a write side nor a fault that a stopped lane still holds
through a core reset is reported.
