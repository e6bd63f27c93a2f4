lanes_started ECO (release 3.2)
===============================

Release 3.2 changes the control registers in the metal and via layers alone.
``ID`` reads 32'h4347_4E32, and ``EVENTS[6]`` (``lanes_started``) is set when
``STATUS.lanes_running`` rises. The change is made with release 3.1's spare
cells on its final routed database, so every cell keeps its place, fill
included, and only connections and wires below M5 change. Release 3.3 applies
``rtl.patch`` and ``bench.patch`` and is laid out afresh, so the ECO scripts and
their make files stay outside the build and CI; they run on release 3.1's
database at commit 47a6cf9.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``rtl.patch``
     - the ``ID`` value, ``events[6]`` and the register that holds the
       previous ``lanes_running``, on top of release 1.1's patches
   * - ``bench.patch``, ``bench.mk``
     - the bench's checks of ``ID`` and ``EVENTS[6]``, its runs on the patched
       RTL and the two faulty inputs
   * - ``design.json``
     - the design file of release 3.2 at 870 ps, which names the patched copy
   * - ``eco.mk``
     - the source copy, synthesis, the ECO stage, views and checks
   * - ``cone.tcl``
     - writes the fan-in cones of registers from a database or a netlist
   * - ``patch_cone.py``
     - works out the patch on spares, proves it and picks each spare, clock
       leaf, scan enable branch and chain position
   * - ``eco.tcl``, ``route.tcl``, ``wires.py``, ``load.tcl``, ``finish.tcl``
     - the layout steps below
   * - ``reg2reg.tcl``, ``picture.py``
     - the worst register-to-register paths and the record's picture
   * - ``masks.mk``, ``checks.mk``
     - the mask list and the faulty inputs of the chain check and of the
       hold-exception proof on release 3.2

Stages
------

``make lanes-started-src`` copies ``rtl/``, ``tb/`` and ``tests/model/`` to
``build/lanes_started_src`` and applies release 1.1's patches and then these.
``make lanes-started-synth`` synthesizes the copy with release 3.0's script,
constraints and period.

``make metal`` starts from release 3.1's final database (``build/fast/spare``).
The cones of the control registers, the register port, the timing loop and the
lane FIFOs are read from the database, and the cones of the five changed
registers (read-data bits 0, 1 and 6, ``events[6]`` and
``lanes_running_q``) from the patched netlist. ``patch_cone.py`` simulates both
on 4,096 samples. Uniform samples would hit the ``ID`` word once in 1,024 and
the clear of bit 6 once in 8,192, so a quarter of the samples read ``ID``, a
quarter ``EVENTS``, and half carry a write strobe. Each signal that the change
needs (the two word decodes, the write strobe, ``creg_wdata[6]``, the lanes'
ready bits, ``rst_q`` and the old read data) is taken from an old net that
carries it in either polarity and is routed on M4 and below. The new next
states are built from INVx2, NAND2x1, NOR2x1, AOI22x1 and OAI22x1 spares, and
the two new registers go onto SDFHx1 spares. Where a register's ``D`` net has
wiring above M4 (read-data bit 0), the patch drives the input of the
single-load inverter in front of it instead. The patched cone is proved equal
to the new cone by the equivalence checker before the layout is touched; with
two outputs swapped (``make metal-cone-bad``) the proof fails.

Spares are taken nearest their pins, the register block's four islands first.
Each new register gets the nearest ungated ``core_clk`` leaf net, the nearest
``scan_en`` branch and a place in a chain between two rising-edge ``core_clk``
flip-flops of the chain file, each on a net routed on M4 and below. The new
chain file is written with the spares in it.

``eco.tcl`` lifts the do-not-touch marks of the used spares and their tie
nets, makes the connections, sets the marks again and removes the wiring of
every net that gained or lost a pin. The router moves neighbouring wires and
clock trunks whenever it routes, so ``route.tcl`` runs in a session of its own
from the patched DEF, where every other net becomes special wiring with its
shapes, and routes the changed nets on M2 to M4 only. ``wires.py`` carries
their wiring into the patched database (``load.tcl``), and checks afterwards
that the final DEF holds exactly that wiring. ``finish.tcl`` checks antennas
and placement and times the result on extracted wires.

``make metal-views`` writes the hand-off views, ``make metal-checks`` runs the
checks of the record and ``make metal-compare`` the table against release 3.1.
