Gates among their registers (cts_trial_3)
==========================================

Release 1.3 left the subtree below each clock gate to the tree builder. A
gate with a few registers got two levels and ran early, and a gate whose
registers lie along an SRAM edge got three levels and ran late, which set a
tree-stage skew of 0.396 ns (``clock_groups_1``). This trial rebuilds the
gated part of the tree and judges each form at the tree stage on one
placement.

Method
------

Every variant starts from a copy of the placement of the run
``release_1_3`` (commit f370f2b) and runs ``make flow-cts``, then the clock
report, the stage report, ``make flow-gate-report`` with the kit update's
``setRC.tcl``, and ``make flow-power`` with the pin activities of
``release_1_3``'s workload simulation. Gate copies take the activities of
their gate (``scripts/flow_power.tcl``). The power figures are estimates at
typical with placement parasitics. On release 1.3's own tree stage the same
script reads 48.9 mW, against sign-off's 49.49 mW for the routed release.

The loss is the gate-enable class's worst slack at slow with the installed
``setRC.tcl`` less its worst slack with the update's, both on placement
parasitics. It ranks the variants; the routed figure is measured as in
``clock_groups_1``.

Every variant groups a gate's registers by region as before, cuts each
group by position into clusters of at most N registers within R um of
half-perimeter, and gives every cluster a gate of its own at its centroid.
They differ in what hangs below a gate:

====  ==============================================================
Name  Below each gate
====  ==============================================================
t1    buf_4 leaves of up to 8 registers, driven by the gate itself;
      N 24, R 120
t2    as t1, N 24, R 250, leaves within 100 um
t3    t1 with the pad thresholds below, leaves within 100 um
t4    the tree builder's own subtree, N 64, R 300
t5    the tree builder's own subtree, N 64, R 450
t6    one buf_8 beside the gate, then buf_4 leaves of up to 8 within
      100 um; N 64, R 300
t7    as t6, N 64, R 450
t8    t7 with the enable cones' drive floor (``flow/enable_drive.tcl``)
t9    t8 with the floor at 40 fF for buffers (27 fF for logic)
t10   t8 after the reading of the structure (review C11 to C16): loads
      read before any swap, a buf_4 behind a cell with no larger size,
      clusters cut until a buf_8 drives at most 8 leaves, test enables
      buffered as enables, buffers only beyond 150 um
t11   t10 with the floor at 100 fF
t12   t10 with a buf_4 for each register that the builder hung beside
      its leaf buffers
====  ==============================================================

From t3 on, a gate or a leaf gets pads once it runs one pad delay (about
0.1 ns) ahead of its tap's mean instead of 1.5, and never so many that it
passes the mean. From t4 on, enable nets that reach more than one gate pin,
or one more than 150 um away, get a buf_8 beside their driver, and gate pins
that spread get a buf_4 for each group of up to four within 150 um.

Results
-------

=======  =====  ===========  =====  =====  ===========  ==========
Variant  Gates  Skew at      Delay  Power  Enable       Loss
                slow (ns)    cells  (mW)   slack (ns)   (ns)
=======  =====  ===========  =====  =====  ===========  ==========
1.3      375    0.396        359    48.9   0.913        0.429
t1       1,736  0.328        309    56.2   1.331        0.403
t2       886    0.463        \-     \-     \-           \-
t3       1,736  0.415        304    \-     \-           \-
t4       671    0.248        325    51.6   1.293        0.389
t5       493    0.306        334    50.0   \-           \-
t6       671    0.298        \-     50.2   \-           \-
t7       493    0.278        335    48.9   1.172        0.341
t8       493    0.278        335    49.0   1.852        0.273
t9       493    0.278        \-     \-     1.880        0.364
t10      529    0.295        320    49.0   1.967        0.280
t11      529    0.295        \-     \-     1.644        0.277
t12      529    0.208        320    49.0   1.967        0.280
=======  =====  ===========  =====  =====  ===========  ==========

Where a gate drives its leaves itself (t1 to t3) the gate is a drive-1 cell
on a net of up to 120 um, and its delay follows that net. Clusters small
enough for it took 1,736 gates, whose clock pins toggle in every cycle and
whose feeding tree grew with them, for 7.3 mW more. With a reach of 250 um
(t2) the gates' nets grew long and the skew rose to 0.463 ns. The builder's
own subtree below fewer, larger clusters (t4, t5) kept the skew but took
1.1 to 2.7 mW, since it still puts a root buffer below every gate and up to
seven buffers below sixteen registers. One buf_8 beside the gate and one
level of buf_4 leaves (t6, t7) gives every gated register the same three
cells below its tap's tree. With clusters of up to 64 registers within
450 um, t7 reads 0.278 ns at the power of release 1.3.

In t7 the earliest registers are the SRAM write registers of channel 3 in
the north corridor (2.898 ns) and the latest are skid entries of channels 5
and 7 in the east region (3.176 ns), where a gate's buf_8 drives leaves
over more than 300 um and the split of long clock nets adds a level.
Delay cells at this stage fell from 359 to 335, all of the fall on ``SCD``
pins below the write and capture gates. The 250 on the input data
registers are the input ports' hold and stay.

The enable buffers shortened every gate pin's net, but the worst enable
paths still ran through drive-1 logic and buf_2 repeaters on long nets. The
drive floor of t8 upsized 217 of the 4,804 cells in the enable cones (logic
to drive 2 above 40 fF, buffers and inverters to drive 4 above 60 fF and to
drive 8 above 150 fF) and took the loss from 0.341 to 0.273 ns for 0.1 mW.

A lower floor (t9) upsized 453 cells and lost more, 0.364 ns: a larger
cell loads the stage in front of it, and the worst path moved. After the
reading, t10 and t11 lose 0.280 and 0.277 ns on the worst enable, with a
mean loss over all gates of 0.156 ns (0.179 ns in t8). What is left is
spread over the 15 to 20 stages of the window entries' decode, none of them
wire-bound, and the target of 0.25 ns is not met at the tree stage.

In t10 every gated group is two buffer levels deep and lies within -0.109
and +0.094 ns of the mean. The skew of 0.295 ns came from three ungated
registers of the east region's top band, which the tree builder had hung on
a net beside its own leaf buffers, one level above their neighbours
(``u_packer.slot_valid[4]``, ``u_frame_sched.frame_data[20]`` and channel
5's ``window_head[0]``, 2.797 to 2.808 ns). The leaf pads skip a net that
also drives buffers, so t12 gives each such register a buf_4 of its own
first.

That took the skew to 0.208 ns at slow (0.125 ns at fast), between 2.883 and
3.092 ns, with every tap's registers and every gate group inside. Setup after
repair reads +0.407 ns and hold +0.051 ns at the tree stage, with 320 delay
cells (250 of them on the input data registers) and 1,146,204 um2 of cells
(``4_cts_stage.log`` of t12). The flow of t12 is the committed one, and the
routed trial ``route_trial_10`` runs it on the same placement.

What was not checked
--------------------

Only the tree stage was run for t1 to t12, each once, on one placement. The
power figures and the enable losses rest on placement parasitics and on the
activities of release 1.3's netlist, so they are estimates. Variants t2, t3,
t5, t6, t9 and t11 did not get every report, as the table shows.
