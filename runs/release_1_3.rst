Release 1.3, run of f370f2b (release_1_3)
==========================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
f370f2b, started on 27 December at 22:13, then ``make release`` on what it
built. Release 1.3 recovers power at the causes found in the budget of
release 1.2 (``power_budget_1``): the clock tree of buf_8 and buf_4 in place
of buf_16, clock gates on the registers that hold their value, and tie cells
shared among nearby pins (``power_trial_1``). Nothing was copied into the
checkout or its build, and nothing was started by hand in it until both makes
had ended. Short trials, two reading runs of the RTL and a CI rehearsal ran on
the machine beside it.

``make signoff`` ran from 22:13 to 02:29 and exited with status 0. ``make
release`` then ran from 02:30 to 02:45 and exited with status 0: **SIGNOFF
PASS** with ``--release`` on the release level (30 checks) and on the
kit-update level (31 checks), each with the record's 19 of 19 figures
matched.

Stage times
-----------

=======================================  ==============  ===============
Stage                                    release_1_2     release_1_3
=======================================  ==============  ===============
Synthesis to detailed placement          12 min          16 min
Clock tree                               6 min           6 min
Global route                             11 min          8 min
Detailed routing (14 threads)            52 min          26 min
Final stage of the base variant          4 min           5 min
ECO first pass                           20 min          18 min
ECO rounds                               23 min (three)  22 min (two)
Release database ready                   2 h 13 min      1 h 46 min
Release sign-off (``-j 8``)              30 min          35 min
=======================================  ==============  ===============

Release level (waterfall_tdm)
-----------------------------

Global routing gave 6,004,108 um without overflow (release 1.2: 6,253,603
um). Detailed routing took 26 minutes. The base variant's stage report read
setup -0.774 ns on the flow's own extraction, all of it on clock gates' test
enables (``SCE``), which the flow times from ``scan_en`` at the core period
and sign-off only in the 40 ns shift mode. The ECO's first pass upsized the
scan enable's buffers and went on to the 0.40 ns margin, and its rounds
confirmed it on sign-off's parasitics::

   ECO start: slow setup WNS -1.406 ns TNS -58.664 ns, fast hold WNS 0.032 ns
   [INFO FLW-0702] 217 nets to route again
   Timing pass start: slow setup WNS 0.327 ns TNS 0.000 ns, fast hold WNS 0.067 ns
   Timing pass repaired: slow setup WNS 0.436 ns TNS 0.000 ns, fast hold WNS 0.081 ns
   [INFO FLW-0731] 18 nets to route again
   Timing pass start: slow setup WNS 0.435 ns TNS 0.000 ns, fast hold WNS 0.081 ns
   [INFO FLW-0734] targets met: setup 0.40 ns, hold 0.03 ns

The make's ``signoff run signoff/waterfall_tdm.toml -j 8 --record`` gave
**SIGNOFF PASS**, 29 checks, with the drc check running all rules without a
marker (2,106 s)::

   setup/func/slow_1p08V_125C 0.4351 ns (at least 0), u_packer.current[0]$_DFF_PN1_/Q to u_packer.take[10]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C 0.080542 ns (at least 0), g_channel[7].u_zs.g_slot[2].hit[9]$_DFF_P_/Q to g_channel[7].u_buffer.g_entry[2].entry[1]$_DFF_P_/SCD
   port_skew/func/slow_1p08V_125C/clk 0.16304 ns (at most 0.5), u_frame_sched.frame_data[1]$_DFF_PN0_/CLK at 3.18, mean 3.017
   slew/func/typ_1p20V_25C 79.456 ps (at most 150), g_channel[1].u_window.g_entry[1].halfword[11]$_DFF_P_/CLK; 0 of 9099 pins over
   drop/VDD 0.5435 % (at most 2), 6.52 mV at place43996 (255.797, 711.092)
   SIGNOFF PASS waterfall_tdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +2.848 ns at typical and +3.228 ns at fast, hold +0.205 ns at slow
and +0.081 ns in the shift mode at fast, port registers 0.096 and 0.060 ns
from the mean at typical and fast, skew 0.470 ns at slow (release 1.2: 0.383
ns), IR drop 0.363% on VSS. Mutants 26 of 30 and 18 of 20 were caught, the
same six mutations surviving as in release 1.2, and coverage reached 99.6% of
lines and 98.9% of branches. Sign-off counted 6,898 endpoints under exceptions
(release 1.2: 6,850) with the same ten exceptions. In ``cts_trial_2`` each
antenna diode on the reset's shift-mode fan-out added two; the 48 more here
were not traced.

The make then ran the own checks and own-cases, which passed: the scan trace
and shift over 8 chains and 9,099 flops (2,344 shifts), the four-state run on
the RTL and the netlist, the layout and floorplan checks (starting
utilization 45.6%, 1,007,734 um2 of cells) and the slew guard, with every bad
input caught. The release's views were written and read back: 471 LEF pins
on their edges, and model arcs within 2 ps (setup, hold) and 5 ps (outputs)
of flat timing at all three corners.

=========================  ==================================================
Final database             Result
=========================  ==================================================
Size                       65,668 cells, 1,137,413 um2, 51.5%, 443 delay
                           cells, 0 buf_1, 4,211 inv_1, 1,855 tie cells
                           (release 1.2: 73,836 cells, 1,247,273 um2, 343
                           delay cells, 8,261 tie cells)
