Release run of 280c0b8 (signoff_base_6)
=======================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
280c0b8, started on 26 December at 15:30, with the ring site of
``runs/route_trial_9.rst``: registers in name order, columns of 30.72 um
laid up and down, and a partial blockage at 50% over the site while the rest
of the design is placed.

Flow
----

=========================  ==========================================================
Stage                      Result
=========================  ==========================================================
Placement                  24 channel flags held beside their FIFO counts; ring site
                           1,738 cells in 92 rows up to y = 366.7 um, 48% full,
                           columns of 30.72 um; blockage at 50% over x = 1,690.2 to
                           2,282.4 um, y = 18.9 to 366.7 um
Clock tree                 54 gate copies; all 9,400 register and gate clock pins
                           driven before the tree, after it and after padding
After tree repair          setup +0.311 ns, hold +0.049 ns, 306 delay cells (own
                           stage report, placement parasitics, slow and fast)
Global route               no overflow, 6,255,698 um; setup -0.058 ns on one
                           endpoint (channel 3's ``occupancy[10]``), hold +0.036 ns
                           (own stage report, global route parasitics)
Detailed route             0 violations (16:01 to 17:56); the router held 104
                           violations through its 8th and 9th iterations and
                           cleared them by the 14th
Flow's final database      setup -0.149 ns (TNS -0.669 ns), hold +0.007 ns (own
                           stage report on the flow's SPEF); the worst endpoints the
                           ``SCE`` pins of channel 3's and channel 0's window clock
                           gates; no event counter among them; 73,983 cells, 339
                           delay cells, 0 buf_1, 4,416 inv_1
Timing ECO, start          setup -0.624 ns (TNS -10.74 ns), hold -0.015 ns on
                           sign-off's SPEF
Timing ECO, end of repair  setup +0.404 ns and hold +0.062 ns on its estimates
                           (the repair's own tables); 23 resized, 6 buffers, 75
                           hold buffers; 170 cells legalized
                           (largest move 47 um), 364 nets routed again to 0
                           violations, one antenna round (9 nets)
Timing ECO, end            setup +0.528 ns, hold +0.060 ns, nominal rules
Final database             74,130 cells, 1,250,294 um2, 56.6%, 461 delay cells,
                           0 buf_1, 4,415 inv_1; setup +0.457 ns, hold +0.060 ns on
                           the flow's SPEF (own stage report)
=========================  ==========================================================

The project's clock report on the final database (the flow's SPEF):
``clk`` insertion 3.011 to 3.393 ns at slow, skew 0.383 ns (0.176 ns at
fast); ``ring_clk`` skew 0.039 ns; port registers within 0.117 ns of the
mean at slow; SRAM clocks 0.95 to 1.03 ns ahead of their corridor registers
at slow, 0.41 to 0.44 ns at fast; worst register clock-pin slew 129.1 ps;
seven leaf nets over 300 um, the longest 404 um (a zero-suppression data
gate of channel 7 with two registers).

Sign-off
--------

SIGNOFF PASS on ``waterfall_tdm``: 29 checks passed (parasitics, lock,
design, bench, placement, size, structure, antenna, crossings, equiv, grid,
coverage, electrical, corners, slack, macros, exceptions, constrained,
clocks, sdc, routing, rtl, gatesim, power, mutants, ir, lvs, drc, goals),
and frozen, rebuilt, levels, faults and record are not applicable to this
level. ``record`` wrote 17 figures to ``runs/signoff.csv``, committed from
this run's checkout.

Figures from sign-off (``report.json`` of the run):

- setup +0.226 ns at slow, from channel 4's ``occupancy[5]`` to
  ``occupancy[10]``; +2.762 ns at typical and +3.151 ns at fast; +2.912 ns
  in the shift mode at slow;
- hold +0.058 ns at fast (channel 2's ``rd_data[29]`` into its window's skid
  entry), +0.107 ns at typical and +0.163 ns at slow;
- port registers within 0.123 ns of the ``clk`` mean at slow, 0.078 ns at
  typical and 0.068 ns at fast (0.5 allowed); mean ``clk`` arrival 3.304 ns
  at slow, skew 0.391 ns over the registers;
- worst register clock-pin slew 104.5 ps at typical (150 allowed);
- no slew, capacitance or fanout miss at any corner or mode;
- static drop 0.646% on VDD (7.7 mV) and 0.462% on VSS;
- 65.76 mW at typical on the workload, 24.4 mW of it in the clock;
- DRC 0 violations over 862 rules; 4,857,024 um of wire.

Every class of ``signoff_base_2`` and of the two runs before this one,
before and after:

==========================  ==================  ==================  =====================
Class                       ``signoff_base_2``  ``signoff_base_5``  ``signoff_base_6``
==========================  ==================  ==================  =====================
Setup at slow               -3.279 ns           -1.488 ns (event    +0.226 ns
                            (41 endpoints)      counters, 69)
Hold at fast                -0.015 ns           +0.034 ns           +0.058 ns
Port register offset, slow  1.304 ns            0.431 ns            0.123 ns
Clock-pin slew, typical     2,112 ps            120.6 ps            104.5 ps
Capacitance                 339.5 fF (limit     none over           none over
                            300)
==========================  ==================  ==================  =====================

Own checks and views
--------------------

Every own check passed on the final database and its GDS: the scan trace
(8 chains over 9,099 scan flops) and shift (2,344 shifts, no error), the
four-state runs on the RTL and on the final netlist, the layout check, the
floorplan check and the slew guard. ``own-cases`` in this run caught every
bad input but the scan-enable case: the flop that the case picked was
stitched after the register that also drives its ``D``, so tying its
``SCE`` low changed nothing and the copy was no bad input (the same miss
showed in a CI run of 2cdd67c on the placed database). Commit 6783b6b makes
the case pick a flop whose ``D`` is not its scan input; ``make own-cases``
of 6783b6b on this run's final database then caught every bad input, the
scan-enable case with ``SCAN SHIFT: chain 3 shift 1163: scan_out 0,
expected 1``.

The release views built, and their check passed: the LEF's 471 signal pins
on their edges with supplies on TopMetal1 and TopMetal2 free, and the model
arcs within 2 ps of flat timing for setup and hold and within 5 ps for
outputs at all three corners; ``views-cases`` caught its bad inputs.

``make signoff`` then went on to the kit-update level with the scripts of
280c0b8. The same steps were already running on this database from a
checkout of their own (``runs/update_trial_3.rst``), so the run's own update
level was stopped by hand at 19:47, during its first steps.
