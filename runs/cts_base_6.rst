Own clock trunk, runs cts_base_6 and cts_base_7
===============================================

The release run ``signoff_base_2`` traced every failing timing class to the
stock tree: 1.95 ns of skew, the channel 5 SRAM clock pins on a late tap, and
ring-side gated leaf nets of up to 1.1 mm. These two runs replace the stock
tree with our own trunk (``flow/clock_trunk.tcl``), the tree builder below 28
taps, pads after the tree (``flow/clock_balance.tcl``) and the register ring
kept at its site (``flow/ring_site.tcl``). Both ran ``make flow-place`` and
``make flow-cts`` on the frozen RTL in the working tree, judged at the tree
stage with placement parasitics.

First run (cts_base_6)
----------------------

The ring was squeezed into the 29 rows below the east SRAM column, 70% full.
The balance itself worked. Before the pads the tap means spread from 0.97 ns
(the ring taps, next to the root) to 3.06 ns (the north corridor gates), and
after two rounds they read::

    [INFO FLW-0536] tap means 3.136 to 3.213 ns at slow

The SRAM clocks came out 0.63 to 0.72 ns ahead of their corridor registers.
Timing repair after the tree then put 513 hold buffers in, and legalizing them
in the crowded ring site moved the clock buffers of the counter snapshot gate
(``u_ring_cdc.u_hold_gate``) out of the site. The gate's weak output
(sg13g2_slgcp_1) then drove 130 um to its first buffer (281 ps of slew), and the 204
``counter_hold`` registers arrived 0.8 ns late::

    CLOCK slow clk insertion min 3.121 mean 3.270 max 4.042 ns, skew 0.921 ns over 8144 registers
    CLOCK slow clk port registers 459, furthest +0.768 ns from the mean at u_ring_cdc.counter_hold[157]$_DFF_PN0_/CLK

Second run (cts_base_7)
-----------------------

The site was given rows of the east region as well, 47 rows at 54%. Skew fell
to 0.68 ns, and the late registers were now the error counters below the
``ring_east`` register tap. Their tap had 20 pads in front of it, and
legalization had strung them over 60 um of rows, so each took 0.12 to 0.13 ns
instead of the 0.092 ns measured while they stood together::

    CLOCK slow clk insertion min 3.165 mean 3.338 max 3.845 ns, skew 0.680 ns over 8132 registers
    CLOCK slow clk port registers 447, furthest +0.464 ns from the mean at u_ring_cdc.counts[180]$_DFFE_PN0P_/CLK

The worst clock-pin slew at slow was 220.5 ps, on the working copy, and 41 leaf
nets reached further than 300 um from their driver, the longest 695 um. The
leaves of the ring's gated clocks were the worst: the ring was still packed in
the order of its first placement, so each gate's 180 to 204 registers lay
along the whole 1.3 mm site. The tree builder also put no leaf buffers below the
gates with 181 and 193 registers, while it did below those with 208.

Fix
---

Both faults come from cells that move after they were measured. The balance
now legalizes after each round and takes a third round for what legalization
moved, and the clock buffers and gates are then held in place (``FIRM``), so
that repair and legalization after the tree move only the logic. The ring is
packed gate by gate, column by column from the west, so that each gate's
registers form a block of about 150 by 110 um.

============================  ==============  ==============
Figure at the tree stage      cts_base_6      cts_base_7
============================  ==============  ==============
Ring site fill                70%, 29 rows    54%, 47 rows
Tap means after the pads      3.136 to 3.213  3.184 to 3.287
Skew at slow, clk registers   0.921 ns        0.680 ns
Furthest port register        +0.768 ns       +0.464 ns
SRAM lead at slow             0.63 to 0.76    0.63 to 0.72
Hold buffers after the tree   513             500
Setup after repair            +0.29 ns        +0.17 ns
Hold after repair             -0.34 ns        -0.11 ns
============================  ==============  ==============

Neither run was routed.
