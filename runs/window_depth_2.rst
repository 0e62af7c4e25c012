Window depth for a one-channel backlog (window_depth_2)
=======================================================

A legal input drained below 20 halfwords per crossing at ``WINDOW_DEPTH`` 7.
Every channel first sends full packets for 300 crossings, so the buffers
fill. Then one channel goes on with full packets (7 halfwords) while the
others send a header with two hits, with an L1A in every second crossing.
Each event is then 28 halfwords, of which the busy channel brings 7, so it
must supply 5 halfwords per crossing for the stream to stay at 20. Its
window takes two halfwords a cycle into the room left after the take of the
cycle before, so at depth 7 a full packet fills the window and the next one
is whole only 5 cycles later (4.2 halfwords per crossing).

We ran the bench of commit 7cd6a14 (run ``test=stream`` and its phases
alone, and ``test=survival`` over seeds 14 to 400) in Verilator against the
RTL at depths 7, 8 and 9, with only the parameter changed.

=============================================== ========== ========== ==========
Figure                                          Depth 7    Depth 8    Depth 9
=============================================== ========== ========== ==========
One channel alone, halfwords per crossing       4.189      5.250      5.250
One-channel backlog (seed 13, busy channel 5),  18.168     19.998     20.000
halfwords per crossing over the backlog window
Busy channels that leave an idle slot (seeds    all        1 and 5    none
0 to 23)
Uneven survival, seeds with an idle slot (14    9          0          0
to 400)
Logic cells after synthesis                     50,092     52,161     55,810
Cells after scan replacement, um2               1,007,734  1,034,631  1,076,870
=============================================== ========== ========== ==========

At depth 7 the busy channel's packets leave exactly 5 cycles apart and the
backlog behind it drains at 16.8 halfwords per crossing. At depth 8 the
channel keeps up on average (one packet every 4 cycles against one every
4.2 needed), but one crossing still carried 19 halfwords. The trace shows
the cause. The packer had split the busy channel's packet at the end of a
word with only its header in the first word. The take of one halfword left
room for one halfword of refill in the next cycle instead of two, and the
next packet was whole one cycle after it was due. Whether a split falls
that way depends on the slot phase of the busy channel's packets, which is
why only channels 1 and 5 showed it with this input. At depth 9 the extra
place keeps the refill at two halfwords after such a split, and no seed or
busy channel gave an idle slot.

Depth 10 would raise one channel to 6 halfwords per crossing, the rate of a
buffer's read port, but its synthesis (58,852 logic cells in run
``window_depth``) would need about 3.74 mm2 at 46% starting utilization by
our estimate from its cell count, above
the die-area goal of 3.7 mm2. Depth 9 gives a die of 2,344.80 by 1,576.26 um
(3,696,021 um2) at 46.0%, so the block uses depth 9 (commit a9acf8c).

Not checked: the condition stated in the specification for one channel was
run for these two inputs and not proven in general.
