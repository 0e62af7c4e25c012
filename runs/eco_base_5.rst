ECO, kit update and sign-off of WINDOW_DEPTH 9 without pin swaps (eco_base_5)
==============================================================================

The checkout and build of run ``eco_base_4`` (the routed base of
``route_base_7``, built at 7cd6a14; its inputs have not changed since, so
the base stages were not run again). ``make signoff SIGNOFF_ARGS=--record``
started at 15:02 at commit 675e651, which repairs setup without pin swaps
in every pass on sign-off's SPEF (see ``eco_base_4``, section Why the rounds
did not close). It ran the ECO and its rounds, then the release level's
sign-off, own checks and views. Its kit-update branch stopped in the update
on RSZ-0074 and was ended by hand. The kit-update branch then ran on its own
at commit 33de5bd, which adds two things that only the kit update uses: a
buffer at each weak driver left on a path below the margin
(``flow/weak_drivers.tcl``, at 0.4 ns of slew), and the fallback to repair
without buffering on RSZ-0074 (``repair_setup_or_size`` in
``flow/eco_modes.tcl``). Between 675e651 and 33de5bd the release level's
scripts do the same; the release level's own checks and views, which ran
after the ECO, ran at 33de5bd. This is not a release: the checkout was not
clean.

ECO and rounds, release level
-----------------------------

::

   ECO start (func): slow setup WNS -0.123 ns TNS -0.425 ns, fast hold WNS -0.035 ns
   [INFO FLW-0761] 58 buffers of idle chains taken out
   ECO chains out (func): slow setup WNS -2.444 ns TNS -51.600 ns, fast hold WNS -0.035 ns
   ECO repaired (func): slow setup WNS 0.261 ns TNS 0.000 ns, fast hold WNS 0.080 ns

The repair inserted 21 buffers for fanout, 16 for setup and 17 for hold, and
resized 26 cells; with pin swaps (``eco_base_4``) it had read +0.413 ns.
233 nets were routed again, with 0 violations. Routed and
extracted, the result read +0.319 ns, above the repair's own estimate. In
each round the setup repair stopped on RSZ-0074 and found no sizing that
gained; the rounds repaired hold only (4 buffers and 2 resized cells in
round 1, one net in each of rounds 2 and 3):

=======  ====================  =====================  ============
Round    Setup at slow, start  Setup after repair     Hold at fast
                               (estimate)             start
=======  ====================  =====================  ============
1        +0.319 ns             +0.319 ns              +0.063 ns
2        +0.319 ns             +0.319 ns              +0.063 ns
3        +0.319 ns             +0.319 ns              +0.063 ns
4        +0.319 ns             (measures only)        +0.063 ns
=======  ====================  =====================  ============

The plan's 0.40 ns is missed (``FLW-0735``) on the same paths as before:
``g_channel[5].u_buffer.occupancy[1]`` to ``occupancy[6]`` (+0.319 ns),
``[10]`` (+0.325 ns) and ``[8]`` (+0.376 ns), then the packer's
``packet_last[9]`` (+0.431 ns). The release level's ECO does not buffer weak
drivers.

Release level sign-off
----------------------

**SIGNOFF PASS** on ``waterfall_tdm`` with ``--record`` (29 checks; DRC on
all rules, 0 violations, 2,338 s). The own checks (scan trace and shift,
the four-state runs of RTL and netlist, layout, floorplan, slew guard),
their cases, and the views with their read-back and cases passed.

=====================================  ==========================================
Figure (sign-off, ``waterfall_tdm``)   eco_base_5
=====================================  ==========================================
Setup at slow, func                    +0.319 ns; +2.845 ns typical, +3.203 ns fast
Setup at slow, shift                   +3.665 ns
Hold                                   +0.064 ns at fast (+0.225 ns at slow)
Power at the workload, typical         52.41 mW, 14.03 mW of it in the clock network
Skew over ``clk``, slow                0.465 ns; mean arrival 3.039 ns
Port registers from the clock mean     0.178 / 0.110 / 0.067 ns (slow, typical, fast)
Clock-pin slew at typical              89.2 ps
Static IR drop                         0.455% on VDD (5.45 mV), 0.336% on VSS (4.03 mV)
Placed cells, cell area                74,234, 1,235,614 um2
Wire length                            5,340,493 um
Mutants, coverage                      26 of 30, 18 of 20; 99.6% lines, 98.9% branches
=====================================  ==========================================

