Sign-off of the ECO layout
==========================

This is the whole sign-off run on the layout of ``eco_base_1``
(``signoff run signoff/waterfall_tdm.toml -j 8 --out build/signoff/full``). It
took 33 minutes, most of it in the DRC decks (1,994 s)::

    SIGNOFF FAIL waterfall_tdm (not signed off): 23 passed; failed: crossings, power, ir, slack, clocks, electrical, record

DRC, LVS, routing, antenna, grid, placement, equivalence, the RTL comparison,
gate simulation, the constraint checks and the bench all pass. Hold passes at
every corner (0.048 ns at fast).

Failures
--------

===========  =====================================================================
Check        Figure and cause
===========  =====================================================================
slack        setup -0.358 ns at slow, ``u_packer.take[10]`` to
             ``slot_index[17]``, 9 of 19,083 endpoints, 1.11 ns in all. The flow's
             nominal extraction reads +0.044 ns on the same layout, so max RC
             costs 0.40 ns on the packer loop's long nets.
clocks       clock slew at typical 365.6 ps against 150 ps on 117 of 9,075 clock
             pins, all behind the ring-side clock gates (``config_hold`` 31,
             ``ring_fields`` 30, ``working`` 28, ``shadow`` 22). Their gated
             nets have no leaf buffers and long leaf wires.
electrical   capacitance over 300 fF on 8 pins at slow, worst 405 fF on the
             window flop ``g_channel[6].u_window.g_entry[5].halfword[0]`` that
             drives the crossbar, and ``B_DOUT[15]`` of the channel 6 SRAM at
             65.4 fF against 64 fF at fast. Slew 2.69 ns against 2.507 ns on 6
             pins at slow. Nine scan ports (``scan_in[1]``, ``scan_out[0]`` to
             ``[7]``) meet logic with no buffer, because the chains are stitched
             after the flow buffers the ports.
crossings    398 crossings with no entry. The entries proposed for the configuration
             (handshake synchronizers, the two held registers as qualified, the
             resets, the test controls as static) passed ``--only crossings``
             in a copy of the configuration.
power, ir    ``power.workload`` named ``test=workload``, which is no longer one of
             the bench's runs. With ``test=workload,seed=1`` both passed in
             ``--only power,ir``: 73.6 mW (32.1 mW of it in the clock), drop
             0.76% on VDD (9.1 mV) and 0.53% on VSS, with every TopMetal1 strap
             fed only at its two ends.
record       ``runs/signoff.csv`` has no row yet. It is written by a run with
             ``--record`` once the figures are final.
===========  =====================================================================

The run figures: 76,308 placed cells, 1,279,587 um2 of cells, 4.82 m of signal
wire and 554,679 vias, clock latency 3.19 ns, clock skew 0.92 ns and port skew
0.47 ns (limit 0.5 ns with macros).

Not run here: the project's own checks (``make own-checks``), which still point
at the base variant, and the strict antenna deck for macro pins, which the kit's
SRAMs do not need because their LEF carries antenna values.
