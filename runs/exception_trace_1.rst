exception_trace_1: endpoints under exceptions in releases 1.2 and 1.3
=====================================================================

The waterfall_tdm constraints carry ten exceptions in
``constraints/waterfall_tdm.sdc``: the four ``set_case_analysis`` lines on
``scan_en`` and ``test_mode`` and six path exceptions, a ``set_max_delay``
and a ``set_false_path -hold`` on the reset inputs (``rst_n``,
``ring_rst_n``) and on each direction of the ``clk`` and ``ring_clk``
crossing. Sign-off counted 6,850 endpoints under them in release 1.2 (run
``release_1_2``, commit ece19f7) and 6,898 in release 1.3 (run
``release_1_3``, commit f370f2b), with the SDC unchanged between the two.
We traced the 48 to their pins.

How sign-off counts
-------------------

The figure is ``excepted_endpoints`` in each run's ``report.json``. The
timing check's audit, at the slow corner of each mode (``func`` and
``shift``), takes every path exception in turn and counts the distinct pins
at which a setup or a hold path ends that matches its ``-from``, ``-to`` and
``-through``. It reads them with the delay bounds applied and the false
paths held back, so that one exception cannot hide the paths of another.
The figure is the sum over the exceptions and the two modes. A pin under two
exceptions therefore counts twice, and so does a pin excepted in both modes.
Case analysis is among the ten exceptions but covers no endpoint in this
figure.

Method
------

``scripts/flow_exception_endpoints.tcl`` repeats that count for one mode and
writes each excepted endpoint with its exception (the SDC line, the command,
the pin and its cell) to ``EXCEPTION_REPORT``. It reads the slow Liberty of
the kit and of the SRAM, the database in ``EXCEPTION_DB`` and the mode SDC in
``EXCEPTION_SDC`` with ``clock_tree_built`` set and the clocks propagated,
and prints a count per exception. We ran it with two threads on the release
level's database after its timing ECO (``eco/6_final.odb``) of
``release_1_2`` and of ``release_1_3``, each with ``constraints/func.sdc``
and ``constraints/shift.sdc`` of its own checkout. These are the databases
that sign-off's runs judged. Each of the four cases ran once with
sign-off's slow-corner SPEF of that run (``EXCEPTION_SPEF``) and once with
placement estimates. The lists came out identical, so the parasitics do not
decide which endpoints are excepted. Each run took 21 to 38 s.

A missing database and an SDC that defines clocks and no exception each
stopped the script with exit status 1 and a message, ``EXCEPTION FAIL:
EXCEPTION_DB ... can't be read`` and ``EXCEPTION FAIL: ... defines no path
exception``, and without a report.

Results
-------

Our counts equal sign-off's for each exception in each mode on both
databases, and so do the totals:

================  =============  ==============
Run               Sign-off       This script
================  =============  ==============
``release_1_2``   6,850          6,850
``release_1_3``   6,898          6,898
================  =============  ==============

The output for ``release_1_3`` in ``shift`` mode::

   EXCEPTION waterfall_tdm.sdc:115    set_max_delay          2666 endpoints
   EXCEPTION waterfall_tdm.sdc:117    set_false_path         2666 endpoints
   EXCEPTION waterfall_tdm.sdc:122    set_max_delay           205 endpoints
   EXCEPTION waterfall_tdm.sdc:124    set_max_delay           181 endpoints
   EXCEPTION waterfall_tdm.sdc:126    set_false_path          205 endpoints
   EXCEPTION waterfall_tdm.sdc:128    set_false_path          181 endpoints
   EXCEPTION total 6104 endpoints under 6 exceptions, 3052 distinct pins

Endpoints per exception:

=====  ==========================  =======  =======  =======  =======  ======
Line   Exception                   1.2      1.2      1.3      1.3      Change
                                   func     shift    func     shift
=====  ==========================  =======  =======  =======  =======  ======
115    ``set_max_delay`` from the  11       2,642    11       2,666    +24
       reset inputs
117    ``set_false_path -hold``    11       2,642    11       2,666    +24
       from the reset inputs
122    ``set_max_delay`` from      205      205      205      205      0
       ``clk`` to ``ring_clk``
124    ``set_max_delay`` from      181      181      181      181      0
       ``ring_clk`` to ``clk``
126    ``set_false_path -hold``    205      205      205      205      0
       from ``clk`` to
       ``ring_clk``
128    ``set_false_path -hold``    181      181      181      181      0
       from ``ring_clk`` to
       ``clk``
\      Total                       794      6,056    794      6,104    +48
=====  ==========================  =======  =======  =======  =======  ======

All 48 are in ``shift`` mode under the two reset exceptions, 24 pins that
each of them covers. The four crossing exceptions cover the same pins in
both releases in both modes, so no new gate enable came under a crossing's
bound. In ``func`` mode three pins changed their names and none was added.

Added and removed pins under each of lines 115 and 117 in ``shift`` mode:

======================================  =======  =====  ===  ==============
Group                                   Removed  Added  Net  Both lines
======================================  =======  =====  ===  ==============
Enables of the new event counter gates  0        17     +17  +34
Antenna diodes on the reset fan-out     1        8      +7   +14
Event counter flops, renamed            204      204    0    0
Total                                   205      229    +24  +48
======================================  =======  =====  ===  ==============

Causes
------

