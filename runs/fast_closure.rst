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
