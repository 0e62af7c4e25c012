First routed layout
===================

``make flow-final`` took the global route of ``cts_base_4`` through detailed
routing (8 threads), fill and the final report. It ran for 49 minutes, 45 of
them in detailed routing.

Routing
-------

The first detailed route ended clean after 26 minutes. Antenna repair then
found 30 nets, inserted 38 diodes, and needed two more rounds of routing (2 and
then no violations)::

    [INFO GRT-0012] Found 30 antenna violations.
    [INFO GRT-0015] Inserted 38 diodes.
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO ANT-0002] Found 0 net violations.

The router's last DRC report is empty. Signal wire is 4.81 m: 0.96 m on Metal2,
1.50 m on Metal3, 1.11 m on Metal4 and 1.24 m on Metal5, with 553,159 vias.
Fill uses sg13g2_fill_1 to fill_8 only.

Timing
------

``scripts/flow_stage_report.tcl`` reads the flow's extracted SPEF (nominal
RC, one file for both corners)::

    STAGE 6_final slow setup WNS -0.624 ns TNS -1.701 ns, fast hold WNS -0.063 ns TNS -0.136 ns, 75770 cells, 1273455 um2, utilization 57.7%

Extraction reads 0.19 ns worse than the flow's global route (-0.43 ns), not
better. The worst path is the packer loop from ``u_packer.take[10]`` to
``u_packer.slot_index[17]``. It has 23 gates, and 2.6 ns of it sit in two
repair buffers on one long net (place25256, a buf_2 driving 0.434 pF, and
place25255, a buf_1 driving 0.317 pF with 2.0 ns of slew). The next endpoints
are ``slot_index[15]`` (-0.45 ns), ``frame_data[27]`` (-0.22 ns) and
``slot_index[16]`` (-0.18 ns). Hold misses by 63 ps at the inputs of the
channel 6 SRAM.

The clock tree after routing:

=============================  ==========  ==========
Figure                         Slow        Fast
=============================  ==========  ==========
``clk`` insertion, mean (ns)   3.12        1.42
``clk`` skew (ns)              0.88        0.48
``ring_clk`` insertion (ns)    1.85        0.91
Port registers off the mean    0.47        0.20
SRAM clock lead (ns)           0.62-0.80   0.28-0.48
=============================  ==========  ==========

Supply drop
-----------

The flow's own analysis (``analyze_power_grid`` with its default activity and
sources) reads 44.6 mV, 3.7% of VDD, at the worst node and 1.95 mV on average,
and 41.8 mV on VSS. That is over the 2% limit. It was not traced further in this
run, and sign-off's own figure with the strap-end sources decides.

This layout went to the ECO of ``eco_base_1`` for setup. A sign-off run on it was
started and stopped after the first groups, to leave the threads to the ECO.
