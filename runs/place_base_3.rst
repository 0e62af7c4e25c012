Placement at WINDOW_DEPTH 7
===========================

This run places the RTL at ``WINDOW_DEPTH`` 7 on a core sized again from its own
synthesis. It went through ``make flow-synth``, ``make flow-place`` and the
floorplan check. The placement was repeated twice after changes made at the
clock tree (the flow SDC's test controls and the blockages over the SRAM
columns, see ``cts_base_1`` to ``cts_base_3``), and the figures below are from
the last one.

Size
----

With the flops swapped for scan flops the standard cells take 1,016,460 um2,
3.0% less than at depth 8, and 8,269 of the 59,807 cells are tie cells. The core
is 1,205,201 um2 of SRAM plus 1,016,460 / 0.46, snapped to 4,715 sites and 399
rows (2,263.20 by 1,508.22 um)::

    FLOORPLAN PASS: starting utilization 46.0% (1016460 um2 of cells in a core of 3413404 um2 with 1205201 um2 of SRAM)
    FLOORPLAN PASS: placed utilization 49.6% with the flow's buffers
    FLOORPLAN CHECK PASSED

Note that the first placement of this core ran on the depth-8 floorplan by
mistake, because ORFS does not rebuild a stage when only ``config.mk`` changes.
We removed the floorplan and placement results and ran it again. Any change of
the core or the hooks needs ``make clean_floorplan`` in ORFS (or an empty
``build/``).

Blockages
---------

Two kinds of placement blockage now sit over the SRAM columns
(``flow/tapcell.tcl``). The 40 um gap between the backs of each column's pairs is
blocked outright, and the bands between the columns' ends and the core edge
(114.6 um high) take soft blockages, which keep global placement out and leave
them to legalization. The placer density went from 0.60 to 0.66 to suit the
smaller row area, and global placement raised it to 0.71 on its own.

Timing
------

The first placement of the new core, with the test controls still clocked by
``clk`` in the flow SDC, gave::

    PLACE slow setup WNS -0.080 ns TNS -0.080 ns, fast hold WNS -0.263 ns, 69544 cells, 1092898 um2, utilization 49.5%

on the packer loop (``packet_last[7]`` to ``packet_last[10]``). Repair started
from 54 violating endpoints in the last run and the legal placement gives::

    PLACE slow setup WNS 0.092 ns TNS 0.000 ns, fast hold WNS -0.272 ns, 69580 cells, 1094370 um2, utilization 49.6%

These are ideal clocks. The worst paths are again the packer loop into
``packet_last``, ``take`` and ``head_ready``.

=======================  ===============  ===============
Figure                   Depth 7, first   Depth 7, last
=======================  ===============  ===============
Setup WNS at slow (ns)   -0.080           0.092
Hold WNS at fast (ns)    -0.263           -0.272
Cells                    69,544           69,580
Cell area (um2)          1,092,898        1,094,370
Utilization              49.5%            49.6%
=======================  ===============  ===============

The placed figures hold for the last run only. The CI checks and the early
sign-off run were not repeated on this placement.
