Own clock trunk, runs cts_base_8 to cts_base_17
===============================================

These runs took the fixes of ``cts_base_6`` and ``cts_base_7`` and then closed
the tree-stage targets one cause at a time, each on the same placement of the
frozen RTL (``make flow-place``, then ``make flow-cts``), judged with placement
parasitics at slow.

cts_base_8: ring packed gate by gate, clock held in place
---------------------------------------------------------

The ring's gated trees became local and the late counters went away, but the
first padding round overshot. The ring taps were 2.1 ns ahead of the latest
tap and took 20 pads each, and once legalized those chains ran later than
planned, so every other tap was padded up to them (tap means 3.52 to 3.62 ns,
0.5 ns more insertion than needed). The first round now fills 70% of each gap
and the later rounds the rest.

What remained were the input data registers of channel 7. Their gate sits in
the west strip, but the placer had spread 32 registers over the south band
and the south corridor, so the gated leaf nets reached 1,003 um::

    CLOCK long leaf clknet_3_5_0_g_channel\[7\].u_zs.data_clk reaches 1003 um to 4 registers
    CLOCK slow clk port registers 458, furthest +0.367 ns from the mean at g_channel[7].u_zs.data_q[30]$_DFF_P_/CLK

cts_base_9: a gate for each region
----------------------------------

A clock gate whose registers lie in more than one tap region now gets a copy
in each further region, placed among its registers there and taking the same
enable and test enable. This made 175 copies of 248 gates, and the long leaves
fell from 25 to 3. Insertion fell to 3.1 ns, and hold repair after the tree
put in 380 delay cells. Skew was still 0.54 ns, but only 13 of the 8,136
registers lay outside a window of 0.30 ns. They hung on gates, or copies,
with one or two registers, which get a shallow tree or none and so run up to
0.4 ns ahead of their tap. One gate, whose other registers had all gone to
copies, was left 589 um from its last register, with 673 ps of slew there.

cts_base_10: pads for early gates
---------------------------------

A gate whose registers run more than 1.5 pad delays ahead of its tap now gets
pads of its own in front of its clock pin (43 pads), and a gate that keeps
only part of its registers moves among them::

    [INFO FLW-0536] tap means 3.086 to 3.193 ns at slow
    CLOCK slow clk insertion min 2.963 mean 3.141 max 3.269 ns, skew 0.306 ns over 8136 registers
    CLOCK slow clk port registers 458, furthest -0.154 ns from the mean at u_core_reset.released$_DFF_PN0_/CLK
    STAGE 4_cts slow setup WNS 0.303 ns TNS 0.000 ns, fast hold WNS 0.044 ns TNS 0.000 ns, 74617 cells, 1243481 um2, utilization 56.3%, 400 delay cells, 8652 buf_1, 4570 inv_1

The SRAM clocks came out 0.625 to 0.729 ns ahead of their corridor registers.
One fault was left. The tree builder put no buffers between the root and the
fifth level of the ring's gated trees, whose registers now lie within about
200 um, so one buf_16 drove 32 others and the slew at their inputs reached
435 ps at slow::

    CLOCK network worst slew 435.1 ps at clkbuf_5_6__f_u_ring_cdc.load_clk/A (slowest loaded corner)
    CLOCK network largest fanout 32 on clknet_0_u_ring_cdc.copy_clk

cts_base_11 and cts_base_12: fanout and the gate outputs
--------------------------------------------------------

Clock nets over Liberty's fanout of 8 are now split by position into groups of
8, each behind a buf_16 (16 such buffers), which took the largest clock fanout
to 8. The worst slew then moved to the input of the first buffer below each
gate: the tree builder puts that buffer at the middle of the gate's
registers, up to 100 um from a gate of drive 1 (332 ps at slow). Moving it
beside its gate in ``cts_base_12`` cured that, and left the ``ring_clk`` port's
own wire to its first buffer as the worst (325 ps), since the ring registers
still lay 1 mm west of the ring pins.

Global route of cts_base_9
--------------------------

A global route of the ``cts_base_9`` database (a copy of the flow as
``FLOW_VARIANT=trial``) was still in its overflow iterations after 40 minutes,
against 21 iterations for the whole of ``route_base_2``, and was stopped. A
short global route of the same database (three iterations, congestion allowed)
left 995 overflows, and 141 of the 796 congestion markers lay in one 100 um
square at the east end of the band below the east SRAM column, with most of
the rest over that column::

    bbox = (1706.4000, 122.4000) - (1713.6000, 129.6000) on Layer -
    srcs: net:bunch_offset\[3\] net:u_ring_cdc.counter_hold\[106\] ... net:u_ring_cdc.counts\[7\]

The macro above the band blocks Metal2 to Metal4, so every net between the
ring and the rest of the die left the band at its east end. The ring site
moved to the south end of the east region, as the plan had it, 90 rows of
592 um at up to 55%. That raises the east region from 52% to about 62% of its
rows, close to the west strip's 64%.

cts_base_13: the ring in the east region
----------------------------------------

::

    CLOCK slow clk insertion min 3.024 mean 3.184 max 3.306 ns, skew 0.282 ns over 8112 registers
    CLOCK slow clk port registers 459, furthest -0.155 ns from the mean at u_frame_sched.frame_data[84]$_DFF_PN0_/CLK
    CLOCK register clock pins worst slew 113.4 ps at g_channel[3].u_buffer.rd_data[31]$_DFF_P_/CLK (slowest loaded corner)
    CLOCK leaf nets 1923, 6 reach over 300 um, longest 548 um on clknet_3_7__leaf_clock_tap_east_2_registers_clk (5 registers)
    STAGE 4_cts slow setup WNS -0.152 ns TNS -0.306 ns, fast hold WNS 0.015 ns TNS 0.000 ns, 74564 cells, 1243775 um2, utilization 56.3%, 363 delay cells, 8608 buf_1, 4566 inv_1

