Release 1.1, run of 1d0ecff (release_1_1)
==========================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
1d0ecff, started on 27 December at 02:50. The commit adds the timing ECO's
second pass (``flow/eco_timing.tcl``) to the release flow, so this run
rebuilt the release level from the RTL to GDS with both passes, and then
started the release's sign-off, own checks and views side by side with the
kit update. Nothing was copied into the checkout or its build.

Release level (waterfall_tdm)
-----------------------------

Up to the first pass of the timing ECO the flow repeated ``signoff_base_6``
and ``release_1_0`` exactly: global routing gave the same 6,255,698 um, the
flow's final database the same setup -0.149 ns and hold +0.007 ns, and the
ECO the same lines::

   ECO start: slow setup WNS -0.624 ns TNS -10.744 ns, fast hold WNS -0.015 ns
   ECO end (nominal extraction rules): slow setup WNS 0.528 ns TNS 0.000 ns, fast hold WNS 0.060 ns

Detailed routing took 7,448 s (2 h 04 min, with trial runs on the machine
beside it) and ended at 05:47. The flow's final database was written at
06:06 and the first pass ended at 07:02.

The second pass (``make flow-eco-timing``, called by ``flow-eco``) took
sign-off's parasitics of the first pass's routed result and ran from 07:02
to 07:46 with ORFS's report and GDS. It read exactly what ``eco_trial_1``
read on the same database::

   Timing pass start: slow setup WNS 0.065 ns TNS 0.000 ns, fast hold WNS 0.058 ns
   Timing pass repaired: slow setup WNS 0.406 ns TNS 0.000 ns, fast hold WNS 0.080 ns
   [INFO FLW-0730] 16 new or resized cells legalized
   [INFO FLW-0731] 37 nets to route again
   Timing pass end (nominal rules): slow setup WNS 0.618 ns TNS 0.000 ns, fast hold WNS 0.071 ns

The 37 nets routed to 0 violations in five rounds, with no antenna
violation. The final DEF and netlist equal, line for line, those of the
trials that ran the pass on release 1.0's database (``eco_trial_1``,
``update_trial_4``), so the kit-update trial stands on this database.

==========================  =================================================
Stage                       Result
==========================  =================================================
Final database              74,141 cells, 1,250,519 um2, 56.6%, 469 delay
                            cells, 0 buf_1, 4,415 inv_1 (own stage report on
                            the flow's SPEF: setup +0.618 ns, hold +0.071 ns)
Clock report, slow          ``clk`` insertion 3.010 to 3.392 ns, skew
                            0.382 ns; SRAM lead 0.95 to 1.03 ns at slow and
                            0.41 to 0.44 ns at fast; 7 leaf nets over 300 um,
                            the longest 404 um
==========================  =================================================

The routed layout drawn from this run's GDS by ``make flow-route-image`` is
``runs/release_1_1.png``.

Sign-off
--------

The make's ``signoff run signoff/waterfall_tdm.toml -j 8 --record`` ran
from 07:48 to 08:35: **SIGNOFF PASS**, 29 checks, drc with all 862 rules
and no marker, mutants 26 of 30 and 18 of 20. It wrote 17 figures, the
level's new row of ``runs/signoff.csv`` (setup from 0.225624 to 0.408403 ns,
hold from 0.058426 to 0.080037 ns)::

   setup/func/slow_1p08V_125C 0.4084 ns (at least 0), u_packer.packet_last[1]$_DFFE_PN0P_/Q to u_packer.packet_last[8]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.080037 ns (at least 0), g_channel[4].u_buffer.g_entry[7].entry[0]$_DFF_P_/Q to g_channel[5].u_zs.data_q[31]$_DFF_P_/SCD
   port_skew/func/slow_1p08V_125C/clk 0.12228 ns (at most 0.5), g_channel[1].u_zs.data_q[30]$_DFF_P_/CLK at 3.182, mean 3.304; 0 of 455 port registers over
   slew/func/typ_1p20V_25C 104.47 ps (at most 150), g_channel[3].u_window.g_entry[5].halfword[8]$_DFF_P_/CLK; 0 of 9099 pins over
   drop/VDD 0.64558 % (at most 2), 7.75 mV at place40452 (243.911, 688.237)
   SIGNOFF PASS waterfall_tdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +2.766 ns at typical and +3.155 ns at fast, hold +0.206 ns at
slow, port registers 0.082 ns and 0.072 ns from the mean at typical and
fast, clock skew 0.391 ns at slow, IR drop 0.646% on VDD and 0.462% on VSS,
and power 65.76 mW at typical on the workload run.

The own checks and own-cases (``make -k own-checks own-cases``) and the
release's views (``make views views-check views-cases VIEWS_LEVEL=release``)
were started by hand in the run's checkout at 07:48, on the final database,
while the make's sign-off ran, and ended at 08:16 with status 0. The scan
trace and shift passed over 8 chains and 9,099 flops, as did the four-state
run on the RTL and on the final netlist and the layout, floorplan and slew
guard checks. ``own-cases`` caught every bad input, the scan-enable case
among them. The LEF had 471 signal pins on their edges, and the model arcs
were within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at all
three corners, with each bad input of the views check caught.

Before and after
----------------

The failing classes of ``signoff_base_2``, the first routed release run, and
the figures of this run, all by sign-off at the corner named:

=========================================  ==========================  ==========================
Class                                      ``signoff_base_2``          ``release_1_1``
=========================================  ==========================  ==========================
Setup at slow                              -3.279 ns, 41 endpoints     +0.408 ns
Hold at fast                               -0.015 ns                   +0.080 ns
Port register from the clock mean, slow    1.304 ns                    0.122 ns
Clock-pin slew at typical                  2,112 ps on 213 pins        104.5 ps, none over 150
Capacitance                                two buffers over 300 fF     none over, every corner
                                           (339.5 and 307 fF)          and mode
Clock skew at slow                         1.95 ns                     0.391 ns
Delay cells                                3,913                       469
=========================================  ==========================  ==========================

The worst setup path through the release ECO, at slow on sign-off's
parasitics:

=========================  =========  ==============================================
Database                   Slack      Endpoint
=========================  =========  ==============================================
routed, before the ECO     -0.624 ns  worst over all endpoints (the first pass's
                                      reading)
after the first pass       +0.065 ns  the second pass's reading on sign-off's SPEF
                                      of the first pass's routed result
after the second pass      +0.408 ns  the packer's ``packet_last[8]`` (sign-off)
=========================  =========  ==============================================

What was not run
----------------

The make's kit-update branch started at 07:48 and was stopped by hand a
few seconds later, in its first parasitics run, because it could not finish
before this landing. It left the make's exit status failed. The kit-update
level of release 1.1, its views and ``make release`` (the ``--release`` runs
of both levels) have not been run in this checkout. The same kit-update
scripts ran on a database equal to this one line for line in
``update_trial_4`` and gave SIGNOFF PASS.
