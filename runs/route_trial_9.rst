The ring site's density (route_trial_9)
=======================================

Why the event counters' gates ended far from their registers in
``signoff_base_5``, and three trials of the fix. Each trial ran from the
floorplan database of the release run of fb472b5, copied into a checkout of
its own, with ``make flow-cts flow-grt``; the trial commits were not landed
and are described here. Figures at the tree stage and after global routing
come from ``scripts/flow_stage_report.tcl`` at slow (placement and global
route parasitics).

The cause
---------

Read on the stage databases of ``signoff_base_5`` (own scripts, by hand):

- Counter 6 (``counts[72]`` to ``counts[83]``): after global placement its
  40 gates lay at x = 1,807 to 1,848 um and y = 92 to 134 um, beside its
  registers at x = 1,952 um. After detailed placement the farthest was at
  x = 1,867 um, after the tree stage at 2,193 um, and after global routing
  at 2,270 um. The gates were moved by the legalization that follows the
  tree's and the repairs' new cells, not by the placer.
- Cell area over the ring site in tiles of 40 um: 84 to 105% over
  x = 1,840 to 2,040 um after global placement, and mostly 85 to 110% over
  the whole site after the tree stage, against 50 to 70% north of the site.
  Legalization had no room near the counters.
- The site's columns were 20 um wide and filled to 55% of their width, but a
  scan flop is 16.8 um wide, so every row of a column took one flop: 84%.
  The placer then filled the rest of the site to its density target. (In
  trial A below, with the same columns, the ring's registers alone covered
  80.7% of a box of x = 1,860 to 2,060 um and y = 40 to 320 um.)

Trials
------

A partial placement blockage over the site during the second global
placement (removed after it) caps the placer's fill there. Trials A and B
kept the 20 um columns (commit e901595, registers in name order, columns laid
up and down); trial C and the release run of 280c0b8 have columns as wide as
a scan flop needs at 55% (30.72 um).

=================  ===================================================================
Trial              Result
=================  ===================================================================
A: blockage 40%,   Site 90 rows up to y = 359.1 um. After detailed placement the
20 um columns      site's flop columns stood at 78 to 98%, its east part (x over
                   2,080 um) at 13 to 46%, and counter 6's gates lay north of the
                   site (y = 359 to 382 um) with its registers at y = 268 to
                   310 um. Stopped in the tree stage.
B: blockage 60%,   Tree stage: setup +0.355 ns, hold +0.051 ns. Global route: no
20 um columns      overflow, 6,214,500 um; setup -0.433 ns (TNS -1.919 ns), all on
                   channel 0's window-entry clock gate enables and their north
                   copies (design review C1). Tiles over x = 1,840 to 2,040 um
                   stood at 82 to 107% after global routing.
C: no blockage,    Site 92 rows up to y = 366.7 um, 48% full. After detailed
30.72 um columns   placement the site stood at 46 to 112%, mostly 70 to 90%. Tree
                   stage: setup -1.467 ns (TNS -5.627 ns), all on counters
                   (``counts[5]``, ``counts[157]`` to ``counts[165]``). Stopped.
Release run of     Blockage 50%, 30.72 um columns. After detailed placement the
280c0b8            site stood mostly at 45 to 80%, and three columns of 40 um
                   tiles that hold two flop stacks at 81 to 107%. Tree stage:
                   setup +0.311 ns, hold +0.049 ns, 306 delay cells, no counter
                   among the worst.
                   Global route: no overflow, 6,255,698 um (6,424,005 um in
                   ``signoff_base_5``); setup -0.058 ns on one endpoint (channel
                   3's ``occupancy[10]``), hold +0.036 ns. Counter 6's gates and
                   registers within x = 2,026 to 2,065 um, y = 302 to 355 um.
=================  ===================================================================

Both changes are needed: the blockage with the narrow columns left the flop
columns at 84% (A, B), and the wide columns without the blockage left the
placer to fill the site (C). The release run of 280c0b8 is recorded as
``signoff_base_6``.
