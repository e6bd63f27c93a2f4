Mutants after the clock_stop run, and the formal answer to the survivors
========================================================================

After the clock_stop run joined the bench, we ran the sign-off's function checks again from an unedited
checkout of commit 55fa601 (``--only lock,design,bench,coverage,mutants``, run mutants-2). The draw is
taken from each expression's own text, and the correction of the timing loop's assertion moved nothing:
the same 52 mutants were drawn, and the same four survived.

::

    PASS  mutants      2 of 2 items passed, 392 s
            note: survivor 5 (all): rtl/interpolator.sv:236: '~queue_pop' stuck at 0 ...
            note: survivor 19 (all): rtl/sync_2ff.sv:15: the value after 'if (!rst_n) begin' inverted ...
            note: survivor 98 (control): rtl/sequence_store.sv:178: 'read_here | write_here' stuck at 1 ...
            note: survivor 102 (control): rtl/symbol_buffer.sv:78: u_symbol_buffer.dwell_open stuck at 0 ...

============================== ================ ================
Figure                         outline-1        mutants-2
============================== ================ ================
Bench runs                     11               11
Bench simulation               20.0 s           23.4 s
Lines, branches                98.8%, 97.5%     98.9%, 97.7%
Mutants, all (28 of 30)        93.3%            93.3%
Mutants, control (18 of 20)    90%              90%
============================== ================ ================

The runs of requests that meet in one core cycle read the core's strobes, so they are not in the
sign-off's bench and the mutants do not replay them.

Each survivor then got a miter of its unit against a marked copy of the unit with the mutation
(``formal/README.rst``), read from the mutated netlist, which showed that two of the survivor notes had
named the mutation loosely: survivor 19 inverts the synchronizer's data as well as its reset value,
and survivor 98 holds only bank 1's enable.

========== ============================================================== =====================
Survivor   Result                                                         Time
========== ============================================================== =====================
5          equal outputs under every input with which the RTL drops no    11 s (induction)
           symbol; told apart two cycles after the first drop at the      166 s (bounded)
           upper clamp
19         equal outputs from a common state after a read-side reset;     10 s (induction)
           apart in cycle 3 without that reset
98         same writes, and every valid read from the same bank and       4 s (induction)
           address in the same cycle, with the SRAMs' contents free
102        apart at the unit's outputs: the dwell closes one cycle later  5 s; 353 s for 20
           with a switch pending; no other output differs in 20 cycles    cycles (bounded)
========== ============================================================== =====================

With the queue proof, which holds while W stays at or below 17/32, survivor 5 is equivalent wherever
a symbol-rate offset can take the loop. Survivor 102 has no test: the specification fixes neither the
close nor the swap to the cycle, so no check against it can fail on the mutant alone. It stays in
``tests/model/README.rst`` as an argument. The model of the sequence store with the SRAMs' full
contents did not finish in 15 minutes, so survivor 98's proof rests on the abstraction.
