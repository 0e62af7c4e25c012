Kit update on the signoff_base_4 database (update_trial_2)
==========================================================

The update level's first stage (``eco/update.tcl``) ran on the final
database of the release run of aebc8c9 (``signoff_base_4``) with the scripts
of commit 1319879, from a checkout of its own, by hand:
``make -f eco/kit.mk kit-cases flow-update`` with ``UPDATE_RELEASE`` and
``UPDATE_SYNTHESIS`` set to that run's results. A first attempt with the
scripts of 979da9c routed the changed nets to no violation and then stopped
in the antenna round with DRT-0352 (the repair had marked the congested
incremental guides); 1319879 passes ``-allow_congestion`` to the repair.

=====================================================  ===========================
Step                                                   Result
=====================================================  ===========================
``kit-cases``                                          all six bad inputs caught
Withdrawn cells in the release                         4,408 inv_1, 482
                                                       dlygate4sd3_1, no buf_1
Swapped for the next size                              4,408; setup -1.685 ns
                                                       (TNS -39.9 ns), hold
                                                       +0.065 ns on sign-off's
                                                       SPEF of the updated rules
Delay cells taken out                                  482; hold -0.075 ns
Repair (setup margin 0.2 ns, hold 0.05 ns),            482 removed, 81 resized,
on estimates                                           132 buffers, 335 hold
                                                       buffers; setup -0.823 ns
                                                       (channel 6's occupancy),
                                                       hold +0.050 ns
Legalized                                              4,955 new or resized
                                                       cells, the rest locked;
                                                       largest move 272 um
Nets routed again                                      9,666; global routing
                                                       ended congested
                                                       (GRT-0115, allowed)
Detailed route                                         0 violations; antenna
                                                       rounds: 16 nets (23
                                                       diodes), 1 net (1 diode),
                                                       then none
Withdrawn cells left                                   none
End, nominal extraction of the updated rules           setup -7.622 ns (TNS
                                                       -270.8 ns), hold
                                                       -0.001 ns
=====================================================  ===========================

The worst paths at the end were the event counters' carry chains in the ring
site: ``counts[37]``'s output net carried 562 fF (1.77 ns of slew) and the
chain's nand2_1 and o21ai_1 cells drove 180 to 226 fF. On the release's own
routing, read with its sign-off SPEF at slow, the same output net carried
107 fF and the nand2_1 that drove 226 fF after the update drove 4 fF. Only the nets that the update had
changed were routed again, through the congested global routes of the site.
Channel 6's occupancy followed at -2.04 ns.

The second stage (``eco/update_timing.tcl``) read -9.139 ns (TNS -379.2 ns)
at its start, on sign-off's parasitics of the updated rules for this
database, and was stopped by hand during its repair, to give the machine to
the trials of the ring site. No sign-off of the level ran.

The counters' routing in the ring site is the same cause that the release
runs meet after detailed routing (``signoff_base_4``, and the release run of
fb472b5), so the update level is taken up again on a release database whose
counters route short.
