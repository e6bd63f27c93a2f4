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
arrival did not move (311.0 against 311.6 ps). In release 2.0 the latest registers are the phase
smoother's, in the band's lower half at about y = 29 um, and in release 1.1 they were the
derotator's at the east edge. The earliest came 17 ps sooner. They are the return bus's first stage
and its neighbours, held in the rows under the north pins at the band's top (y = 115 to 119 um). We
did not trace why the tree reaches them sooner than in release 1.1. So the skew nearly doubled,
while every figure stays well inside its limit, and the port registers, which the port budgets count
from the mean, stay within 15 ps of it against 30 ps allowed.

We left the tree as it was built. The worst setup path at SS kept +24.9 ps after the ECO round and
the sign-off passed hold at every corner, so the wider spread cost no slack that a limit needed. The
lane trees are placed by the same script and their figures barely changed.

What was not checked
--------------------

- The core tree was built once. We did not try a tree with the skew target of release 1.x's
  script lowered, or with the return bus's first stage on a branch of its own.
- The clock figures are the project's own report. The sign-off's clocks check passed on the same
  database, with its own limits.
