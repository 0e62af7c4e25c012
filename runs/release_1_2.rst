Release 1.2, run of ece19f7 (release_1_2)
==========================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
ece19f7, started on 27 December at 16:21, then ``make release`` on what it
built. It is the first run of the whole flow with the band trees and shared
pads of ``cts_trial_2``, the timing rounds of both levels and the new thread
counts. Nothing was copied into the checkout or its build, and nothing was
started by hand in it until both makes had ended. Short trials and a CI
rehearsal ran on the machine beside it.

Stage times
-----------

Each time is read from the logs' write times in the run's build folder.
Beside it are the stage times of a ``make signoff`` of commit 60ade75 on a
machine of the same kind with nothing else running, which has no record of
its own.

=======================================  ==============  ===============
Stage                                    60ade75         release_1_2
=======================================  ==============  ===============
Synthesis to detailed placement          20 min          12 min
Clock tree                               10 min          6 min
Global route                             16 min          11 min
Detailed routing                         1 h 28 min      52 min (14
                                         (8 threads)     threads)
Final stage of the base variant          8 min           4 min (no GDS)
ECO first pass                           52 min          20 min
ECO second pass, then rounds             1 h 02 min      23 min (three
                                                         rounds)
ORFS report, GDS, clock and stage                        4 min
reports of the release database
Release database ready                   5 h 16 min      2 h 13 min
Release sign-off (``-j 8``)              47 min          30 min
Kit update to its database, beside it    about 1 h 35    1 h 07 min (two
                                         min             rounds)
Kit-update sign-off (``-j 8``)                           33 min
=======================================  ==============  ===============

Detailed routing took 52 minutes on 14 threads, against 1 h 28 min on 8 in
the run of 60ade75, and the ECO's first pass 20 minutes. The intermediate
passes no longer write ORFS's report, a GDS or an extraction of their own,
so each timing round costs one sign-off extraction (about 2 minutes), the
repair and the routing of the nets that it changes. The release database was
ready 2 h 13 min after the start. The kit update ran beside the release's
sign-off on 6 threads and reached its database 1 h 07 min later, 26 minutes
of that in its first round, whose routing shared the machine with the
release's own checks and a CI rehearsal.

Release level (waterfall_tdm)
-----------------------------

Global routing gave 6,253,603 um without overflow, the same as the global
route of ``cts_trial_2``, whose placement and tree this run repeated.
Detailed routing ended with no violation after 21 iterations. The base
variant's stage report read setup +0.062 ns and hold +0.023 ns on the
flow's own extraction (release 1.1: -0.149 and +0.007 ns). The ECO's first
pass and its rounds, each on sign-off's parasitics of the database that it
starts from::

   ECO start: slow setup WNS -0.460 ns TNS -4.839 ns, fast hold WNS 0.034 ns
   [INFO FLW-0702] 180 nets to route again
   Timing pass start: slow setup WNS 0.019 ns TNS 0.000 ns, fast hold WNS 0.080 ns
   Timing pass repaired: slow setup WNS 0.463 ns TNS 0.000 ns, fast hold WNS 0.081 ns
   [INFO FLW-0731] 26 nets to route again
   Timing pass start: slow setup WNS 0.351 ns TNS 0.000 ns, fast hold WNS 0.082 ns
   Timing pass repaired: slow setup WNS 0.463 ns TNS 0.000 ns, fast hold WNS 0.082 ns
   [INFO FLW-0731] 2 nets to route again
   Timing pass start: slow setup WNS 0.463 ns TNS 0.000 ns, fast hold WNS 0.082 ns
   [INFO FLW-0734] targets met: setup 0.40 ns, hold 0.03 ns

The second round started on a clock gate's test enable
(``g_channel[1].u_window.g_entry[1].u_gate.u_cell/SCE``), which the flow's
constraints time from ``scan_en`` at the core period and sign-off only in
the 40 ns shift mode. A reading with the test controls held at 0 was tried
after the run (0.463 ns on the final database, as with them free) and is not
in this release.