The project's clock report of the final database (flow extraction) reads
0.416 ns of skew over 8,432 registers, an SRAM lead of 0.89 to 1.04 ns at
slow, and a longest clock leaf wire of 289 um. The picture
``eco_base_5.png`` is ORFS's final report image of this database.

Kit update
----------

The kit-update branch ran from 16:20 at 33de5bd on the frozen release
database above (``flow-update``, ``signoff-update SIGNOFF_ARGS=--record``,
the views of the level and ``kit-cases``):

::

   Update swapped (func): slow setup WNS 0.001 ns TNS 0.000 ns, fast hold WNS 0.066 ns
   Update without withdrawn cells (func): slow setup WNS 0.001 ns TNS 0.000 ns, fast hold WNS -0.082 ns
   [WARNING FLW-0753] setup repair stopped on RSZ-0074, going on without buffering
   [INFO FLW-0770] buffer at _113082_/Y (0.539 ns slew) for 1 loads
   [INFO FLW-0770] buffer at _195727_/X (0.680 ns slew) for 1 loads
   [INFO FLW-0771] 2 weak drivers buffered on 5 endpoints below 0.2 ns
   Update repaired (func): slow setup WNS 0.188 ns TNS 0.000 ns, fast hold WNS 0.050 ns

4,151 inv_1 were swapped for the next size and 350 delay cells taken out;
repair resized 9 cells and inserted 17 hold buffers, and 9,041 nets were
routed again. The first timing round read +0.208 ns of setup at slow and
+0.036 ns of hold at fast on sign-off's parasitics of the routed result, met
its targets (0.10 and 0.02 ns, ``FLW-0734``) and changed nothing.

Kit-update level sign-off
-------------------------

**SIGNOFF PASS** on ``waterfall_tdm_eco`` with ``--record`` (30 checks; DRC
on all rules, 0 violations, 2,463 s). The withdrawn-cell check found none
of 178,936 database and 74,061 netlist instances.

=====================================  ==========================================
Figure (sign-off,                      eco_base_5
``waterfall_tdm_eco``)
=====================================  ==========================================
Setup at slow, func                    +0.208 ns (the packer's ``packet_last[7]``
                                       to ``take[9]``; channel 5's occupancy
                                       paths +0.228 ns); +2.833 ns typical,
                                       +3.227 ns fast
Setup at slow, shift                   +3.384 ns
Hold                                   +0.036 ns at fast (+0.116 ns at slow)
Power at the workload, typical         53.81 mW, 14.50 mW of it in the clock network
Skew over ``clk``, slow                0.521 ns; mean arrival 3.129 ns
Port registers from the clock mean     0.196 / 0.120 / 0.072 ns (slow, typical, fast)
Clock-pin slew at typical              97.0 ps
Static IR drop                         0.459% on VDD (5.50 mV), 0.342% on VSS (4.10 mV)
Placed cells, cell area                74,307, 1,241,320 um2
Wire length                            5,347,237 um
Frozen against the release             no change of logic, ports, pins, pin order or
                                       outline; 420 cells added, 350 removed,
                                       4,161 resized, 1,681 moved, 9,047 nets
                                       routed again
=====================================  ==========================================

The project's clock report of the updated database reads an SRAM lead of
0.91 to 1.06 ns at slow and a longest clock leaf wire of 289 um.
The views of the level passed their read-back (``clk`` insertion 1.911 to
3.409 ns at slow, 0.782 to 1.372 ns at fast), and every bad input of
``kit-cases`` was caught; the branch ended with status 0.

Release bars
------------

The two ``--release`` runs of ``make release``, each with the command line
of the Makefile, ran on what this run built at 33de5bd, the release level's
from 17:12 and the kit-update level's from 17:55, beside other work:

=====================  ======================================================
Level                  Verdict
=====================  ======================================================
``waterfall_tdm``      SIGNOFF PASS, 30 checks (record 19 of 19, goals, DRC
                       on all rules in 807 s)
``waterfall_tdm_eco``  SIGNOFF PASS, 31 checks (record 19 of 19, goals, DRC
                       on all rules in 806 s); withdrawn-cell check passed
=====================  ======================================================

Both rows of ``runs/signoff.csv`` are this run's ``--record`` figures.
