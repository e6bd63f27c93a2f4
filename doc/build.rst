Cygnus-DEMOD build and checks
=============================

The block builds from its own checkout with make and the installed tools. Each stage runs again
only when the content of its inputs changes, and every result can be rebuilt from the committed
files. ``build/`` is made by the flow and never committed.

``rtl/``, ``tb/`` and ``tests/model/`` hold release 1.0's frozen sources. Each later change of the
design is a set of patches that make applies in order to a copy: release 1.1's in
``eco/loop_range/``, release 3.2's in ``eco/lanes_started/`` and release 3.3's in
``eco/lane_reset/``. Release 3.3, the current release, is that copy in ``build/lane_reset_src``,
synthesized at 870 ps and laid out with the settings of ``flow/fast.tcl`` (which build on
``flow/compact.tcl`` and ``flow/settings.tcl``), then taken through its ECO round and the spare
stage (``flow/spare.tcl``) to its final database in ``build/fast/spare``.

Releases 1.0 to 3.2 build and sign off at commit 47a6cf9, with their own flows, release 1.1's ECO
and release 3.2's metal-only change. Those ECO scripts and the other releases' configurations stay
in the tree for reference, outside the build and CI.

Tools
-----

The project needs the machine's sign-off command ``signoff``, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in ``tools/README.rst``, with the step
that each one runs. Beside them it uses OpenROAD for the layout pictures, ImageMagick to scale the
README's picture and mark the record's pictures, KLayout for the GDS merge and the congestion maps
(its Python module, which ``.ci/run`` installs if python3 lacks it), Verilator, SymbiYosys with Yosys
and Yices for the formal checks, GNU Make, git, patch, and Python 3 with NumPy. ``tools/required.txt``
lists every command that the build and the checks call, and CI stops before it starts when one is
missing.

Continuous integration
----------------------

The test command is ``make ci``, which CI runs through ``.ci/run``. It runs four groups side by
side, each in order, once the patched sources are in place:

#. Function. The reference model's own checks and the bench vectors regenerated and compared, for
   release 1.0's model and for the patched one, the bench with coverage and mutants under the
   sign-off command (``make bench-signoff``), the bench runs again with the white-box probes
   (``make check-probes``) with a faulty input, and the patched bench on release 3.2's RTL, which
   must fail (``make lane-reset-bench-bad``).
#. Formal. The quick formal sets (``make formal``, ``make formal-loop-range-ci``, ``make
   formal-fast-ci``).
#. Flow. Synthesis at 870 ps with the timing loop's check, the floorplan and placement, which fail
   on an unconstrained endpoint, a constraint that names nothing, an illegal macro or an
   unconnected supply, then the equivalence proof of the placed netlist against the RTL, the early
   sign-off on the placed DEF, the floorplan check with its faulty input, and the proof of the
   timing exceptions inside one clock and the chain cover, each with its faulty inputs, on the
   placed netlist.
#. Grade. The vectors from the design file with a faulty input, the lock of the configuration,
   ``clock_stop`` and ``meet_drop`` with the probes at 870 and 941.176 ps (``make
   period-sweep-ci``), the bench copy that brings lane I back on the word grid and the RTL copy
   whose write sides reset their clock-alive bit to 1, both of which must fail, and the timing
   loop's check on a netlist synthesized at 941 ps, which must fail at 870 ps.

Every sign-off that CI runs must end in SIGNOFF PARTIAL with every check that ran passing, and make
stops on any other outcome, since the command's exit status then fails.

The spare group runs last, since it needs the whole layout: ``signoff validate`` reads the
configuration, the layout is built to its final database, and the spare check (with its faulty
input, one island left out) and the chain cover's faulty input (one design register off its chain)
run there.

The longer formal tasks run with ``make formal-all`` and ``make formal-loop-range`` only, and the
grade's full set (``make formal-fast``) runs in ``make signoff``.

We timed ``.ci/run`` on clean clones with an empty ``HOME``; the run table lists each trial.

Whole sign-off
--------------

``make signoff`` runs outside CI. From a clean checkout it builds release 3.3 to its GDS and
hand-off views, runs the sign-off command on ``signoff/cygnus_demod_lane_reset.toml``, and then our
own checks on the ECO round's and the final database, the probe checks, the equivalence proofs,
the grade's checks (``make fast-checks formal-fast``), the spare checks (``make spare-checks``) and
the checks of the lane reset handshake (``make lane-reset-checks``). A release run then adds
``signoff run signoff/cygnus_demod_lane_reset.toml --release`` on the same build. The design is one
flat level, so the sign-off's timing is the whole block's and there is no separate flat-timing run.
The sign-off must end in SIGNOFF PASS, and make stops on any other outcome. ``make
release-hashes-check`` then holds the final DEF and GDS to ``runs/release_files.sha256``, which
``make release-hashes`` writes from a build.

