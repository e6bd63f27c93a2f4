The first whole sign-off of the frozen RTL
==========================================

Run full-6 is the flow from synthesis to the hand-off views on the frozen RTL (commit 55b3a5c) with
the committed floorplan, constraints and stage scripts, started from an empty build folder with
``make views`` on 8 threads. We then ran the whole sign-off with ``--record`` and ``make
own-checks`` on its ECO round. The flow was run twice from the same committed inputs, before and
after the constraints learned to leave the input driver out of a timing view, and both runs gave the
same slacks, areas and views byte for byte.

Stages
------

Slack is from each stage's own report at the slow corner for setup and over both corners for hold,
in ps. The flow's worst setup slack is 0.0 at every stage, at the D pin of a lockup latch that
borrows time, so the setup column gives the worst core-clock register path. TNS was 0 at every stage.

============ ======== ======= ====== ========== ===== ========
Stage        Time (s) Setup   Hold   Overflow   DRC   Area
                                                      (um2)
============ ======== ======= ====== ========== ===== ========
Synthesis    120
Floorplan    3                                        14,860
Placement    25       +32.9   +22.8                   15,489
Clock trees  42       +17.7   +6.7                    15,730
Routing      45       +32.9   +4.0   0          0     15,924
Finish       27
ECO round    39       +32.9   +4.0   0          0     15,924
Views        72
============ ======== ======= ====== ========== ===== ========

Repair after the clock trees removed 782 buffers, inserted 523 and added 1,901 hold buffers. Global
routing left two gcell edges over the adjusted capacity, both with free tracks. The ECO round found
no miss and changed no cell. The worst setup path at SS is in the interpolator::

    u_interpolator.ted_mid_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  885.48  852.62   32.85 (MET)

Sign-off
--------

The whole run with ``--record`` ended in ``SIGNOFF PASS cygnus_demod: 29 passed; not applicable:
frozen, antenna, levels, faults, record``. It wrote its figures to ``runs/signoff.csv``. ``frozen``,
``levels`` and ``faults`` had nothing to judge, and the kit has no antenna rules. A run on the same
layout an hour earlier, without ``--record``, had failed only ``record``, because the table did not
exist yet. After the bench gained the runs that kill two more mutants (commit b6d94b0), the whole
sign-off ran again with ``--record`` on the same layout and ended in the same verdict, with the same
figures except the mutants and a bench time of 20.6 s. Figures from that last report:

========================================= ======================
Figure                                    Value
========================================= ======================
Bench symbol rate                         500 Msym/s
Setup slack, both modes, SS, TT and FF    met (0.0 reported)
Hold slack, worst (FF)                    +4.8 ps
Hold slack, SS                            +28.1 ps (func), +31.3 ps (shift)
Cells after synthesis (logic)             43,179 (43,032)
Placed cells with taps, fill and repair   54,421
Utilization                               56.2%
Power at TT, bench workload               53.0 mW, 39.9 mW of it the SRAMs
Static IR drop, worst rail                1.27% (8.9 mV)
Router violations, DRC markers judged     0, 0
Line and branch coverage                  98.8%, 97.5%
Mutants killed, all and control           93.3%, 90%
========================================= ======================

Its notes say what it left out: the SRAMs have typical views only, so their timing and power are
estimates; the DRC deck ran on 63 of 315 windows and does not judge 23,194 markers in 15 rules that
the kit's own blocks break too; LVS traced metal and vias to the cells' pins without a device
deck; 468 of 31,123 compare points of the RTL equivalence rest on 20,000 random cycles; and both
equivalence checks hold ``scan_en`` at 0.

The DRC deck runs on a sample of 63 of the die's 315 windows. We ran the ``drc`` check alone four
more times on the same GDS with ``--seed 1`` to ``--seed 4``, each drawing another sample, and every
draw passed with no judged marker (22,886 to 24,040 markers in the rules that are not judged). The
draws overlap, and we did not count how many windows they cover together.

Own checks
----------

``make own-checks`` passed on the ECO round::

    PASS scan_shift: 16 of 16 chains, 605 to 620 shift cycles, 10961 bits at scan_out as shifted in
    PASS clock_report: core_clk SS insertion 311.6 ps (early 288.2), skew 18.2 ps, 580 port registers -8.1 to +9.0 ps of the mean 302.2 ps; FF insertion 191.9 ps (early 179.2), skew 20.8 ps, 580 port registers -6.1 to +8.9 ps of the mean 180.9 ps
    PASS lane_spread: both lanes at SS and FF: insertion up to 118.4 ps, clock spread up to 11.2 ps, data spread up to 0.2 ps, window -101.1 to -41.6 ps
    PASS vt_share: SLVT 1391 of 54421 cells, 2.6% (max 32%); utilization 52.0% at the floorplan, 55.8% in build/eco/cygnus_demod.def
    PASS exception_proof: 24 scan flop cells ignore SI with SE = 0 and D with SE = 1; 9905 scan flops take SE from scan_en uninverted

The four-state reset run passed on the RTL and on the netlist. The lane table is
``runs/full_6_lane_spread.rst``. ``make own-checks-bad`` showed every check failing on its faulty
input. The utilization of the vt_share line counts cell and SRAM area in the DEF, and the sign-off's
counts its own way, hence 55.8% against 56.2%.