Skew, port registers, SRAM lead (0.62 to 0.72 ns) and clock-pin slew met
their targets, and hold repair took 363 delay cells. Setup missed on four
occupancy registers of channel 6 (-0.152 ns), a logic path that legalization
after repair had stretched. Six leaf nets still reached past 300 um, where a
tap's or a gate's registers lie far apart and the tree builder gave a few of
them one leaf. Such nets are now split as the fanout is, into groups of up to
250 um.

cts_base_14 to cts_base_16: long leaves
---------------------------------------

The first split of long leaves (``cts_base_14``) measured the SRAM clock nets
from the macro's origin instead of its pins, so it split them and put buf_16
cells 600 um from the pins. With pin positions (``cts_base_15``) one long leaf
was left, but the new level under the split leaves made those registers late
and skew rose to 0.356 ns. Since ``cts_base_16`` a long leaf keeps its depth:
its leaf buffer is copied for each further group and fed from the same net,
where that net has room under the fanout of 8 (skew 0.282 ns, three long
leaves).

cts_base_17: the design review
------------------------------

The clock structure was read against the plan before its first routed run
(``doc/design_review.rst``, findings C1 to C5). This run carries the fixes:
gate copies by region (46 copies, against 170 by tap), the SRAM lead set for
the fast corner (1.0 ns at slow), padding rounds until the tap means lie
within half a pad, and the reports reading the constraints after the
parasitics::

    [INFO FLW-0536] tap means 3.316 to 3.423 ns at slow
    CLOCK slow clk insertion min 3.235 mean 3.365 max 3.481 ns, skew 0.246 ns over 8134 registers
    CLOCK slow clk port registers 459, furthest -0.125 ns from the mean at u_frame_sched.frame_data[84]$_DFF_PN0_/CLK
    CLOCK register clock pins worst slew 104.0 ps at g_channel[3].u_buffer.rd_data[31]$_DFF_P_/CLK (slowest loaded corner)
    CLOCK leaf nets 1847, 5 reach over 300 um, longest 548 um on clknet_3_7__leaf_clock_tap_east_2_registers_clk (1 registers)
    STAGE 4_cts slow setup WNS -0.353 ns TNS -6.417 ns, fast hold WNS 0.050 ns TNS 0.000 ns, 74071 cells, 1227837 um2, utilization 55.6%, 291 delay cells, 8669 buf_1, 4426 inv_1

The SRAM clocks run 0.94 to 1.01 ns ahead of their corridor registers at
slow and 0.42 to 0.45 ns at fast, and hold repair took 291 delay cells. Skew,
port registers, SRAM lead, clock-pin slew and hold repair meet their
targets. Five leaf nets still reach past 300 um (the longest to one register,
where the tree builder also hung a dummy load on the leaf). Setup misses on
34 endpoints, all in the buffer controller of channel 6: its staging FIFO
sits in the south of the west strip and its occupancy logic in the corridor,
and hold repair after the setup repair put delay on the same paths (setup went
from +0.127 to -0.264 ns between the two). The global route stage repairs
setup again; that is the release run's to show.

cts_base_18: rebuffer chains (failed)
-------------------------------------

The channel 6 paths of ``cts_base_17`` ran through ten buf_1 rebuffer cells
in a row that setup repair had strung after the occupancy adder, about
1.2 ns. This run took every chain of rebuffer cells out after repair (68
cells) and repaired again. Repair strung a longer chain on the same path,
more than 17 buf_1, and setup fell to -0.583 ns::

    [INFO FLW-0506] 68 rebuffer cells in chains taken out
    STAGE 4_cts slow setup WNS -0.583 ns TNS -9.561 ns, fast hold WNS 0.050 ns TNS 0.000 ns, 74061 cells, 1227755 um2, utilization 55.6%, 291 delay cells, 8658 buf_1, 4426 inv_1

The step was taken out again. The chain is repair's answer to a long net from
the occupancy logic in the south corridor to the staging FIFO of channel 6,
which placement put in the south of the west strip; the cause is there.

==============================  ============  ============  ============  ============
Figure at the tree stage        cts_base_8    cts_base_10   cts_base_13   cts_base_17
==============================  ============  ============  ============  ============
Tap means (ns)                  3.52 to 3.62  3.09 to 3.19  3.13 to 3.23  3.32 to 3.42
Skew at slow, clk registers     0.540         0.306         0.282         0.246
Skew at fast                    0.421         0.236         0.193         0.189
Furthest port register (slow)   +0.367        -0.154        -0.155        -0.125
SRAM lead at slow (ns)          0.61 to 0.73  0.63 to 0.73  0.62 to 0.72  0.94 to 1.01
SRAM lead at fast (ns)          not reported  not reported  not reported  0.42 to 0.45
Leaf nets over 300 um           25            2             6             5
Clock-pin slew at slow (ps)     not reported  not reported  113.4         104.0
Largest clock fanout            not reported  32            8             8
Delay cells after hold repair   612           400           363           291
Setup at slow (ns)              +0.281        +0.303        -0.152        -0.353
==============================  ============  ============  ============  ============

The acceptance targets at the tree stage are skew at most 0.30 ns, port
registers within 0.35 ns, clock-pin slew at most 130 ps at typical (the
figures above are at slow, which is slower), no leaf wire over 300 um, the
SRAM lead within 0.1 ns of its design value, and hold repair in the hundreds
of delay cells. Only the long leaves are still open. None of these runs was
routed; the global route of ``cts_base_9`` is described above.
