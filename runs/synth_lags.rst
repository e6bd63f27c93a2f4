Synthesis at 48, 64 and 80 header lags
======================================

``HEADER_LAGS`` sets the number of correlators in the header detector and is the one sizing parameter of the
design. We synthesized the whole RTL at the two ends of its accepted range and at the planned value, to see how the
cell count follows it and which value brings the placed design nearest 50,000 cells.

All three runs read one copy of the RTL, taken while the units were still being edited (SHA-256 of the files of
``design.json`` in their order: ``c9173826ed46...``). Each ran the synthesis script ``tools/synth.tcl`` as it
stands, at high effort on 4 threads, with ``constraints/func.sdc`` and ``HEADER_LAGS`` set in the environment, into
``build/synth_lags/48``, ``64`` and ``80``. The command lines and the log lines quoted below are in
``tools/logs/synth_lags.rst``.

Results
-------

Counts are from ``cell_counts.txt`` of each run. Logic cells leave out buffers and tie cells, as sign-off's size
check does, and the threshold-voltage shares are of all standard cells. The run times are wall-clock on the shared
machine, with a layout run beside them.

=========================== ========== ========== ==========
Run (``build/synth_lags/``) 48         64         80
=========================== ========== ========== ==========
Cells                       39,594     43,122     48,789
Logic cells                 39,452     42,947     48,694
Flops                       9,244      9,916      10,594
Clock gates                 101        101        101
Cell area (um2)             13,271     13,813     14,525
LVT (%)                     16.8       17.3       20.3
RVT (%)                     69.0       69.1       66.8
SLVT (%)                    14.2       13.7       12.9
Estimated miss of 941 ps    8 ps       8 ps       8 ps
Run time                    218 s      181 s      213 s
=========================== ========== ========== ==========

The count grows by about 290 cells a lag on average, but not evenly (220 a lag from 48 to 64, 350 from 64 to 80),
because each build draws its cells anew. SLVT stays well under the specification's 32%. In all three the latest path
by synthesis's estimate is a lane input into its falling-edge capture flop, from ``lane_q_data[0]`` to
``u_lane_capture_q.fall_data[0]``. At 64 lags the summary gave 43,122 cells, 9,916 of them registers, and a miss
of 8 ps against 941 ps.

That path depends on the capture flops sitting at their pins and on the short forwarded-clock tree, both of which
the layout sets, so the estimate says little about it.

Settings
--------

At 64 lags and the same RTL we first synthesized at the default effort (``make synth``). High effort gave a smaller
netlist that came nearer the clock, for about four times the run time. At the default effort the latest path ran
from the symbol buffer into the derotator's phase accumulator. A gate-level check inside synthesis then warned that
the lane FIFO's read gate would show x after power-up where the RTL has a value, so choices with an x
select are now built to give what their arms agree on where such a run shows a difference. That rebuilt a few gates
and cost nothing in cells.

============================ ============== ============ ========================
At 64 lags                   Default effort High effort  High effort, equal arms
============================ ============== ============ ========================
Cells                        46,091         43,433       43,122
Cell area (um2)              14,169         13,854       13,813
SLVT (%)                     13.6           13.7         13.7
Estimated miss of 941 ps     35 ps          8 ps         8 ps
============================ ============== ============ ========================

Placed cells
------------

The layout flow placed the high-effort netlist of ``make synth`` at 64 lags (43,792 cells, from a slightly later
RTL). The placed design held 48,367 cells without taps and macros, 1.10 times the synthesized count, and 51,590
after clock tree synthesis and its repair. With the same ratio at placement the three runs would place at about
43,700 (48 lags), 47,600 (64) and 53,900 (80) cells. Of the three, 64 lags is nearest 50,000, at placement and after
the clock tree alike, and the plan's value can stand. These are estimates: the ratio comes from one placement, and
routing will add hold buffers.

What was not checked
--------------------

* Only the 64-lag design was placed, so the timing of the 48- and 80-lag netlists rests on synthesis's estimate.
* The RTL has changed since the copy was taken (the header detector among others), so the counts will move a
  little when the RTL is frozen.
* Equivalence with the RTL was proved (exit 0 from ``tools/equivalence.sh``, under a minute each) for 64 lags only:
  on the netlists of all three settings above, on the ``make synth`` netlist of the later RTL, and on the placed,
  scan-stitched netlist of a default-effort run. The 48- and 80-lag netlists were not checked.
