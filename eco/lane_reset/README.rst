Lane reset handshake (release 3.3)
==================================

Release 3.3 mends the lane reset handshake (specification, section Lane FIFO
and reset handshake) and is laid out afresh with the 870 ps grade's flow, in
release 2.0's outline and pins. Its sources are release 1.0's frozen ones with
release 1.1's, release 3.2's and then these patches applied, and ``ID`` reads
32'h4347_4E33.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``rtl.patch``
     - the write side reset straight from the lane reset synchronizer, the
       core's synchronizer of that synchronizer's last stage, the handshake
       that reads it, ``lane_overflow`` taken only from a ready lane, and the
       ``ID`` value
   * - ``bench.patch``, ``bench.mk``
     - the bench's checks of the handshake and of ``ID``, its power-up runs
       and their faulty input; the clock-stop probe's count of a stop whose
       lane a flush left unready, and the meet sweep's plan of the
       ``lanes_started`` clear from the handshake's hold and release
   * - ``design.json``
     - the design file of release 3.3 at 870 ps, which names the patched copy
   * - ``sources.mk``
     - the patched copies of release 1.1 and release 3.3
   * - ``checks.mk``
     - the checks of the handshake that ``make signoff`` runs

Stages
------

``make lane-reset-src`` copies ``rtl/``, ``tb/`` and ``tests/model/`` to
``build/lane_reset_src`` and applies, in order, ``eco/loop_range``'s three
patches, ``eco/lanes_started``'s RTL and bench patches and these two. The
model and the vectors are release 1.1's. ``make fast-synth`` synthesizes the
copy, and the layout stages of ``flow/fast.mk`` and ``flow/spare.mk`` take it to
the final database in ``build/fast/spare``.

The scripts of release 1.1's ECO and of release 3.2's metal-only change worked
on release 1.0's and release 3.1's databases. Release 3.3 does not need them, so
they stay in ``eco/loop_range`` and ``eco/lanes_started`` outside the build, and
run at commit 47a6cf9 with the rest of releases 1.0 to 3.2.
