Placement after the packer and window rework
============================================

This run repeats ``place_base_1`` on the RTL in which the packer and
``align_window`` exchange registered head lengths and packet ends, with the
same floorplan and settings. It ran through the project targets, in this
order: ``make flow-ci``, ``make check-floorplan``, ``make flow-place`` and
``make flow-image`` (13 minutes with 4 threads).

Size
----

Synthesis and scan replacement give 1,045,430 um2 of standard cells, 0.3% less
than before, so the floorplan stays as it is::

    FLOORPLAN PASS: starting utilization 45.9% (1045430 um2 of cells in a core of 3482721 um2 with 1205201 um2 of SRAM)
    FLOORPLAN PASS: placed utilization 49.5% with the flow's buffers

The flop count (9,211) and the split of the chains (seven of 1,179 or 1,180
``clk`` flops and one of 955 ``ring_clk`` flops) are unchanged.

Timing
------

Repair at placement started from more violating endpoints than in the first
run (1,675 against 429), the worst again a scan enable on a window clock gate::

    [INFO RSZ-0094] Found 1675 endpoints with setup violations.

and the legal placement gives::

    PLACE slow setup WNS 0.016 ns TNS 0.000 ns, fast hold WNS -0.259 ns, 72799 cells, 1127517 um2, utilization 49.5%

The worst path is now the packer loop from the one-hot ``u_packer.current[7]``
to ``u_packer.slot_index[22]``, at 0.016 ns of slack. It has 26 logic gates and
7 repair buffers, 7.65 ns in cells and 0.06 ns in wire resistance, so it is still
bound by logic depth. The ``current`` bit drives a fanout tree of a buf_1 and a
buf_2 that costs 0.9 ns before the first gate. The next paths are the same loop
into ``take``, ``packet_last`` and ``head_ready`` (0.07 to 0.3 ns), then
``align_window`` from ``skid_read`` to ``owed`` (29 stages, 0.29 ns).

=======================  ============  ============
Figure                   place_base_1  place_base_2
=======================  ============  ============
Setup WNS at slow (ns)   0.039         0.016
Setup TNS at slow (ns)   0.000         0.000
Endpoints before repair  429           1675
Hold WNS at fast (ns)    -0.266        -0.259
Cells                    72,883        72,799
Global route overflow    0             0
=======================  ============  ============

The global route of a copy of the placed database again ends with no overflow
(56.6% of Metal2 and 55.7% of Metal3 used, 5.74 m of wire). The picture
(``place_base_2.png``) looks like the first one.

Checks
------

The CI checks and ``make check-floorplan`` pass. ``signoff run --early`` on the
globally placed database passes lock, constrained and exceptions, and its sdc
check still waits for the ``[[timing.port]]`` entries of the scan ports, the
shift mode, drivers and loads. With those entries in a copy of the
configuration, the same run passed all four checks (SIGNOFF PARTIAL).

Not done in this run: the clock tree, hold repair, detailed routing and IR
analysis.
