Release 1.0, run of 5b03afa (release_1_0)
=========================================

``make signoff SIGNOFF_ARGS="--release --record"`` from a clean checkout of
commit 5b03afa, started on 26 December at 21:08. The make rebuilt the release
level from the RTL to GDS with its timing ECO, and then ran the release's
sign-off, own checks and views side by side with the kit update, its two ECO
stages and its views.

Both of the make's ``signoff run`` commands stopped at once with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes ``--release`` and ``--record`` only in separate runs. Every
other step of the make ran. The sign-off runs were then made by hand in the
same checkout, on the databases that the make had built, with the recipe's
configuration and variables (the thread count and output folder of each run
are given below). Each level had a ``--record`` run, which writes its row of
``runs/signoff.csv``, and a ``--release`` run, which compares the figures
with that file. The release level's ``--release`` run came first and
compared with the row of ``signoff_base_6``, whose figures this database
repeats; its ``--record`` run then wrote the same figures. Nothing was
copied into the checkout or its build.

Release level (waterfall_tdm)
-----------------------------

The flow reproduced ``signoff_base_6`` (commit 280c0b8, the same scripts)
exactly: global routing gave the same 6,255,698 um, the flow's final
database read the same setup -0.149 ns and hold +0.007 ns, and the final DEF
of the timing ECO equals that run's line for line but for its header. The
flow's stages are therefore those of ``runs/signoff_base_6.rst``. Global
routing ended at 21:44, detailed routing at 23:40, the timing ECO at 00:18.

==========================  =================================================
Stage                       Result
==========================  =================================================
Timing ECO, start           setup -0.624 ns (TNS -10.744 ns), hold -0.015 ns
                            on sign-off's SPEF
Timing ECO, end             setup +0.528 ns, hold +0.060 ns, nominal rules
Final database              74,130 cells, 1,250,294 um2, 56.6%, 461 delay
                            cells, 0 buf_1, 4,415 inv_1
Clock report, slow          ``clk`` insertion 3.011 to 3.393 ns, skew
                            0.383 ns; ``ring_clk`` skew 0.039 ns; 7 leaf nets
                            over 300 um, the longest 404 um
==========================  =================================================

Sign-off of the release level, by hand after the make, in the run's checkout:

==========================================================  ===========================
Run                                                         Verdict
==========================================================  ===========================
``signoff run signoff/waterfall_tdm.toml -j 6 --release``,  SIGNOFF PASS, 30 checks
00:21 to 00:37                                              (record compared with the
                                                            committed row, 19 of 19)
``signoff run signoff/waterfall_tdm.toml -j 4 --record``,   SIGNOFF PASS, 29 checks;
00:47 to 01:26                                              17 figures written, equal to
                                                            the committed row, so
                                                            ``runs/signoff.csv`` did
                                                            not change
==========================================================  ===========================

With ``--release`` the kit's deck ran its 590 main rules (the extra rules are
left out of a release of over 10,000 cells); the ``--record`` run ran all 862.
Both found no marker.

::

   setup/func/slow_1p08V_125C 0.22562 ns (at least 0), g_channel[4].u_buffer.occupancy[5]$_DFF_PN0_/Q to g_channel[4].u_buffer.occupancy[10]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C 0.058429 ns (at least 0), g_channel[2].u_buffer.rd_data[29]$_DFF_P_/Q to g_channel[2].u_window.g_skid[3].data[29]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/clk 0.1225 ns (at most 0.5), g_channel[1].u_zs.data_q[30]$_DFF_P_/CLK at 3.182, mean 3.304; 0 of 455 port registers over
   slew/func/typ_1p20V_25C 104.47 ps (at most 150), g_channel[3].u_window.g_entry[5].halfword[8]$_DFF_P_/CLK; 0 of 9099 pins over
   drop/VDD 0.6455 % (at most 2), 7.75 mV at place40452 (243.911, 688.237)
   SIGNOFF PASS waterfall_tdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path before and after the timing ECO, at slow on sign-off's
parasitics:

=========================  =========  ==============================================
Database                   Slack      Endpoint
=========================  =========  ==============================================
routed, before the ECO     -0.624 ns  worst over all endpoints; the repair's first
                                                row reads -0.697 ns at the enable of channel
                                                1's window entry 0 clock gate (``SCE``)
after the ECO              +0.226 ns  channel 4's ``occupancy[10]`` (sign-off)
=========================  =========  ==============================================

Power was 65.76 mW at typical on the workload run. Mutants: 26 of 30 and 18
of 20 caught, the same six survivors as before.

The make's own checks (``own-checks``, ``own-cases``) and the release's views
(``views views-check views-cases``) all passed: scan trace and shift over 8
chains and 9,099 flops, the four-state run on the RTL and on the final
netlist, the layout and floorplan checks, the slew guard, every bad input of
``tests/cases`` caught (the scan-enable case included), the LEF pins on their
edges and the model arcs within 2 ps (setup, hold) and 5 ps (outputs) of
flat timing at all three corners.

