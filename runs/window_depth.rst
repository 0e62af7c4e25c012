Window depth from the first synthesis
=====================================

We synthesized the full RTL once for each accepted ``WINDOW_DEPTH`` with the
flow's own synthesis (Yosys with slang, ABC area script, slow-corner
Liberty), by ``make window-depth-count``, which runs the flow's ``synth``
step in a variant per depth and counts the cells with
``scripts/synth_cells.py`` (logic cells with flops, buffers and ties aside).

=========== =========== ===== ======= ===============================
Depth       Logic cells Flops Buffers Area with SRAM and buffers um2
=========== =========== ===== ======= ===============================
7           51,538      9,075 54,270  2,466,660
8           54,040      9,211 56,908  2,512,489
9           57,244      9,355 60,256  2,573,007
10          58,852      9,483 61,992  2,605,247
=========== =========== ===== ======= ===============================

The buffers are those that ABC leaves in and the flow removes at the
floorplan. No depth comes near the planned 29,000 cells. Each step of depth
adds about 1,800 cells (eight more window halfwords of 16 bits with their
clock gates, 128 wider crossbar inputs, and the packer's wider indices), so
even the smallest window is 22,500 cells over. The reasons are in the design
plan, section Sizing: ABC's area script maps to small gates, and the
staging and skid FIFOs add 1,200 flops beyond the estimate.

We set ``WINDOW_DEPTH`` to 7, the nearest. It keeps the full stream of 20
halfwords per crossing and lowers one channel's ceiling to 4.2 halfwords per
crossing, above the 3.5 that the trigger rule allows a channel.

The placement runs ``place_base_1`` and ``place_base_2`` were made at depth
8, before this choice.
