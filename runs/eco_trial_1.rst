Second timing pass of the release ECO (eco_trial_1)
===================================================

The release run ``signoff_base_6`` closed at +0.226 ns of setup at slow, under
the 0.40 ns that the plan keeps for the kit update. Its timing ECO
(``flow/eco.tcl``) had repaired to that margin: repair read +0.353 ns at its
end and the ECO's own extraction +0.528 ns with the nominal rules. The repair
reads sign-off's SPEF for the nets that it leaves alone and estimates from
global routes for the 364 nets that it changes, which detailed routing then
lays down differently. Timed again on sign-off's own SPEF of the finished
database, the same setup view read +0.065 ns, and sign-off itself +0.226 ns on
channel 4's buffer occupancy. The margin is lost between the estimate and
the routed wires, not in the repair.

The kit-update level already repairs its routed result a second time against
sign-off's parasitics of it (``eco/update_timing.tcl``). This trial ran that
script on the release's final database with the installed kit in place of
the updated one, to see whether the same second pass restores the margin.

Method
------

From a checkout of 5b03afa, on a copy of the ``signoff_base_6`` results
(variant ``eco``, run of 280c0b8):

- a folder standing for the kit, with links to the installed Liberty files,
  ``setRC.tcl`` and extraction rules, and ``withdrawn.txt`` naming only
  sg13g2_buf_1, which the release ECO also keeps out;
- ``openroad -threads 4 eco/update_timing.tcl`` with ``UPDATE_DB`` the
  release's ``6_final.odb``, ``UPDATE_PARASITICS`` that run's own sign-off
  SPEF, setup margin 0.40 ns and hold margin 0.08 ns (the release ECO's),
  four routing threads;
- ORFS ``do-6_report do-gds`` for the result, then ``signoff run
  signoff/waterfall_tdm.toml --only timing`` and the whole ``signoff run``.

Results
-------

::

   Update timing start: slow setup WNS 0.065 ns TNS 0.000 ns, fast hold WNS 0.058 ns
   Update timing repaired: slow setup WNS 0.406 ns TNS 0.000 ns, fast hold WNS 0.080 ns
   [INFO FLW-0730] 16 new or resized cells legalized
   [INFO FLW-0731] 37 nets to route again
   Update timing end (nominal updated rules): slow setup WNS 0.618 ns TNS 0.000 ns, fast hold WNS 0.071 ns

The pass changed little: 6 cells resized, 2 pins swapped, 2 fanout buffers,
1 setup buffer and 8 hold cells (delay cells); 37 nets were routed again to
0 violations, with no antenna violation. The final database has 74,141
cells, 1,250,519 um2 (56.6%), 469 delay cells, no buf_1 and 4,415 inv_1
(own stage report on the flow's SPEF: setup +0.618 ns, hold +0.071 ns).

===========================================  =====================  =====================
Sign-off figure                              ``signoff_base_6``     this trial
===========================================  =====================  =====================
Setup at slow (func)                         +0.226 ns, channel 4   +0.408 ns, packer
                                             occupancy[10]          packet_last[8]
Hold at fast (func and shift)                +0.058 ns              +0.080 ns
Port registers from the clock mean, slow     0.123 ns               0.122 ns
===========================================  =====================  =====================

``--only timing`` gave 8 of 8 checks passed (SIGNOFF PARTIAL by its nature).
The whole run (``-j 4``, 22:00 to 22:34, 2,440 s) passed 28 checks, drc
(862 rules, 0 markers), lvs, antenna, ir (0.646% on VDD, 0.462% on VSS) and
power (65.76 mW) among them. It failed on ``record`` alone, which holds the
figures to ``runs/signoff.csv`` within 2% of the period::

   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.4084, recorded as 0.22562 (within 0.166)

``lock`` was not applicable, since the trial's checkout had no locked limits
beside it to compare; the limits files themselves were those of 5b03afa.

The second pass is not yet part of the release flow, so ``make signoff`` of
5b03afa does not include it. It becomes the release ECO's last step in the
next release run.
