Band trees, shared pads and the last long leaf (cts_trial_2)
=============================================================

The trunk of release 1.1 fed every tap from one spine per strip, with the
band taps as stops on the way north. The taps near the foot of a spine
arrive first, so they took the longest pad chains (13 and 18 ``buf_2`` in
series at two east taps, 329 pads in all). Those pads lie after the point
where launch and capture part, so on-chip variation charges them to every
path between two such taps. This trial changes three things in the tree
stage and judges them on one placement.

Changes
-------

(a) The first balancing round puts each pad as high in the trunk as the taps
and SRAM buffers below that point allow (``share_pads`` in
``flow/clock_balance.tcl``), instead of in front of each tap.

(b) The four band taps of each strip get a tree of their own from the foot
of the spine: up to the middle of the core, to the quarter points, then to
the bands (``flow/clock_trunk.tcl``). The spine now only serves the two
corridors, and the two ring taps share one run. Band taps then arrive within
0.12 ns of each other before padding, so (a) can put their common pads in
front of the band tree.

(c) Two fixes found on the way. The balancing rounds went on after the tap
means stopped converging; rounds 3 to 5 each raised every tap by about
0.05 ns and added 11 to 14 pads without narrowing the spread (0.09 to
0.11 ns). The rounds now stop once the spread no longer shrinks by a fifth.
And the last long leaf, 404 um below the copy of channel 7's input data
gate in the south corridor, had a cause. The tree builder had put a dummy
load (``clkload0``) on that leaf beside two registers in the south band.
The split counted the dummy load as a buffer, so after cutting off three
other registers it did not check the net again::

   NET clknet_1_1__leaf_g_channel\[7\].u_zs.u_data_gate.u_cell_south_clk
     load clkload0/A sg13g2_inv_1 at 986.4 362.9
     load g_channel\[7\].u_zs.data_q\[7\]$_DFF_P_/CLK at 891.8 124.7
     load g_channel\[7\].u_zs.data_q\[3\]$_DFF_P_/CLK at 1125.1 117.2
     drv clkbuf_1_1__f_..._u_cell_south_clk/X sg13g2_buf_16 at 981.6 370.4

A cell that drives nothing now ends a clock net as a register does.

Method
------

One placement (``make flow-place`` of commit 60ade75, 27 December), then
``make flow-cts`` on a copy of it for each variant, with the project's clock
report and stage report, and ``make flow-ocv-loss`` (added with this trial)
on each ``4_cts.odb``. That target times the path classes of the kit-update
cost at slow on placement parasitics, once with the SDC's 5% derates and
once without, and gives the worst and the mean slack that the derates cost
each class. ``old`` is the clock flow of release 1.1 (commit 1d0ecff) and
``HEAD`` that of 60ade75 (with the split leaves checked again, cts_trial_1).
The last column is the committed flow (commit 7e1fcd5).

Results
-------

===========================  ==========  ==========  ==========  ==========  ==========
Tree stage, slow             old         HEAD        (a)         (a), (b)    (a) to (c)
===========================  ==========  ==========  ==========  ==========  ==========
Pads (``buf_2``)             329         329         299         175         129
Other trunk and split        117         123         123         138         139
buffers
``clk`` insertion, mean      3.267 ns    3.267 ns    3.251 ns    3.068 ns    2.939 ns
``clk`` skew                 0.295 ns    0.295 ns    0.292 ns    0.323 ns    0.249 ns
Tap means apart              0.100 ns    0.100 ns    0.096 ns    0.097 ns    0.120 ns
Port registers from the      0.090 /     0.090 /     0.091 /     0.109 /     0.093 /
mean, slow / fast            0.109 ns    0.108 ns    0.102 ns    0.110 ns    0.081 ns
SRAM lead, slow              0.947 to    0.947 to    0.949 to    0.953 to    0.942 to
                             1.035 ns    1.035 ns    1.035 ns    1.041 ns    0.971 ns
