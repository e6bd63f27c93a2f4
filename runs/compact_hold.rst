Release 2.0: hold at the buffer banks' write data
=================================================

Run compact-1 (release 2.0, ``make compact-eco`` at commit effb6c3) met hold at every corner on global
routes, where repair had left 5 ps of margin. On the extracted wires after detailed routing, one end
missed hold at FF::

    min_delay/hold group core_clk
    u_symbol_buffer.u_bank[3].u_macro/wd_in[29] (fakeram_256x64)  234.05  232.78   -1.27 (VIOLATED)
    u_symbol_buffer.u_bank[3].u_macro/wd_in[14] (fakeram_256x64)  234.05  237.39    3.35 (MET)

Cause
-----

The banks' write-data pins ask for about 50 ps of hold at FF (the kit's SRAM view), and each is fed
by the controller's write-word register through one inverter (``write_word[29]`` here). Repair on global routes padded every
such path to 5 ps over its bound. This one read +5.26 ps on global routes (``timing_global.rpt``) and
-1.27 ps on the extracted wires. We did not find a cause in the floorplan: the other write-data pins
of the same bank kept 3 ps and more.

Fix
---

The flow's ECO round on the routed database repairs hold with a margin just under zero, so only real
misses get buffers, and only new cells may move. It added four hold buffers on ``wd_in[29]``'s path
and rerouted their nets, with no new router violation.

============================================ ============== ==============
compact-1, ``core_clk`` at FF                after routing  after the ECO
============================================ ============== ==============
Worst hold slack (ps)                        -1.27          +5.55
Ends missing hold                            1              0
Cells added                                                 4
Worst setup slack at SS (ps)                 +24.9          +24.9
Router violations                            0              0
============================================ ============== ==============

The figures come from ``build/compact/route/timing.rpt`` and ``build/compact/eco/timing.rpt`` and the
ECO log, on the flow's own extraction. The sign-off's hold figures for the same database are in the
release record.