Clock report, slow         ``clk`` insertion 2.761 to 3.172 ns, skew
                           0.410 ns (release 1.2: 0.352 ns); port registers
                           within 0.152 ns of the mean (0.068 ns at fast);
                           SRAM lead 0.917 to 1.015 ns at slow and 0.388 to
                           0.424 ns at fast; no leaf net over 300 um (the
                           longest 291 um)
=========================  ==================================================

The skew is set by the new gated groups. At the tree stage 71 read capture
flops and 46 SRAM write registers arrived more than 0.13 ns after the mean,
below gates whose trees are three levels deep, and 168 event counter flops
more than 0.13 ns before it (``power_trial_1``). It is 0.396 ns at the tree
stage against the plan's 0.30 ns. Hold took 443 delay cells (343 in release
1.2), which the kit update replaces.

Kit-update level (waterfall_tdm_eco)
------------------------------------

The kit update ran beside the release's sign-off on 6 threads from the frozen
release database. It swapped 4,211 inv_1 for the next size and took out the
443 delay cells, then repaired on the updated rules, and its rounds went on
until sign-off's parasitics showed the level's own targets::

   Update swapped: slow setup WNS -0.139 ns TNS -0.555 ns, fast hold WNS 0.070 ns
   Update without withdrawn cells: slow setup WNS -0.139 ns TNS -0.555 ns, fast hold WNS -0.091 ns
   Update repaired: slow setup WNS 0.193 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   Timing pass start: slow setup WNS 0.092 ns TNS 0.000 ns, fast hold WNS 0.030 ns
   Timing pass repaired: slow setup WNS 0.212 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   Timing pass start: slow setup WNS 0.061 ns TNS 0.000 ns, fast hold WNS 0.049 ns
   Timing pass repaired: slow setup WNS 0.113 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   Timing pass start: slow setup WNS 0.085 ns TNS 0.000 ns, fast hold WNS 0.049 ns
   Timing pass repaired: slow setup WNS 0.230 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   Timing pass start: slow setup WNS 0.230 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   [INFO FLW-0734] targets met: setup 0.10 ns, hold 0.02 ns

Release 1.2 needed one round. Here each round's routing took back part of
its repair, so the level took three rounds and its database was ready about
1 h 45 min after the release's. Its ``signoff run ... --record`` gave
**SIGNOFF PASS**, 30 checks::

   setup/func/slow_1p08V_125C 0.23009 ns (at least 0), u_packer.current[1]$_DFF_PN0_/Q to u_packer.packet_last[16]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.049927 ns (at least 0), ch_data[172] to g_channel[5].u_zs.data_q[12]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/clk 0.17458 ns (at most 0.5), u_frame_sched.frame_data[1]$_DFF_PN0_/CLK at 3.274, mean 3.1
   drop/VDD 0.56242 % (at most 2), 6.75 mV at place43996 (255.797, 711.092)
   SIGNOFF PASS waterfall_tdm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change of logic, ports, pins, pin order or outline,
with 746 cells added, 443 removed, 4,218 resized, 1,757 moved and 9,762 nets
routed again. The withdrawn-cell check found none of 165,636 database and
65,979 netlist instances. Setup is +2.781 ns at typical and +3.188 ns at
fast, hold +0.127 ns at slow, port registers 0.103 and 0.064 ns from the mean
at typical and fast, clock-pin slew 86.7 ps at typical, skew 0.538 ns at slow
and IR drop 0.374% on VSS. The project's clock report on the updated kit
reads no leaf over 300 um and an SRAM lead of 0.947 to 1.041 ns at slow and
0.396 to 0.434 ns at fast.

Power
-----

Sign-off's power check at typical on the workload run reads **49.49 mW**, 24%
less than release 1.2's 65.33 mW and 25% less than release 1.1's 65.76 mW,
and at the kit-update level **51.04 mW** (release 1.2: 66.83 mW, release 1.1:
67.61 mW), also 25% less than release 1.1. The targets were 59 mW and 60.85
mW.
The budget (``make power-budget`` on the run's tables) before and after:

=================== =========== ===========
Line (mW)           release 1.2 release 1.3
=================== =========== ===========
SRAM macros (8)     4.02        3.91
Clock network       24.00       13.46
- trunk and taps    1.78        1.81
- tree buffers      19.75       9.60
- clock gates       0.72        0.96
- flop clock pins   1.74        1.09
Registers, internal 21.47       17.20
Registers, outputs  1.69        1.78
Logic               14.12       13.13
Leakage             0.02        0.02
Total               65.33       49.49
=================== =========== ===========

The tree buffers gave 10.2 mW, the clock gates most of the 4.3 mW of
register internal power and 0.65 mW of clock pins, and the logic fell by
1.0 mW. 6,861 of the 8,144 ``clk`` registers (84%)
are now behind a gate (64% before). The new groups' enable duty in the
workload is 0.312 for the hit slots, 0.223 for the SRAM write registers,
0.193 for the read address, 0.194 for the read capture and 0.019 for the
event counters. ``zs_unit`` went from 10.50 to 9.02 mW, the buffer
controller from 7.23 to 4.94 mW and ``ring_cdc`` from 1.24 to 0.22 mW.

Not checked in this run: the tree-stage skew target of the plan, which the
run misses (0.396 ns against 0.30 ns; see above), and the power of a
workload other than the bench's ``test=workload``. CI rehearsals of the flow
(``.ci/run`` with an empty home) passed on commits f370f2b and 7dbf12e while
the run went on.
