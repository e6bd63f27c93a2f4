Release 3.1: spare cells
========================

Release 3.1 is release 3.0's routed layout with islands of spare cells in its free sites, made by an
ECO stage on release 3.0's final database, for later changes in the metal and via layers alone. The
plan is the architecture's section "Release 3.1: spare cells for metal-only changes"; its review is
rows H1 to H5 of the design review. Runs:

- spare-0, 2026-12-22: ``make spare spare-check spare-check-bad`` on release 3.0's final database as
  rebuilt from commit af4a72e on an empty build folder. It left the spare flip-flops' clock pins open
  (below).
- spare-1, 2026-12-22: the stage again from commit 91b7192's scripts, then ``make spare-checks``,
  ``make spare-views spare-handoff spare-picture`` and ``signoff run signoff/cygnus_demod_spare.toml
  --record`` (own ``--out``), and ``make spare-compare`` against a sign-off of release 3.0 in the same
  build.
- release-3.1: the fresh-clone release run (``runs/release_3_1.rst``).

.. image:: spare_islands.png
   :alt: release 3.1's cells with the 103 spare islands boxed, red for a tile, blue for the register block

The picture (``make spare-picture``) shows the cells of release 3.1 without routing, each tile island
boxed in red and the four register-block islands in blue. The dark blocks are the eight SRAMs.

The ECO stage
-------------

``flow/spare.tcl`` (``make spare``) reads release 3.0's final database (``build/fast/eco``), takes
out the fill, finds the 15 um tiles of the core and the free sites in them by query, and places
13-cell LVT islands (two INVx2, BUFx4f, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XNOR2x1, SDFHx1,
TIEHIx1, TIELOx1), widest cell first, each at the free sites nearest its tile's centre. Macro halos
and each lane's capture cells, with a row above and below, are kept out. The inverters' and the
buffer's inputs are tied to the island's TIEHI (net ``<island>_high``), every other input to its
TIELO (net ``<island>_low``), the flip-flop's CLK, D, SE and SI among them; outputs are open.
Spares and their tie nets are fixed and marked do-not-touch. Four more islands stand 4 um
diagonally off the centre of the control registers' and register port's cells (43.3, 61.3 um). The
tie nets are routed incrementally, fill goes back, and the database, DEF and GDS are written to
``build/fast/spare``.

Two faults of spare-0 were mended for spare-1:

- The stage tied only the pins of signal type, so every spare flip-flop's CLK, a clock pin, was
  left open. The spare check read only the same pins and passed. With clock pins read, the check
  fails on spare-0's database with 103 faults, one per flip-flop; our clock report also stopped on
  the open pins. The stage now ties clock pins too.
- The tie nets were named like their tie cells (``<island>_tielo``). The sign-off's netlist reader
  refused a net and a cell of one name, so the structure and crossing checks failed at once. The nets
  are now ``<island>_low`` and ``<island>_high``.

Figures of run spare-1 (``build/fast/spare/spare.log``):

- 12 x 9 tiles; 9 hold no row and get no island (x00y00, x01y00, x04y00, x00y01, x01y01, x04y01,
  x00y02, x01y02, x04y02); 99 tile islands and 4 register-block islands, 103 islands and 1,339
  cells, 154.7 um2 of cell area. Cell and SRAM area over the core rises from 71.5% to 72.2%
  (``vt_share.py`` on both final DEFs); the plan's 66.1% to 66.8% was counted at the floorplan.
- In the eleventh column of tiles (x10, under the buffer SRAMs), the five widest cells of each of its
  9 islands found no free site inside the tile and took the nearest ones within half a tile beyond
  it (45 cells); the plan's "split within its tile" does not hold there.
- The router ended with no violation (153, 9, 2, 1, 1, then none).
- The stage's timing summary equals release 3.0's (worst setup 0.0 ps, worst hold 6.0 ps in its own
  report).

The spare check
---------------

``scripts/spare_dump.tcl`` writes the cells, the spare inputs' drivers and the pins of every leaf net
of the ungated ``core_clk`` tree (walked from the port through buffers and the scan clock mux,
stopping at clock gates); ``scripts/spare_check.py`` checks them (``make spare-check``). Run
spare-1: PASS.

- 103 islands, 1,339 cells: INVx2, NAND2x1 and NOR2x1 206 each; BUFx4f, AOI22x1, OAI22x1, XNOR2x1,
  SDFHx1, TIEHIx1 and TIELOx1 103 each, all LVT; no ``*xp*`` master; all FIRM.
- 2,575 spare inputs, each driven by its own island's tie cell.
- Worst Manhattan distance from a cell of release 3.0 (57,759 cells) to the nearest spare of each
  kind, bound 20 um:

  ======= ======== ==================
  Kind    Worst um Farthest cell
  ======= ======== ==================
  inv     14.85    _066851_
  buf     15.77    rebuffer21886
  nand    14.47    remap14247
  nor     14.47    input15
  aoi     15.58    _066344_
  oai     15.85    remap14589
  xnor    15.44    _065471_
  dff     16.52    _069130_
  tiehi   15.93    _082410_
  tielo   15.90    _080950_
  ======= ======== ==================

