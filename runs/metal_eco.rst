Release 3.2: a metal-only change on release 3.1
===============================================

Release 3.2 changes ``ID`` to 32'h4347_4E32 and adds ``EVENTS[6]`` (``lanes_started``), made on
release 3.1's final routed database with its spare cells in the metal and via layers alone. Its
review is rows J1 to J5 of the design review. Runs:

- metal-1, 2026-12-22: ``make metal``, ``make metal-checks``, ``make lanes-started-bench
  lanes-started-bench-bad`` and ``signoff run signoff/cygnus_demod_metal.toml --record`` in the
  working build, which held releases 1.0 to 3.1 equal to ``runs/release_files.sha256``.
- release-3.2: the fresh-clone release run (``runs/release_3_2.rst``).

.. image:: metal_spares.png
   :alt: the register block of release 3.2 with its 17 used spares boxed, red for the two flip-flops

The picture (``make metal-picture``) shows the register block from (30, 48) to (56, 72) um with
the used spares boxed: red for the two flip-flops, blue for the gates. The four register-block
islands lie about 4 um off the block's centre; the lane ready bits come from the west.

The ECO stage
-------------

``make metal`` runs in 30 s. It reads the cones of 1,021 registers (control registers, register
port, timing loop, lane FIFOs, sample pairing; 2,795 cells) from release 3.1's database and the
cones of the five changed registers (103 cells) from the patched copy's netlist, and simulates both
on 4,096 samples. The weighted samples hit the ``ID`` word 1,024 times, the ``EVENTS`` word 1,026
times and the clear of bit 6 304 times. 112 of the new cone's 160 nets have an old net of the same
value.

The first try stopped: the ``D`` net of read-data bit 0 (``_028929_``) has a 0.1 um M5 jog, so it
could not be rerouted on M2 to M4. That net is driven by a single-load inverter, so the stage now
drives that inverter's input with the complement of the new next state, and the M5 net keeps its
wires. The second stop was ``lanes_running``: no net in the control registers' cones carries it.
With the timing loop's and the lane FIFOs' cones read too, the two inverted ready bits
(``_016765_``, ``_016766_``) are found on M1 to M3, and one NAND2 and one INV make the AND.

The patched cone was proved equal to the new cone at all five registers before the layout was
touched (``build/fast/metal_patch/proof/prove.log``). With read-data bits 0 and 1 swapped
(``make metal-cone-bad``) the proof fails.

``eco.tcl`` lifted the do-not-touch marks of 17 spares and 8 tie nets, moved 56 pins, set the marks
again, and removed the wiring of the 41 nets that changed:

.. code-block:: text

   metal: do-not-touch lifted on 17 spares and 8 tie nets
   metal: 56 pins moved, 41 nets changed; do-not-touch set again

``route.tcl`` held the other 62,873 nets as special wiring (988,656 shapes) and routed the 41 nets
on M2 to M4: global route 587 um with no edge over capacity, then 16, 9, 3, 1 and 0 router
violations. ``wires.py check`` found exactly that wiring in the final DEF. The stage's antenna
check found no violation.

Used spares
-----------

``build/fast/metal/spares.tsv``, with the distance from each spare to its farthest connected pin
(for a flip-flop, to its chain neighbours, its logic, and the nearest pin of its clock leaf and
scan enable branch):

================= ======= ===== ================================================ ========
Spare             Island  Kind  Function                                         Far (um)
================= ======= ===== ================================================ ========
spare_reg0_inv1   reg0    INV   read-data bit 0, old value                       17.20
spare_reg2_nand1  reg2    NAND  complement of new bit 0 (old or ``ID`` word)     13.42
spare_reg2_inv1   reg2    INV   complement of read-data bit 1, old               9.94
spare_reg3_nand0  reg3    NAND  new bit 1 (old or ``ID`` word)                   18.09
spare_reg1_inv1   reg1    INV   ``events[6]``                                    9.67
spare_reg1_inv0   reg1    INV   complement of read-data bit 6, old               7.07
spare_reg3_oai    reg3    OAI22 new bit 6 (old or ``EVENTS`` word and bit 6)     6.91
spare_reg2_inv0   reg2    INV   complement of the write strobe                   9.34
spare_reg3_nor0   reg3    NOR   write to ``EVENTS``                              9.34
spare_reg3_inv0   reg3    INV   ``creg_wdata[6]``                                13.37
spare_reg3_nand1  reg3    NAND  no clear of bit 6                                2.92
spare_reg0_nand1  reg0    NAND  complement of ``lanes_running``                  24.25
spare_reg3_inv1   reg3    INV   ``lanes_running``                                15.88
spare_reg3_aoi    reg3    AOI22 complement of (held or started)                  9.67
spare_reg3_nor1   reg3    NOR   next ``events[6]`` (with ``rst_q``)              10.88
spare_reg1_dff    reg1    SDFH  ``events[6]``                                    8.88
spare_reg3_dff    reg3    SDFH  ``lanes_running_q``                              5.82
================= ======= ===== ================================================ ========