The make's ``signoff run signoff/waterfall_tdm.toml -j 8 --record`` ran
from 18:34 to 19:03: **SIGNOFF PASS**, 29 checks, with the drc check running
all 862 rules without a marker (1,764 s)::

   setup/func/slow_1p08V_125C 0.46317 ns (at least 0), g_channel[6].u_window.skid_read[1]$_DFFE_PN0P_/Q to u_packer.head_ready[6]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.081895 ns (at least 0), ch_tp[17] to u_frame_sched.primitive_pipe[25]$_DFF_PN0_/D
   port_skew/func/slow_1p08V_125C/clk 0.14985 ns (at most 0.5), g_channel[3].u_zs.valid_q$_DFF_PN0_/CLK at 2.794, mean 2.943
   slew/func/typ_1p20V_25C 123.56 ps (at most 150), g_channel[3].u_window.g_entry[1].halfword[12]$_DFF_P_/CLK; 0 of 9099 pins over
   drop/VDD 0.64542 % (at most 2), 7.74 mV
   SIGNOFF PASS waterfall_tdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +2.859 ns at typical and +3.182 ns at fast, hold +0.155 ns at slow,
port registers 0.095 and 0.057 ns from the mean at typical and fast, skew
0.383 ns at slow, IR drop 0.461% on VSS, and power 65.33 mW at typical on
the workload run (24.0 mW clock network, 23.2 mW sequential, 14.1 mW
combinational, 4.0 mW SRAM). Mutants 26 of 30 and 18 of 20 were caught.
Sign-off counted 6,850 endpoints under exceptions; the run records the
count, and ``cts_trial_2`` shows that antenna diodes on the reset's
shift-mode fan-out move it by two each.

The make then ran the own checks and own-cases, which passed: the scan trace
and shift over 8 chains and 9,099 flops (2,344 shifts), the four-state run on
the RTL and the netlist, the layout and floorplan checks and the slew guard,
with every bad input caught. The release's views were written and read
back: 471 LEF pins on their edges, and model arcs within 2 ps (setup, hold)
and 5 ps (outputs) of flat timing at all three corners, with every bad input
of the views check caught.

=========================  ==================================================
Final database             Result
=========================  ==================================================
Size                       73,836 cells, 1,247,273 um2, 56.5%, 343 delay
                           cells, 0 buf_1, 4,415 inv_1 (release 1.1: 74,141
                           cells, 469 delay cells)
Clock report, slow         ``clk`` insertion 2.717 to 3.069 ns, skew
                           0.352 ns (release 1.1: 0.382 ns); port registers
                           within 0.140 ns of the mean (0.060 ns at fast);
                           SRAM lead 0.914 to 0.953 ns at slow and 0.394 to
                           0.410 ns at fast; no leaf net over 300 um (the
                           longest 299 um)
=========================  ==================================================

The routed layout drawn from this run's GDS by
``scripts/flow_route_image.py`` is ``runs/release_1_2.png``.

Kit-update level (waterfall_tdm_eco)
------------------------------------

The update found the release's 343 delay cells and 4,415 inv_1, swapped the
inverters and removed the delay cells, and repaired on sign-off's
parasitics of the release with the updated rules. Its own reading then
differed from sign-off's of its routed result by 0.22 ns, which the first
round repaired::

   Update swapped: slow setup WNS 0.001 ns TNS 0.000 ns, fast hold WNS 0.079 ns
   Update without withdrawn cells: slow setup WNS 0.001 ns TNS 0.000 ns, fast hold WNS -0.076 ns
   Update repaired: slow setup WNS 0.206 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   [INFO FLW-0715] 9387 nets to route again
   Timing pass start: slow setup WNS -0.011 ns TNS -0.011 ns, fast hold WNS 0.040 ns
   Timing pass repaired: slow setup WNS 0.205 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   [INFO FLW-0731] 56 nets to route again
   Timing pass start: slow setup WNS 0.165 ns TNS 0.000 ns, fast hold WNS 0.048 ns
   [INFO FLW-0734] targets met: setup 0.10 ns, hold 0.02 ns

Its ``signoff run signoff/waterfall_tdm_eco.toml -j 8 --record`` ran from
19:41 to 20:14: **SIGNOFF PASS**, 30 checks, drc with 862 rules and no
marker::

   setup/func/slow_1p08V_125C 0.16493 ns (at least 0), g_channel[7].u_buffer.occupancy[6]$_DFF_PN0_/Q to g_channel[7].u_buffer.occupancy[10]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C 0.04687 ns (at least 0), ch_data[65] to g_channel[2].u_zs.data_q[1]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/clk 0.16678 ns (at most 0.5)
   slew/func/typ_1p20V_25C 138.01 ps (at most 150); 0 of 9099 pins over
   frozen: logic, ports, pins, pin order and outline 0 changes
   SIGNOFF PASS waterfall_tdm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off read the same +0.165 ns and +0.047 ns as the last round. The
