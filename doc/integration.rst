Cygnus-DEMOD integration notes
==============================

Cygnus-DEMOD is one flat block with pins on all four edges. The two sample
lanes enter on the west edge with their forwarded clocks, the symbols leave on
the east edge, the return-link bus enters on the north edge and leaves on the
south edge, and the register port, ``beam_switch``, the resets, ``core_clk``
and the scan ports sit on the south edge. The core clock comes from the SoC
PLL, the forwarded clocks from the converter and the register clock from the
SoC, and all of them are asynchronous to each other. Ports and registers are
described in the Cygnus-DEMOD interface description. These notes cover what
the SoC and the converter must do around them. Figures come from run full-6
(the flow from synthesis to the hand-off views on the frozen RTL, release
1.0). Release 1.1 changes only the timing loop's clamp, by an ECO on that
layout (run loop-range-1), and keeps its outline, pins, clock tree, chains and
placement, so the figures hold for both releases unless a paragraph says
otherwise. Release 2.0 is release 1.1's netlist laid out afresh in a smaller
die (run compact-1). Its ports, the order of the pins along each edge, its
budgets and its behaviour are release 1.1's, but its outline, pin positions,
supply straps and clock arrival differ, and the paragraphs below give both
layouts where they do. ``views/README.rst`` lists the views of each release,
and release 2.0's are in ``views/compact/``.

