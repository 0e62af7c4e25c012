First clock tree: test controls through the crossing bound
==========================================================

The first tree was built with ``make flow-cts`` on the first depth-7 placement,
with the SRAM clock pins hung on the register tree after it
(``flow/pre_cts.tcl``, ``flow/sram_clock.tcl``) and the flow SDC read again for
repair. Repair stopped far from closure::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.595 |       -9.4 |    -2936.9 |   2717 | u_ring_cdc.u_copy_gate.u_cell/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -1.92

Cause
-----

In the flow SDC ``scan_en`` and ``test_mode`` had an input delay on ``clk``,
taken from the mean clock arrival once the tree exists. Their loads in the
``ring_clk`` domain were then timed through the ``clk`` to ``ring_clk`` bound of
8.316 ns, which ignores the latency of the registers but not that of the
reference pin. The port launched at about 3 ns plus 3.3 ns of input delay, and
the enable tree had less than 2 ns left. All 2,717 violations were scan enable
or clock-gate enable pins. Repair spent its effort there, and the functional
paths behind them were left as they were.

Fix
---

We first bounded the test controls in the flow like the resets, with
``set_max_delay -ignore_clock_latency`` of one core period and no hold check.
Timed again on this tree that way, the worst path was a functional one. The
flow SDC now gives each test control a launch from both clocks instead, and cuts
the other clock's launch with a false path through the port, so every domain
times them against its own clock.

=======================  =====================  ===========================
Figure                   As built               Test controls bounded
=======================  =====================  ===========================
Setup WNS at slow (ns)   -1.92                  -0.81
Worst endpoint           ``u_copy_gate`` SCE    ``u_ring_cdc.counts[135]``
Hold WNS at fast (ns)    0.04                   0.04
dlygate cells            1,180                  1,180
=======================  =====================  ===========================

The counter path of ``cts_base_2`` showed up here already. The tree itself
(buffer distance 100 um) had 16 levels and 3.7 ns of insertion at slow. A side
run at 200 um gave 10 levels and 3.0 ns with the same skew, so
``CTS_BUF_DISTANCE`` is now 200.