- H4, each register-block flip-flop to the nearest pin of the 85 ungated ``core_clk`` leaf nets
  (a tap along the wire can only be nearer):

  ================ ======== ======================================
  Flip-flop        Distance Leaf net (registers on it)
  ================ ======== ======================================
  spare_reg0_dff   0.34 um  clknet_leaf_38__030411_ (23)
  spare_reg1_dff   5.77 um  clknet_leaf_38__030411_ (23)
  spare_reg2_dff   2.04 um  clknet_leaf_40__030411_ (23)
  spare_reg3_dff   5.82 um  clknet_leaf_62__030411_ (23)
  ================ ======== ======================================

- Faulty input (``make spare-check-bad``): the north-west corner island ``spare_x00y08`` left out
  fails with six cells over 20 um.

A weakness found with it (spare-0): leaving out an interior island (``spare_x05y04``) or the
north-east corner island (``spare_x11y08``) still passes, since the neighbouring islands lie within
20 um of every cell there. The bound catches only a missing island at the core's west corners. The
check also counts inv0 and inv1, nand0 and nand1, nor0 and nor1 as one kind each when it measures
distance.

Our other checks on release 3.1
-------------------------------

``make spare-checks`` in run spare-1, on ``build/fast/spare`` with release 3.0's settings:

- Chain check (H1): every scan flop but the spares is on exactly one chain of release 3.0's chain
  file, and the 103 ``spare_*`` flip-flops are exempt by name ("spare flip-flops stand outside the
  chains until a metal-only change stitches one in"); the scan shift simulation then passed on all
  16 chains (618 to 619 shift cycles). ``make spare-chain-check-bad`` leaves
  ``u_pilot_estimator.sum_y[14]`` off chain 3 in a copy of the chain file and fails with "is on no
  chain". The same faulty input on release 1.0's placement failed as it must.
- The proof of the hold exceptions now takes a spare flip-flop only with its SE held at 0 by a tie
  cell: 9,905 scan flops take SE from ``scan_en``, 103 spares have SE held at 0. Before that change
  it failed on release 3.1 at ``spare_reg0_dff``'s SE.
- Reset simulation, clock report (core_clk SS insertion 328.7 ps, skew 27.3 ps; FF 198.7 ps,
  21.1 ps), lane spread, threshold-voltage share (SLVT 3.3%), port report and equivalence of the
  netlist with the patched RTL (equivalent) passed, as on release 3.0.

Sign-off
--------

``signoff/cygnus_demod_spare.toml`` includes the locked limits and the common settings, takes
release 3.0's design file, synthesized netlist and modes at 870 ps, and adds goals ``period_ns`` at
most 0.870 and ``die_area_um2`` at most 23,245, a ``[frozen]`` table from release 3.0's final DEF
keeping ports, pins, pin order, outline, placement, logic and clock tree with ``except =
["spare_*"]``, and ``[[rebuilt]]`` entries for release 3.0's abstract and release 3.1's own views.
No entry was needed for the unconnected spares. Run spare-1, from its output::

    PASS  frozen       8 of 8 items passed, 189 s
            note: logic: frozen.except allows 103 changes
            note: clock_tree: frozen.except allows 103 changes
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  gatesim      24 of 24 items passed, 464 s
    PASS  slack        39 of 39 items passed, 161 s
    SIGNOFF PASS cygnus_demod-spare: 30 passed; not applicable: antenna, levels, faults, record

The frozen check counted 1,339 cells added, none moved, resized or removed, and 292 nets rerouted.
Our own comparison of the two DEFs (``make spare-net-diff``, run spare-1) gives 206 nets added (the
tie nets) and 86 nets of release 3.0 with other wiring and unchanged connections, 292 in all; one
of the 86 is a clock net (``clknet_0__010889_``). ``--record`` wrote the 15 main
figures to ``runs/signoff.csv``.

Release 3.1 against release 3.0
-------------------------------

The table below (``runs/spare_compare.rst``, written by ``make spare-compare``) comes from the
two sign-offs and our clock and port reports of run release-3.1. Both sign-offs give worst setup
slack 0 in every mode and corner: their worst path ends at a lockup latch that borrows the time it
needs. The global route row gives release 3.0's last full global route; the incremental route of
the tie nets stored no congestion report of its own.

.. include:: spare_compare.rst

Not run
-------

- H5, the metal-only release's frozen check: that release is not made yet.
- No metal-only change was tried on the spares, so that a change of about 15 gates and 2 flip-flops
  fits in the register block's islands rests on the count of cells alone.
- The distance to an ungated ``reg_clk`` leaf was not measured, only to ``core_clk`` leaves.