Leaf nets over 300 um        7 (404 um)  1 (404 um)  1 (404 um)  1 (404 um)  0 (299 um)
Setup, hold (placement)      +0.311,     +0.311,     +0.311,     +0.308,     +0.303,
                             +0.049 ns   +0.049 ns   +0.051 ns   +0.051 ns   +0.051 ns
Cells, delay cells           73,864,     73,869,     73,834,     73,711,     73,666,
                             306         305         300         286         286
===========================  ==========  ==========  ==========  ==========  ==========

Skew includes each tap's own spread (up to 0.15 ns below the largest gate
taps), so it moves by a few hundredths from run to run; (a) and (b) alone
read 0.292 and 0.323 ns, and with (c) 0.249 ns, under the plan's 0.30 ns.

What the 5% derates cost each class at the tree stage, mean over the
class's endpoints (worst slack in parentheses):

===========================  ===================  ===================
Path class                   old                  (a) to (c)
===========================  ===================  ===================
Packer loop                  0.308 ns (0.380)     0.308 ns (0.380)
SRAM read                    0.427 ns (0.439)     0.399 ns (0.514)
Crossbar to frame register   0.410 ns (0.487)     0.361 ns (0.435)
Input ports to registers     0.291 ns (0.378)     0.272 ns (0.345)
Registers to output ports    0.029 ns (0.064)     0.028 ns (0.067)
Clock gate enables           0.395 ns (0.424)     0.366 ns (0.499)
===========================  ===================  ===================

Most of what the derates cost is in the data paths (about 7 ns at 5% on the
longest). The shared pads take 0.02 to 0.05 ns off the mean of the classes
that cross between taps, and nothing off the packer loop, whose registers
sit below one or two neighbouring taps. That is less than the 0.2 ns that
the pad chains suggested, because the old chains were mostly at taps whose
registers talk to each other little. The largest gain is the 200 pads and
0.33 ns of insertion that the tree no longer carries.

Global routing of HEAD and of (a) to (c), from these tree-stage databases
with ``make flow-grt``: no overflow in either, wirelength 6,247,260 um and
6,253,603 um. The stage report read setup -0.003 ns and -0.713 ns. The
-0.713 ns path runs from channel 2's window read logic, which placement put
in the north corridor at x = 1,357 um, through a ``buf_2`` that drives
443 fF over about 700 um to the east region. ORFS's own repair at that stage
ended at +0.053 ns (HEAD +0.027 ns) on the same path set; the stage report
estimates the rerouted net afresh. The net is the same in both placements,
and the routed database's timing rounds repair such nets on sign-off's
parasitics, so the change was taken on.

Endpoints under exceptions
--------------------------

A ``make signoff`` of 60ade75 failed ``record`` with 6,862
``excepted_endpoints`` against the 6,860 of release 1.1. We ran
``signoff run --early`` (ideal clocks) on the placed database and on the
tree-stage and global-route databases of HEAD and of (a) to (c), and
compared sign-off's own lists of the endpoints that each exception covers:

==================  =========  ==========  ===============  ===============
Database            Placed     Tree stage  Global route,    Global route,
                                           HEAD             (a) to (c)
==================  =========  ==========  ===============  ===============
Timed endpoints     43,809     43,917      43,919           43,918
Excepted endpoints  6,848      6,848       6,852            6,850
==================  =========  ==========  ===============  ===============

The tree adds 108 endpoints, the enable pins of the 54 clock gate copies in
each of the two modes, none of them under an exception, and both clock flows
give the same 6,848. Every endpoint added at global route is an antenna
diode's input (``ANTENNA_130/A`` in (a) to (c), ``ANTENNA_156/A`` and
``ANTENNA_5/A`` in HEAD). A diode's pin has no timing arc, so the timer
makes it an endpoint, and a diode on a net that the reset inputs reach in
``shift`` mode, where ``test_mode`` passes ``rst_n`` straight to the
registers, falls under the reset's ``set_max_delay`` and its
``set_false_path -hold``. Each such diode therefore adds two. The
exceptions themselves did not change; the count moves with the diodes that
antenna repair places after each change of the layout, and the release run
records it.
