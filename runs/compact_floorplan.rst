Release 2.0: floorplan of the compact outline
=============================================

Release 2.0 lays release 1.1's synthesized netlist out in a die of 3,299 sites by 469 rows (180.306
by 128.790 um, 23,221.6 um2), with the regions of the plan: the sequence SRAMs on the south edge
around their channel, the west units above them, a 26 um return band, two columns of three buffer
banks around the controller channel, and a 13.6 um east strip. The settings are ``flow/compact.tcl``,
which the release 1.0 stage scripts read (``make compact-place`` and on). We judged each try at
placement and global route, and started detailed routing only once global routing had no edge over
its real capacity and placed timing met. Three floorplans reached a detailed route. The one that
routed clean is compact-1, commit effb6c3.

.. image:: compact_place.png
   :width: 560

Return bus pins
---------------

The first floorplan stopped in the pin placer::

    [ERROR PPL-0093] Pin group of size 256 does not fit in the constrained region 85.78-111.78 at
    BOTTOM edge on a single metal layer. First pin of the group is return_out[255].

The placer keeps group pins two M5 tracks apart, so 256 pins need 24.5 um, and ``core_clk`` and
``core_rst_n`` take the south edge's middle at x = 90.16 and 90.64 um, 4.4 um inside the band's west
end. East of them 21 um is left. The floorplan script now places each side's 256 pins by hand, one
M5 track apart (12.29 um) and centred in the band, in release 1.1's order. The other groups keep the
placer and its spacing, with their order taken from release 1.1's abstract. The floorplan check finds
all 725 signal pins on release 1.1's edges and in its order.

Bank pitch
----------

The plan abutted the three banks of a column at 875 M4 pitches (42.0 um), off the rows, so that all
their pins stay on the M4 tracks. Placement and global route were clean, and detailed routing ended
with four violations at the banks::

    [WARNING DRT-9934] 4 pins can be entered only through a routing blockage or too near one
    (first: u_symbol_buffer.u_bank\[0\].u_macro/rd_out[0]).
    [WARNING DRT-9910] 4 violations are left after 11 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:_009918_ inst:u_symbol_buffer.u_bank\[1\].u_macro
        bbox = (130.5820, 85.1040) - (130.6060, 85.1520) on Layer M4

The kit's abstract of ``fakeram_256x64`` covers the whole bank with an M4 obstruction, and the M4
spacing table asks 72 nm between wide and minimum-width metal. ``rd_out[0]`` is 48 to 72 nm above
the bank's lower edge, so with the banks abutted it lies 48 nm from the obstruction of the bank
below, in banks 0, 1, 3 and 4. At 876 pitches (48 nm apart) the pins were reached, but the two banks'
obstructions broke the same rule. At 877 pitches (42.096 um, 96 nm apart) detailed routing was
clean. The three banks then reach 127.296 um against the core's top at 127.710 um.

=============================== ================== ================== ==================
Bank pitch                      875 (42.000 um)    876 (42.048 um)    877 (42.096 um)
=============================== ================== ================== ==================
Run                             compact-abutted    compact-876        compact-1
Gap between banks               0                  48 nm              96 nm
Pins reached only through a     4                  0                  0
blockage
Detailed route violations       4, at the pins     4, between banks   0
Gcell edges over adjusted       20                 15                 22
capacity (all with free tracks)
Setup at SS, global route (ps)  +24.8              +24.2              +24.2
Setup at SS, extracted (ps)     +28.5              +27.2              +24.9
Hold at FF, extracted (ps)      +8.0               +9.4               -1.3 (ECO: +5.5)
=============================== ================== ================== ==================

These figures decided the floorplan. The columns stay two of three, as the plan has them, 96 nm
apart rather than abutted. The fallback of three columns of two was built later to compare
(``runs/compact_fallback.rst``) and did not change the choice. The banks of a
column are the floorplan check's one exception to the 2.16 um spacing, at the bank pitch of the
settings. Nothing but the pitch differed between the three runs, and the differences in setup and
congestion are within what a new placement moves. The sign-off's DRC reads the SRAMs as their LEF
pins with no layout, so the 96 nm between two banks' own shapes is not checked on the merged GDS.

Placement density
-----------------

The floorplan check reports a starting utilization of 65.62% (7,476.6 um2 of cells with scan flops,
7,325.6 um2 of SRAMs), under its bound of 69.59%, the SRAMs plus 62% of the 13,504 um2 of free rows.
Placement with repair took the cells to 57.4% of the free rows, against 43.0% in release 1.0.
Placed timing at SS met after repair. The worst core-clock register path kept +13.9 ps (a CORDIC
stage of the pilot estimator), and hold met by 20.7 ps at SS on placement's estimate.

Congestion by region
--------------------

``make compact-congestion`` reads the route stage's last global route from the database, with the
router's own gcell grid and guides, and counts each layer's demand against its free tracks, per
region. The table gives release 2.0, with release 1.0's route stage, rebuilt from the committed flow,
in brackets. A ratio above 0.75 is over the router's adjusted capacity.

=================== ============ ============== ============== =============== ================
Region              Area (um2)   Wire per um2   Wire per um2   Busiest layer,  Edges over
                                                of cells       mean / p99      adjusted cap.
=================== ============ ============== ============== =============== ================
West units          7,109        17.4 (13.1)    28.1 (28.3)    0.32 / 0.67     0 (0)
Return band         3,377        25.7 (18.9)    39.3 (41.1)    0.43 / 0.75     4 (0)
Controller channel  2,055        17.6 (15.9)    72.4 (76.8)    0.32 / 0.62     0 (0)
East strip          1,933        12.2 (7.1)     19.6 (19.1)    0.27 / 0.58     0 (0)
Sequence channel    737          37.8 (38.9)    148.1 (173.7)  0.55 / 0.92     14 (0)
Whole block         23,222       14.1 (11.3)    38.3 (38.3)    0.29 / 0.67     22 (1)
=================== ============ ============== ============== =============== ================

.. image:: compact_congestion.png
   :width: 620

Release 1.0's map, at the same scale, is ``release_1_0_congestion.png``.

Wire per um2 of cells did not change, since the netlist and its wire length hardly did (326,314 um
of global route against 329,416 um). Wire per um2 of region rose by 24% over the block, 33% in the
west, 36% in the band and 72% in the east strip, which the plan estimated at about 20% from the
area left for cells. No region is near its capacity on average. The 22 edges over the adjusted
capacity are in two places, and every one of them still has free tracks:

- At the east sequence SRAM's pin edge, in the lowest 16 um of its channel (18 edges). The gcells
  that straddle the SRAM's edge have M2 and M4 blocked, and 255 of the 275 nets there are SRAM pin
  nets. Release 1.0's one edge over capacity was at the same pin edge.
- At the two ends of the return band (4 edges), on M3 and M5, among the bus pins and the registers
  held under them.

Detailed routing of compact-1 left no violation in either place.

What was not checked
--------------------

- The fallback of three columns of two (design review, finding C2) is compared in its own record,
  ``runs/compact_fallback.rst``, through detailed routing only.
- The congestion figures count the global route, not the detailed wires, and leave out wires inside
  one gcell.
- The three bank pitches were compared on one placement each, so the setup and congestion
  differences between them are not separated from placement noise.
