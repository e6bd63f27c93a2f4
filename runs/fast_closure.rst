Closing release 3.0 at 870 ps
=============================

Release 3.0 is release 1.1's RTL at a 870 ps core period in release 2.0's outline and pins. We
judged each change at synthesis, placement and global route, and took it through the ECO round
only once those looked right. Four runs changed the outcome. Each line of the tables below comes
from the run that the column names. Slack is the worst ``core_clk`` setup slack at SS from the
stage's own timing report (estimated wires at placement and global route, extracted after detailed
routing) unless a line says otherwise.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it was
   * - fast-0
     - Synthesis at 870 ps as release 1.x's at 941 ps, with no margin of its own for the timing loop
       (``make fast-synth FAST_LOOP_MARGIN_PS=``), then the flow through routing. The clock gates
       were moved to their registers and the chains cut by release 2.0's rule.
   * - fast-1
     - Synthesis with a 60 ps margin on the timing loop's registers, the rest as fast-0.
   * - fast-gate-trial
     - fast-1 with the chains shared evenly, through the ECO round and a whole sign-off. ``make
       fast-gate-trial`` rebuilds its tree and ECO round from the grade's placement.
   * - fast-2
     - The release candidate: as fast-gate-trial, with the clock gates left where placement puts
       them, as in release 2.0.

The timing loop in synthesis
----------------------------

The integrator, the filter output and the NCO phase each loop through one register and step on
consecutive cycles, so they can't be retimed. Synthesis at 870 ps built their 22-bit and 24-bit
adders as ripple chains, and its own timing of them, with the derates and under the plain
constraints, missed:

::

    Endpoint u_timing_loop.integ[5]$_DFF_P_/D, slack -20.5298, from u_timing_loop.integ[0]$_DFF_P_/CLK
    Endpoint u_timing_loop.filter_out[1]$_DFF_P_/D, slack -13.1880, from u_timing_loop.integ_kp[0]$_DFF_P_/CLK

The plan expected the class to start about 63 ps short, from release 1.1's +8.1 ps at 941 ps. We gave
the 68 registers a bound 60 ps tighter than the clock's, which only synthesis sees
(``SYNTH_LOOP_MARGIN_PS``), and added a check that the netlist meets the class under the plain
constraints before it is laid out (``scripts/loop_slack.py``):

::

    PASS loop_slack: at 870 ps, worst setup slack integ +73.7 ps, filter_out +61.9 ps, eta +56.0 ps

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - fast-0
     - fast-1
   * - Timing loop in synthesis's timing, worst
     - -20.5 ps
     - +56.0 ps
   * - Worst path in synthesis's timing (ideal clocks, no repair)
     - -147.5 ps
     - -160.3 ps
   * - Cells after synthesis
     - 46,236
     - 45,081
   * - SLVT share after synthesis
     - 17.1%
     - 16.0%
   * - Slack after placement
     - +40.7 ps
     - +17.6 ps
   * - Slack after the clock trees
     - +18.1 ps
     - +14.5 ps
   * - Slack after routing
     - +25.0 ps
     - +19.0 ps
   * - SLVT share after placement
     - 3.9%
     - 6.7%

The margin moves the whole netlist, not only the loop, and the rest of the design came out slower
after placement in fast-1, though by less after routing. Both meet, and only fast-1 meets the class
in synthesis's own timing, which the plan asks for before layout. In the layout of fast-2 the class
keeps +63.9 ps at placement, +54.1 ps after global route and +60.3 ps after the ECO round, the most
of any class (``make fast-class-slack``).

Scan chains
-----------

Release 2.0's rule cuts the largest group of flops into chains of the common length, adds one flop
where a cut would fall between a synchronizer's two stages, and gives the last chain what is left.
On fast-1's placement the last chain came out 17 flops shorter than the longest, one over the
floorplan check's limit:

::

    FAIL chain_balance: lengths 604 to 621 flops (spread allowed 16)

With ``scan_chain_even`` each chain takes an even share of the flops that are still left, so the
added flops spread over the chains that follow. Releases 1.0 to 2.0 don't set it and keep their
chains.

::

    PASS chain_balance: lengths 619 to 620 flops (spread allowed 16)

The core tree
-------------

Release 2.0's skew came from clock gates whose registers spread along the return band, and the
plan expected gates moved to their registers to bring the skew near 20 ps. fast-gate-trial moved
each of the 103 gates to the median of its registers before the tree was built. The gated registers
then arrived within 294.0 to 312.6 ps at SS, but the clock pins of the two lowest buffer banks hung
from a leaf one level deeper than its neighbours and arrived at 336.6 ps. The project's clock report
on the two ECO rounds:

