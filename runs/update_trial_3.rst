Kit update on the signoff_base_6 database (update_trial_3)
==========================================================

The update level ran on the final database of the release run of 280c0b8
(``signoff_base_6``, SIGNOFF PASS) with the scripts of that commit, from a
checkout of its own: ``make -f eco/kit.mk kit-update``, then ``make -f
eco/kit.mk kit-cases flow-update`` with ``UPDATE_RELEASE`` and
``UPDATE_SYNTHESIS`` set to that run's results, from 18:43. This is a trial
of the level on a release database, not release 1.0: the release run's own
``make signoff`` would have run the same steps after its sign-off.

At 19:47 the make of this trial was ended by mistake, while its second stage
(``eco/update_timing.tcl``) ran; the stage's openroad process went on to its
end. The recipe's remaining steps were then run by hand with the same
commands: ``eco/update_masters.tcl`` on the stage's database, and ORFS's
``do-6_report do-gds`` for the variant ``update``.

Stages
------

=====================================================  ===========================
Step                                                   Result
=====================================================  ===========================
``kit-cases``                                          every bad input caught
Withdrawn cells in the release                         4,415 inv_1, 461
                                                       dlygate4sd3_1, no buf_1
Swapped for the next size                              4,415; setup -0.452 ns
                                                       (TNS -3.898 ns), hold
                                                       +0.054 ns on sign-off's
                                                       SPEF of the updated rules
Delay cells taken out                                  461; hold -0.145 ns
Repair (setup margin 0.2 ns, hold 0.05 ns),            9 resized, 4 + 2 buffers,
on estimates                                           785 hold buffers; setup
                                                       +0.207 ns, hold +0.050 ns
Legalized                                              5,214 new or resized
                                                       cells, the rest locked;
                                                       largest move 85.9 um
Nets routed again                                      9,905; detailed route to
                                                       0 violations; antenna
                                                       rounds: 9 nets, then none
Withdrawn cells left                                   none
End of the first stage, nominal updated rules          setup +0.454 ns, hold
                                                       -0.036 ns
Second stage, start, sign-off's SPEF of the            setup reported as 0.000 ns
updated rules                                          (no negative slack), hold
                                                       -0.036 ns; 62 endpoints
                                                       under the 0.2 ns margin
Second stage repair, on estimates                      4 resized, 7 + 3 buffers,
                                                       22 hold buffers; setup
                                                       +0.206 ns, hold +0.050 ns
Legalized and routed again                             35 cells (largest move
                                                       44.1 um), 82 nets, 0
                                                       violations, no antenna
End of the second stage, nominal updated rules         setup +0.453 ns, hold
                                                       +0.037 ns
Withdrawn-cell check (own)                             none of 167,132 database
                                                       instances and none of
                                                       74,499 netlist instances
=====================================================  ===========================

Sign-off of the level
---------------------

Two ``signoff run signoff/waterfall_tdm_eco.toml`` runs started at 20:08 on
the level's final database, with ``release`` and ``synthesis`` set to the
release run's results: the whole run (``--out build/signoff/eco_full``,
``-j 8``) and, so that the figures were in before the landing whatever the
deck's run time, one with ``--only`` every check of the layout but drc
(``slack, electrical, clocks, frozen, corners, parasitics, antenna,
routing, placement, macros, structure, equiv, lvs, ir, power, exceptions,
constrained, sdc, grid``; ``--out build/signoff/eco_part``, ``-j 6``).

The ``--only`` run: SIGNOFF PARTIAL (no sign-off, by its nature), 19
checks passed and none failed. Its figures:

- setup +0.123 ns at slow on sign-off's parasitics of the updated rules,
  from channel 1's ``skid_read[1]`` to its window's entry 0 clock gate
  enable (design review C1); +2.860 ns at typical;
- hold +0.050 ns at fast (+0.072 ns at slow), with no delay cell, buf_1 or
  inv_1 left;
- port registers within 0.141 ns of the ``clk`` mean at slow; worst register
  clock-pin slew 122.5 ps at typical; skew 0.449 ns;
- no slew, capacitance or fanout miss at any corner or mode;
- static drop 0.662% on VDD and 0.481% on VSS; 67.61 mW at typical;
- ``frozen`` against the release database: no change of logic, ports, pins,
  pin order or outline; 822 cells added, 461 removed, 4,427 resized, 2,192
  moved and 10,855 nets routed again;
- equivalence and LVS pass.

The whole run ended with SIGNOFF FAIL on one check, ``record``: 30 checks
passed, drc among them (0 violations over the kit's deck, 2,312 s), and
``record`` failed because ``runs/signoff.csv`` has no row for
``waterfall_tdm_eco``. That row comes from a run with ``--record``, which
this run by hand did not have (``make signoff`` passes it). Its slack and
frozen figures equal those of the ``--only`` run.

Against the release, the update and its repair cost 0.103 ns of setup at
slow (+0.226 to +0.123 ns) and 0.008 ns of hold at fast (+0.058 to
+0.050 ns). The updated capacitance alone, without the level's repair, costs
the release 0.572 ns over all endpoints (``kit_cost_2``).

Views
-----

``make views views-check VIEWS_LEVEL=eco`` in the same checkout, by hand,
on the level's final database: the views built from the updated kit, and
their check passed. The LEF's 471 signal pins lie on their edges with the
supplies on TopMetal1 and TopMetal2 free, and the model arcs lie within
2 ps of flat timing for setup and hold and within 5 ps for outputs at all
three corners. ``clk`` insertion in the models is 2.262 to 3.568 ns at slow,
1.398 to 2.245 ns at typical and 0.927 to 1.510 ns at fast (2.216 to
3.477 ns at slow in the release's views).
