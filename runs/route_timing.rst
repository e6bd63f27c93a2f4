Routed timing, the ECO round and the first sign-off of timing
=============================================================

These runs took the netlist from placement through the clock trees, routing, the GDS and the ECO
round, each with a copy of the floorplan script that puts the SRAMs on the M4 tracks (see "Detailed
routing stops at the SRAM pins"). full-2 used the netlist synthesized at 17:28, and the later runs the
one of 17:52 (44,328 cells). full-5 took the placement of full-4 and ran the stages from the clock trees
on again. All ran on 8 threads.

Scan paths in the repair
------------------------

In route-2 and eco-1 the three worst setup ends and the two worst hold ends were scan inputs (SI)
behind lockup latches, timed between clocks that have no common period::

    u_sequence_store.u_dwell[0].rdata[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 303219.91 303283.16  -63.25 (VIOLATED)
    u_sequence_store.u_dwell[0].rdata[48]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 941329.06 941221.31 -107.75 (VIOLATED)

Repair goes by the worst end, so these held it back. eco-1 gained nothing on setup, left the worst real
path at -11.4 ps and added 1,247 hold buffers. The functional constraints have since bounded every SI pin
with a ``set_max_delay`` of one core period and dropped its hold check. That removed the lockup paths from
repair, but also the hold of the chains, which shift mode still needs. ``flow/scan_hold.tcl`` puts hold
on SI back for the layout's own repairs, except from the lockup latches. Within one clock domain shift
mode clocks a chain through the same tree, so the functional repair covers it. Route repair now aims
15 ps past zero, because paths that just met on global routes lost up to 11 ps once extracted (route-2).

Stages of full-5
----------------

Slack is the worst core-clock register path at the slow corner for setup, and the worst hold over both
corners, from the reports of each stage. The flow's worst setup slack is 0.0 at every stage, at the D pin
of a lockup latch that borrows time. TNS was 0 at every stage.

======================= ====== ====== ============= ========== ====== ========
Stage                   Time   Setup  Hold (ps)     Overflow   DRC    Area
                        (s)    (ps)                                   (um2)
======================= ====== ====== ============= ========== ====== ========
Floorplan (copy)        6
Placement               54     0.0    +20.5
Clock trees             79     +11.5  +8.5                            15,728
Global route, repaired         +26.3  +6.9          0
Detailed route          71     +30.0  +4.4                     0      15,911
Finish (GDS, picture)   29
ECO round               53     +30.0  +4.4                     0      15,911
======================= ====== ====== ============= ========== ====== ========

The floorplan and placement rows are those of full-4. The route stage's 71 s cover global routing,
its repair and detailed routing together. The global route had two or three gcell edges above the
capacity that the 25% layer adjustment leaves, all with free tracks. Detailed routing ended with no
violation, and the antenna check found none, as ASAP7 has no antenna rules. The ECO round found no setup
or hold miss, changed no cell and routed clean. An earlier version of it (full-3) repaired hold to a
margin of 0, which also pads ends that meet hold narrowly. That changed 1,008 cells, so the round now
aims just under zero and repairs misses only. Placement timing is by ideal clocks, the tree stage by
placement estimates, and routing and the ECO round by the flow's own extraction.

Clock figures of full-5 after the ECO round, by the flow on its own extraction (slow corner unless noted):

==================================== ==================== ===============
Figure                               Measured             Target
==================================== ==================== ===============
Core latency at registers and SRAMs  277 to 299 ps        350 ps at most
Core skew                            22 ps (fast 18)      80 ps
Port registers against the mean      -6 to +14 ps         30 ps
SRAM clocks against the mean         +2 to +16 ps
Lane capture latency                 100 to 109 ps        150 ps at most
Lane capture spread                  5.7 ps (fast 1.8)    20 ps
==================================== ==================== ===============

The step that keeps port registers near the mean moved five return bus flops, each from about +20 ps
to within 2 ps of the mean. Of the 5,124 um of wire on the double-spaced clock nets above the leaves,
85% lies on M5 and M6, 9% on M7 and 5% on M2 to M4 around pins, so the layer range that the route
script gives those nets was not kept everywhere. No wire of any net is on M8 or M9.

Sign-off of timing
------------------

``signoff run signoff/cygnus_demod.toml --only slack,electrical,clocks --out build/signoff_timing`` first
ran on full-2. Functional setup and hold passed at every corner. It failed on shift-mode hold and on
port buffers::

    fail hold/shift/FF: -0.037467 ns (at least 0), u_lane_fifo_i.wr_in_reset$_DFF_P_/QN to
         u_lane_fifo_i.u_in_reset_sync.meta$_SDFF_PP0_/D; 273 of 20863 endpoints miss, by 5.477 ns in all
    fail port_buffers: 17 ports meet logic with no buffer or pad between: core_clk, fwd_clk_i, fwd_clk_q,
         reg_clk, scan_in[10] and 12 more

Of the 273 shift-mode hold misses at FF, 262 end on a D pin, where one clock domain meets another. In
shift mode every flop loads SI, but the shift constraints still time D. The other 11 run from a scan
input to the first flop of its chain, 24 ps short at worst. full-3 gives each functional clock port a
buffer ahead of its mux and each scan input a hold cell (HB1xp67) at its pin, which the flow's estimate
put 82 ps over at FF.

The second run, on full-3, passed the port buffers and failed two things::

    fail slew/func/SS: 10 pins over; worst _049941_/A1 0.3501 ns (at most 0.32), _049948_/A1 0.3491 ns (at most 0.32)
    fail hold/shift/FF: -0.049599 ns (at least 0), u_lane_fifo_i.g_word[2].word[22]$_DFF_P_/QN to
         u_lane_fifo_i.rd_word[22]$_DFF_P_/D; 152 of 20865 endpoints miss, by 3.159 ns in all

All ten slew misses are on one net, the inverted copy of ``scan_mode``, which reaches the four clock
muxes now that they stand at their ports. Both modes hold ``scan_mode`` constant, so repair had left
that net alone. The clock tree stage now lifts that case analysis while it repairs the design rules.
Of the 152 hold misses, 151 end on D pins again, and one runs from ``scan_in[4]`` to
``u_symbol_output.skid_word[21]``, 18.7 ps short: that flop is clocked 35 ps after the mean, which one
HB1xp67 does not cover, so each scan input got an HB4xp67 in full-4. We stopped this run before its
clock checks ended, to run the same checks on full-4.

The third run, on full-4, still failed slew on the same net, and on the scan inputs::

    fail slew/func/SS: 13 pins over; worst _050569_/A1 0.3591 ns (at most 0.32), _049948_/A1 0.356 ns (at most 0.32)

With the case analysis lifted, repair had still used the slews from before, so it found nothing to
repair. Estimating the parasitics again after lifting it let repair buffer the net (14 buffers on 6
nets). The HB4xp67 at each scan pin drove the whole wire to its first flop with a 327 ps edge, so the
delay cell now stands at the first flop, behind a BUFx4 at the pin. Shift-mode hold now missed only on
D pins (131 at FF, 66 at SS), and functional hold at FF passed by 1.0 ps. This run, too, was stopped
in its clock checks, to check full-5.

The fourth run, on full-5, passed every electrical check and functional setup and hold at every
corner (hold +31.9 ps at SS, +18.6 at TT and +3.8 at FF; the worst setup slack, 0.0, is the lockup
latch that borrows time). Shift-mode hold still misses on D pins only, 109 ends at FF by -44 ps at
worst::

    fail hold/shift/FF: -0.04426 ns (at least 0), u_lane_fifo_i.g_word[2].word[22]$_DFF_P_/QN to
         u_lane_fifo_i.rd_word[22]$_DFF_P_/D; 109 of 20865 endpoints miss, by 2.403 ns in all

They are the functional crossings (lane FIFO words and pointer synchronizers, the sequence store's
staging from the register port, the control registers' read data), which in shift mode join trees of
different insertion under one clock. Every flop loads SI while ``scan_en`` is 1, so these paths carry
nothing in that mode. We have not changed the shift constraints, which still time D, and the misses
stand until they do.

All clock checks passed on full-5: a tree in both modes, clock-pin slew at TT of 36.3 ps against 60,
and every port register within its window. The core's port registers lay at most 13.9 ps from the
mean arrival at SS, against 47 ps, and the lane capture flops 64 ps from their clock's mean, against
100. The clocks and electrical groups still end as FAIL, only because the pending list keeps rows for
them under which nothing fails. The run took 24 minutes, nearly all of it in the clock checks. Sign-off's
DRC, LVS, routing and the rest were not run here.
