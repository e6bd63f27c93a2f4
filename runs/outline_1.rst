Sign-off under the locked outline
=================================

The locked limits gained a goal on the outline: ``die_area_um2`` at most 29,100 um2, the die that 52%
starting utilization gave at RTL freeze with room for row and site rounding only. Run outline-1 is the
whole sign-off with ``--record`` on the layout of run full-6, unchanged, from a checkout of commit
9d6f8fb that was not edited while the run went on, with ``-j 8``. It took 36 minutes beside other work.

A first attempt ran from the working copy while bench files were being edited, and was stopped. A
sign-off reads the bench and its vectors from the checkout at every replay, so an edit during the run
can give the bench check and the mutants different inputs. That is how mutant 106 came to be caught in
one earlier sign-off and to survive in another (``runs/mutant_106.rst``). Every whole sign-off since runs
from a separate checkout of the commit under test.

Result
------

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2166 s
            note: survivor 5 (all): rtl/interpolator.sv:236: '~queue_pop' stuck at 0 ...
            note: survivor 19 (all): rtl/sync_2ff.sv:15: the value after 'if (!rst_n) begin' inverted ...
            note: survivor 98 (control): rtl/sequence_store.sv:178: 'read_here | write_here' stuck at 1 ...
            note: survivor 102 (control): rtl/symbol_buffer.sv:78: u_symbol_buffer.dwell_open stuck at 0 ...
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cygnus_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal reads ``die_area_um2: 29056 (at most 29100)``. Every figure that it wrote to
``runs/signoff.csv`` equals the one of full-6's last sign-off, so the table did not change, and so did the
coverage (98.8% of lines, 97.5% of branches) and the mutants (93.3% of all, 90% of control, the same four
survivors). The bench took 20.0 s of simulation against 20.6 s before.

============================== ================ ================
Figure                         full-6, b6d94b0   outline-1
============================== ================ ================
Die area                       29,056.3 um2     29,056.3 um2
Utilization (sign-off)         56.2%            56.2%
Worst setup, hold              0.0, +4.8 ps     0.0, +4.8 ps
Power, IR drop                 53.0 mW, 1.27%   53.0 mW, 1.27%
Mutants, all and control       93.3%, 90%       93.3%, 90%
============================== ================ ================

Not checked by this run: the DRC deck ran on its own draw of 63 of 315 windows, and the notes of full-6
on LVS, the SRAMs' views and the RTL equivalence stand unchanged.
