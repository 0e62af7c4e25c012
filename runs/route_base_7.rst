Routed base of WINDOW_DEPTH 9 and the ECO's DRT-1231 (route_base_7)
====================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of a9acf8c
(``WINDOW_DEPTH`` 9, the 2,344.80 by 1,576.26 um die, the clock flow of
a046a4b), started at 17:34 on 15 cores. The checkout was moved forward to
7cd6a14 at 17:37, while synthesis ran, which changed only the bench and
``design.json``'s list of bench runs. Synthesis to the routed base database
took 68 minutes: global placement 8 min, detailed placement 5 min, the tree
8 min, global route 10 min and detailed routing on 14 threads 20 min, with
no overflow and no routing violation.

================================  ==================  ==================
Figure                            release_1_3         this run
================================  ==================  ==================
Starting utilization              45.6%               46.0%
Skew over ``clk``, slow, tree     0.396 ns            0.206 ns
stage
Port registers, slow, tree stage  0.129 ns            0.065 ns
Clock-pin slew, slow, tree stage  118.1 ps            111.7 ps
Global route wirelength           6,004,108 um        6,833,368 um
Skew over ``clk``, slow, routed   0.410 ns            0.415 ns
base
SRAM clock lead, slow, routed     0.92 to 1.02 ns     0.89 to 1.04 ns
base
Longest clock leaf wire           291 um              289 um
Routed base, cells                                    73,951, 1,233,389 um2,
                                                      52.6%, 300 delay cells
================================  ==================  ==================

The tree-stage figures come from ``make flow-clock-report CLOCK_STAGE=4_cts``
on this run's tree database, run by hand after the make had passed that
stage. The tree meets the plan's 0.30 ns of skew here, where release 1.3's
tree read 0.396 ns.

On sign-off's parasitics of the routed base, the ECO read::

   ECO start (func): slow setup WNS -0.123 ns TNS -0.425 ns, fast hold WNS -0.035 ns
   ECO repaired (func): slow setup WNS 0.045 ns TNS 0.000 ns, fast hold WNS 0.080 ns
   ECO repaired (shift): slow setup WNS 3.313 ns TNS 0.000 ns, fast hold WNS 0.080 ns

The worst path before repair is the window's ready flag of the next packet,
from ``g_channel[4].u_window.skid_read`` to ``u_packer.head_ready[4]``,
across about 250 um through a buf_2 on 0.27 pF. Depth 9 makes the window
indices four bits wide, and the head lookups and wraps longer.

DRT-1231
--------

The ECO's detailed route then stopped 30 seconds in::

   [ERROR DRT-1231] Pin g_channel\[0\].u_buffer.u_sram.u_macro/B_DIN[31] does not have access point
   Error: eco.tcl, 216 DRT-1231

The pin is on the tie net ``net41`` (a tielo below the macro feeding
``B_DIN[31]`` and ``A_BIST_BM[31]``), which the ECO had not touched and which
kept its wire. Each run of the ECO stopped the same way, since the run
repeats exactly at its fixed thread count.

============  ===============================================  ===============
Commit        Attempt                                          Result
============  ===============================================  ===============
0cbe581       retry that reads the failing pin from the log    the log is not
                                                               flushed; no pin
f9fbd47       retry that captures the router's messages        the name lost
                                                               its escapes; no
                                                               pin found
3b0a8af       placement blockages along every SRAM edge while  same stop
              the ECO legalizes
e852fac       wires of nets on pins within 20 um of a          same stop
              rerouted net's SRAM pin taken up
130a720       retry as in f9fbd47, with the name as printed    routes, but
                                                               keeps 441
                                                               violations
67269bc       stage stopped, the named nets taken up before    see below
              the route of a second run
============  ===============================================  ===============

To stop guessing, the ECO was run once more with a ``write_db`` and
``write_guides`` in place of its detailed route, and the route alone was
repeated on that database. It stopped on the same pin, and with ``net41``'s
wire taken up before the route it ran through.

The make was started again at 20:48 on 130a720, whose retry routes again in
the same session once it has taken up the named net. The ECO then went
through::

   [WARNING FLW-0709] DRT-1231 on g_channel\[0\].u_buffer.u_sram.u_macro/B_DIN[31]: 1 nets taken up, routing again
   Timing pass start (func): slow setup WNS 0.096 ns TNS 0.000 ns, fast hold WNS 0.063 ns

but its second route kept 441 violations (276 shorts, 165 spacing) through
64 iterations, the count that the stopped route had reached, and the first
timing round stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_channel\[5\].u_buffer.occupancy\[1\]$_DFF_PN0_/Q' and net 'g_channel\[5\].u_buffer.occupancy\[1\]' at grid (745200, 392400): found route to 1 pins, expected 2

The stopped route leaves its partial wires behind. Commit 67269bc therefore
stops the stage instead, with the named nets written to a file, and runs it
once more from its input database with those wires taken up before the
route (``flow/route_again.sh``, ``flow/route_access.tcl``). On the database
written before the ECO's route, the route with ``net41`` taken up first
converged to 0 violations in its iterations, and the wrapper's first run
stopped on ``net41``, wrote it and began the second run with it taken up.
The make was started again at 21:34 on 67269bc. The ECO's first run stopped
on ``net41`` and wrote it, the second took it up (``FLW-0752``) and its route
ended with 0 violations::

   Timing pass start (func): slow setup WNS 0.096 ns TNS 0.000 ns, fast hold WNS 0.063 ns

The first timing round then stopped with the same RSZ-0074 in its setup
repair, so the RSZ-0074 is not a remnant of the stopped route. Commit
9e2b6f0 repeats the setup repair without buffering after that error, and
``make flow-eco-timing`` was run by hand in the same checkout from the ECO's
database::

   [WARNING FLW-0753] setup repair stopped on RSZ-0074, going on without buffering
   Timing pass repaired (func): slow setup WNS 0.268 ns TNS 0.000 ns, fast hold WNS 0.081 ns
   Timing pass start (func): slow setup WNS -0.031 ns TNS -0.051 ns, fast hold WNS 0.063 ns
   Timing pass repaired (func): slow setup WNS 0.304 ns TNS 0.000 ns, fast hold WNS 0.080 ns

Routing the repaired nets gave back 0.30 ns in the first round, so the rounds
do not approach the plan's 0.40 ns here. The third round was still running
when the work stopped, and nothing after it (GDS, sign-off, the kit update)
ran. The cause to read next is the window's ready flag to the packer, which
crosses about 250 um, and what routing does to the nets that repair changes
on it.
