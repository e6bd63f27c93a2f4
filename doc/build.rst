Cygnus-DEMOD build and checks
=============================

The block builds from its own checkout with make and the installed tools. Each stage runs again
only when the content of its inputs changes, and every result can be rebuilt from the committed
files. ``build/`` is made by the flow and never committed. Release 1.0 is built from ``rtl/`` and
the committed flow. Release 1.1 is a patch set in ``eco/loop_range/`` that make applies to a copy in
``build/loop_range_src``. Release 2.0 lays out that copy's synthesized netlist afresh with the
settings of ``flow/compact.tcl``, and release 3.0 synthesizes the copy again at 870 ps and lays it
out with the settings of ``flow/fast.tcl``. Release 3.1 adds spare cells to release 3.0's final
database in one more stage (``flow/spare.tcl``). Release 3.2 is a second patch set, in
``eco/lanes_started/``, applied on top of release 1.1's in ``build/lanes_started_src``, and an ECO
stage on release 3.1's final database that changes only connections and wires. The stage scripts are
the same for every release.

Tools
-----

The project needs the machine's sign-off command ``signoff``, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in ``tools/README.rst``, with the step
that each one runs. Beside them it uses OpenROAD for the layout pictures, ImageMagick to scale the
README's picture and mark the record's pictures, KLayout for the GDS merge, the congestion maps and
release 3.2's per-layer GDS comparison (its Python module, which ``.ci/run`` installs if python3
lacks it), Verilator, SymbiYosys with Yosys
and Yices for the formal checks, GNU Make, git, patch, and Python 3 with NumPy. ``tools/required.txt``
lists every command that the build and the checks call, and CI stops before it starts when one is
missing.

Continuous integration
----------------------

The test command is ``make ci``, which CI runs through ``.ci/run``. It runs five groups side by
side, each in order, once release 1.1's patched sources are in place:

#. Function. The reference model's own checks and the bench vectors regenerated and compared, for
   release 1.0 and for release 1.1's patched model, the bench with coverage under the sign-off
   command for both releases and with mutants for release 1.1, and the bench runs again with the
   white-box probes (``make check-probes``, ``make loop-range-probes``).
#. Formal. The quick formal sets of releases 1.0, 1.1 and 3.0 (``make formal``, ``make
   formal-loop-range-ci``, ``make formal-fast-ci``).
#. Release 1.0's flow. Synthesis through placement, which fails on an unconstrained endpoint, a
   constraint that names nothing, an illegal macro or an unconnected supply, then the equivalence
   proof of the placed netlist against the RTL, the early sign-off on the placed DEF, the floorplan
   and scan check with its faulty input, and the proof of the timing exceptions inside one clock on
   the placed netlist.
#. Release 2.0. The lock of its configuration, its flow through placement, the early sign-off and
   the floorplan check.
#. Release 3.0. The check of its design file against release 1.1's, with a faulty input, its vectors
   from its own design file, with a faulty input, the lock of its configuration, synthesis at 870 ps with the timing
   loop's check on synthesis's own timing, placement, the early sign-off, the floorplan check with
   its faulty input, ``clock_stop`` and ``meet_drop`` with the probes at 870 and 941.176 ps (``make
   period-sweep-ci``), the bench copy that brings lane I back on the word grid, and a listed miss that
   passes, both of which must fail.

Every sign-off that CI runs must end in SIGNOFF PARTIAL with every check that ran passing, and make
stops on any other outcome, since the command's exit status then fails.

Two faulty inputs run next, since they need results of other groups. Release 2.0's floorplan check
reads release 1.0's floorplan and must fail, and the grade's timing loop check reads release 1.1's
netlist, synthesized at 941 ps, and must fail at 870 ps. Release 3.1 comes last: ``signoff
validate`` reads its configuration, release 3.0's layout is built on to its final database and the
spare stage, and the spare check (with its faulty input, one island left out) and the chain cover's
faulty input (one design register off its chain) run on release 3.1's database. Release 1.0's group
runs the chain cover's faulty input on its placement too. Release 3.2 follows: ``signoff validate``
reads its configuration, its patches are applied, the sign-off command runs the patched bench on the
patched RTL (``--only lock,design,bench``), the ECO stage runs on release 3.1's database, and four
faulty inputs must fail there: the cone proof with two outputs swapped, a used spare left off its
chain, a used spare's ``SE`` left on its tie net, and the GDS comparison with one gate moved one site
and with one M5 wire moved one track.

Release 1.0's mutants run in ``make signoff`` only, because the mutants of both releases do not fit
CI's twenty minutes. The longer formal tasks run with ``make formal-all`` and ``make
formal-loop-range`` only, and release 3.0's full set (``make formal-fast``) runs in ``make
signoff``.