inputs' hold, which the run of 60ade75 missed by 0.030 ns at fast, is
+0.047 ns. Setup is +2.806 ns at typical and +3.143 ns at fast, hold
+0.080 ns at slow, port registers 0.106 and 0.063 ns at typical and fast,
skew 0.452 ns at slow, IR drop 0.656% on VDD (7.87 mV) and 0.472% on VSS,
and power 66.83 mW (24.5 mW in the clock). The frozen comparison found 484
cells added, 343 removed, 4,424 resized and 2,152 moved, and 9,689 nets
routed again. The withdrawn-cell check found none of 166,982 database and
73,985 netlist instances withdrawn. The project's clock report on the
updated kit: ``clk`` skew 0.413 ns at slow, port registers within 0.155 ns
(0.066 ns at fast), SRAM lead 0.919 to 0.964 ns at slow and 0.396 to
0.415 ns at fast, and no leaf net over 300 um (the longest 299 um).

What the updated capacitance alone costs the release database at slow, by
path class (``eco/update_cost.tcl`` on the release database, once with the
release sign-off's SPEF and once with that of the updated rules, the
installed Liberty in both; run by hand from another checkout, reading the
run's files):

==========================  =========  ==========  ==========  ======  ==========
Path class                  Endpoints  Worst,      Worst,      Lost    Mean lost
                                       normal      updated
==========================  =========  ==========  ==========  ======  ==========
Packer loop                 145        0.479 ns    0.212 ns    0.267   0.224 ns
SRAM read                   256        1.345 ns    1.326 ns    0.019   -0.011 ns
Crossbar to frame register  128        0.565 ns    0.035 ns    0.530   0.452 ns
Input ports to registers    519        2.280 ns    2.192 ns    0.088   0.033 ns
Registers to output ports   140        2.571 ns    2.478 ns    0.094   0.023 ns
Clock gate enables          301        0.555 ns    0.137 ns    0.419   0.262 ns
All endpoints               21,960     0.463 ns    0.035 ns    0.428   0.098 ns
==========================  =========  ==========  ==========  ======  ==========

No class fails on the release database with the updated capacitance alone,
so the margin of 0.40 ns covers the update; the level's repair then buys
the delay cells and drive-1 cells out and leaves +0.165 ns.

Release sign-off
----------------

``make signoff`` ended at 20:28 with status 0, 4 h 07 min after its start.
``make release`` then ran ``signoff run --release`` on both levels side by
side (``-j 7`` each) from 20:28 to 20:43 and ended with status 0:

==========================  ===================  ===================
Level                       ``--record``         ``--release``
==========================  ===================  ===================
``waterfall_tdm``           SIGNOFF PASS, 29     SIGNOFF PASS, 30
                            checks               checks, record 19 of
                                                 19 within 2%
``waterfall_tdm_eco``       SIGNOFF PASS, 30     SIGNOFF PASS, 31
                            checks               checks, record 19 of
                                                 19 within 2%
==========================  ===================  ===================

With ``--release`` the drc check ran the 590 main rules on each level
(about 870 s each) without a marker. Both rows of ``runs/signoff.csv`` are
the ones that this run's ``--record`` wrote: setup 0.463172 and
0.164931 ns, hold 0.081895 and 0.04687 ns, 6,850 endpoints under
exceptions on each level.

The whole release took 4 h 22 min, against 5 h 45 min for the release
level of release 1.1 alone. The kit update is now the longest branch after
the release database: 1 h 07 min to its database, 33 minutes of sign-off
and 14 minutes of views and cases.

Before and after
----------------

==========================================  =================  ===============
Figure                                      release 1.1        release 1.2
==========================================  =================  ===============
Setup at slow, release level                +0.408 ns          +0.463 ns
Setup at slow, kit-update level             +0.204 ns          +0.165 ns
                                            (update_trial_4)
Hold at fast, release / kit update          +0.080 /           +0.082 /
                                            +0.050 ns          +0.047 ns
Clock skew at slow by sign-off, release     0.391 ns           0.383 ns
Clock leaf nets over 300 um                 7 (404 um)         none (299 um)
Pads in the clock tree (tree stage)         329                129
Cells, delay cells (release database)       74,141, 469        73,836, 343
Power at the workload, release level        65.76 mW           65.33 mW
==========================================  =================  ===============

What was not run
----------------

The views-cases of the kit-update level are not part of ``make signoff``
(its views are read back, and the cases of the views check run on the
release level). The path-class table above was made by hand from the run's
files, not by the make.
