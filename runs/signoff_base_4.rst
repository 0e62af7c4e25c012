Release run of aebc8c9 (signoff_base_4)
=======================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
aebc8c9, started on 26 December at 03:53, with the fixes for both causes
that failed ``signoff_base_3``: the clock gates and trunk legalized before
the tree and every clock pin checked (``flow/clock_pins.tcl``), no buf_1 in
the flow's repairs, and the ECO's changed nets timed on sign-off's maximum
and minimum RC. The release figures below are final; the kit-update level
that ``make signoff`` runs afterwards is recorded separately.

Flow
----

=========================  ==========================================================
Stage                      Result
=========================  ==========================================================
Clock tree                 all 9,395 register and gate clock pins driven before the
                           tree, after it and after padding; tap means 3.256 to
                           3.375 ns at slow; 18 pads in front of early gates
After tree repair          setup -0.440 ns (channel 6 occupancy), hold +0.050 ns,
                           300 hold buffers, placement parasitics
Global route               no overflow; setup -0.294 ns after repair (channel 6)
Detailed route             0 violations, then antenna rounds (2 h 28 min with
                           other runs on the machine)
Flow's final report        setup -1.860 ns, hold -0.042 ns, nominal rules;
                           332 delay cells, 0 buf_1, 4,415 inv_1
Timing ECO, start          setup -2.703 ns (TNS -104.9 ns), hold -0.022 ns on
                           sign-off's SPEF; worst on the ring counter
Timing ECO, end of repair  setup +0.026 ns (17 endpoints under the 0.40 ns
                           margin), hold +0.080 ns; 104 resized, 94 buffers,
                           138 hold buffers, 5 SRAM read nets buffered
Timing ECO, end            setup -0.621 ns, hold +0.061 ns, nominal rules
Final database             74,410 cells, 1,252,840 um2, 56.7%, 482 delay cells,
                           0 buf_1, 4,408 inv_1
=========================  ==========================================================

The project's clock report on the final database (sign-off's SPEF of the
flow, slow): ``clk`` insertion 3.062 to 3.622 ns, skew 0.560 ns (0.217 ns at
fast); port registers within 0.273 ns of the mean; SRAM clocks 0.89 to 1.04 ns
ahead of their corridor registers at slow, 0.38 to 0.45 ns at fast; worst
register clock-pin slew 127.5 ps; largest clock fanout 8; four leaf nets over
300 um, the longest 348 um to two registers.

Sign-off
--------

SIGNOFF FAIL on one check: 28 passed (lock, design, size, bench, structure,
crossings, equiv, rtl, gatesim, mutants, coverage, placement, macros, grid,
routing, antenna, parasitics, electrical, corners, clocks, exceptions,
constrained, sdc, power, ir, drc, lvs, goals), and slack failed on setup at
slow alone. ``record`` wrote 17 figures to the run's copy of
``runs/signoff.csv``, which is not committed while setup misses.

Figures from sign-off: hold +0.060 ns at fast (+0.147 ns at slow), setup at
typical +2.712 ns and at fast +3.203 ns; port registers within 0.325 ns of
the ``clk`` mean at slow (0.5 allowed); worst register clock-pin slew
106.4 ps at typical (150 allowed); mean ``clk`` arrival 3.371 ns at slow,
skew 0.618 ns over the registers; worst capacitance 45.8 fF of 64 on an SRAM
output, worst fanout 7; static drop 0.713% on VDD and 0.447% on VSS; 65.95 mW
at typical on the workload, 24.5 mW of it in the clock; DRC 0 violations
over 862 rules; 5,053,105 um of wire.

========================  ==================================  ===============================
Class                     ``signoff_base_2`` (stock tree)     ``signoff_base_4``
========================  ==================================  ===============================
Setup at slow             -3.279 ns, 41 endpoints             -1.330 ns, 47 endpoints,
                                                              15.02 ns in all
Hold at fast              -0.015 ns                           +0.060 ns
Port register offset      1.304 ns                            0.325 ns at slow (limit 0.5)
Clock-pin slew, typical   2,112 ps on 213 pins                106.4 ps, none over 150
Capacitance               339.5 fF and 307 fF on two buf_1    none over
Unclocked registers       none (10 in signoff_base_3)         none
========================  ==================================  ===============================