We timed ``.ci/run`` on clean clones with an empty ``HOME``. Every trial below passed. Only the
last six have release 3.0's group, and only the last four its period sweep. The three trials from
86d9855 to adccdf8 read the lock as a listed miss, while the bench, the model and release 1.1's bench
patch differed from their locked copies. At b4ec800 every sign-off in CI ended in SIGNOFF PARTIAL
with every check that ran passing, the lock among them. The last four have release 3.1's group and
the last two release 3.2's too; they ran on a faster machine than the trials before them, where
release 3.0's layout stages took 2 to 3 minutes in all.

======== ======================================================== =========
Commit   Other work on the machine                                Minutes
======== ======================================================== =========
3dabcd1  release 2.0's ``--release`` run                          16.7
aeb2e6b  nothing                                                  11.8
78026b8  a whole ``make signoff``                                 13.3
afd5c1d  nothing                                                  12.0
4e7c848  a whole ``make signoff`` of releases 1.0 to 3.0              12.3
e8f8ed7  nothing                                                  13.3
86d9855  nothing                                                  13.7
22abc72  nothing                                                  13.6
adccdf8  a whole ``make signoff``                                 20.2
b4ec800  a whole ``make signoff`` of releases 1.0 to 3.0          13.2
e90ae7c  a whole ``make signoff`` of releases 1.0 to 3.1          8.5
43f3d67  nothing                                                  7.7
5f6332c  a whole ``make signoff`` of releases 1.0 to 3.2              12.3
80620a4  the same ``make signoff``                                14.9
======== ======================================================== =========

Whole sign-off
--------------

``make signoff`` runs outside CI. From a clean checkout it builds every release to its GDS and
hand-off views, ECO rounds and release 1.1's ECO included, runs the sign-off command on each
release's configuration, and then our own checks, the probe checks, the equivalence proofs, the
replay of release 1.1's stimulus on release 1.0 and the checks of releases 2.0 and 3.0. A release
run then adds ``signoff run <configuration> --release`` on the same build. The design is one flat
level, so the sign-off's timing is the whole block's and there is no separate flat-timing run. Each
release's sign-off must end in SIGNOFF PASS, and make stops on any other outcome. ``make signoff``
ends with release 3.1's checks (``make spare-checks``), its table against release 3.0 (``make
spare-compare``), release 3.2's bench faulty inputs, checks and table against release 3.1
(``make lanes-started-bench-bad metal-checks metal-compare``) and ``make clock-trace``, the trace
of the core clock of releases 2.0 and 3.0. ``make release-hashes-check`` then holds the final DEF
and GDS of all six releases to
``runs/release_files.sha256``, which ``make release-hashes`` writes from a build.

The replay on release 1.0 (``make loop-range-replay``) reads release 1.0's model and RTL from commit
39cf76d, so it needs the history back to that commit. On a shallow clone it fails with a message
that says so (``git fetch --unshallow``).

Make targets
------------

The stage targets build release 1.0. The targets of the other releases carry a prefix
(``loop-range-`` for 1.1, ``compact-`` for 2.0, ``fast-`` for 3.0) and write under their own
folder in ``build/``; release 3.1's start ``spare``, and release 3.2's ``lanes-started-`` for its
sources and bench and ``metal`` for its layout.

============================== ================================================================
Target                         Result
============================== ================================================================
``make synth``                 synthesized netlist in ``build/synth/``
``make floorplan``, ``place``  floorplan, power grid, scan stitching and placement
``make cts``, ``route``        clock trees, routing
``make finish``                final DEF, GDS and the layout picture
``make eco``                   the ECO round on the routed database, with its own DEF and GDS
``make views``                 hand-off views of every release under ``build/``
                               (``views/README.rst``)
``make handoff``               copies each release's abstract and timing views into ``views/``
``make layout-picture``        ``doc/layout.png`` from the newest release's finished layout
``make own-checks``            the project's own checks on the latest stage
                               (``scripts/README.rst``)
``make check-probes``          every bench run with the white-box probes, latencies and covers
``make port-report``           worst slack of each port group in both modes at SS and FF
``make formal``                the formal checks that CI runs, ``make formal-all`` runs them all
``make vectors``               the bench vectors from the reference model
``make signoff``               every release to its views, the sign-off of each, and our checks
``make loop-range-src``        release 1.1's patched RTL, bench, model and vectors in
                               ``build/loop_range_src`` (``eco/loop_range/README.rst``)
``make loop-range-eco``        the ECO of release 1.1 on release 1.0's ECO round, with its DEF
                               and GDS
``make loop-range-views``      release 1.1's hand-off views, ``loop-range-handoff`` commits them
``make loop-range-checks``     our checks, equivalence, probes and the replay on release 1.0,
                               for release 1.1
``make formal-loop-range``     the formal checks of release 1.1's queue and survivor 5
``make compact-place``         release 2.0's floorplan and placement in ``build/compact``, from
                               release 1.1's netlist, and ``compact-cts``, ``compact-route``,
                               ``compact-finish`` and ``compact-eco`` go on
