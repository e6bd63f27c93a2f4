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

#. Valid is low on both lanes for at least 16 samples after ``core_rst_n``
   rises, and again after a lane flush.
#. Valid rises on a rising-edge sample, at the same sample index on both
   lanes.
#. Valid then stays high on both lanes while the stream runs. A pair that
   contains a low valid is discarded by its lane.

The 16 samples come from the reset path of the write side. After
``core_rst_n`` rises, the write side leaves reset through three flops on its
forwarded clock: the two flops of its reset synchronizer and the reset
register of the capture unit. Three rising edges at 500 MHz take up to 6 ns,
and a first flop that resolves late costs one more edge, so the write side is
out of reset at most about 8 ns after ``core_rst_n`` rises. Sixteen samples
last 16 ns at 1.0 GS/s, which leaves a margin of two. If valid rose earlier,
one lane could leave reset with valid already high and would never start,
while the other lane ran.

The block has no output that tells the converter of a flush. Software sees
the ``lane_flush`` event, and the converter must then drop valid on both
lanes and raise it again by the rules above. Until valid rises again the
stream stays stopped. *Open:* the specification counts the 16 samples from
the flush, which the converter cannot see, and after a flush the write side
leaves reset only after the core has released its lane hold. The point from
which the 16 samples count after a flush, in particular after a stopped
forwarded clock restarts, is not settled yet.

Port timing
-----------

Budgets on the core-clock ports count from the mean arrival of ``core_clk`` at
the block's registers, not from the ``core_clk`` pin. The SoC balances its own
flops to the same arrival, so the insertion delay of our tree (at most 350 ps,
with at most 80 ps of skew) cancels between the two sides. What a port flop
still pays is its own offset from the mean, which is held within 30 ps, and
5% OCV on the part of its clock path that it does not share with the mean.
The offset is measured on the first clock tree, which has not been run yet.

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
13 pin-to-flop delays of a lane match within 30 ps. The routed spread table at
SS and FF has not been made yet.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are its M7 straps. The SoC's M8
grid runs over the block and feeds these straps where it crosses them. The
static IR-drop limit is 2.5% per rail, from the M7 pins to every cell and SRAM
pin, with the pins fed from M8 at the pitch below and 2.0 mW taken for each of
the eight SRAMs. The SRAM power is an estimate, because the macros have a
typical timing view only.

The drop in the SoC's own grid down to our M7 pins adds to ours. The 2.5% is
the block's share of the chip's limit, and the SoC must budget its own drop to
the pins on top of it.

*Open:* the M8 feed pitch has not been fixed yet. It will be the pitch that
the block's IR-drop analysis assumes, and the SoC's M8 grid must feed the M7
straps at that pitch or closer.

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
may be applied alone and at any time. The bridge should hold ``reg_req`` low
while ``reg_rst_n`` is low, because the handling of a request held through
that reset is still open in the interface description.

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
