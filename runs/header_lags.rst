Setting HEADER_LAGS from placed cell counts
===========================================

``HEADER_LAGS`` is set once, to bring the placed design nearest the planned 50,000 cells. The synthesis record
(``runs/synth_lags.rst``) estimated the placed counts from one placement of an older netlist. Once the RTL was
complete we placed the real design at three lag counts, each with ``make place`` from the same commit (c6a5fe7) in
a scratch copy of the repository, changing only the parameter's default in ``rtl/cygnus_demod.sv``.

Placed cells count every standard cell in the placed DEF except the 4,653 taps and the eight SRAMs, so scan
flops, lockup latches and the buffers of timing repair are included.

=========== ================= ============ ======================== ===================
Lags        Synthesized cells Placed cells Placed timing at SS       Run
=========== ================= ============ ======================== ===================
64          44,328            49,440       WNS 0 ps, hold +20.4 ps  scratch, 64 lags
66          43,056            48,177       WNS 0 ps, hold +20.4 ps  scratch, 66 lags
70          45,015            48,502       WNS 0 ps, hold +20.6 ps  scratch, 70 lags
=========== ================= ============ ======================== ===================

The counts do not follow the lags in order. The correlators grow by about 285 cells a lag, but each synthesis and
each timing repair draws its cells anew, and at 66 lags synthesis came out 1,272 cells smaller than at 64. Within
this range the spread between builds is larger than the step we are trying to set. The planned value, 64, is the
nearest to 50,000 of the three (1.1% under), so ``HEADER_LAGS`` stays 64, and acquisition keeps the figures of the
specification (every start position tested within 12 search frames at 415 intervals).

We did not place 48 or 80 lags. The synthesis record gives their synthesized counts (39,594 and 48,789), which
place them clearly below and above the target. The clock tree and hold repair add further cells after placement,
which this count leaves out.
