Detailed routing stops at the SRAM pins
=======================================

The first routed run (route-1) and ``make route`` on the current netlist (make-1) both passed global
routing without overflow and stopped at the first step of detailed routing::

    [ERROR DRT-0073] No access point for u_symbol_buffer.u_bank\[1\].u_macro/rd_out[0] (fakeram_256x64).
    1594 pins have none (fakeram7_64x256/addr_in[0] FN: 1, ...). 1594 pins of blocks lie on no track of
    their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Cause
-----

Every pin of both SRAM masters is an M4 rectangle on the long edge, centred 0.060 um plus a multiple of
0.048 um above the macro's origin. The M4 tracks run at 0.012 um plus a multiple of 0.048 um, so a pin is
on a track only when the macro's y is a multiple of 0.048 um. The floorplan snaps each SRAM to a row and
places it with ``place_macro -exact``, which keeps that position. The west bank column, for example,
stands at y = 98.010 um, which is 42 nm off the grid of tracks. The router does not move tracks to pins of
blocks, and ``detailed_route -spread_off_track`` failed the same way.

Fix
---

Without ``-exact``, ``place_macro`` moves each SRAM onto the tracks (the bank above goes to 98.016 um, and
the sequence store to 1.104 um, 24 nm above the core edge). route-2 ran a copy of the floorplan script with
that one option removed, in a scratch folder, and everything after it unchanged. Detailed routing then had
no violation after its eighth pass, in 9 s of wall time on 8 threads.

The floorplan script itself still places the SRAMs with ``-exact``, so ``make route`` stops at this point
until it is changed. Every routed figure in this folder comes from a run with the copy (route-2, eco-1
and the full runs), and the runs table says so.

================================= ============ ============
                                  route-1      route-2
================================= ============ ============
SRAM pins without access          1594         0
Global route overflow             0            0
Detailed route violations         not reached  0
Worst slack on global routes (ps) -62.9        -62.2
================================= ============ ============

Both runs had one or two gcell edges above the capacity that ``set_global_routing_layer_adjustment``
leaves (GRT-9010, "all have free tracks"), in the channel between the two sequence SRAMs. No edge was
over its real capacity. The worst slack on global routes was a scan path from a lockup latch in both,
which the constraints bound later.
