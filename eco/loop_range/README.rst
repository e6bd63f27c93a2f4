Loop range ECO (release 1.1)
============================

Release 1.1 narrows the timing loop's clamp so that the interpolator's symbol
queue cannot overflow, and makes the change on release 1.0's routed layout.
Release 3.3 applies the three patches here and no longer needs the ECO
scripts, which stay outside the build and CI: ``eco.mk``, the ECO stage, its
views and its checks run at commit 47a6cf9, where ``make`` builds releases
1.0 to 3.2. The bench and the model have changed since, so that the clock
stops run at any core period, and ``bench.patch`` is rebased onto the new
bench. ``model.patch`` applies unchanged, at other line numbers. The replay
on release 1.0 (``replay.py``) unpacks release 1.0's model from its commit.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``rtl.patch``
     - the clamp of ``integ`` and ``filter_out`` in ``timing_loop``
   * - ``model.patch``
     - the same clamp in the reference model, and the stimulus of the new
       and the moved limit runs
   * - ``bench.patch``
     - the ``upper_limit`` run and the bench's case folder
   * - ``design.json``
     - the design file of release 1.1, which names the patched copy
   * - ``eco.mk``
     - the make targets below
   * - ``cone.tcl``
     - writes the fan-in cones of the loop filter's 44 registers from a
       database or a netlist
   * - ``patch_cone.py``
     - compares two cones and works out the patch
   * - ``eco.tcl``
     - puts the patch into release 1.0's routed database

Stages
------

``make loop-range-src`` copies ``rtl/``, ``tb/`` and ``tests/model/`` to
``build/loop_range_src``, applies the three patches in the order above, and
makes every vector set again from the patched model. ``make loop-range-synth``
synthesizes the patched copy with release 1.0's synthesis script and
constraints.

``make loop-range-eco`` starts from the ECO round of release 1.0
(``build/eco``). The cones of the registers ``integ`` and ``filter_out`` are
read from the routed database and from both netlists. ``patch_cone.py``
simulates the old and the new cone on the same register values, with half the
samples placed within two of a clamp limit, and takes an old net wherever a
new net carries the same values. Only the gates whose output has no equal in
the old cone are put in. Before the layout is touched, the equivalence check
proves the patched cone equal to the new cone at every register, so a match
that the simulation got wrong stops the stage. With one output of the patched
cone swapped for another, the proof failed at that output. The same comparison of
the two synthesized cones is written to ``synth_compare.txt`` for the record.

``eco.tcl`` then removes the fill, puts in the new cells, connects the
registers to their new inputs and sweeps the old gates that drive nothing.
New cells start at the mean place of the cells that they connect to and are
legalized with every old cell locked. Repair runs with every old cell and
every net that no new cell touches marked don't-touch, because otherwise hold
repair pads old paths that the estimate reads a few ps under the margin. The
changed nets are routed again, fill is put back and the stage writes the
database, the DEF, the GDS and ``patch_summary.txt`` with every cell added,
removed and resized.

``make loop-range-views`` writes the hand-off views of release 1.1 with the
frozen views script, and ``make loop-range-checks`` runs our own checks, the
equivalence proof and the probe check on release 1.1.