::

    fast-gate-trial  PASS clock_report: core_clk SS insertion 336.6 ps (early 311.9), skew 42.6 ps, 580 port
                     registers -9.3 to +7.3 ps of the mean 303.7 ps; FF insertion 200.7 ps (early 187.9), skew 27.9 ps
    fast-2           PASS clock_report: core_clk SS insertion 328.7 ps (early 304.5), skew 27.3 ps, 580 port
                     registers -5.3 to +8.5 ps of the mean 312.5 ps; FF insertion 198.7 ps (early 185.9), skew 21.1 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``core_clk``, ECO round
     - Release 2.0 (compact-1)
     - fast-gate-trial
     - fast-2
   * - Insertion delay, SS / FF
     - 311.0 / 185.1 ps
     - 336.6 / 200.7 ps
     - 328.7 / 198.7 ps
   * - Skew, SS / FF
     - 34.4 / 22.3 ps
     - 42.6 / 27.9 ps
     - 27.3 / 21.1 ps
   * - Mean arrival, SS / FF
     - 291.9 / 172.7 ps
     - 303.7 / 180.8 ps
     - 312.5 / 185.6 ps
   * - Setup slack after the ECO round, SS
     - +24.9 ps
     - +23.8 ps
     - +25.6 ps

With the gates where placement puts them, the new netlist's tree already has 27.3 ps of skew, less
than release 2.0's, so release 3.0 keeps release 2.0's rule. The trial stays in the flow
(``flow/fast_gate_trial.tcl``) so that its figures can be made again. We did not try to feed the two
bank clocks from a shallower leaf in a run that we kept.

Why the core clock arrives later
--------------------------------

Release 3.0's mean core clock arrival at its registers is 20.6 ps later at SS than release 2.0's
(312.5 against 291.9 ps), and the SoC balances its tree to that figure. ``make clock-trace`` walks
``core_clk`` on the two final databases, read-only, at SS with extracted wires, from the port through
every cell that passes the clock on to each of the 9,296 registers (the SRAMs apart, as the clock
report takes the mean). Its output in run release-3.0b, release 2.0 first:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``core_clk`` at SS, final database
     - Release 2.0
     - Release 3.0
     - Change
   * - Mean arrival at the registers
     - 291.9 ps
     - 312.5 ps
     - +20.6 ps
   * - of which in cells / in wires
     - 262.6 / 29.3 ps
     - 283.6 / 28.9 ps
     - +21.1 / -0.4 ps
   * - Cells on a register's path, mean
     - 8.28
     - 9.59
     - +1.31
   * - 7,276 gated registers: cells before the gate, arrival at the gate
     - 5.18, 187.8 ps
     - 6.24, 208.2 ps
     - +1.06, +20.4 ps
   * - the same: gate to register
     - 104.5 ps
     - 104.3 ps
     - -0.3 ps
   * - 2,020 ungated registers: cells on the path, arrival
     - 8.04, 290.4 ps
     - 10.00, 312.9 ps
     - +1.96, +22.5 ps
   * - Leaf nets behind the gates, registers a leaf
     - 262, 27.8
     - 343, 21.2
     - +81, -6.6
   * - 85 clock gates, mean distance from the trunk end (by gate / by register)
     - 63.3 / 62.3 um
     - 57.6 / 62.3 um
     - -5.7 / 0.0 um

The first four cells are the same in both: the port buffer, the scan clock mux (OA222x2), and the
BUFx16f trunk from the mux to the core's centre, whose end drives at 139.9 and 138.8 ps. Below that, by
level (cells that the level above drives, their masters, and the routed wire of the nets that feed
them):

======= ================================================ ================================================
Level   Release 2.0                                      Release 3.0
======= ================================================ ================================================
5       6: BUFx12f 3, BUFx16f, BUFx6f, ICGx1; 186 um     3: BUFx12f 3; 139 um
6       21: 16 buffers, ICGx1 5; 454 um                  10: 9 buffers, ICGx1; 209 um
7       105: 27 buffers, ICGx1 78; 984 um                30: 20 buffers, ICGx1 10; 404 um
8       246: 245 buffers, ICGx1; 1,863 um                66: 36 buffers, ICGx1 30; 558 um
9       156 buffers; 10,271 um                           237: 193 buffers, ICGx1 44; 2,070 um
10      registers; 3,726 um                              325 buffers; 6,529 um
11                                                       registers; 7,296 um
======= ================================================ ================================================

