Release 2.0: clock trees
========================

The clock tree stage of compact-1 (``make compact-cts``, commit effb6c3) ran release 1.x's script
unchanged on the compact placement. The core tree starts at ``core_clk`` in the middle of the south
edge, passes the scan clock multiplexer, runs a trunk to the centre of the core and is balanced over
the registers and the SRAM clock pins, with LVT buffers on M5 and M6. The SRAMs hang on the register
tree, and each forwarded clock drives its lane's capture flops from one buffer beside them. The
figures below come from the project's clock report (``make compact-own-checks``) on the ECO round's
database with extracted wires, against release 1.1's (``make loop-range-own-checks``).

=========================================== ======================= =======================
``core_clk``, 9,304 registers and 8 SRAMs   Release 1.1             Release 2.0 (compact-1)
=========================================== ======================= =======================
Insertion delay, SS / FF (limit 350 ps)     311.6 / 191.9 ps        311.0 / 185.1 ps
Mean arrival, SS / FF                       302.2 / 180.9 ps        291.9 / 172.7 ps
Skew, SS / FF (limit 80 ps)                 18.2 / 20.8 ps          34.4 / 22.3 ps
Earliest and latest arrival, SS             293.4 to 311.6 ps       276.6 to 311.0 ps
Middle 90% of arrivals, SS                  296.9 to 309.1 ps       284.0 to 304.9 ps
Port registers against the mean, SS         -8.1 to +9.0 ps         -14.6 to +11.7 ps
Port registers against the mean, FF         -6.1 to +8.9 ps         -6.9 to +8.0 ps
Lane capture insertion, spread (SS and FF)  118.4 ps, 11.2 ps       115.8 ps, 10.5 ps
Lane data less clock (SS and FF)            -101.1 to -41.6 ps      -98.6 to -41.3 ps
=========================================== ======================= =======================

The die is 10.5% narrower and 10.7% lower, and the mean arrival fell by 10.3 ps at SS. The latest
arrival did not move (311.0 against 311.6 ps), while the earliest came 16.8 ps sooner, so the skew
nearly doubled. Every figure stays well inside its limit, and the port registers, which the port
budgets count from the mean, stay within 15 ps of it against 30 ps allowed.

We traced the spread with the clock-gate report (``make compact-clock-gates`` and ``make
clock-gates CHECK_STAGE=loop_range_eco``, ``scripts/clock_gates.tcl``), which follows the tree from
each clock gate's output to its registers and gives their extent and latest arrival at SS on the
final database with extracted wires. Both releases have 85 gates on ``core_clk`` and 2,028 registers
behind no gate:

============================================ ======================= =======================
``core_clk`` at SS                           Release 1.1             Release 2.0 (compact-1)
============================================ ======================= =======================
Registers behind no gate, earliest to latest 293.4 to 311.4 ps       276.6 to 306.3 ps
Gates whose registers spread over 50 um      14                      26
Latest branch                                ``u_derotator``         ``u_phase_smoother``
                                             stage 4, 130 registers  fourth gate, 44
                                             over 100 um, 311.6 ps   registers over 89 um,
                                                                     311.0 ps
============================================ ======================= =======================

In both releases the latest registers sit behind a clock gate whose registers spread along a narrow
region: release 1.1's derotator stages up the east strip, and in release 2.0 the phase smoother's
four gates, each driving registers from y = 29 to 118 um along the return band's 26 um width, with
the gate itself near the top at y = 82 to 90 um. The gated branch's buffers then drive a long wire
back down the band. The registers of release 2.0's symbol buffer entries and derotator stages spread
in the same way (26 such gates against 14), since the smaller die stretches each region relative to
its width. The tree builder does not delay the short branches to match these, and in the smaller
die the short branches are shorter: the earliest registers, spread over the west (header detector,
control registers), the symbol buffer and the band's north end (the return bus's first stage),
arrive up to 16.8 ps sooner. 472 registers arrive before 284 ps, 147 of them the header detector's.
What we did not do is try a tree that places each of these gates at its registers' centre or splits
them, so the share of the skew that such a change would remove is not measured.

We left the tree as it was built. The worst setup path at SS kept +24.9 ps after the ECO round and
the sign-off passed hold at every corner, so the wider spread cost no slack that a limit needed. The
lane trees are placed by the same script and their figures barely changed.

What was not checked
--------------------

- The core tree was built once. We did not try a tree with the skew target of release 1.x's
  script lowered, with the return bus's first stage on a branch of its own, or with the tall gates
  moved to their registers' centre.
- The count of 472 early registers and their units came from a one-off query at SS on the same
  database, which is not committed; the table's figures come from ``scripts/clock_gates.tcl``.
- The clock figures are the project's own report. The sign-off's clocks check passed on the same
  database, with its own limits.