**Event counter gates (+34).** Commit a698e6d gave each of the 17 event
counters in ``ring_cdc`` a clock gate whose enable is
``(events[i] && count != 12'hFFF) || !rst_n``, so that the gate is open
during reset. In ``shift`` mode ``test_mode`` is 1 and the reset bypass
passes the reset inputs straight to the reset net, so they now reach the
gate's ``GATE`` pin, a gating check of ``sg13g2_slgcp_1``. Examples are
``u_ring_cdc.g_counter[0].u_gate.u_cell/GATE``,
``u_ring_cdc.g_counter[10].u_gate.u_cell/GATE`` and
``u_ring_cdc.g_counter[16].u_gate.u_cell/GATE``. In ``func`` mode the same
enable sees the reset from its synchronizer flop, which is a clocked start,
so nothing changed there. The other gates of that commit (the hit-slot gates
``g_slot[i].u_gate`` and the SRAM port gates ``u_write_gate``,
``u_read_gate`` and ``u_capture_gate``) have enables without the reset and
are under no exception. The six ring gates that the reset already reached
in ``shift`` mode (``u_ring_cdc.u_hold_gate``, ``u_load_gate``, ``u_mirror_gate`` and
``u_ring_regs.u_load_gate``, ``u_shadow_gate``, ``u_shift_gate``) are under
both reset exceptions in both releases.

**Antenna diodes (+14).** A diode's input has no timing arc, so the timer
ends a path there, and a diode on a net that the reset reaches in ``shift``
mode falls under both reset exceptions, as ``cts_trial_2`` found. In
``release_1_3`` eight diodes, ``ANTENNA_70/A`` to ``ANTENNA_77/A``, sit on
four fan-out buffer nets of the core reset after its bypass mux
(``_179902_``, whose ``A1`` is ``rst_n`` through its input buffer), which drive ``RESET_B`` of ``u_frame_sched.primitive_pipe``
flops. A query of the ``release_1_3`` database shows the first of them::

   NET net47537
     load ANTENNA_70/A sg13g2_antennanp
     load ANTENNA_72/A sg13g2_antennanp
     load ANTENNA_71/A sg13g2_antennanp
     load u_frame_sched.primitive_pipe\[170\]$_DFF_PN0_/RESET_B sg13g2_sdfrbpq_2
     ...
     up: fanout47538 sg13g2_buf_2 <- fanout47539 sg13g2_buf_2 <- place40717 sg13g2_buf_4 <- place40744 sg13g2_buf_8 <- _179902_ sg13g2_mux2_2 <- (stops: A0=u_core_reset.released,A1=net8579,S=net8589)

The other three nets are ``net47538``, ``net47531`` and ``net47532``. The one
such diode of ``release_1_2``, ``ANTENNA_130/A`` on the enable of
``u_ring_regs.u_load_gate`` (the output of a ``nand3`` that the reset
reaches), is gone. The name ``ANTENNA_130`` in ``release_1_3`` belongs to a
diode on ``shadow[70]``, which no exception covers. Antenna repair places its
diodes afresh with each layout (203 in ``release_1_2``, 196 in
``release_1_3``), so this part of the count follows the routing, not the
design.

**Renamed registers (0).** The same commit moved the counters into the
``g_counter`` loop. Their 204 ``RESET_B`` pins left the lists under the old
names and came back under the new ones. The names pair up one for one, with
``u_ring_cdc.counts[k]$_DFFE_PN0P_/RESET_B`` becoming
``u_ring_cdc.g_counter[i].count[j]$_DFF_PN0_/RESET_B`` for k = 12 i + j (for
example ``counts[0]`` and ``g_counter[0].count[0]``). In ``func`` mode the
reset's 11 endpoints include three inputs that case analysis on
``test_mode`` cuts off, the raw reset inputs of the two bypass muxes and one
input of a ``nand2``. Synthesis numbered them afresh: ``_179398_/A1``,
``_180177_/A1`` and ``_180190_/A`` in ``release_1_2`` are ``_179902_/A1``,
``_180773_/A1`` and ``_180849_/A`` in ``release_1_3``, with the same nets on
their inputs. Cells that were only resized (``sdfrbpq_1`` against
``sdfrbpq_2``) kept their pin names and do not show in the difference.

The candidate of release 1.4
----------------------------

``make flow-exception-endpoints`` on the tree stage of ``cts_trial_3``'s
variant t12, the flow that release 1.4 will run, counts 794 endpoints in
``func`` and 6,098 in ``shift``, 6,892 in all. Against ``release_1_3``'s
lists, each reset exception gains five pins and loses eight. The five are
the enables of the gate copies of the ring's hold and load gates
(``u_ring_cdc.u_hold_gate.u_cell_ring_1`` to ``_3`` and
``u_ring_cdc.u_load_gate.u_cell_ring_1`` and ``_2``), which the reset
reaches in ``shift`` as it reaches their gates. The eight are the antenna
diodes, which the tree stage does not have yet. The routed trial ``route_trial_10`` counts
6,922 after its ECO, 794 in ``func`` and 6,128 in ``shift``, as sign-off
did on the same database. Its routing put 15 antenna diodes on the reset's
fan-out, against 8 in ``release_1_3``.

What was not checked
--------------------

Sign-off's audit gives a count per exception and mode but no list of pins,
so the pin lists were checked only against each other. Their counts match
sign-off's on every row. We did not run sign-off again. Only the release
level was traced. The kit-update level of ``release_1_3`` also reads 6,898,
and we did not trace it. Only the slow corner was counted, which is the
corner that sign-off counts. We did not check whether the reset's bound of
one core period suits the new counter gate enables in ``shift`` mode, since
that is a matter of slack and not of coverage. The script's handling of
``set_multicycle_path``, ``set_min_delay`` and ``set_clock_groups`` never
ran, because the SDC holds none. Neither did the flow mode's two false
paths on the test controls, because sign-off reads only ``func`` and
``shift``.