``spare_reg1_dff`` takes ``clknet_leaf_38__030411_`` and ``net959`` and sits in chain 6 between
``u_sequence_store.g_stage[0].word[20]`` and ``g_stage[2].word[20]``; ``spare_reg3_dff`` takes
``clknet_leaf_62__030411_`` and ``net3952`` and sits in chain 7 between
``u_control_registers.cfg_threshold[20]`` and ``u_header_detector.best[14]``. All four neighbours
are rising-edge ``core_clk`` flip-flops.

Tapped nets
-----------

Every net that gained or lost a pin, with its layers in release 3.1 (``tapped.tsv``). None has
wiring above M4, so M5 stays in the frozen layers.

======================== ================================================ ===========
Net                      What it carries                                  Layers
======================== ================================================ ===========
``_000085_``             chain link ``g_stage[0].word[20]`` to ``[2]``    M1 to M3
``_000351_``             chain link ``cfg_threshold[20]`` to ``best[14]`` M1 to M4
``_000399_``             complement of ``creg_wdata[6]``                  M1 to M4
``_009704_``             complement of ``rst_q``                          M1 to M3
``_016765_``             lane I ready                                     M1 to M3
``_016766_``             lane Q ready                                     M1 to M3
``_016888_``             complement of the ``ID`` word decode             M1 to M4
``_016921_``             write strobe                                     M1 to M4
``_016954_``             complement of the ``EVENTS`` word decode         M1 to M4
``_028928_``             complement of read-data bit 0; loses the         M1 to M3
                         inverter ``_067188_``
``_028934_``             read-data bit 1; loses its register's ``D``      M1 to M3
``_043170_``             read-data bit 6; loses its register's ``D``      M1, M2
``clknet_leaf_38__...``  ``core_clk`` leaf for ``spare_reg1_dff``         M1 to M4
``clknet_leaf_62__...``  ``core_clk`` leaf for ``spare_reg3_dff``         M1 to M3
``net959``, ``net3952``  ``scan_en`` branches                             M1 to M4
``spare_reg0..3_low``,   tie nets, each losing the used spares' inputs    M1 to M4
``_high`` (8 nets)
======================== ================================================ ===========

After the change, ``make metal-net-diff`` finds 17 new nets and 24 nets of release 3.1 with other
wiring, all of them with other connections: the 41 changed nets and no other.

Masks
-----

``make metal-masks`` compares the two GDS layer by layer (39 layer and datatype pairs, tiled XOR on
4 threads, 62 s). Every base layer, M1 and V4 to M7 are equal; the masks of release 3.2 are V1,
M2, V2, M3, V3 and M4. ``make metal-masks-bad`` fails as it must on a NOR2 moved one site (base
layers differ) and on an M5 wire moved one track (M5 differs).

Timing in the stage
-------------------

The stage's own timing on extracted wires (``build/fast/metal/timing.rpt``) is release 3.1's in
every path group to 0.6 ps but one. The read-data paths from the register port's held address,
which are timed by ``set_max_delay`` alone, keep 81.8 ps at the slow corner and 490.9 ps at the
fast one, where release 3.1 has 140.9 and 519.0 ps, because read-data bits 0 and 1 now pass two more spare gates. Through the spares, the
worst setup path at both corners is ``creg_addr[7]`` to ``creg_rdata[1]`` (81.8 ps slow, 490.9 ps
fast), and the worst hold path is the chain hop from ``cfg_threshold[20]`` into ``spare_reg3_dff``
(+43.1 ps slow, +13.6 ps fast; ``change_paths.rpt``).

Sign-off
--------

``signoff run signoff/cygnus_demod_metal.toml --record`` passed in 12.4 min:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 106 s
   PASS  frozen       13 of 13 items passed, 144 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  gatesim      24 of 24 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  rtl          7 of 7 items passed, 694 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 45 s
   SIGNOFF PASS cygnus_demod-metal: 31 passed; not applicable: antenna, levels, record