Kit-update level (waterfall_tdm_eco)
------------------------------------

The kit update (``eco/kit_update.py``) withdrew the five cells and its bad
inputs were all caught (``kit-cases``). The two ECO stages then ran on the
frozen release database and gave the same figures as ``update_trial_3``,
which ran the same scripts on the same database:

===============================================  ===========================
Step                                             Result
===============================================  ===========================
Swapped for the next size                        4,415 inv_1; setup -0.452 ns
                                                 at slow on sign-off's SPEF of
                                                 the updated rules
Delay cells taken out                            461; hold -0.145 ns at fast
First stage, repair and route                    setup +0.207 ns, hold +0.050 ns
                                                 on estimates; 5,214 cells
                                                 legalized, 9,905 nets routed
                                                 again
First stage, end (nominal updated rules)         setup +0.454 ns, hold -0.036 ns
Second stage, on sign-off's SPEF of the routed   setup +0.206 ns, hold +0.050 ns
result                                           on estimates; 35 cells
                                                 legalized, 82 nets routed again
Second stage, end (nominal updated rules)        setup +0.453 ns, hold +0.037 ns
Withdrawn-cell check (own)                       none of 167,132 database and
                                                 none of 74,499 netlist
                                                 instances
===============================================  ===========================

The first stage ran from 00:20 to 01:06 and the second to 01:31.

Sign-off of the level, by hand after the make's stages, in the same checkout,
with ``-D release`` and ``-D synthesis`` set to the release's results as the
recipe sets them:

- ``--record --only`` every check but mutants, gatesim, rtl and drc
  (``-j 8``, 01:33 to 01:45): 26 checks passed, SIGNOFF PARTIAL by its nature, and 17
  figures written to ``runs/signoff.csv`` as the level's first row. The four
  slow checks were left out of this run to keep the landing's time; they
  have no figure in the record, and the ``--release`` run below ran them.
- ``--release`` (``-j 8``, 01:45 to 01:58): SIGNOFF PASS, 31 checks; the record compared
  with the row just written, 19 of 19 items; drc 590 main rules, no marker;
  mutants 26 of 30 and 18 of 20.

::

   setup/func/slow_1p08V_125C 0.12261 ns (at least 0), g_channel[1].u_window.skid_read[1]$_DFFE_PN0P_/Q to g_channel[1].u_window.g_entry[0].u_gate.u_cell/GATE
   hold/func/fast_1p32V_m40C 0.050181 ns (at least 0), g_channel[4].u_buffer.g_entry[7].entry[7]$_DFF_P_/Q to g_channel[7].u_zs.crossing_enable$_DFF_PN1_/SCD
   port_skew/func/slow_1p08V_125C/clk 0.14073 ns (at most 0.5), u_frame_sched.primitive_pipe[27]$_DFF_PN0_/CLK at 3.522, mean 3.382; 0 of 455 port registers over
   slew/func/typ_1p20V_25C 122.48 ps (at most 150), g_channel[3].u_window.g_entry[5].halfword[8]$_DFF_P_/CLK; 0 of 9099 pins over
   drop/VDD 0.66217 % (at most 2), 7.95 mV at g_channel[0].u_zs.pkt_valid$_DFF_PN0_ (245.332, 679.908)

The frozen check found no change of logic, ports, pins, pin order or
outline against the release database, with 822 cells added, 461 removed,
4,427 resized, 2,192 moved and 10,855 nets routed again. Power was 67.61 mW
at typical on the workload run (65.76 mW in the release).

The worst setup path of the level before and after its two stages, at slow
on sign-off's parasitics of the updated rules:

=================================  =========  ==========================================
Database                           Slack      Endpoint
=================================  =========  ==========================================
release, withdrawn cells swapped   -0.452 ns  worst over all endpoints (first stage's
                                              reading)
after both stages                  +0.123 ns  enable of channel 1's window entry 0
                                              clock gate (sign-off)
=================================  =========  ==========================================

The level's views (``make views views-check VIEWS_LEVEL=eco``, run by the
make) built from the updated kit and passed their check: 471 signal pins on
their edges, supplies on TopMetal1, TopMetal2 free, and the model arcs
within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at all three
corners. The make ended at 01:43 with an error, from the two stopped
sign-off runs alone.

What was not run
----------------

The make itself did not reach a sign-off verdict on either level, for the
reason above. ``make signoff`` now takes ``SIGNOFF_ARGS=--record``, and the
release sign-off of both levels on what it built is ``make release``. That
target (commit 0ecef8d) ran once, from a checkout of ec5e0dc on this run's
build with ``THREADS=6``, from 02:02 to 02:28: SIGNOFF PASS on
``waterfall_tdm`` (30 checks) and on ``waterfall_tdm_eco`` (31 checks), and
the withdrawn-cell check passed.
