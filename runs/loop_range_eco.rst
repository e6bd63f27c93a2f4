Loop range ECO (release 1.1)
============================

Release 1.1 narrows the timing loop's clamp to -516,096 to 516,095, so that W stays at or below
0.53076 and the interpolator's symbol queue cannot overflow with the lanes up to 500 ppm fast. The
change was made as a functional ECO on release 1.0's routed database (``build/eco``), with
``make loop-range-eco`` (``eco/loop_range/README.rst``). This record is run loop-range-1.

The two cones
-------------

A fresh synthesis of the patched RTL with release 1.0's script came out at 44,325 cells against
43,187, and it differs outside the timing loop too, since synthesis restructures freely. The ECO
therefore takes only the fan-in cone of the 44 changed registers (``integ`` and ``filter_out``) from
it. The comparison by simulation, with half the register values placed within two of a clamp
limit (``synth_compare.txt``, ``patch_summary.txt``):

================================================ ========= ================
Cone of ``integ`` and ``filter_out``              Cells     Of which
================================================ ========= ================
release 1.0, synthesized                          169
release 1.0, routed (after its repairs)           205
release 1.1, synthesized                          215       104 without an equal in the old synthesized cone
patch on the routed cone                          98 in     144 old cells kept, 61 left without a load
================================================ ========= ================

Most of the two adders is kept (24 of the old cone's 28 full adders), since their nets carry the same
values in both releases. The 42 OA211 cells that chose the old limit go, and what comes in is the
comparison against -516,096 and 516,095 with the cells that choose the new limit (28 OA21, 22
inverters, 8 AOI21 and 7 full adders among the 98). Bits 19 and 20 of both registers now take the
sign of the sum, which the old cone already had as one net, and bit 21 of each keeps its old input,
so 2 of the 44 registers are unchanged. Before the layout
was touched, the equivalence check proved the patched cone equal to the new cone at all 44
registers.

Repair
------

The first run repaired with the old cells marked don't-touch but their nets free. Hold repair then
found one old endpoint (``u_register_port.creg_wdata[7]``) 4.4 ps under its 5 ps margin on the
global-route estimate and padded old paths with 1,279 buffers. In the next run every net that no new
cell touches was kept from repair too, and hold repair put in one buffer, on the scan input of
``u_timing_loop.error_ki[11]``, whose net now also feeds a new cell.

The sign-off's frozen check then found six old cells of the kept cone moved by up to 0.32 um. They
had been locked only around legalization, and repair moved them. Every old cell is now locked from
the start of the script to its end.

On the global-route estimate the patched cone missed setup by 30.8 ps (``filter_out[11]``), because
the new clamp follows the adder. Setup repair aimed 15 ps past zero and came out at 5.7 ps on
extracted wires. With the old cells fixed, the cone's paths lost 10 ps from global routes to
extraction, so the aim is now 30 ps, which gave 8.1 ps:

======================================= ============ ============ ============
Loop filter paths (own timer, ps)       release 1.0  patched      release 1.1
======================================= ============ ============ ============
setup at SS, worst                      +88.7        -30.8        +8.1
hold at SS, worst                       +105.1       +100.7       +105.7
setup at FF, worst                      +450.2       +394.0       +410.6
hold at FF, worst                       +42.6        +44.1        +48.3
core clock setup at SS, whole design    +32.9                     +8.1
core clock hold at FF, whole design     +5.3                      +5.3
======================================= ============ ============ ============

"Patched" is the cone as put in, on global routes, before repair. The loop filter's paths are now
the core clock's worst at SS. Setup repair put in 62 buffers, remapped 31 small cones into 64 cells
and resized the new cells, and 69 of the 98 patch cells remain as put in. The counts in the layout:
196 cells added (69 from the patch, 64 remapped, 62 buffers, 1 hold buffer), 61 removed, no old
cell resized or moved. Fill went from 357,067 to 356,646 cells.

Routing
-------

Only the changed nets were routed again: the detailed router began with 18 violations and cleared
them in three passes, with no antenna violation, in a few seconds. The whole stage took 90 s.

Sign-off
--------

The whole sign-off of release 1.1's configuration (``signoff/cygnus_demod_loop_range.toml``) with
``--record`` on this layout, from the main checkout at commit 8fbd24f, took 30.5 minutes::

    PASS  bench        19 of 19 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 430 s
    PASS  frozen       7 of 7 items passed, 473 s
    PASS  slack        39 of 39 items passed, 532 s
    PASS  equiv        6 of 6 items passed, 581 s
    PASS  gatesim      24 of 24 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1370 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1406 s
    PASS  rtl          7 of 7 items passed, 1572 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cygnus_demod-loop_range: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the layout with release 1.0's DEF and found no change but the 61 listed
gates (``cells_added`` 196, ``cells_removed`` 61, ``cells_moved`` 0, ``cells_resized`` 0,
``nets_rerouted`` 352). A first try of the check with ``FILLER_*`` listed failed that entry as
matching no change, because the check leaves fill out of its placement comparison. The worst slacks
that the sign-off reports are those of release 1.0 (setup 0.0 ps at a lockup latch that borrows,
hold +4.8 ps at FF), and the IR drop stayed at 1.27%.

================================== ================ ================
Figure                             release 1.0      release 1.1
================================== ================ ================
synthesized cells                  43,179           44,317
cell area                          8,462.6 um2      8,474.5 um2
wire length                        329,070 um       329,664 um
power, bench workload at TT        53.0 mW          53.0 mW
hold slack, worst                  +4.8 ps          +4.8 ps
line and branch coverage           98.9%, 97.7%     99.1%, 98.2%
mutants, all and control           93.3%, 90%       93.3%, 90%
================================== ================ ================

Our own checks on the ECO's database passed (``make loop-range-own-checks``): 16 chains shifted,
the reset X-check on the patched RTL and the netlist, the core clock at 311.6 ps insertion and
18.2 ps skew at SS as before, the lane table unchanged, SLVT 1,402 of 54,556 cells (2.6%), and the
exception proof. The equivalence check proved the ECO's netlist equal to the patched RTL
(``make loop-range-eq``), and the probe check passed 16 runs on the patched bench, with the loop held
at both limits for 1,000 updates or more.

What was not checked
--------------------

The repair touched only the new cells and their nets, so the loop filter keeps +8.1 ps of setup at
SS where release 1.0 had +88.7 ps on these paths. Fill is not listed in the frozen table, for the
reason above. The DRC deck ran on its sampled windows only, as for release 1.0, and no other draw was
run on release 1.1.