Release 3.0 is a faster grade of release 2.0 with ``core_clk`` at 870 ps
(1.149 GHz) in place of 941 ps (run fast-2). It is release 1.1's RTL
synthesized again and laid out afresh, but its die, every pin's layer and
rectangle, the M7 supply straps and the obstructions are release 2.0's, and
its abstract is release 2.0's byte for byte, so the SoC can take either grade
in one slot without routing again. Everything else that the SoC sees is the
grade's own: its Liberty (``views/fast/``), its SDC for both modes, and the
core clock's mean arrival at its registers, which is 20.6 ps later at SS and
12.9 ps later at FF than release 2.0's (see "Clocks"). Every port budget in
picoseconds, the other clocks and the lane windows are release 2.0's. Release
3.1 is release 3.0 with spare cells for metal-only changes (see "Release 3.1
and metal-only changes").

Outline and pins
----------------

Releases 1.0 and 1.1 are 201.528 um wide and 144.180 um high (29,056.3 um2,
1.40:1). Release 2.0 is 180.306 um wide and 128.790 um high (23,221.6 um2,
1.40:1), 79.9% of that area. Either is placed unrotated or mirrored about
either axis. The standard-cell rows start 1.08 um inside every edge, and the
abstract obstructs M1 to M7 over the whole outline. The SoC routes over the
block on M8 and M9 only. The block needs no placement halo for its own rules,
because its rows and taps are inset from its edges. The pins sit on the edge
and reach 84 nm into the block, so the SoC should keep its own cells 1 um
clear of the edges that carry pins and leave the tracks in front of each
pin group free for its wires.

Every pin keeps its edge, its layer and its place in the order along that
edge in release 2.0, but every group moves, so the SoC's wires to the block
must be routed again when it changes release. The positions below are pin
centres, in um along the edge from the block's south-west corner, taken from
the final DEF of each release (full-6 and loop-range-1 have the same pins).

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 27 8 7 29 29

   * - Ports
     - Edge
     - Layer
     - Releases 1.0 and 1.1
     - Release 2.0
   * - ``lane_q_data``, ``lane_q_valid``, ``fwd_clk_q``
     - west
     - M4
     - y = 61.404 to 68.460, clock at 64.668
     - y = 53.868 to 60.876, clock at 57.084
   * - ``lane_i_data``, ``lane_i_valid``, ``fwd_clk_i``
     - west
     - M4
     - y = 75.468 to 82.476, clock at 78.684
     - y = 67.884 to 74.940, clock at 71.148
   * - ``sym_data``, ``sym_valid``, ``sym_ready``
     - east
     - M4
     - y = 78.540 to 84.780
     - y = 37.452 to 43.692
   * - ``return_in``
     - north
     - M5
     - x = 102.156 to 126.636, 0.096 apart
     - x = 92.652 to 104.892, 0.048 apart
   * - ``return_out``
     - south
     - M5
     - x = 102.444 to 126.924, 0.096 apart
     - x = 92.652 to 104.892, 0.048 apart, under ``return_in``
   * - register port, ``reg_clk``, ``reg_rst_n``, ``beam_switch``
     - south
     - M5
     - x = 44.940 to 59.916, ``beam_switch`` at 54.924
     - x = 41.004 to 48.780, ``beam_switch`` at 48.588
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - x = 100.764 and 101.244
     - x = 90.156 and 90.636
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x = 129.036 to 198.252
     - x = 113.868 to 117.132

In release 2.0 the return bus pins are one M5 track apart, half the pitch of
release 1.x, because the bus shares a 26 um band of the core with the
``core_clk`` and ``core_rst_n`` pins. The SoC's wires that meet them must
therefore start on every M5 track in front of each group, over 12.24 um.

Converter
---------

The converter sends one 12-bit sample per edge of its forwarded clock on each
lane, at 1.0 GS/s. A lane keeps samples in pairs, a rising-edge sample with
the falling-edge sample after it. After its reset, a lane's write side waits
for valid to be low on a rising-edge sample and then high on a later one, and
it starts with that pair. The converter must therefore keep these rules:

#. Valid is low on both lanes for at least 64 samples after ``core_rst_n``
   rises and at every restart of the lanes, counted from the moment both
   forwarded clocks run.
#. Valid rises on a rising-edge sample, at the same sample index on both
   lanes.
#. Valid then stays high on both lanes while the stream runs. An armed write
   side that sees valid low on any sample, on either edge, sets its fault
   flag, and the core flushes both lanes.

The 64 samples come from the reset handshake of the write side, which the core
runs after its own reset and after every flush. The write side cannot leave
reset before three steps have run: the core leaves its own reset (three core
edges), reads the lane's reset synchronizer cleared and releases ``lane_hold``
(one core cycle), and the write side leaves reset at the third edge of its
forwarded clock after the release. With one synchronizer resolution time and
one forwarded period of phase this takes at most about 13 ns, and 64 samples
last 64 ns, which leaves a margin of more than four. The steps on the
forwarded clock need that clock, so the count starts only when both clocks
run. If valid rose before a write side left reset, that lane would never arm,
the other lane would overflow, and the flush would wait for the next restart
of the converter.

The block has no output that tells the converter of a flush, so the SoC
restarts both lanes when it reads the ``lane_flush`` event. The converter
drops valid on both lanes and raises it again by the rules above, and until
then the stream stays stopped. The converter also restarts both lanes on its
own whenever one of its forwarded clocks has stopped. A pause of one lane is
a restart too. Its first valid-low sample makes the armed write side fault,
and the core flushes both lanes, so a restart always realigns I and Q.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - What the SoC provides
   * - ``core_clk``
     - 941 ps (1.0625 GHz), 870 ps (1.149 GHz) in release 3.0
     - from the SoC PLL, balanced to the block's mean register arrival
       below. The block's budgets allow 25 ps of setup and 8 ps of hold
       uncertainty
   * - ``fwd_clk_i``, ``fwd_clk_q``
     - 2.0 ns (500 MHz)
     - from the converter, both edges used, centre-aligned to the lane data
       at the pins, unknown phase between the two lanes. The budgets allow
       50 ps of setup and 8 ps of hold uncertainty
   * - ``reg_clk``
     - 8.0 ns (125 MHz)
     - from the SoC's bus bridge, which launches and captures the register
       port on its rising edge (200 ps and 8 ps of uncertainty)
   * - ``scan_clk``
     - 10.0 ns (100 MHz)
     - from the tester, used only with ``scan_mode`` high

The forwarded clocks and ``core_clk`` come from different oscillators. The
block accepts forwarded clocks up to 500 ppm fast against ``core_clk``, that
is, at most 16 x 1.0005 samples in 17 core cycles. Slower forwarded clocks only
leave the core more idle cycles. Within that tolerance the interpolator's
symbol queue never overflows, which a formal proof shows for any timing
errors (``formal/README.rst``). From release 1.1 on, the timing loop holds
the NCO step at or below 0.53076, 920 ppm under the point where the queue
stops draining at the nominal rates. Lanes faster than the tolerance can, in
the worst case, make the interpolator drop a symbol, which no port shows.
Release 1.0 had no such margin: a stream built to drive the loop to its upper
clamp overflowed the queue even at the nominal rates.

The SoC balances its own core-clock flops to the mean arrival of
``core_clk`` at the block's registers. In full-6 that mean was 302.2 ps at
the slow corner (SS) and 180.9 ps at the fast corner (FF), with the latest
register at 311.6 ps and 191.9 ps and a skew of 18.2 ps and 20.8 ps (the
project's clock report on the ECO round). Release 1.1 keeps the clock tree, and
its clock report gave the same figures. The timing views give the same
latency, so an SoC that balances to them lands on these figures. Release 2.0
has a tree of its own, built the same way over the smaller core. In compact-1
the mean arrival is 291.9 ps at SS and 172.7 ps at FF, with the latest
register at 311.0 ps and 185.1 ps and a skew of 34.4 ps and 22.3 ps (the same
report on its ECO round). An SoC that changes between release 1.x and 2.0
must therefore balance its flops again, to the mean of the release that it
takes, whose timing views carry that release's own tree. Release 3.0 has a
tree of its own too. In fast-2 the mean arrival is 312.5 ps at SS and
185.6 ps at FF, with the latest register at 328.7 ps and 198.7 ps and a skew
of 27.3 ps and 21.1 ps. An SoC that keeps release 2.0's balance with the grade
clocks the block 20.6 ps late at SS and 12.9 ps late at FF. Paths into the
block then lose that much hold. ``beam_switch``, for one, keeps 25.8 ps at FF
against the grade's own mean (5.8 ps in release 2.0) and would keep about
13 ps. Balance to the grade's own mean, which its timing views carry. The
later arrival comes from one more buffer level between the centre of the core
and the clock gates, which the tree builder chose at 870 ps and on the
grade's placement; the closure record of release 3.0 traces it level by
level.

Port timing
-----------

Budgets on the core-clock ports count from the mean arrival of ``core_clk`` at
the block's registers, not from the ``core_clk`` pin. The SoC balances its own
flops to the same arrival, so the insertion delay of our tree (at most 350 ps,
with at most 80 ps of skew) cancels between the two sides. What a port flop
still pays is its own offset from the mean, which is held within 30 ps, and
5% OCV on the part of its clock path that it does not share with the mean.
The offset is measured from the first clock tree on. In run full-6, after its
ECO round, the port registers lay between -8.1 and +9.0 ps of the mean at the
slow corner and between -6.1 and +8.9 ps at the fast corner (run record
"The first whole sign-off of the frozen RTL"). In release 2.0 (compact-1)
they lay between -14.6 and +11.7 ps at the slow corner and between -6.9 and
+8.0 ps at the fast corner.

.. list-table:: Core-clock ports at the slow corner (941 ps period, 25 ps
   setup uncertainty)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Port
     - External delay
     - Left inside
     - Placement
   * - ``return_in``
     - 470 ps
     - 446 ps
     - first stage under the north pins
   * - ``return_out``
     - 470 ps
     - 446 ps
     - second stage over the south pins, about 125 ps of it clock to pin
   * - ``sym_data``, ``sym_valid``, ``sym_ready``
     - 425 ps
     - 491 ps
     - flops at the east pins, about 125 ps clock to pin on the outputs
   * - ``beam_switch``
     - 375 ps
     - 541 ps
     - registered at the pin

The register port has 3.2 ns each way against the 8.0 ns ``reg_clk``, which
leaves 4.6 ns inside after the 200 ps setup uncertainty.

Each lane is timed at its pins against its own forwarded clock. Every data
and valid bit must be stable from 200 ps before to 200 ps after each edge,
with the clock centre-aligned, so a bit may change only between 200 ps after
one edge and 200 ps before the next. Both forwarded clocks run at 500 MHz
with an unknown phase between them. Inside the block each forwarded clock
reaches its lane's capture flops within 150 ps with 20 ps of spread, and the
13 pin-to-flop delays of a lane match within 30 ps. In full-6 the forwarded
clocks reached their capture flops in at most 118.4 ps with at most 11.2 ps of
spread, and data less clock lay within -101.1 to -41.6 ps, over SS and FF. The
per-lane table is ``runs/full_6_lane_spread.rst``. In compact-1 the forwarded
clocks reached their capture flops in at most 115.8 ps with at most 10.5 ps of
spread, and data less clock lay within -98.6 to -41.3 ps.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are its M7 straps. They run
vertically over the whole core, each 0.544 um wide, and ``VDD`` and ``VSS``
alternate 5.4 um apart, so each net has a strap every 10.8 um. Measured from
the block's origin (its south-west corner), the ``VSS`` straps are centred at
x = 3.08 + 10.8 k um and the ``VDD`` straps at x = 8.48 + 10.8 k um in both
layouts, so release 2.0 keeps the first strap of each net in place and loses
two of each at the east end. Under them the block has M5 and M6 straps at a
5.4 um pitch, over the SRAMs too, and M1 and M2 rails along the rows.

.. list-table:: M7 supply straps
   :header-rows: 1
   :widths: 30 35 35

   * - Straps
     - Releases 1.0 and 1.1
     - Release 2.0
   * - Length
     - y = 1.071 to 143.109 um
     - y = 1.071 to 127.719 um
   * - ``VSS``
     - 19, x = 3.08 to 197.48 um
     - 17, x = 3.08 to 175.88 um
   * - ``VDD``
     - 18, x = 8.48 to 192.08 um
     - 16, x = 8.48 to 170.48 um

The SoC's M8 grid runs across the block and lands on the M7 straps where it
crosses them. The static IR-drop limit is 2.5% per rail, from the M7 pins to
every cell and SRAM pin, with 2.0 mW taken for each of the eight SRAMs. The
analysis feeds each net over its whole M7 pins, so it assumes that the SoC's
M8 lands on every ``VDD`` and every ``VSS`` strap, and it leaves out the drop
along a strap between two M8 landings. The SoC chooses its M8 pitch and counts
that drop, with the drop in its own grid down to our M7 pins, in its share of
the chip's limit. The 2.5% is the block's share only. The SRAM power is an
estimate, because the macros have a typical timing view only. The sign-off
of full-6 found a static drop of 1.27% (8.9 mV) on the worst rail with the
workload's power of 53.0 mW at the typical corner (0.70 V), of which 39.9 mW
are the SRAMs' estimate. That is a supply current of about 76 mA at the
bench's workload run, a sustained 500 Msym/s with ``sym_ready`` high. The
sign-off of release 1.1 (loop-range-1) found the same power, 53.0 mW. The
sign-off of release 2.0 (compact-1) found 52.9 mW and a static drop of 0.68%
(4.74 mV) on ``VDD`` and 0.53% (3.74 mV) on ``VSS``, so the smaller block
draws the same supply current over fewer straps. The specification's section
Layout discusses the drop.

Resets and start-up
-------------------

Both resets are asynchronous, active low, and each acts on its own domain
only (interface description, section Resets). At power-up the SoC holds
``core_rst_n`` and ``reg_rst_n`` low until ``core_clk`` and ``reg_clk`` run,
then releases them in either order. The block needs no particular order
between them or against the forwarded clocks. Start-up then goes as follows:

#. The converter holds valid low on both lanes for at least 64 samples after
   ``core_rst_n`` rises, counted from the moment both forwarded clocks run.
   ``valid`` stays low until software has finished step 4.
#. Software writes ``SF_INTERVALS`` and ``THRESHOLD`` if they differ from
   their reset values. ``LOOP_GAIN`` keeps its reset value (KP_SHIFT 0,
   KI_SHIFT 8) unless the loop must be retuned.
#. Software loads the next sequence bank: words 0 and 1 and the pilot words
   of the dwell's sequence, each as eight ``STAGEn`` writes and a
   ``SEQ_COMMIT``.
#. Software arms the bank (``SEQ_COMMAND`` bit 0) and activates it (bit 1),
   or lets the SoC strobe ``beam_switch``. ``STATUS.bank_valid`` then reads 1.
#. The converter raises valid on both lanes. The header search starts, and
   ``STATUS.locked`` rises once the header has been found, within 10 search
   frames at 64 lags and 4 intervals and within 12 at 415 intervals.

Output words follow about three pilot intervals after lock. After a core reset
``EVENTS.core_reset`` reads 1, every register has its reset value and the
banks are no longer valid, so software repeats steps 2 to 4 while the
converter holds valid low. After a lane flush (``EVENTS.lane_flush``) the
converter restarts both lanes as in step 1, and the banks stay as they were.

Register port
-------------

The SoC's bus bridge is the master of a four-phase handshake on ``reg_clk``.
It runs one access at a time:

#. Raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
   hold all four.
#. Wait for ``reg_ack``, and take ``reg_rdata`` with it after a read.
#. Drop ``reg_req``.
#. Wait for ``reg_ack`` to fall before the next request.

The request and the acknowledge each cross a two-flop synchronizer. From the
``reg_clk`` edge that first samples ``reg_req`` high, the core raises its
acknowledge within seven core cycles (6.1 ns at 870 ps), even when the
request's synchronizer resolves a cycle late, so the next ``reg_clk`` edge
already samples it. ``reg_ack`` then rises at the third edge, or at the fourth
when the acknowledge's synchronizer resolves late. ``reg_ack`` therefore rises
at most four ``reg_clk`` cycles after the edge that first samples ``reg_req``
high, except for the first access after a reset, an access that a reset
interrupts, and a ``SEQ_COMMIT`` or ``SEQ_COMMAND`` that a pending switch or a
``beam_switch`` edge holds. A write to ``SEQ_COMMIT`` or ``SEQ_COMMAND`` while
a beam switch is pending waits for the open dwell to
close, and the bridge must not time it out. ``reg_rst_n`` and ``core_rst_n``
may be applied alone and at any time. A request that the bridge holds through
a reset of either domain is taken again as a new access once the reset has
ended, so the bridge must drop ``reg_req`` during a reset if a repeated write
would matter. After a core reset software finds the ``core_reset`` event set
in ``EVENTS``, and it then loads and arms the sequence banks again.

Scan
----

The block has full scan with 16 chains, from ``scan_in[n]`` to
``scan_out[n]``. A clock multiplexer behind each functional clock port
(``core_clk``, ``fwd_clk_i``, ``fwd_clk_q``, ``reg_clk``) selects ``scan_clk``
while ``scan_mode`` is 1, so every flop shifts on one clock at 100 MHz. The
clock gates are the kit's ICG cells with their test enable on ``scan_en``, and
they pass the clock during shift whatever their functional enable. The reset
synchronizers are held inactive by ``scan_mode`` and are on no chain, so
shifting never resets a flop. The scan ports have 4.0 ns each way against
``scan_clk`` in the ``shift`` mode.

.. list-table:: Chains in full-6
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Flops each
     - Lockup latches
     - Shift cycles
   * - 0, 1
     - 620
     - 2
     - 619 or 620
   * - 2
     - 620
     - 1
     - 619 or 620
   * - 3 to 14
     - 620
     - 0
     - 620
   * - 15
     - 605
     - 0
     - 605

A chain that begins on falling-edge flops and passes to rising-edge ones
shifts in one cycle fewer than its flop count, and the project's scan shift
check on the routed netlist counts each chain's cycles from its flop order. It
passed on full-6 with 605 to 620 cycles. Release 2.0 (compact-1) has the same
16 chains with the same lengths and lockup latches, but they are stitched from
its own placement, so the order of the flops in each chain differs from
release 1.x, and test patterns must come from release 2.0's netlist. The
chains hold 9,905 scan flops in all, and the 12 flops of the reset
synchronizers are on none. The kit's scan flops have an inverted output only,
so a bit is inverted at every flop of a chain.

The tester runs this sequence:

#. Stop the four functional clocks low, with ``scan_clk`` low.
#. Raise ``scan_mode``. The clock multiplexers now pass ``scan_clk``.
#. Raise ``scan_en`` and shift with ``scan_clk``. This is the ``shift`` mode
   that the block is timed in.
#. For a capture, drop ``scan_en`` for one ``scan_clk`` cycle. Capture is
   not timed by the block's sign-off (below).
#. To return to function, stop ``scan_clk`` low, drop ``scan_en`` and then
   ``scan_mode``, start the functional clocks, and pulse both resets, since
   shifting leaves every register with test data.

In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0, ``scan_in`` is
ignored and ``scan_out`` carries no data. The block is timed in ``func`` and
``shift`` only, so a capture cycle on ``scan_clk`` with ``scan_en`` low is not
covered by its timing sign-off.

Release 3.1 and metal-only changes
----------------------------------

Release 3.1 is release 3.0 with 103 islands of spare cells (1,339 cells) in
its free sites (run spare-1). Every cell, wire end, pin, strap and the abstract
are release 3.0's, and so is its timing: the worst slacks, the core clock's
arrival and every port slack equal release 3.0's to 0.4 ps. The SoC takes it in
release 3.0's slot with its own views (``views/spare/``: the LEF, equal to
release 3.0's byte for byte, and Liberty at both corners) and release 3.0's
SDC. Its netlist holds the spares; they have no port and no timing path.

A later release that mends the block in the metal and via layers alone uses
the spares so:

- Each island's ``TIEHIx1`` and ``TIELOx1`` drive the nets
  ``<island>_high`` and ``<island>_low``, which a change may use as constants.
  A spare gate is taken into use by lifting its inputs off these nets.
- A spare flip-flop (``spare_*_dff``, SDFHx1) has its ``CLK``, ``D``, ``SE``
  and ``SI`` tied low. Its clock must come from a leaf net of the ungated
  ``core_clk`` or ``reg_clk`` tree, or of a clock gate whose enable covers
  every update of the new register; a gated leaf nearby (``read_clk``,
  ``threshold_clk``, ``drop_clk`` in the control registers) would miss
  updates. In the register block each spare flip-flop lies within 5.8 um of an
  ungated ``core_clk`` leaf net.
- A spare flip-flop that is used is stitched into a chain, with its ``SE`` on
  ``scan_en``, and a new chain file is written; the chain check then needs it
  on exactly one chain. Spares not used stay off the chains, which the chain
  check allows by name.
- The change is timed again in both modes at every corner, since a tap on a
  clock leaf moves that leaf's load.

Release 3.2
-----------

Release 3.2 is release 3.1 with a functional change made in the metal and via
layers alone: ``ID`` reads 32'h4347_4E32, and ``EVENTS[6]``
(``lanes_started``) is set when both lanes have started again after a core
reset, a lane flush or a lane's own reset (interface description, section
Registers). Every cell, its place and the fill are release 3.1's; 17 spares
(15 gates and 2 flip-flops in the register block's islands) are wired in, and
41 nets changed, all routed on M2 to M4. The SoC takes it in release 3.0's
slot with its own views (``views/metal/``: the LEF, equal to release 3.0's
byte for byte, and Liberty at both corners) and release 3.0's SDC. The two
new registers are stitched into scan chains 6 and 7, each one flip-flop longer
than in release 3.1, so the SoC's test patterns need release 3.2's chain file.

Only the masks of V1, M2, V2, M3, V3 and M4 differ from release 3.1's
(``views/metal/masks.txt``, written by ``make metal-masks``); every base layer,
M1 and V4 to M7 are equal. A wafer
started with release 3.1's base layers can therefore be finished as release
3.2 with these six masks.

Software tells the two releases apart by ``ID``. On release 3.2 ``EVENTS``
still reads 32'h0000_0020 straight after a core reset and 32'h0000_0060 once
the lanes run; software that checks for 32'h0000_0020 after a reset must read
before the lanes start or mask bit 6.

Release 3.3
-----------

Release 3.3 mends the lane reset handshake. The core now takes nothing from a
lane's write side that a forwarded edge has not made since the core last held
the lane in reset, so the first stream after power-up and the lanes after a
core reset are right in every order of the resets and the forwarded clocks
(section Resets and start-up; specification, section Lane FIFO and reset
handshake). ``ID`` reads 32'h4347_4E33. The registers, events and ports are
release 3.2's.

Release 3.3 is a new layout in release 3.0's slot. Its LEF equals release
3.0's byte for byte, and the SoC takes it with its own views
(``views/lane_reset/``: the LEF and Liberty at both corners) and release 3.0's
SDC. Its cells, wires, scan chains and spare islands are new, so the test
patterns need release 3.3's chain file, and no metal-only change made for
release 3.1 or 3.2 applies to it.

On releases 1.0 to 3.2 a write side that no forwarded edge has reset can pass
the handshake. There the SoC must keep both forwarded clocks running through
every core reset, from power-up on, so that each write side is reset before
the core leaves reset.

What rests on estimates
-----------------------

Both SRAM macros come with a typical-corner timing view only. The block's
constraints derate them by 10% at the slow and fast corners, so every timing
figure of a path through an SRAM, their 39.9 mW share of the power and the
IR-drop figure that rests on that power are estimates until views at every
corner are available. The timing views of the block carry those estimates
into the SoC's timing.
