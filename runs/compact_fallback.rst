Release 2.0: the fallback floorplan of three columns of two
==========================================================

The plan for release 2.0 (architecture, section "Release 2.0: compact outline (derivative)") keeps
the buffer banks in two columns of three and names a fallback of three columns of two, for use if
the abutted banks showed a spacing error or the controller channel could not carry its pins. The
design review's finding C2 sized it: the columns need 2.16 + 16.72 + 16.1 + 2 x 16.72 + 2.16 =
70.6 um east of the return band, so the band narrows to 23 um and the west units give up 0.5 um.

The abutted columns did not route clean, and release 2.0 stands with its banks 877 M4 pitches apart
(``runs/compact_floorplan.rst``). Run compact-fallback builds the fallback with the same netlist
and stage scripts, through detailed routing, and compares it with release 2.0's route stage
(compact-1, rebuilt from the same commit). ``make compact-fallback`` rebuilds it under
``build/compact_fallback``; no release uses it.

.. image:: compact_fallback_place.png
   :width: 560

Floorplan
---------

The settings are ``flow/compact_fallback.tcl``, which reads release 2.0's and changes the regions:
return band from x = 84.2 to 107.5 um of the core (23.3 um), buffer region from 107.5 to 178.1 um,
controller channel 16.1 um, three columns. The floorplan script's branch for three columns places
the banks as follows (die coordinates of the lower left corner, from the floorplan's DEF):

============= =========== ============= =====================================================
Column        x (um)      Orientation   Pin edge faces
============= =========== ============= =====================================================
West          110.754     mirrored      the controller channel, 16.112 um wide
Middle        143.586     as drawn      the controller channel
East          160.306     mirrored      the core's east edge, 2.200 um away
============= =========== ============= =====================================================

Each column holds two banks at y = 22.368 and 64.464 um, 877 M4 pitches (42.096 um) apart as in
release 2.0, since the bank's abstract is the same. The pair is centred in the core's height, which
leaves 21.3 um of rows above and below the columns for the derotator and the buffer controller.
The middle and east columns stand back to back, their obstructions touching. The return bus's pins
stay centred in the narrower band (x = 90.828 to 103.068 um), 0.19 um east of ``core_rst_n``. The
symbol pins stay on the east edge in release 1.1's order, above the columns (y = 109.548 to
115.788 um), since the east column's pins take the middle of that edge; the south side was not
tried.

Results
-------

Both runs at 8 threads, the same netlist (release 1.1's synthesis) and stage scripts. Timing is the
route stage's own report in the function mode, core clock; hold at FF is before the ECO round.

====================================================== ==================== ====================
Figure                                                 Release 2.0          Fallback
                                                       (two columns of      (three columns of
                                                       three)               two)
====================================================== ==================== ====================
Placed core-clock setup at SS (ps)                     +13.9                +23.3
Placed hold at SS (ps)                                 +20.7                +21.3
Clock buffers from the tree builder                    524                  596
Core-clock insertion at SS, mean (ps)                  279.5                301.8
Core-clock skew at SS / FF (ps)                        33.6 / 22.2          30.0 / 27.2
SRAM clock arrival against the mean at SS (ps)         -0.4 to +16.1        +4.5 to +21.0
Setup at SS, global route (ps)                         +24.2                +25.8
Gcell edges over the adjusted capacity                 22                   6
Hold endpoints repaired after global route, first pass 7                    42
Setup at SS, extracted (ps)                            +24.9                +28.9
Hold at FF, extracted (ps)                             -1.3                 +0.3
Detailed route violations                              0                    0
Wire length (um)                                       326,134              331,593
Vias                                                   475,898              488,049
Design area (um2, cells and SRAMs)                     15,841               15,968
====================================================== ==================== ====================

Congestion by region
--------------------

``make fallback-congestion`` measures both global routes with the congestion report of the
floorplan record, per region. In the fallback the derotator's region is the buffer region above
and below the columns, and the east pin strip is the 2.2 um between the east column's pins and
the core's edge. The channel and the buffer columns cover the columns' height only.

=================== ============ ========== ============== ============== ====================
Region              Area (um2)   Cells      Wire per um2   Worst layer,   Edges over adjusted
                                 (um2)                     mean / p99     capacity
=================== ============ ========== ============== ============== ====================
West units          7,109        4,385      17.07 (17.41)  0.32 / 0.67    0 (0)
Sequence channel    737          163        38.15 (37.75)  0.55 / 0.91    6 (14)
Sequence SRAMs      3,166        0          4.89 (5.50)    0.21 / 0.67    0 (4)
Return band         2,936        1,944      26.27 (25.69)  0.43 / 0.69    0 (4)
Controller channel  1,346        326        20.60 (17.64)  0.35 / 0.67    0 (0)
East pin strip      256          0          4.44           0.10 / 0.44    0
Derotator           3,199        1,813      12.54          0.29 / 0.67    0
Whole block         23,222       8,642      14.27 (14.05)  0.30 / 0.67    6 (22)
=================== ============ ========== ============== ============== ====================

Release 2.0's figures are in brackets where the region is the same. Its east strip (1,933 um2,
1,204 um2 of cells, 12.18 um of wire per um2) has no match in the fallback.