Make targets
------------

============================== ================================================================
Target                         Result
============================== ================================================================
``make lane-reset-src``        release 3.3's patched RTL, bench, model and vectors in
                               ``build/lane_reset_src`` (``eco/lane_reset/README.rst``)
``make fast-synth``            synthesis at 870 ps in ``build/fast_synth``, with the timing loop's
                               check
``make fast-place``            floorplan, power grid, scan stitching and placement in
                               ``build/fast``, and ``fast-cts``, ``fast-route``, ``fast-finish``
                               and ``fast-eco`` go on
``make spare``                 spare islands on the ECO round's database: the final DEF and GDS
                               in ``build/fast/spare``
``make views``                 hand-off views of the final layout (``views/README.rst``)
``make handoff``               copies the abstract and timing views into ``views/lane_reset/``
``make layout-picture``        ``doc/layout.png`` from the finished layout
``make own-checks``            the project's own checks on the latest stage
                               (``scripts/README.rst``)
``make check-probes``          every bench run with the white-box probes, latencies and covers
``make port-report``           worst slack of each port group in both modes at SS and FF
``make formal``                the formal checks that CI runs, ``make formal-all`` runs them all
``make vectors``               release 1.0's bench vectors from its reference model
``make fast-checks``           our checks, the port report, equivalence, the floorplan and probe
                               checks with their faulty inputs, the grade's vectors and the
                               period sweep, on the ECO round's database
``make period-sweep``          ``clock_stop`` and ``meet_drop`` with the probes at 867, 870, 876
                               and 941.176 ps, ``period-sweep-bad`` its faulty bench
``make formal-fast``           the queue proof and the loop's assertions against an 870 ps core,
                               with lanes from 500 ppm slow to 500 ppm fast
``make spare-checks``          the spare check and its faulty input, our checks, the chain
                               cover's faulty input, the port report, equivalence and the rewired
                               nets, on the final database
``make lane-reset-checks``     the handshake's bench runs from power-up states and the faulty
                               inputs on release 3.2's RTL
``make signoff``               the final layout, its views, the sign-off and our checks
``make release-hashes-check``  the final DEF and GDS against the committed list
============================== ================================================================

Repository
----------

============================ ==================================================================
Folder                       Content
============================ ==================================================================
``doc/``                     specification, interface description, integration notes, design
                             review table, these notes
``rtl/``                     release 1.0's frozen RTL, one module per file, top ``cygnus_demod``
``tb/``                      release 1.0's self-checking testbench and the project's SRAM models
``tests/model/``             bit-true reference model, stimulus, header-search coverage check
``tests/cases/``             release 1.0's bench vectors, generated by
                             ``tests/model/make_cases.py``
``constraints/``             ``func.sdc`` and ``shift.sdc``, and the proofs of their exceptions
``flow/``                    floorplan, power grid, scan, placement, clock tree, routing, ECO,
                             spare stage and hand-off views, with the settings of each release's
                             layout
``eco/lane_reset/``          release 3.3's patches, design file, source stages and checks
``eco/loop_range/``          release 1.1's patches and design file, which release 3.3 applies,
                             and its ECO scripts, which run at commit 47a6cf9
``eco/lanes_started/``       release 3.2's patches, which release 3.3 applies, and its ECO
                             scripts, which run at commit 47a6cf9
``designs/``                 release 3.0's design file, used at commit 47a6cf9
``formal/``                  formal checks (``formal/README.rst``)
``views/``                   hand-off abstract and timing views of every release, generated
``tools/``                   tool command lines and the synthesis and equivalence scripts
``scripts/``                 the project's own checks and reports
``signoff/``                 sign-off configurations, locked limits, pending list
``runs/``                    run table and records
``.ci/``                     CI entry point
============================ ==================================================================

RTL freeze
----------

The RTL was frozen at commit 55b3a5c. A later RTL change needs a reason from a report, a review or a
failing test, and its commit and run record say which. Each change is a patch that make applies to
a copy, so ``rtl/`` stays release 1.0's: release 1.1's in ``eco/loop_range/``, release 3.2's in
``eco/lanes_started/`` on top of it, and release 3.3's in ``eco/lane_reset/`` on top of both.
