Kit update on the release ECO's second pass (update_trial_4)
============================================================

Commit 1d0ecff adds a second timing pass to the release ECO
(``flow/eco_timing.tcl``, see ``runs/eco_trial_1.rst``), so the frozen
release database changes. This trial ran the kit-update level on that
database before the release run, to see whether the level still signs off
and what the larger release margin gives it.

Method
------

From a checkout of 1d0ecff, on a copy of the release 1.0 build (run
``release_1_0``, commit 5b03afa):

- ``make flow-eco-timing``, the new pass alone on release 1.0's ECO result.
  It read the same figures as ``eco_trial_1`` line for line, and its final
  database has the same 74,141 cells and 469 delay cells::

     Timing pass start: slow setup WNS 0.065 ns TNS 0.000 ns, fast hold WNS 0.058 ns
     Timing pass repaired: slow setup WNS 0.406 ns TNS 0.000 ns, fast hold WNS 0.080 ns
     Timing pass end (nominal rules): slow setup WNS 0.618 ns TNS 0.000 ns, fast hold WNS 0.071 ns

- ``make -f eco/kit.mk flow-update`` (03:30 to 05:59, slowed by other runs
  on the machine) and ``make -f eco/kit.mk signoff-update`` (``-j 4``, 06:00
  to 06:55).

Results
-------

===============================================  ===================  ===================
Step, at slow on sign-off's parasitics of the    release 1.0          this trial
updated rules unless stated                      (``release_1_0``)
===============================================  ===================  ===================
Withdrawn cells in the release                   461 delay cells,     469 delay cells,
                                                 4,415 inv_1          4,415 inv_1
Withdrawn cells swapped                          setup -0.452 ns      setup -0.023 ns
First stage, repaired (estimates)                setup +0.207 ns,     setup +0.207 ns,
                                                 hold +0.050 ns       hold +0.050 ns
Second stage, start                              setup 0.000 ns,      setup +0.092 ns,
                                                 hold -0.036 ns       hold -0.026 ns
Second stage, repaired (estimates)               setup +0.206 ns,     setup +0.204 ns,
                                                 hold +0.050 ns;      hold +0.050 ns;
                                                 35 cells, 82 nets    37 cells, 85 nets
Sign-off setup at slow                           +0.123 ns, channel   +0.204 ns, packer
                                                 1's window gate      ``packet_last[8]``
                                                 enable
Sign-off hold at fast                            +0.050 ns            +0.050 ns
Port registers from the clock mean, slow         0.141 ns             0.135 ns
Clock-pin slew at typical                        122.5 ps             122.8 ps
Static IR drop, VDD and VSS                      0.662%, 0.481%       0.661%, 0.480%
Power at typical, workload                       67.61 mW             67.59 mW
Frozen: added, removed, resized, moved, nets     822, 461, 4,427,     814, 469, 4,424,
                                                 2,192, 10,855        2,190, 10,550
===============================================  ===================  ===================

``signoff run signoff/waterfall_tdm_eco.toml`` gave SIGNOFF PASS with 31
checks, ``record`` among them (19 of 19 items within 2% of the level's row
of release 1.0), drc 862 rules with no marker, lvs, gatesim and mutants
(26 of 30, 18 of 20). The withdrawn-cell check found none of 74,494 netlist
instances to be a withdrawn cell::

   setup/func/slow_1p08V_125C 0.2038 ns (at least 0), u_packer.current[2]$_DFF_PN0_/Q to u_packer.packet_last[8]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.050161 ns (at least 0), g_channel[4].u_buffer.g_entry[7].entry[7]$_DFF_P_/Q to g_channel[7].u_zs.crossing_enable$_DFF_PN1_/SCD
   port_skew/func/slow_1p08V_125C/clk 0.13469 ns (at most 0.5), u_frame_sched.primitive_pipe[27]$_DFF_PN0_/CLK at 3.517, mean 3.382; 0 of 455 port registers over
   SIGNOFF PASS waterfall_tdm_eco: 31 passed; not applicable: rebuilt, levels, faults

With the release's margin at +0.408 ns, swapping the withdrawn cells costs
only 0.023 ns of setup against 0.452 ns before, and the gate enables of
review finding C1 are no longer the level's worst paths. The level's views
were not built in this trial. The release run of 1d0ecff (``release_1_1``)
built the same release database, its final DEF and netlist equal to this
trial's line for line; its own run of this level was stopped before it
finished (see ``runs/release_1_1.rst``).
