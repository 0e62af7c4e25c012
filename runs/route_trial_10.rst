The new gate structure routed (route_trial_10)
==============================================

This trial takes the committed clock flow of ``cts_trial_3`` (variant t12,
commit a046a4b with the timing ECO of commit 38b8555) through routing and
the release level's timing ECO, on release 1.3's placement, to see what the
tree-stage figures become once the wires are real.

Method
------

A clean clone of a046a4b got release 1.3's synthesis, floorplan and
placement (run ``release_1_3``) in its build folder, and ``make flow-eco``
ran from the tree stage: the tree, global and detailed routing, ORFS's final
report, sign-off's parasitics of the routed database, the first ECO pass and
its timing rounds. The project's clock report, stage report and
``make flow-gate-report`` then read the routed and the ECO databases with
their own SPEF.

Tree stage to routed database
-----------------------------

================================  ==============  ==============
Figure                            release_1_3     this trial
================================  ==============  ==============
Gates (copies)                    375 (39)        529 (193)
Skew at slow, tree stage          0.396 ns        0.208 ns
Skew at slow, routed (base)       0.413 ns        0.405 ns
Setup at slow, routed (base),     -0.774 ns       +0.124 ns
flow mode
Hold at fast, routed (base)       +0.022 ns       +0.031 ns
Delay cells, tree stage           359             320
Delay cells, routed (base)        383             328
================================  ==============  ==============

The skew grew from 0.208 to 0.405 ns between the tree stage and the routed
database. All of the growth is late, and all of it below the two taps of the
east region's third band (``east_2``): its free registers moved to 3.069 ns,
0.14 ns after the mean, and the window entry copies below its gate tap to
3.194 ns. The other taps kept their places. The tap means are balanced with
placement parasitics before routing, and the routes through the crossbar's
band came out longer than the estimate, so the band arrives late as a whole.
Release 1.3's routed database had its latest registers below the same
gate tap too (window entries of channels 1, 5 and 6, up to 3.172 ns), and
its east region's top band up to 3.095 ns.

Setup at the routed base reads +0.124 ns in the flow mode (release 1.3:
-0.774 ns on clock gates' test enables). The test enables now reach their
gates through buffers placed by location, so the flow mode's repair no
longer sees 2 mm of ``scan_en`` wire at the core period.

Timing ECO
----------

The first pass read each mode under its own case analysis::

   ECO start (shift): slow setup WNS 3.624 ns TNS 0.000 ns, fast hold WNS 0.036 ns
   ECO start (func): slow setup WNS 0.137 ns TNS 0.000 ns, fast hold WNS 0.036 ns
   ECO repaired (func): slow setup WNS 0.434 ns TNS 0.000 ns, fast hold WNS 0.080 ns
   ECO repaired (shift): slow setup WNS 3.624 ns TNS 0.000 ns, fast hold WNS 0.080 ns

and the first timing round, on sign-off's parasitics of the routed result,
found the targets met in both modes (``func`` +0.430 ns and +0.077 ns,
``shift`` +3.624 ns and +0.077 ns), so the rounds stopped after one
measurement. Release 1.3 needed a repairing round and a measuring one. Its rounds read
the flow mode, so its figures below are of that mode.

================================  ==============  ==============
Release level after the ECO       release_1_3     this trial
================================  ==============  ==============
Setup at slow, last round         +0.435 ns       +0.430 ns
                                  (flow mode)     (``func``)
Hold at fast, round               +0.081 ns       +0.077 ns
Skew at slow, clock report        0.410 ns        0.405 ns
SRAM clock lead, slow             0.917 to        0.935 to
                                  1.015 ns        1.056 ns
SRAM clock lead, fast             0.388 to        0.389 to
                                  0.424 ns        0.438 ns
Port registers from the mean,     0.152 ns        0.146 ns
slow (clock report)
Clock-pin slew, slow (report)     117.4 ps        114.8 ps
Longest clock leaf                291 um          269 um
Delay cells                       443             383
Cells, area                       65,668,         66,690,
                                  1,137,413 um2   1,148,056 um2
================================  ==============  ==============

The ECO's hold repair to 0.08 ns added 55 delay cells to the routed base's
328. Of the 383, 291 are the input ports' hold (250 on the input data
registers, 41 on other input registers) and 92 sit on ``SCD`` pins, where a
scan neighbour's clock arrives earlier. The target of at most 343 is missed
by 40. The shift paths follow the routed skew, and the late east band
(above) carries most of them.