Setup, by class (own timing of sign-off's database and slow SPEF with the
mission-mode constraints; 48 endpoints under zero there, 47 by sign-off):

=========================================  =========  ==========
Class                                      Endpoints  Worst (ns)
=========================================  =========  ==========
Ring counter (``u_ring_cdc.counts``)       32         -1.330
Channel 6 buffer controller (fifo_count,   14         -0.24
staging entries, entry gate enables)
Channel 5 occupancy                        2          -0.12
=========================================  =========  ==========

The worst path::

  u_ring_cdc.counts[169] -> u_ring_cdc.counts[173], -1.330 ns at slow

The event counters' carry chains cross their ring-site column
(``u_ring_cdc.counts`` holds 17 counters of 12 bits): the bits of one
counter lay at both ends of a column, 300 um apart (counts[144] to
counts[150] at y = 19 to 49 um, counts[151] to counts[155] at y = 321 to
355 um in the base database), since ``flow/ring_site.tcl`` ordered a clock
group's registers by their x in the first placement. The ECO read the carry
chain at -2.703 ns and repaired it to +0.026 ns on its estimates, and the
routed result lost it again. Packing the bits in the order of their names
(6ee43fe) did not mend it: the counter's gates stayed apart from the
registers and the path read -1.482 ns at the tree stage, so that change was
taken back (``route_trial_5``).

The worst path was read again on the final database with sign-off's slow
SPEF and the mission-mode constraints (slack -1.330 ns): its counter's bits
(counts[168] to counts[179]) lay within 35 by 65 um, at x = 1,967 to
2,002 um and y = 19 to 84 um, but the 18 gates of the chain from
counts[169] to counts[173] lay at x = 1,966 to 2,154 um and y = 19 to
216 um, hopping up to 150 um between neighbours, in the gaps between the
site's packed registers. The chain took 7.94 ns (4.842 to 12.782 ns), 0.3 to
0.6 ns a gate on nand2_1, nor2_1 and inv_1. The placements of the counters
tried after this run are in ``route_trial_6`` and ``route_trial_7`` and in
the design review (C7).

Channel 6's worst path (-0.241 ns, ``occupancy[6]`` to ``fifo_count[4]``)
leaves the occupancy register in the corridor at x = 1,711 um, goes through
the east region to x = 2,051 um and then through three buf_8 repeaters across
the die to the staging FIFO's counter at x = 150 to 220 um; 2.25 ns of it is
spent before the west strip. Channel 6's truncation and loss flags lay at
x = 1,789 and 1,813 um beside the ring site, and 5 of its 11 occupancy bits
east of x = 1,700 um with them, while its FIFO count and pointers lay west of
x = 600 um; 20 of the 24 channel flags lay east of x = 1,700 um (review C8).

The packer's channel select into ``frame_data``, the worst path of
``signoff_base_3`` (-0.496 ns through five buf_1 in series), no longer
misses. Channel 6's buffer controller (the staging FIFO in the south of the
west strip, its occupancy logic in the corridor) is the open class that
remains after the counter.

Own checks and views
--------------------

Every own check passed on the final database and its GDS: the scan trace
(8 chains over 9,099 scan flops) and shift (2,344 shifts, no error), the
four-state runs on the RTL and on the final netlist, the layout check
(no TopMetal2, TM2.bR measured clean), the floorplan check and the slew
guard; ``own-cases`` caught every bad input.

The release views built, and their check passed: the LEF's 471 signal pins
on their edges with supplies on TopMetal1 and TopMetal2 free, and the model
arcs within 2 ps of flat timing for setup and hold and within 5 ps for
outputs at all three corners; ``views-cases`` caught its three bad inputs.

After the views, ``make signoff`` went on to the kit-update level:
``kit-cases`` caught all six bad inputs, and the first stage of that commit
(every net routed again, every cell free in legalization) had begun when it
was stopped by hand, since the trials on the ``signoff_base_3`` database had
shown that mode to move unchanged cells (``update_trial_1``). The level is run
again with the scripts of the landing that follows this run.
