Trials of the kit-update ECO on the signoff_base_3 database (update_trial_1)
===========================================================================

The late kit update was tried on the final database of the release run of
b83d11e (``signoff_base_3``), the best routed database when the trials ran.
That database has the ten unclocked registers of that run, so every check
that they failed in the release fails here too (structure, crossings,
constrained, rtl, gatesim, power and ir) and says nothing about the update.
The trials used the scripts of commit a59183b (trial A) and ba0a014 (trial B),
and eco/update_timing.tcl as committed in 0cc6bda (trial C), each from its own
checkout, run by hand (``make -f eco/kit.mk flow-update`` and openroad).

Stage one (eco/update.tcl)
--------------------------

Both trials read the same database and made the same changes before routing:

====================================================  ============================
Step                                                  Result
====================================================  ============================
Withdrawn cells in the release                        8,686 buf_1, 4,417 inv_1,
                                                      447 dlygate4sd3_1
Swapped for the next size                             13,103
Timing after the swap, sign-off's SPEF of the         setup -0.368 ns,
updated rules                                         hold +0.059 ns
Delay cells taken out                                 447; hold -0.106 ns
Repair (setup margin 0.2 ns, hold 0.05 ns)            77 buffers, 41 resized,
                                                      423 hold buffers; setup
                                                      -0.198 ns, hold +0.050 ns
New or resized cells legalized                        13,640
Withdrawn cells left                                  none
====================================================  ============================

================================  ==============================  ==============================
                                  Trial A (every net, every cell  Trial B (changed nets, unchanged
                                  free in legalization)           cells locked)
================================  ==============================  ==============================
Nets routed again                 74,774                          19,275
Detailed route                    0 violations after two antenna  0 violations after two antenna
                                  rounds                          rounds
End of stage, nominal updated     setup -1.440 ns, hold           setup -2.201 ns, hold
rules, flow's extraction          -0.057 ns                       +0.022 ns
Worst path at the end             ring counter carry chain        channel 6 occupancy, through
                                  (cells moved about 100 um)      11 new rebuffer buf_2 pushed
                                                                  apart by locked neighbours
================================  ==============================  ==============================

Both ends are far below what repair read before routing, for two causes.
Repair judged the changed nets on placement estimates at nominal RC, and the
routed result moved them: in trial A legalization moved unchanged cells of
the ring counter by about 100 um (its worst path went from +1.611 ns in the
release to -2.217 ns at sign-off); in trial B, with the unchanged cells
locked, the chains of new buffers that setup repair strung were legalized
apart, and one buffer drove 345 fF.

Sign-off of trial A
-------------------

``signoff run signoff/waterfall_tdm_eco.toml`` on trial A's result: 17 checks
passed, among them drc, lvs, routing (with the updated cell LEF, so no
withdrawn cell is left), antenna, placement, grid, macros, clocks, corners,
sdc and exceptions. Apart from the inherited failures it failed:

- frozen logic, with 22,342 changes: the comparison read every cell that the
  start database holds and the updated Liberty lacks as removed; size and
  equiv could not map the synthesized netlist's buf_1, inv_1 and delay cells,
  and gatesim could not build it. With the five cells' own Liberty given as
  ``extra_lib`` (0b88ea6) frozen passed all five items on trial B's result.
- slack: setup -2.217 ns at slow (67 endpoints, 40.0 ns in all), on the ring
  counter; hold -0.055 ns at slow and -0.035 ns at fast.
- electrical: 8 pins over their capacitance limit at slow, the worst
  705.1 fF on ``u_ring_cdc.working[7]`` (600 allowed) and 393.3 fF on
  ``u_packer.slot_index[21]`` (300 allowed), and 8 pins over the slew limit,
  the worst 2.571 ns.
- parasitics: one net, ``net44452``, without a complete route.
- record: no row for the level yet.

Stage two (eco/update_timing.tcl), trial C
------------------------------------------

The timing stage on trial A's routed result, against the parasitics that
sign-off had extracted of it: the start read setup -2.217 ns, TNS -40.0 ns and
hold -0.035 ns, the same as sign-off. Repair inserted 18 buffers for
capacitance and fanout, 90 for setup and 81 for hold, resized 47 cells and
reached setup -1.183 ns with hold +0.051 ns; 232 cells were legalized and 477
nets routed again, to no violation, in about 45 minutes. The end read -0.838
ns of setup and +0.023 ns of hold with the nominal updated rules (flow's
extraction; not sign-off's). Its first attempt, with estimates from global
routes, stopped in repair_design (RSZ-0074); placement estimates are used now.

What changed after the trials
-----------------------------

- The first stage locks the unchanged cells again and routes only the changed
  nets (``UPDATE_REROUTE=changed``, 0cc6bda).
- ``make -f eco/kit.mk flow-update`` runs the timing stage after the first,
  on sign-off's parasitics of the routed result.
- Open: the first stage's setup repair strings new buffers that legalization
  pulls apart. Repairing setup by sizing only there, and leaving buffering to
  the timing stage on the routed result, has not been tried.
