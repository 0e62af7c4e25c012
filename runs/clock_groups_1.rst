Clock by gate group in release 1.3 (clock_groups_1)
====================================================

Release 1.3 met every sign-off target, but its clock came out worse than
release 1.2's: 0.396 ns of skew over the ``clk`` registers at the tree stage
against the plan's 0.30 ns, 443 delay cells after hold repair against 343,
and 0.465 ns of gate-enable slack lost to the kit update's capacitance
against the 0.25 ns that the plan keeps. This record finds which gate
groups and paths set those figures, before any change.

Method
------

``scripts/flow_gate_report.tcl`` (``make flow-gate-report``, added with this
record) takes every clock gate of a database and reports, at slow, its
registers, the buffers and levels between it and them, their reach from the
gate, their arrival against the mean of all 8,144 ``clk`` registers, the
enable net's span and driver, and the setup slack at its ``GATE`` pin with
``constraints/func.sdc``. With placement parasitics it times the enables a
second time with the kit update's ``setRC.tcl`` and the installed Liberty,
so the difference is the capacitance alone. It also walks every delay-cell
chain to the pin that it ends on and names that register's gate.
``scripts/flow_gate_summary.py`` folds the table by gate kind.

Both ran on two databases of the run ``release_1_3`` (commit f370f2b): the
tree stage (``4_1_cts.odb``, placement parasitics, with the update's
``setRC.tcl``), and the release level's final database after its ECO
(``eco/6_final.odb``, with its own SPEF). ``eco/update_cost.tcl`` then timed
the final database with sign-off's slow SPEF of each kit, as
``make -f eco/kit.mk kit-cost`` does. The report reproduces the tree stage's
skew of 0.396 ns and the release's 443 delay cells.

Tree stage by gate kind
-----------------------

Offsets are the mean arrival of each gate's registers against the ``clk``
mean (3.025 ns). Early and late count registers more than 0.13 ns from the
mean. Enable slack is the worst of the kind at slow, normal and updated
capacitance.

=============================  =====  =========  =======  =====  ==============  =====  ====  ============  =======
Gate kind                      Gates  Registers  Buffers  Depth  Offset range    Early  Late  Enable slack  Updated
=============================  =====  =========  =======  =====  ==============  =====  ====  ============  =======
``u_buffer.g_entry[]``         134    2,048      646      2      -0.081, +0.049  0      0     1.926         1.658
``u_window.g_skid[]``          60     1,632      432      2      -0.092, +0.065  0      0     3.280         2.909
``u_window.g_entry[]``         68     896        320      3      -0.195, +0.098  40     0     0.913         0.484
``u_zs.g_slot[]``              48     768        240      2      -0.066, +0.043  0      0     1.388         0.967
``u_buffer.u_write_gate``      13     344        95       3      -0.082, +0.142  0      46    4.209         4.025
``u_buffer.u_capture_gate``    11     256        94       3      -0.110, +0.152  0      71    5.813         5.683
``u_zs.u_data_gate``           9      256        71       2      -0.058, +0.090  0      0     1.894         1.529
``u_ring_cdc.g_counter[]``     17     204        51       2      -0.188, +0.054  168    0     3.759         3.574
``u_ring_cdc.u_hold_gate``     1      204        31       3      +0.075          0      0     4.876         4.701
``u_ring_cdc.u_load_gate``     1      181        37       3      +0.084          0      0     4.896         4.708
``u_buffer.u_read_gate``       8      72         24       2      -0.151, -0.043  9      0     3.359         3.067
=============================  =====  =========  =======  =====  ==============  =====  ====  ============  =======

The early end (2.830 ns) is set by two kinds. Window entry gates of
channels 0 and 4 kept two to four of their registers in the north corridor's
east column, and the tree builder still hung two levels and three buffers
below each of them, so those registers arrived 0.19 ns early. The 17 event
counter gates of ``ring_cdc`` each drive 12 registers through two levels and
sit 0.14 ns early on average. The clock balance's gate pads started only at
1.5 pad delays (0.15 ns) behind the tap's mean, and most of these gates were
just inside that. The late end (3.225 ns) is set by the SRAM write and read
capture registers. Their gates are per channel, and their 29 to 43
registers lie along the macro's pin edge, 200 to 290 um from the gate on
average and up to 509 um. The builder answered with three levels and 11 to
13 buffers, and 117 of those registers ran more than 0.13 ns late.

Delay cells
-----------

In the release database, 250 of the 443 delay cells sit on the ``D`` pins
of the input data registers (``u_zs`` below ``u_data_gate``), one per bit.
They repair the input ports' hold: the ports' minimum delay of 0 counts from
the mean clock arrival, so a register on the mean needs its own hold time,
the uncertainty and the OCV spread from the short path behind the port.
That share does not depend on the skew. Another 127 end on ``SCD`` pins,
which are scan shift paths from a neighbour with an earlier clock: 60 below
the write and capture gates, 32 below the ring's hold and load gates, 15
below window entry gates. The late groups above are the capturing side of
most of them.

=============================  ====  ===========
End group                      Pin   Delay cells
=============================  ====  ===========
``u_zs.u_data_gate``           D     250
ungated                        D     41
``u_buffer.u_write_gate``      SCD   32
``u_buffer.u_capture_gate``    SCD   28
SRAM inputs                    \-    19
``u_ring_cdc.u_hold_gate``     SCD   17
``u_ring_cdc.u_load_gate``     SCD   15
``u_window.g_entry[]``         SCD   15
ungated                        SCD   9
``u_buffer.g_entry[]``         SCD   8
``u_buffer.u_write_gate``      D     8
``u_ring_cdc.u_hold_gate``     D     8
``u_window.g_skid[]``          SCD   6
others                         \-    6
=============================  ====  ===========

Gate enables and the kit update
-------------------------------

On the release database the gate-enable class reads 0.504 ns with sign-off's
SPEF of the installed rules and 0.039 ns with that of the updated rules, a
loss of 0.465 ns (release 1.2: 0.419 ns). The worst path ends on window
entry 5 of channel 6::

   place38328/X (sg13g2_buf_2)     0.201 pF  slew 0.528  delay 0.506
   place38327/X (sg13g2_buf_2)     0.226 pF  slew 0.594  delay 0.718
   _179215_/Y   (sg13g2_o21ai_1)   0.096 pF  slew 1.451  delay 1.429
   g_channel[6].u_window.g_entry[5].u_gate.u_cell/GATE  slack 0.504

Its gate sits at the centroid of 16 registers spread over 400 um of the east
region, and the decode reaches it through placement's buf_2 repeaters and a
drive-1 cell on 96 fF. Such stages are all wire, so 12% more capacitance
moves them almost in proportion. At the tree stage the same class reads
0.913 and 0.484 ns with placement parasitics, a loss of 0.429 ns, so the
tree stage ranks trials for this target.

What was not checked
--------------------

The report times ``func`` only. It counts a delay cell once at the first
cell of its chain and gives the whole chain to every pin the chain reaches.
The tree stage's enable slack rests on placement parasitics and is an
estimate of the routed figure.
