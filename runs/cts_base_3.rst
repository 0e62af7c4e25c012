Third clock tree: nets round the SRAM columns at global route
=============================================================

The third tree (back gap blocked, setup repaired again after hold) closed with
placement parasitics, and we judged it at global route in a side session on a
copy of the database (``scripts/flow_stage_report.tcl`` with
``STAGE_PARASITICS=global``):

=============================  ===================  ==============
Figure                         Placement estimate   Global route
=============================  ===================  ==============
Setup WNS at slow (ns)         0.31                 -1.50
Setup TNS at slow (ns)         0.00                 -18.6
Hold WNS at fast (ns)          0.05                 -0.42
=============================  ===================  ==============

Cause
-----

The worst paths ran from ``write_ptr`` to ``read_ptr`` and ``occupancy`` in the
buffer of channel 1, whose logic was split between the band north of its SRAM
(y = 1,420 to 1,500 um) and the corridor south of it (y = 1,172 um). Nothing
routes upright over an SRAM: it blocks Metal1 to Metal4 and Metal5 runs
east-west. A net with 260 um of half-perimeter therefore went round the end of
the column, and an inverter or a buf_1 drove 0.13 to 0.19 pF. The clock
crossed the same way, and the launch register's clock arrived 0.56 ns after the
capture register's. The bands over both columns held 194,000 um2 of cells,
18% of the total, among them the buffers of channels 0, 1, 6 and 7.

Fix
---

Soft placement blockages now cover both bands over each column (run
``cts_base_4``), and the placer density went from 0.60 to 0.66.