- Frozen: 0 cells added, removed, resized or moved; 41 nets rerouted; base layers, clock tree and
  V4 to M7 equal to release 3.1's, with ``spare_reg1_dff`` and ``spare_reg3_dff`` excepted as the
  clock tree's new sinks.
- Worst hold: ``func`` +34.7, +17.9 and +10.4 ps at SS, TT and FF, ``shift`` +32.7, +20.8 and
  +10.0 ps (release 3.1: +34.8, +18.0, +10.4 and +32.7, +20.8, +10.2). Worst setup is 0 in every
  mode and corner, at a lockup latch that borrows, as in every release since 1.0.
- Bench 19 of 19 with the patched bench; coverage 99.13% of lines and 98.15% of branches; mutants
  93.3% and 90.0% (survivors 5, 19, 98, 102 as in release 3.1); gate-level simulation 24 of 24.
- The two faulty inputs: release 3.1's bench fails on release 3.2's RTL at ``ID``, and release
  3.2's bench fails on release 3.1's RTL at ``lanes_started``.
- Power at TT 55.956 mW (release 3.1 56.013 mW); the activity comes from the patched bench's
  workload run, which is not the same stimulus as release 3.1's. IR drop 0.82%.

``runs/metal_compare.rst`` (``make metal-compare`` in run release-3.2b) gives every figure beside
release 3.1's, with the flow timer's worst register-to-register paths at both corners.

Our own checks
--------------

The targets of ``make metal-checks``, run one by one in run metal-1:

.. code-block:: text

   PASS scan_shift: 16 of 16 chains, 618 to 620 shift cycles, 10959 bits at scan_out as shifted in
   PASS exception_proof: ... 9907 scan flops take SE from scan_en uninverted, among them the used
        spares spare_reg1_dff spare_reg3_dff, 101 unused spare scan flops have SE held at 0 by a tie cell
   PASS patch_cone-bad: exit 1, FAIL patch_cone: the patched cone is not proved equal to the new one
   PASS scan_shift-bad: exit 1, FAIL scan_shift: 1 faults of the chain file, first: used spare
        spare_reg1_dff (SE on net959) is on no chain
   PASS exception_proof-bad: exit 1, FAIL exception_proof: SE of used spare spare_reg1_dff is held at
        0 by a tie cell on spare_reg1_low, but its CLK D QN SI are connected
   PASS gds_layers: ... base and held layers equal, masks V1 M2 V2 M3 V3 M4

The reset X-check first failed on release 3.2's RTL and netlist alike: its bench held release
1.0's ``ID`` value. It now takes the release's value (``CHECK_ID``, 32'h4347_4E32 for release
3.2) and passed. The clock report, lane table, threshold-voltage share, port report and spare check
passed on release 3.2's database; the spare check counts 17 used spares and leaves 4 of 13 cells
in ``spare_reg3``. The equivalence of release 3.2's layout netlist with the patched RTL
(``make metal-eq``) first ended with no answer twice, guided by either synthesis's stages: the
proof pairs registers by name and found no partner for the two spare flip-flops, and three
read-data bits were left undecided. With the spares given their registers' names in the proof's
copy of the netlist (``chains.tsv`` as the map), it passed in 2 min.

What was not run or stays weak
------------------------------

- The default mutant draw holds no mutant of the new lines. Hand-made mutants of them (the
  previous-value register stuck, bit 6 reset to 1, the clear ignored, a fall taken for a rise, the
  clear winning over the event) were each caught by the bench, the last one only by
  ``meet_events``, which the sign-off's bench does not run. Under seed 1 the all-modules bar fails
  at 24 of 30 on survivors in older RTL.
- "A lane's own reset" is taken as lane Q finishing its handshake when its clock comes back after
  a core reset or flush while it was stopped; the block has no separate lane reset input.
- The cone proof covers the five changed registers; the rest of the netlist rests on the sign-off's
  ``equiv`` and ``rtl`` checks and on ``make metal-eq``.
- The spare placement is greedy, nearest pin first, and ``spare_reg0_nand1`` is 24.3 um from the
  lane ready bits; no other assignment was tried, since timing met.
- The sign-off's DRC deck ran on 50 of the die's 247 windows, and which of them cover the 41
  changed nets was not read. A second draw (``signoff run signoff/cygnus_demod_metal.toml --only
  drc --seed 2``, own ``--out``) passed on 50 more, and the router's own check in the routing
  session, with every other net held as special wiring, ended with no violation.
- The stage's first two stops (the M5 jog and the missing ``lanes_running`` net) were seen in
  development runs whose logs were not kept.
