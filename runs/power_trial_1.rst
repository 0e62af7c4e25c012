Tree buffers, clock gates and shared ties at the tree stage (power_trial_1)
===========================================================================

The budget of release 1.2 (``power_budget_1``) puts 19.75 mW of the 65.33 mW
in the clock tree's buffers, all of them ``sg13g2_buf_16``, and 9.0 mW in
1,644 flops that are clocked in every cycle but load a few times per crossing
at most. This trial judges the fixes at the tree stage before a full run.

Method
------

Variants p1 and p3 start from a copy of release 1.2's own placement (the
run ``release_1_2`` of commit ece19f7, which repeated ``cts_trial_2``) and
run ``make flow-cts``. Variants p2 and p4 carry RTL changes and start from
synthesis. Each tree-stage database then got the project's clock and stage
reports, and ``scripts/flow_power.tcl`` (``make flow-power``, added with this
trial) for a power estimate at typical with placement parasitics and the pin
activities of ``release_1_2``'s workload simulation, matched by name. On
release 1.2's final database and SPEF that script reads 65.30 mW against
sign-off's 65.33 mW; on its tree stage it reads 64.7 mW. The figures below
are estimates. They hold only where the netlist keeps the names that the
activities carry: on the re-synthesized netlists of p2 and p4 only 106,478
of 230,903 pins matched, so those variants have no power figure here, and
sign-off's power check of the full run judges them.

=====  ===============================================================
Name   Change
=====  ===============================================================
base   release 1.2's tree stage
p1     the tree builder limited to buf_8 and buf_4 (buf_4 for the leaf
       clusters), the split buffers buf_8
p3     p1, with the driver of a copied leaf upsized to buf_16 and a first
       form of leaf pads (a leaf more than 1.5 pads ahead of its tap's
       mean gets the rounded number of pads)
p2     p3 with clock gates in the RTL on the hit slots, the SRAM port
       registers, the read capture register, the event counters and the
       buffer pointers; stopped at placement
p4     p2 without the pointer gates, and the tie cells shared
tree   the tree stage of the full run ``release_1_3`` (commit f370f2b):
       p4 with leaf pads only on nets that drive registers alone and the
       count rounded down
=====  ===============================================================

Results
-------

======================  ==========  ==========  ==========  ==========  ==========
Tree stage, slow         base        p1          p3          p4          tree
======================  ==========  ==========  ==========  ==========  ==========
Power estimate (mW)      64.7        54.9        55.0        (renamed)   (renamed)
Clock network (mW)       23.9        14.3        14.4
Estimate from RTL        73.0                                            57.0
activity (mW)
Skew (ns)                0.249       0.349       0.390       0.472       0.396
Port registers (ns)      0.093       0.073       0.244       0.270       0.129
Register clock pin       99.4        132.8       132.8       118.1       118.1
slew (ps)
Worst clock net slew     200.2       221.9       158.0       160.5       160.5
(ps)
Setup WNS (ns)           +0.303      +0.327      +0.327      +0.313      +0.321
Hold WNS (ns)            +0.051      +0.051      +0.051      +0.050      +0.050
Cells                    73,666      73,661      73,685      65,516      65,506
Cell area (um2)          1,244,185   1,188,525   1,189,062   1,135,041   1,134,922
Delay cells              286         288         296         363         359
Tie cells                8,261       8,261       8,261       1,855       1,855
======================  ==========  ==========  ==========  ==========  ==========

Tree buffers
------------

With buf_8 and buf_4 the builder put buf_8 on most nets (2,145) and buf_4
on 357, and the clock network fell from 23.9 to 14.3 mW in the estimate,
9.8 mW in all. Cell area fell by 55,660 um2, and setup and hold kept their
margins. Skew rose from 0.249 to 0.349 ns, since a smaller buffer's delay
follows its load. The extremes were a few: eight registers on seven light
leaves ran up to 0.18 ns ahead of the mean, and twenty registers of channel
7's window entries 5 and 6 came last, below a copied leaf whose parent net
had a slew of 222 ps.

Upsizing that parent to buf_16 brought the worst clock-net slew to 158 ps
(p3). The first leaf pads made skew worse, 0.390 ns: a buf_8 below the ring's
snapshot gate drove one register beside six leaf buffers and a dummy load,
took two pads for that early register, and delayed the leaves below it, so
the snapshot registers came 0.24 ns after the mean. Pads now go only on nets that drive
registers alone, and never past the tap's mean; in the full run no leaf
needed one.

Clock gates and ties
--------------------

p2 gated the buffer pointers too. At placement, channel 6's occupancy
register and its logic lay at the ring site and along the south edge, up to
2 mm from the channel (review C10), and setup repair stopped at -1.18 ns::

   Iter | Removed | Resized | Inserted | ... |    WNS   | ... | Worst St/EnPt
     20*|       0 |       6 |        8 | ... |   -1.181 | ... | g_channel\[6\].u_buffer.occupancy\[10\]$_DFF_PN0_/D

The pointers (1.8 mW) went back to the free clock, and p4 placed with no
setup violation before the tree. Synthesis of the gated RTL gives 50,092
logic cells, 1,955 fewer, since the hold multiplexers of the gated registers
go. Sharing tie cells among pins within 30 um leaves 1,855 of 8,261.

In the full run's tree stage the new gated groups set the skew: 71 of the
read capture flops and 46 of the SRAM write registers arrive more than
0.13 ns after the mean, below gates whose trees are three levels deep, and
168 event counter flops of the ring site more than 0.13 ns before it, below
gates of twelve registers. Skew is 0.396 ns against the plan's 0.30 ns at
this stage. The port registers stay within 0.129 ns of the mean (0.35 ns
planned, 0.5 ns at sign-off), and hold is met at +0.050 ns.

For the gated RTL the estimate needs activities under the new netlist's
names. ``make rtl-activity`` (``scripts/rtl_activity.sh``, added after this
trial) runs the workload on the RTL with a dump and writes the activities of
every register, clock gate, port and tie cell under the netlist's names, 9,099
of 9,099 registers and 375 of 375 gates here; the timer spreads them through
the logic. On release 1.2's final database that estimate reads 73.92 mW
against sign-off's 65.33 mW: the clock network and the SRAMs agree within
0.01 mW, and the logic reads 6.8 mW and the registers 1.8 mW high. It serves
to compare trials. By it the full run's tree stage reads 57.0 mW against
73.0 mW for release 1.2's tree stage, 16.0 mW less, of which the tree
buffers account for about 9.8 mW (p1). Sign-off's power check of the full run
gives the real figure.
