Long clock leaves and gate-copy enables (cts_trial_1)
=====================================================

Release 1.0 left two items of the clock structure open. Seven clock leaf
nets reached over the plan's 300 um, the longest 404 um, and gate copies
took their gate's enable net, so one enable cell could drive gates in
several regions (review finding C1). This trial took each in turn on the
placed database of release 1.0 and judged it at the tree stage and at
global route.

Cause of the long leaves
------------------------

``flow/clock_balance.tcl`` splits a clock net whose loads reach over
300 um into groups. It sorts the loads along the longer axis and cuts them
by count, and the new nets were never measured again. On the release
database ``clock_copy_20`` was one such group: two registers, one at the
frame register on the east edge (x = 2,265 um) and one at channel 3's read
data capture (x = 1,693 um)::

   CLOCK long leaf clock_copy_20_clk reaches 355 um to 2 registers

The change (A) puts every new leaf net, whose loads are all registers, back
on the list of nets to check, so a group that still reaches too far is
split again. Trial B gave each gate copy its own copy of the combinational
cell that drives its enable, placed beside the copy; trial C did so only
for copies 300 um or more from that cell.

Method
------

From a checkout of 1d0ecff with each change applied, on a copy of the
release 1.0 results (run ``release_1_0``, commit 5b03afa) from
``3_place.odb``: ORFS ``do-cts`` and ``do-grt``, the project's clock report
and its stage report at each stage. The release's own tree-stage reports
were made the same way on its ``4_cts.odb``. The enable spans were read by
a short query of the ``4_cts.odb`` databases (half-perimeter of each clock
gate's enable net).

Results
-------

=================================  ============  ============  ============  ============
Tree stage, slow unless stated     release 1.0   A             A and B       A and C
=================================  ============  ============  ============  ============
Split buffers (FLW-0529)           39            46            46            46
Enable cells copied                                            54            36
Leaf nets over 300 um              7 (404 um)    1 (404 um)    1 (404 um)    1 (404 um)
``clk`` skew                       0.295 ns      0.295 ns      0.301 ns      0.301 ns
Port registers from the mean       0.090 ns      0.090 ns      0.090 ns      0.092 ns
Enable nets over 500 um            17 (895 um)   17            1 (591 um)    1 (591 um)
Setup, hold (placement)            +0.311,       +0.311,       +0.311,       +0.311,
                                   +0.049 ns     +0.049 ns     +0.049 ns     +0.051 ns
Delay cells                        306           305           306           304
Global route wirelength            6,255,698 um  6,247,260 um  6,309,453 um  6,299,100 um
Last extra iteration of 30         23            21            27            23
Setup, hold at global route        -0.058,       -0.003,       not read      not read
                                   +0.036 ns     -0.021 ns
=================================  ============  ============  ============  ============

Global routing ended without overflow in every trial. With B, the stage
report's own global route ended congested (``GRT-0116``, one gcell over by
one track at x = 1,663 um, y = 1,159 um, the west edge of the east region),
so its timing was not read. The stage report of C was stopped to free the
cores for the release run, so its timing at global route was not read
either.

A takes out six of the seven long leaves and costs nothing at either
stage. The leaf left (404 um, channel 7's input data gate copy in the
south, two registers and the tree builder's dummy load) is not split by
the script; its cause has not been found.

B and C shorten the enable nets, but the copied cell has two to four
inputs, and each of them now runs the distance that the enable ran. The
wirelength rose by 0.7 to 0.9%, global routing needed more rounds at the
east region's edge, and skew went 6 ps over the plan's 0.30 ns. C1 stays
covered by the ECO's setup margin, which the release measures on every
run. Removing its cause would take an enable register for each region,
which is a change to the frozen RTL.

A is committed with this record. It is not in a release yet, so release
1.1 (commit 1d0ecff) keeps the seven long leaves.
