Cygnus-DEMOD integration notes
==============================

Cygnus-DEMOD is one flat block with pins on all four edges. The two sample
lanes enter on the west edge with their forwarded clocks, the symbols leave on
the east edge, the return-link bus enters on the north edge and leaves on the
south edge, and the register port and ``beam_switch`` sit on the south edge.
The core clock comes from the SoC PLL, the forwarded clocks from the converter
and the register clock from the SoC, and all of them are asynchronous to each
other. The block routes on M1 to M7 and leaves M8 and M9 to the SoC. Ports and
registers are described in the Cygnus-DEMOD interface description. These notes
cover what the converter and the SoC must do around them.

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
reset before four steps have run: the core leaves its own reset (three core
edges), the write side reports that it is in reset (three edges of its
forwarded clock), the core sees the report (two core cycles) and releases
``lane_hold``, and the write side leaves reset (three more edges of its
clock). With one synchronizer resolution time on each crossing this takes at
most about 17 ns, and 64 samples last 64 ns, which leaves a margin of more
than three. The steps on the forwarded clock need that clock, so the count
starts only when both clocks run. If valid rose before a write side left
reset, that lane would never arm, the other lane would overflow, and the
flush would wait for the next restart of the converter.

The block has no output that tells the converter of a flush, so the SoC
restarts both lanes when it reads the ``lane_flush`` event. The converter
drops valid on both lanes and raises it again by the rules above, and until
then the stream stays stopped. The converter also restarts both lanes on its
own whenever one of its forwarded clocks has stopped. A pause of one lane is
a restart too. Its first valid-low sample makes the armed write side fault,
and the core flushes both lanes, so a restart always realigns I and Q.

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
"The first whole sign-off of the frozen RTL").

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
per-lane table is ``runs/full_6_lane_spread.rst``.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are its M7 straps. They run
vertically over the whole height of the core, each 0.544 um wide, and ``VDD``
and ``VSS`` alternate 5.4 um apart, so each net has a strap every 10.8 um. The
centre of the first strap lies 2.0 um from the west edge of the core. Under them the block
has M5 and M6 straps at a 5.4 um pitch, over the SRAMs too, and M1 and M2
rails along the rows.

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
workload's power of 53.0 mW, of which 39.9 mW are the SRAMs' estimate.

Register port
-------------

The SoC's bus bridge is the master of a four-phase handshake on ``reg_clk``.
It runs one access at a time:

#. Raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
   hold all four.
#. Wait for ``reg_ack``, and take ``reg_rdata`` with it after a read.
#. Drop ``reg_req``.
#. Wait for ``reg_ack`` to fall before the next request.

An access normally takes a few ``reg_clk`` cycles, because the request and
the acknowledge each cross a two-flop synchronizer. A write to ``SEQ_COMMIT``
or ``SEQ_COMMAND`` while a beam switch is pending waits for the open dwell to
close, and the bridge must not time it out. ``reg_rst_n`` and ``core_rst_n``
may be applied alone and at any time. A request that the bridge holds through
a reset of either domain is taken again as a new access once the reset has
ended, so the bridge must drop ``reg_req`` during a reset if a repeated write
would matter. After a core reset software finds the ``core_reset`` event set
in ``EVENTS``, and it then loads and arms the sequence banks again.

Scan
----

The block has full scan with 16 chains, from ``scan_in[n]`` to
``scan_out[n]``. In the ``shift`` mode ``scan_mode`` and ``scan_en`` are both
1 and ``scan_clk`` runs at 100 MHz. A clock multiplexer behind each
functional clock port (``core_clk``, ``fwd_clk_i``, ``fwd_clk_q``,
``reg_clk``) then selects ``scan_clk``, so every flop shifts on one clock. The
clock gates are the kit's ICG cells with their test enable on ``scan_en``,
and they pass the clock during shift whatever their functional enable. The
reset synchronizers are held inactive by ``scan_mode`` and are on no chain,
so shifting never resets a flop. The scan ports have 4.0 ns each way against
``scan_clk`` in ``shift``. The chain lengths are known once the chains have
been stitched after placement.

In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0, ``scan_in`` is
ignored and ``scan_out`` carries no data. The block is timed in ``func`` and
``shift`` only, so a capture cycle on ``scan_clk`` with ``scan_en`` low is not
covered by its timing sign-off.
