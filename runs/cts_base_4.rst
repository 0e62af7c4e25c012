Clock tree and global route
===========================

This run rebuilt the design from synthesis with the committed flow, by
``make flow-place``, ``make flow-cts`` and ``make flow-grt`` (4 threads), after
two changes to the flow SDC. The placement is the one in ``place_base_3``
(WNS 0.112 ns with ideal clocks, 49.7%).

Test controls
-------------

With the test controls launched from each domain's clock at 40% of the period,
the previous tree stopped with::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.940 |       -6.3 |     -237.7 |   1289 | u_ring_cdc.u_hold_gate.u_cell/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -0.73

``test_mode`` reaches every reset pin and clock-gate enable through the reset
bypass, and the last 0.7 ns could not be bought back on that tree. Repair then
left 823 endpoints. Sign-off holds both test controls constant, so in the flow
they now launch at the clock edge, which gives their trees the whole period.
Repair at the tree then started from 35 endpoints.

Clock tree
----------

``scripts/flow_clock_report.tcl`` reads the tree with placement parasitics
(``4_cts_clock.rpt``):

=============================  ==========  ==========
Figure                         Slow        Fast
=============================  ==========  ==========
``clk`` insertion, mean (ns)   3.17        1.56
``clk`` skew (ns)              0.80        0.49
``ring_clk`` insertion (ns)    2.33        1.34
``ring_clk`` skew (ns)         0.59        0.58
Port registers off the mean    0.43        0.26
SRAM clock lead (ns)           0.62-0.80   0.28-0.48
=============================  ==========  ==========

The port registers are the first registers after the timed inputs and the last
ones before the timed outputs. Sign-off allows them 0.5 ns from the mean in a
design with macros, and the furthest is ``u_ring_cdc.working[73]``, the last flop
of a scan chain, at 0.43 ns. Each SRAM hangs on its own buf_8 beside its clock
pins, fed from a net of the ungated register tree with room for one more load.
Its lead over the 84 to 86 registers that drive and capture it is 0.62 to
0.80 ns at slow and about half that at fast.

Repair
------

=============================  ==================  ==================
Figure                         After the tree      After global route
=============================  ==================  ==================
Setup WNS at slow (ns)         0.301               -0.43
Setup TNS at slow (ns)         0.000               -0.89
Hold WNS at fast (ns)          -0.030              see below
Cells                          75,154              75,770
Cell area (um2)                1,263,187           1,273,455
Utilization                    57.2%               57.7%
=============================  ==================  ==================

The first column is from ``scripts/flow_stage_report.tcl`` on ``4_cts.odb``, the
second from the flow's own report at the end of global routing. The worst paths
at global route are the packer loop into ``slot_index``, ``packet_last`` and
``head_ready``, 0.73 ns worse than after the tree. A fresh global route of
``5_1_grt.odb`` in a side session read setup -0.40 ns and hold -0.78 ns, the
latter on ``u_ring_cdc.config_hold``, whose gated ``copy_clk`` branch routed
differently there. We take hold from the extracted layout.

Global routing ended without overflow::

    Metal2          208815        123181           58.99%             0 /  0 /  0
    Metal3          365036        212909           58.33%             0 /  0 /  0
    Metal4          504297        154234           30.58%             0 /  0 /  0
    Metal5          644881        175680           27.24%             0 /  0 /  0

Antenna repair inserted 191 diodes in four rounds, after which
``check_antennas`` found no violation.

Withdrawn cells
---------------

``scripts/flow_cell_census.tcl`` counts the cells that the late kit update
withdraws, after hold repair at the tree:

=========================  ======  ==============================================
Cell                       Count   Where
=========================  ======  ==============================================
sg13g2_dlygate4sd3_1       1,608   hold repair: 943 on scan SCD pins, 296 flat
                                   logic, 203 ``u_zs``, 126 SRAM inputs, 92
                                   ``u_ring_cdc``, 44 ``u_frame_sched``, the rest
                                   in the buffers and windows
sg13g2_buf_1               8,790   6,534 placement repair, 1,779 fanout trees
                                   (1,643 reach SCE pins), 446 port buffers, 15 tree
                                   dummy loads
sg13g2_inv_1               4,430   4,016 from synthesis, 414 tree dummy loads
=========================  ======  ==============================================

The SRAM inputs still take 126 delay cells with the early clock, against about
400 without it in the plan's estimate. Most delay cells sit on scan shift paths,
where a flop's output feeds the next flop's SCD directly and the 0.5 ns of skew
at fast is the whole hold margin.
