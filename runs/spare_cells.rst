Release 3.1: spare cells (first ECO run)
========================================

Run spare-0, 2026-12-22: ``make spare spare-check spare-check-bad`` on release 3.0's final database
as rebuilt by ``make fast-views`` from commit af4a72e on an empty build folder.

The ECO stage
-------------

``flow/spare.tcl`` reads release 3.0's final database (``build/fast/eco``), takes out the fill,
finds the 15 um tiles of the core and the free sites in them by query, and places 13-cell LVT islands
(two INVx2, BUFx4f, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XNOR2x1, SDFHx1, TIEHIx1, TIELOx1),
widest cell first, each at the free sites nearest its tile's centre. Macro halos and each lane's
capture cells (with a row above and below) are kept out. The inverters' and the buffer's inputs are
tied to the island's TIEHI, every other input (the flip-flop's CLK, D, SE and SI among them) to its
TIELO; outputs are open. Spares are placed FIRM and marked do-not-touch, with their tie nets. Four
more islands stand 4 um diagonally off the centre of the control registers' and register port's
cells (43.3, 61.3 um). The tie nets are routed incrementally, fill is placed again, and the database,
DEF and GDS are written to ``build/fast/spare``.

Figures of run spare-0 (from ``build/fast/spare/spare.log`` and ``check/``):

- 12 x 9 tiles; 9 hold no row and get no island; 99 tile islands and 4 register-block islands, 103
  islands and 1,339 cells.
- In the eleventh column of tiles (x10, under the buffer SRAMs), the five widest cells of each of
  its 9 islands found no free site inside the tile and took the nearest ones within half a tile
  beyond it (45 cells); the plan's "split within its tile" does not hold there.
- The router ended with no violation after four passes (151, 11, 2, 1, then none in its report).
- The timing summary of the stage (``timing.rpt``, extracted, both corners) equals release 3.0's
  to 0.1 ps (asynchronous and path-delay groups at the slow corner 0.1 ps lower).

The spare check
---------------

``scripts/spare_dump.tcl`` writes the cells and the spare inputs' drivers from the final database;
``scripts/spare_check.py`` checks them. Run spare-0: PASS; 2,472 spare inputs tied to their own
island's tie cell; no ``*xp*`` master; worst Manhattan distance from a cell of release 3.0 to the
nearest spare of each kind 14.47 um (NAND2, NOR2) to 16.52 um (SDFH), bound 20 um. The faulty input
(``make spare-check-bad``, the north-west corner island ``spare_x00y08`` left out) fails with six
cells over 20 um.

A weakness found with it: leaving out an interior island (``spare_x05y04``) or the north-east
corner island (``spare_x11y08``) still passes, since the neighbouring islands lie within 20 um of
every cell there. The bound catches only a missing island at the core's west corners.

Not run yet
-----------

- The distance from each register-block island's flip-flop to the nearest ungated ``core_clk`` leaf
  net (H4).
- The chain check's exemption of ``spare_*`` and its faulty input (H1); the other own checks on
  release 3.1's database.
- The sign-off configuration ``cygnus_demod-spare``, the whole sign-off, the count of rerouted nets,
  the comparison table, the hand-off views, ``make signoff`` and CI entries, and the documents.
