Clock trees: trunk, lane capture and SRAM clocks
================================================

The clock tree stage (``flow/cts.tcl``) builds the core tree from ``core_clk`` through its scan clock mux
and a trunk to the centre of the core, and a short tree for each forwarded clock. The runs below, on
placed databases, decided how the script hands the clocks to the tree builder. All figures are at the slow corner
on placement estimates, and a latency is the midway point between early and late arrival at a register's
clock pin, as ``flow/clock_report.tcl`` measures it.

Tree builder on the whole clock (cts-1)
---------------------------------------

The first run inserted the two trunk buffers and then let ``clock_tree_synthesis`` build every clock from
its port. The tree builder treated the mux's two inputs on ``core_clk`` as two sinks and gave them a tree
of their own, then put another buffer between the mux and the trunk. Together that was about 100 ps
before the trunk started::

    ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)        25.3   33.3
    ^ clkbuf_leaf_1_core_clk/Y (BUFx6f_ASAP7_75t_L)    16.2   49.5
    ^ _063081_/Y (OA222x2_ASAP7_75t_L)                 47.0   96.5
    ^ clkbuf_0_net4279/Y (BUFx16f_ASAP7_75t_L)         27.3  123.8

``report_clock_latency`` gave 317 to 405 ps at the core registers, over the 350 ps that the specification
allows. In cts-2 the port net, the mux output and the trunk are named with ``set_cts_config -skip_nets``,
and the mux is moved to its pin first.

The first version of cts-2 also compared two instance handles of different kinds when it split the
forwarded clock, so the lane capture buffer landed on the FIFO write branch and was balanced with it. The
capture flops then sat at 143 to 148 ps. Comparing names fixed it.

SRAM clocks (cts-2)
-------------------

The SRAM clock pins are taken off the clock before the tree and joined to the register tree afterwards.
Joined straight to the nearest register leaf, the SRAMs were clocked 25 to 50 ps after the mean, since each
pin loads about as much as forty flop clock pins. Each SRAM now gets a buffer of its own at the pin, fed
from the net above that leaf.

Clock gates (make-1 and cts-3)
------------------------------

On the netlist of ``make route`` (make-1) the core tree reached 350 ps at the latest register, right at
the limit. Every one of the 103 clock gates is a level of the tree, and synthesis had made them RVT. cts-3
repeated the tree on the same placement with the gates swapped to the LVT cell of the same size and a
BUFx16f at each SRAM instead of a BUFx8.

============================== ========== ========== ========== ==========
Core clock, slow corner        cts-1      cts-2      make-1     cts-3
============================== ========== ========== ========== ==========
Latency at registers (ps)      317 to 405 282 to 329 317 to 350 277 to 303
Skew (ps)                      not taken  47         33         27
SRAMs against the mean (ps)    not taken  +7 to +38  +19 to +26 -4 to +9
Port registers (ps)            not taken  -9 to +20  -3 to +5   -14 to +13
Lane capture latency (ps)      189 to 255 77 to 83   79 to 80   not taken
============================== ========== ========== ========== ==========

The cts-1 figures come from ``report_clock_latency``, which gives the early and the late extremes with
derates, so they are wider than the others. The port registers are the 581 registers on ``sym_*``,
``return_*`` and ``beam_switch`` paths, held to 30 ps of the mean. cts-3 built the tree only and ran no
repair.

``-max_skew`` of 40 and 60 ps gave the same tree in cts-3.

Port registers and the skew limit (cts-4, make-2 and cts-5)
-----------------------------------------------------------

On the netlist of 17:52, ``make cts`` (make-2) left one leaf of two return bus flops 31 ps after the
mean, over the 30 ps that the port budgets allow::

    port_registers slow  581  from   -5.7 to  +31.5 ps of the mean arrival, 303.3 ps

A tighter skew limit was the first idea. In cts-4, on the placement of the same netlist, limits of 25 and
30 ps both gave a deeper tree, 329 to 348 ps at the slow corner against 294 to 315 ps at 40 ps, which
leaves almost nothing under the 350 ps limit. The script keeps 40 ps and adds a step after the tree: a
port register more than 20 ps from the mean moves to the register leaf within 30 um, under the same
root, whose registers are clocked nearest the mean. In cts-5, on the placement of make-2, it moved the two
flops::

    cts: u_return_bus_pipe.stage1[21]$_DFF_P_/CLK moves from +31.5 ps to about +0.8 ps of the mean, on clknet_leaf_57__010923_
    cts: u_return_bus_pipe.stage1[22]$_DFF_P_/CLK moves from +30.9 ps to about +0.9 ps of the mean, on clknet_leaf_56__010923_

The port registers then lay from -5.8 to +7.6 ps of the mean. In the same run the SRAMs were up to
29 ps after the mean, which the step does not touch.
