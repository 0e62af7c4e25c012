ECO and sign-off of WINDOW_DEPTH 9 on the routed base of route_base_7 (eco_base_4)
====================================================================================

Commit c952c41, in the checkout of run ``route_base_7`` and on its build.
Between 7cd6a14, from which that run built its routed base, and c952c41 only
the documents, the run records and the ECO's scripts changed (``flow/eco.tcl``,
``flow/eco_timing.tcl``, ``flow/eco_common.tcl``, ``flow/buffer_chains.tcl``,
``flow/route_access.tcl``, ``flow/route_again.sh``, ``flow/timing_rounds.sh``,
the ECO targets of ``flow/flow.mk`` and ``eco/kit.mk``, ``eco/update.tcl``),
so the base stages were not run again. ``make flow-eco`` ran from 04:17 to
05:33, and ``make -o flow-eco signoff SIGNOFF_ARGS=--record`` started at
05:47 on what it built. This is not a release run: the checkout was not
clean, and its base database is the one that run ``route_base_7`` built.

Buffer chains
-------------

The probe of the rounds' database of ``route_base_7`` found the worst path
(-0.029 ns) from ``g_channel[5].u_buffer.occupancy[1]`` to the staging entries
of channel 5. It passed a chain of 22 buffers in series (18 of them buf_16),
each driving only the next, between a nand3 and its load 38 um apart, 2.78 ns
of the path. The tree stage's repair had built it: the chains are
absent from the placed database and present in the tree stage's. Three such
chains sat on channel 5's admission logic:

==================  =========  ==================================
First buffer        Buffers    Driver to farthest load
==================  =========  ==================================
rebuffer55040       22         38 um
rebuffer55039       18         151 um
rebuffer55038       15         29 um
rebuffer55021       3          54 um
==================  =========  ==================================

The same paths are long because placement put channel 5's occupancy
registers (8 of 11) and those of channel 7 (11 of 11) in the south-east
corner beside the register ring's configuration registers, which hold the
watermarks, about 1.1 mm east of channel 5's other buffer logic and 0.5 mm
east of channel 7's. The occupancy of channel 5 therefore crosses the core
and comes back within one cycle.
This run leaves that placement as it is.

Commit c952c41 (``flow/buffer_chains.tcl``) takes such chains out in the ECO
and in each timing round before repair: three or more signal buffers in
series whose driver and farthest load lie closer than 100 um for each buffer.
On sign-off's parasitics of the routed base, with placement estimates for the
merged nets, taking the three long chains out cleared every channel 5
endpoint from the ten worst.

ECO and rounds
--------------

::

   ECO start (func): slow setup WNS -0.123 ns TNS -0.425 ns, fast hold WNS -0.035 ns
   [INFO FLW-0761] 58 buffers of idle chains taken out
   ECO chains out (func): slow setup WNS -2.444 ns TNS -51.600 ns, fast hold WNS -0.035 ns
   ECO repaired (func): slow setup WNS 0.413 ns TNS 0.000 ns, fast hold WNS 0.080 ns

The -2.444 ns after the chains went is read on the global-route estimates of
the merged nets before repair buffers them. The repair inserted 21 buffers
for fanout, 14 for setup and 17 for hold, and resized 25 cells. The ECO's
first run stopped on DRT-1231 at ``g_channel[0]``'s SRAM pin ``B_DIN[31]``
(tie net ``net41``) and wrote the net. The second run took it up first and
routed with 0 violations. The rounds ran the chain rule too, and it took out
no buffer there. Each round reads sign-off's parasitics of the last routed
result:

=======  ====================  =====================  ============  =========
Round    Setup at slow, start  Setup after repair     Hold at fast  Nets
                               (estimate)             start         routed
=======  ====================  =====================  ============  =========
1        +0.356 ns             +0.432 ns              +0.063 ns     19
2        +0.311 ns             +0.442 ns              +0.063 ns     13
3        +0.336 ns             +0.451 ns              +0.063 ns     7
4        +0.311 ns             (measures only)        +0.063 ns
=======  ====================  =====================  ============  =========

Before this change the same ECO read +0.096 ns after its route, and its
rounds -0.031, +0.020 and -0.029 ns. The rounds now stay at 0.31 to 0.36 ns,
but miss the plan's 0.40 ns kept for the kit update (``FLW-0735``). Each
repair ends at about 0.44 ns on its placement estimates, with the packer's
``packet_last[9]`` last, and the routed result reads 0.12 ns less. On
sign-off's parasitics the worst paths of the final database run from
``g_channel[5].u_buffer.occupancy[1]`` to the other bits of the same counter
(+0.311 ns to ``occupancy[6]``, +0.316 ns to ``occupancy[10]``), which
placement put 1.1 mm away. The shift mode kept 3.665 ns of setup. The final
database has no chain that the rule takes out.