The extra delay is all in cells, and all of it accrues between the trunk end and the clock gates:
the gates are reached through one more buffer on average, and behind them the delay to the
registers is the same. The ungated registers, which the tree builder balances to the gated ones, go
two levels deeper. The gates are not farther from the trunk end. The largest gate,
``u_header_detector.u_array_gate`` with 2,646 registers (28% of all), hangs straight from the trunk
end in release 2.0 (147.6 ps at its input) and behind one more BUFx12f in release 3.0 (175.2 ps).

``make clock-trial`` (run trace-1) parts the cause. It runs the clock tree stage of each release at
941 ps and at 870 ps on a copy of its placement and traces the trees with placement parasitics. The
runs at each release's own period gave that release's clock tree DEF byte for byte.

======================== ================ ================ ================ ================
Clock tree stage         2.0 at 941 ps    2.0 at 870 ps    3.0 at 941 ps    3.0 at 870 ps
======================== ================ ================ ================ ================
Mean register arrival    305.5 ps         315.9 ps         313.8 ps         325.3 ps
Change against the first                  +10.4 ps         +8.3 ps          +19.8 ps
Cells on a path          8.28             9.12             8.75             9.59
Leaf nets behind gates   262              261              382              343
Leaf nets, ungated       100              127              85               85
Leaf slew aim (its log)  37.5 ps          35.7 ps          37.5 ps          37.5 ps
======================== ================ ================ ================ ================

The later arrival is already in the tree as built (+19.8 ps, +20.6 ps after routing), and it parts
into about 10 ps from the period and 8 ps from release 3.0's placement, which add. On release 2.0's
placement at 870 ps the tree builder aimed its leaves at a slew of 35.7 ps instead of 37.5 ps, made
127 leaves for the ungated registers instead of 100, and hung the array gate one level deeper. On
release 3.0's placement at 941 ps it kept the 37.5 ps aim but split the gated registers into 382
leaves instead of 262. At 870 ps on release 3.0's own placement the aim stayed at 37.5 ps; the
builder's log gives it as "the libraries' pace and -load_ratio", and we did not trace further inside
the builder.

No layout changed in this job. The grade meets its insertion limit (328.7 of 350 ps) and its
timing views carry its own latency, so none is needed for the release. An SoC that must keep
release 2.0's balance would need a clock tree stage for the grade that fixes the leaf slew aim
(``-max_slew``) and the leaf size instead of leaving them to the builder, and feeds the largest gates
from the trunk end, judged with ``make clock-trial`` at the clock tree stage before any routing. That
was not tried.

Pins
----

Release 2.0 placed the lanes, the return bus, ``core_clk`` and ``core_rst_n`` by position and left
the other 183 pins to the pin placer inside a region. The grade places all 725 signal pins by name at
the layer and rectangle of release 2.0's abstract. The floorplan DEF of fast-1 already had every pin
shape, position and orientation of release 2.0's final DEF, and the abstract that fast-2's views
wrote is release 2.0's byte for byte. The floorplan check holds both DEFs to the abstract:

::

    PASS pin_positions_placed: 727 pins with 758 shapes, each on the layer and at the rectangle of
    views/compact/cygnus_demod.lef, in units of 1/1000 um

Placement and congestion
------------------------

The placement of fast-2 follows release 2.0's regions, and its global route differs from release
2.0's by at most 7% in any region's worst-layer demand (``make fast-congestion``, ``make
fast-record-pictures``). The table gives the global route's wire in each region and the gcell edges
over the router's adjusted capacity, release 2.0's first.

.. figure:: fast_place.png
   :width: 480

   fast-2 after placement.

.. figure:: fast_congestion.png
   :width: 480

   Global-route demand of fast-2 over the free tracks, worst layer of each gcell, with the edges over
   the router's adjusted capacity numbered.

================ ============== ============== ===================
Region           Release 2.0    fast-2         Edges over capacity
================ ============== ============== ===================
west             123.8 mm       130.2 mm       0 and 0
sequence channel 27.8 mm        26.4 mm        14 and 14
band             86.8 mm        90.1 mm        4 and 3
channel          36.3 mm        36.4 mm        0 and 0
east strip       23.5 mm        24.2 mm        0 and 0
block            326.3 mm       334.4 mm       22 and 21
================ ============== ============== ===================

What failed or was not run
--------------------------

- The bench's ``clock_stop`` run cannot run at 870 ps (the specification's section on release 3.0).
  It fails in the bench, coverage, mutant and gate-level checks of every run here, and the same run
  at 880 ps stands in (``make fast-clock-stop``).
- fast-0 and fast-1 went only through routing. Their slacks are the stage reports', not the
  sign-off's.
- Congestion was compared with release 2.0 on fast-2 only (``make fast-congestion``). Its global
  route left 21 gcell edges over the router's adjusted capacity against release 2.0's 22, and the
  detailed route had no violations.