Sign-off of the timing groups
-----------------------------

``signoff run signoff/waterfall_tdm.toml --only timing,power`` on the ECO
database of the trial (``-j 10``) passed every check that it ran::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=49.7 period_ns=8.316 setup_slack_ns=0.43044 hold_slack_ns=0.077338
            timed_endpoints=44388 exceptions=10 excepted_endpoints=6922
   SIGNOFF PARTIAL waterfall_tdm (not signed off): 9 passed

================================  ==============  ==============
Sign-off figure                   release_1_3     this trial
================================  ==============  ==============
Setup at slow                     +0.435 ns       +0.430 ns
Hold at fast                      +0.081 ns       +0.077 ns
Clock skew                        0.470 ns        0.451 ns
Port registers                    0.163 ns        0.159 ns
Power at the workload, typical    49.49 mW        49.7 mW
Endpoints under exceptions        6,898           6,922
================================  ==============  ==============

Power stays under the 50.0 mW that release 1.4 allows. Of the 24 more
excepted endpoints, ten are the enables of the ring's five hold and load
gate copies under both reset exceptions, and the rest are antenna diodes on
the reset's fan-out (15 here against 8, each counted under both), which
``make flow-exception-endpoints`` lists.

The kit update's capacitance
----------------------------

``make -f eco/kit.mk kit-cost`` with the normal SPEF of that sign-off run
and sign-off's SPEF of the updated rules, on the trial's ECO database:

===========================  =========  ==========  ==========  ========
Path class                   Endpoints  Worst,      Worst,      Lost
                                        normal      updated
===========================  =========  ==========  ==========  ========
Packer loop                  145        0.439 ns    0.101 ns    0.339 ns
SRAM read                    256        1.447 ns    1.456 ns    -0.008 ns
Crossbar to frame register   128        0.492 ns    -0.007 ns   0.499 ns
Input ports to registers     519        1.965 ns    1.842 ns    0.123 ns
Registers to output ports    140        2.683 ns    2.529 ns    0.155 ns
Clock gate enables           529        1.678 ns    1.379 ns    0.299 ns
All endpoints                22,188     0.430 ns    -0.007 ns   0.437 ns
===========================  =========  ==========  ==========  ========

The gate enables now keep 1.678 ns at slow (release 1.3: 0.504 ns) and lose
0.299 ns to the capacitance alone (0.465 ns), against the 0.25 ns that the
plan keeps. They are no longer the class that the update hurts most: the
crossbar to the frame register and the packer loop set the update level's
repair, as before.

Kit update on the trial
-----------------------

``make -f eco/kit.mk flow-update`` then ran on the trial's ECO database
(07:39 to 08:36, 6 threads, beside a CI rehearsal). Its first pass and its
first timing round on sign-off's parasitics of the updated rules read::

   Update swapped (func): slow setup WNS 0.091 ns TNS 0.000 ns, fast hold WNS 0.077 ns
   Update without withdrawn cells (func): slow setup WNS 0.091 ns TNS 0.000 ns, fast hold WNS -0.050 ns
   Update repaired (func): slow setup WNS 0.206 ns TNS 0.000 ns, fast hold WNS 0.050 ns
   Timing pass start (func): slow setup WNS 0.206 ns TNS 0.000 ns, fast hold WNS 0.034 ns
   timing round 1 of 4: met

so the level met its targets (0.10 and 0.02 ns) without a repairing round.
Release 1.3's update needed three repairing rounds and a measuring one, and
its database came 1 h 45 min after the release's; here it came 57 minutes
after. Its ORFS report, GDS and sign-off did not run.

What was not checked
--------------------

Only the timing and power groups of sign-off ran, on the release level.
Equivalence, gate simulation, structure, crossings, layout, DRC, LVS, IR
drop and the bench on the netlist did not run on this database, and the kit
update's level got its database and first round only. The trial ran once, on release 1.3's
placement, so its figures are those of one run.