=====================================  ==================
Figure (final database of the ECO)     this run
=====================================  ==================
Cells                                  73,982
Cell area, utilization                 1,234,218 um2, 52.7%
Delay cells, buf_1, inv_1              351, 0, 4,151
Skew over ``clk``, slow (clock         0.416 ns over 8,432 registers
report, flow extraction)
Port registers from the clock mean,    0.166 ns
slow
SRAM clock lead, slow                  0.89 to 1.04 ns
Longest clock leaf wire                289 um
=====================================  ==================


Release level sign-off
----------------------

``make -o flow-eco signoff SIGNOFF_ARGS=--record`` at c952c41 gave **SIGNOFF
PASS** on ``waterfall_tdm`` (29 checks; DRC on all rules, 0 violations, 2,510
s). The project's own checks (scan trace and shift, the four-state runs of
RTL and netlist, layout, floorplan), their cases, the views and their cases
passed.

=====================================  ==========================================
Figure (sign-off, ``waterfall_tdm``)   eco_base_4
=====================================  ==========================================
Setup at slow, func                    +0.311 ns (``g_channel[5].u_buffer.occupancy[1]``
                                       to ``occupancy[6]``); +2.845 ns typical,
                                       +3.203 ns fast
Hold                                   +0.064 ns at fast (+0.225 ns at slow)
Power at the workload, typical         52.41 mW, 14.03 mW of it in the clock network
Skew over ``clk``, slow                0.465 ns
Port registers from the clock mean     0.178 / 0.110 / 0.067 ns (slow, typical, fast)
Clock-pin slew at typical              89.2 ps
Static IR drop                         0.455% on VDD (5.45 mV), 0.336% on VSS
Placed cells, cell area                74,233, 1,235,585 um2
Wire length                            5,340,670 um
Mutants, coverage                      26 of 30, 18 of 20; 99.6% lines, 98.9% branches
=====================================  ==========================================

Kit update
----------

The kit-update branch of the same make failed at c952c41: the timing rounds
of the update took out chains of hold buffers, and global routing stopped on
GRT-0703. Commit 617249b keeps hold buffers and takes chains out only in the
ECO's first pass (the same 58 buffers on this base; the release rounds above
took out none). The kit-update branch ran again at 617249b on the frozen
database above, from 06:56 (``flow-update``, ``signoff-update
SIGNOFF_ARGS=--record``, the views and ``kit-cases``):

::

   Update swapped (func): slow setup WNS 0.020 ns TNS 0.000 ns, fast hold WNS 0.066 ns
   Update without withdrawn cells (func): slow setup WNS 0.020 ns TNS 0.000 ns, fast hold WNS -0.082 ns
   Update repaired (func): slow setup WNS 0.208 ns TNS 0.000 ns, fast hold WNS 0.050 ns

4,151 inv_1 were swapped for the next size, 351 delay cells taken out and
9,036 nets routed again. The rounds:

=======  ====================  =====================  ============  =========
Round    Setup at slow, start  Setup after repair     Hold at fast  Nets
                               (estimate)             start         routed
=======  ====================  =====================  ============  =========
1        -0.001 ns             +0.203 ns              +0.034 ns     105
2        -0.036 ns             +0.203 ns              +0.047 ns     11
3        -0.014 ns             +0.203 ns              +0.048 ns     3
4        -0.036 ns             (measures only)        +0.049 ns
=======  ====================  =====================  ============  =========

Sign-off gave **SIGNOFF FAIL** on ``waterfall_tdm_eco``: 29 checks passed and
``slack`` failed, setup -0.036 ns at slow from
``g_channel[5].u_buffer.occupancy[1]`` to ``occupancy[6]``, 2 of 20,067
endpoints missing by 0.067 ns in all. Hold was +0.049 ns at fast, power
53.86 mW, skew 0.519 ns, port registers 0.190 ns at slow, clock-pin slew
97.4 ps, IR drop 0.460% on VDD; DRC 0. The frozen check passed (473 cells
added, 351 removed, 4,157 resized, 1,681 moved, 9,080 nets routed again). The
withdrawn-cell check found none of 178,962 database and 74,112 netlist
instances, the views passed their read-back, and every bad input of
``kit-cases`` was caught.

Why the rounds did not close
----------------------------

In rounds 2 and 3 the setup repair made one move, a pin swap (two in round
1), and read the path at +0.203 ns; routing and extraction then gave it back. A probe on the
update's database with sign-off's SPEF of it, in the rounds' own set-up,
repeated the move: ``_113084_`` (nand3_1) took the 0.35 pF net of
``place46594`` on input A in place of C. The SPEF's network of that net has
no node at the new pin, so after the swap the timer read a wire delay of
0.000 ns and the driver's 0.206 ns slew at the pin, where before it read
0.217 ns and 0.461 ns, and the path's slack went from -0.036 to +0.317 ns.
The release level's rounds swapped pins too (2, 4 and 2), which fits their
repaired estimates lying about 0.12 ns above the routed results. Commit
675e651 repairs setup without pin swaps in every pass on sign-off's SPEF.
With placement estimates alone, on the same database, the same path reads
-0.785 ns: those estimates are pessimistic here, so they do not explain the
loss.

Run ``eco_base_5`` repeats the ECO and the kit update on the same routed base
with these changes.