.. image:: compact_fallback_congestion.png
   :width: 620

The six edges over capacity are at the east sequence SRAM's pin edge, the one place where release
2.0 also has them (18 of its 22). The fallback has none at the ends of the return band, where
release 2.0 has four, although its band is 2.7 um narrower: the band holds 265 um2 fewer cells,
and the return bus registers' hot spot at the band's south end is 17 + 11 edges at 0.75 against
41 + 34 at up to 0.80. The controller channel, only as tall as the columns, has a third less area
and carries 17% more wire per um2, at a worst mean of 0.35 against 0.32. The east column's pin
wires leave through the 2.2 um strip on M3, M5 and M7 (means 0.06 to 0.09, p99 at most 0.44).

Floorplan check
---------------

``make check-floorplan-fallback`` runs the project's floorplan check with the fallback's settings.
The check holds release 2.0's plan, so it passes 23 items and fails the four that describe the
columns: ``sram_spacing`` (the middle and east banks touch), ``buffer_columns`` (three columns of
two), ``buffer_grid`` (the east column stands off the site grid, since the bank is 16.72 um wide
and not a whole number of 0.054 um sites; on the grid, the two obstructions would be up to 54 nm
apart, as in the 876-pitch run that broke the M4 spacing) and ``buffer_orientation`` (the east
column faces east). Had the fallback been taken, these four rules would have to change with it.

What decided
------------

Release 2.0 stays in two columns of three, as signed off:

- The plan's two reasons to take the fallback did not arise: release 2.0's merged GDS passed the
  sign-off's DRC, and its controller channel carried every pin with no gcell edge over capacity.
- The fallback does not remove the gap between stacked banks that kept release 2.0 from abutting
  them. Its columns stack two banks each, at the same 877 pitches and 96 nm, so three of release
  2.0's four joints remain, and it adds a back-to-back joint where two banks' obstructions touch.
  Neither kind of joint is seen by the sign-off's DRC, which reads the SRAMs as their LEF pins.
- It routes at least as well: 6 edges over the adjusted capacity against 22, none in the band,
  and setup 4.0 ps better once extracted. These differences are of the size seen between the
  three bank-pitch runs of the floorplan record, whose placements differed by the pitch alone
  (setup from +24.9 to +28.5 ps, 15 to 22 edges).
- It costs 1.7% more wire, 72 more clock buffers, 127 um2 more area, six times as many hold
  endpoints to repair after global route, and a core-clock tree 22 ps longer on average, with the
  SRAMs clocked up to 21 ps after the mean.

What was not checked
--------------------

- The fallback went through detailed routing only: no GDS, ECO round, sign-off or own checks, so
  its hold at FF (+0.3 ps before an ECO) and its IR drop are the flow's figures, not sign-off's.
- Each floorplan has one placement, so the differences in setup and congestion are not separated
  from what a new placement moves.
- The symbol pins below the columns, and a derotator in one half, were not tried.
