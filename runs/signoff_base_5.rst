Release run of fb472b5 (signoff_base_5)
=======================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
fb472b5, started on 26 December at 10:52, with each channel's truncation,
loss and over-watermark flags held beside its admission logic during the
second global placement (``flow/channel_flags.tcl``, design review C8) and
the event counters in the ring site as in ``signoff_base_4``.

Flow
----

=========================  ==========================================================
Stage                      Result
=========================  ==========================================================
Placement                  24 channel flags held beside their FIFO counts; ring site
                           1,738 cells in 90 rows up to y = 359.1 um, 50% full
Clock tree                 all 9,389 register and gate clock pins driven before the
                           tree, after it and after padding; tap means 3.261 to
                           3.388 ns at slow
After tree repair          setup -0.37 ns, hold +0.05 ns (the flow's log, placement
                           parasitics); own timing: one endpoint under zero, the
                           counter ``counts[72]`` to ``counts[79]``, -0.369 ns; no
                           buffer controller path under zero
Global route               no overflow; setup +0.004 ns and hold +0.050 ns after
                           repair
Detailed route             0 violations, no antenna violation (11:44 to 12:52)
Flow's final report        setup -4.072 ns (TNS -155.4 ns), hold -0.078 ns, nominal
                           rules; 73,847 cells, 358 delay cells, 0 buf_1, 4,476
                           inv_1
Timing ECO, start          setup -5.212 ns (TNS -262.8 ns), hold -0.125 ns on
                           sign-off's SPEF; worst on the counters
Timing ECO, end of repair  setup +0.413 ns on its estimates, no endpoint under the
                           0.40 ns margin, hold +0.080 ns; 106 resized, 49 buffers,
                           12 hold buffers, 3 SRAM read nets buffered; 372 cells
                           legalized, 827 nets routed again to 0 violations, one
                           antenna round (17 nets)
Timing ECO, end            setup -0.781 ns (TNS -14.35 ns), hold +0.033 ns, nominal
                           rules
Final database             74,120 cells, 1,250,234 um2, 56.6%, 551 delay cells,
                           0 buf_1, 4,460 inv_1
=========================  ==========================================================

The project's clock report on the final database (the flow's SPEF, slow):
``clk`` insertion 3.028 to 3.777 ns, skew 0.749 ns (0.310 ns at fast); port
registers within 0.380 ns of the mean at slow, the furthest a counter bit
(``counts[174]``); SRAM clocks 0.86 to 1.03 ns ahead of their corridor
registers at slow; worst register clock-pin slew 137.9 ps at a counter bit;
nine leaf nets over 300 um, the longest 593 um on a ring-site leaf of 8
registers.

Setup
-----

Sign-off's slack check failed on setup at slow alone: -1.488 ns from
``counts[73]`` to ``counts[79]``, 69 of 19,175 endpoints, 47.66 ns in all.
Own timing of the final database with sign-off's slow SPEF and the
mission-mode constraints gives the same 69 endpoints and total, every one of
them a counter bit (``u_ring_cdc.counts``). No path of the buffer
controllers misses: channel 6's class (-0.24 ns) and channel 5's (-0.12 ns)
in ``signoff_base_4`` are closed by the channel flags.

The worst chain's gates lay at x = 1,790 to 2,271 um and y = 23 to 140 um,
with hops of up to 466 um between neighbouring gates, in the south of the
ring site; after detailed routing the chain's nand3_1 and nor2_1 cells drove
131 and 142 fF on the flow's nominal extraction of the base variant
(``counts[109]`` to ``counts[115]``). The bits of one counter lay at both
ends of their site column again (``counts[96]`` to ``counts[107]`` at
y = 26 to 61 um and 261 to 352 um). The counters' worst read -0.369 ns at
the tree stage and +0.004 ns or better after global routing's repair, and
-4.072 ns in the flow's final report: the loss comes with detailed routing
in the site.

The timing ECO cannot see it. ``flow/eco.tcl`` estimates every net that
repair touches from its global route, which has no detour, so the counters
read +0.413 ns at the end of repair and lost it again once the changed nets
were routed through the same site (``signoff_base_4`` went the same way,
from +0.026 ns to -1.330 ns). This is a reading of the script and of the two
runs, not a measurement of each net.

Sign-off
--------

SIGNOFF FAIL on one check: 28 passed (lock, design, size, bench, structure,
crossings, equiv, rtl, gatesim, mutants, coverage, placement, macros, grid,
routing, antenna, parasitics, electrical, corners, clocks, exceptions,
constrained, sdc, power, ir, drc, lvs, goals), and slack failed on setup at
slow alone. ``record`` wrote 17 figures to the run's copy of
``runs/signoff.csv``, which is not committed while setup misses.

Figures from sign-off: setup -1.488 ns at slow (69 endpoints, 47.66 ns),
+2.531 ns at typical and +3.058 ns at fast; hold +0.034 ns at fast
(+0.148 ns at slow); port registers within 0.431 ns of the ``clk`` mean at
slow (0.5 allowed; the furthest a counter bit), 0.213 ns at typical and
0.129 ns at fast; worst register clock-pin slew 120.6 ps at typical (150
allowed), at a counter bit; mean ``clk`` arrival 3.441 ns at slow, skew
0.816 ns over the registers; worst capacitance 270.6 fF of 300 on a counter
bit's output at slow, worst fanout 8; static drop 0.738% on VDD and 0.441%
on VSS; 65.96 mW at typical on the workload, 24.6 mW of it in the clock; DRC
0 violations over 862 rules; 5,053,924 um of wire.

========================  ==============================  ===============================
Class                     ``signoff_base_4``              ``signoff_base_5``
========================  ==============================  ===============================
Setup at slow             -1.330 ns, 47 endpoints,        -1.488 ns, 69 endpoints,
                          15.02 ns in all                 47.66 ns in all
Event counters            32 endpoints, -1.330 ns         69 endpoints, -1.488 ns
Buffer controllers        16 endpoints (channel 6         none
                          -0.24 ns, channel 5 -0.12 ns)
Hold at fast              +0.060 ns                       +0.034 ns
Port register offset      0.325 ns at slow                0.431 ns at slow (limit 0.5)
Clock-pin slew, typical   106.4 ps                        120.6 ps (limit 150)
========================  ==============================  ===============================

Own checks and views
--------------------

Every own check passed on the final database and its GDS: the scan trace
(8 chains over 9,099 scan flops) and shift (2,344 shifts, no error), the
four-state runs on the RTL and on the final netlist, the layout check (no
TopMetal2, TM2.bR measured clean), the floorplan check and the slew guard;
``own-cases`` caught every bad input.

The release views built, and their check passed: the LEF's 471 signal pins
on their edges with supplies on TopMetal1 and TopMetal2 free, and the model
arcs within 2 ps of flat timing for setup and hold and within 5 ps for
outputs at all three corners; ``views-cases`` caught its bad inputs.

After the views, ``make signoff`` went on to the kit-update level with the
scripts of fb472b5, which predate the antenna repair fix of 1319879; it was
ended by the landing that followed this run, so the level has no result
from this run.