``make compact-views``         release 2.0's hand-off views, ``compact-handoff`` commits them
``make compact-checks``        our checks, the port report, equivalence and the floorplan check
                               with its faulty inputs, on release 2.0
``make compact-congestion``    global-route congestion by region of releases 2.0 and 1.0, with
                               maps (``scripts/README.rst``)
``make compact-clock-gates``   the core tree's branch behind each clock gate at SS on release
                               2.0's final database, ``clock-gates`` on another stage
``make compact-fallback``      release 2.0's fallback floorplan of three columns of two, through
                               detailed routing in ``build/compact_fallback``, with its congestion
                               against release 2.0's, picture and floorplan check
                               (``runs/compact_fallback.rst``)
``make fast-synth``            release 3.0's synthesis at 870 ps in ``build/fast_synth``, with the
                               timing loop's check
``make fast-place``            release 3.0's floorplan and placement in ``build/fast``, and
                               ``fast-cts``, ``fast-route``, ``fast-finish`` and ``fast-eco`` go on
``make fast-views``            release 3.0's hand-off views, ``fast-handoff`` commits them
``make fast-checks``           our checks, the port report, equivalence, the floorplan, probe and
                               design file checks with their faulty inputs, the grade's vectors
                               and the period sweep, on release 3.0
``make period-sweep``          ``clock_stop`` and ``meet_drop`` with the probes at 867, 870, 876
                               and 941.176 ps, ``period-sweep-bad`` its faulty bench
``make formal-fast``           the queue proof and the loop's assertions against an 870 ps core,
                               with lanes from 500 ppm slow to 500 ppm fast
``make clock-trace``           the core clock of releases 2.0 and 3.0 at SS, level by level and
                               path by path, read from their final databases
                               (``runs/fast_closure.rst``)
``make clock-trial``           the clock tree stage of releases 2.0 and 3.0 at 941 and 870 ps on
                               copies of their placements, each traced, in
                               ``build/clock_trial``
``make spare``                 release 3.1: spare islands on release 3.0's final database, with
                               DEF and GDS in ``build/fast/spare``
``make spare-views``           release 3.1's hand-off views, ``spare-handoff`` commits them
``make spare-checks``          the spare check and its faulty input, our checks, the chain
                               cover's faulty input, the port report, equivalence and the rewired
                               nets, on release 3.1
``make spare-compare``         the table of release 3.1 against release 3.0 from both sign-offs
``make spare-picture``         ``runs/spare_islands.png``, the layout with the islands boxed
``make lanes-started-src``     release 3.2's patched RTL and bench in ``build/lanes_started_src``
                               (``eco/lanes_started/README.rst``), ``lanes-started-synth`` its
                               synthesis at 870 ps
``make lanes-started-bench``   the patched bench's runs on the patched RTL, and
                               ``lanes-started-bench-bad`` its two faulty inputs
``make metal``                 release 3.2: the metal-only ECO on release 3.1's final database,
                               with DEF, GDS and chain file in ``build/fast/metal``
``make metal-views``           release 3.2's hand-off views, ``metal-handoff`` commits them
``make metal-checks``          our checks, the spare check, the cone proof's, chain check's and
                               hold-exception proof's faulty inputs, the mask list with its
                               faulty inputs, the port report, equivalence and the rewired nets,
                               on release 3.2
``make metal-masks``           the per-layer GDS comparison of releases 3.1 and 3.2, and the list
                               of masks in ``build/fast/metal/masks.txt``
``make metal-compare``         the table of release 3.2 against release 3.1 from both sign-offs
``make metal-picture``         ``runs/metal_spares.png``, the register block with the used spares
``make release-hashes-check``  the final DEF and GDS of every release against the committed list
============================== ================================================================

Repository
----------

============================ ==================================================================
Folder                       Content
============================ ==================================================================
``doc/``                     specification, interface description, integration notes, design
                             review table, these notes
``rtl/``                     RTL, one module per file, top ``cygnus_demod``
``tb/``                      self-checking testbench and the project's SRAM models
``tests/model/``             bit-true reference model, stimulus, header-search coverage check
``tests/cases/``             bench vectors, generated by ``tests/model/make_cases.py``
``constraints/``             ``func.sdc`` and ``shift.sdc``, and the proofs of their exceptions
``flow/``                    floorplan, power grid, scan, placement, clock tree, routing, ECO and
                             hand-off views, with ``compact.tcl`` for release 2.0,
                             ``compact_fallback.tcl`` for its fallback floorplan and
                             ``fast.tcl`` for release 3.0
``eco/loop_range/``          release 1.1's patches, design file and ECO scripts
``eco/lanes_started/``       release 3.2's patches, design file and ECO scripts
``designs/``                 release 3.0's design file, which release 3.1 shares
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
failing test, and its commit and run record say which. Release 1.1's change is a patch in
``eco/loop_range/`` that make applies to a copy, so ``rtl/`` stays release 1.0's, and release 3.2's
is a patch in ``eco/lanes_started/`` applied on top of it.
