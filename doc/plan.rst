Design plan of waterfall_tdm
============================

waterfall_tdm is the whole data path of the readout concentrator. Eight
front-end channels each deliver one 32-bit word of two hits per core cycle.
Each channel drops the hits below its threshold, keeps the hits of triggered
bunch crossings as packets in its own two-port 512x32 SRAM, and feeds them
through an alignment window to a packing crossbar. A frame scheduler locks
to the bunch counter and sends one 384-bit frame per bunch crossing, as
three 128-bit words, to the serializer beside the east edge. The behaviour
at the ports and registers is specified in the interface specification.
This page covers how it is built: units, clocks, memories, floorplan,
power, and the budgets behind them.

The block is built flat in IHP SG13G2 with OpenROAD-flow-scripts, with our
own floorplan, pin, power-grid, scan and clock hooks. We don't harden a
partition. About 29,000 cells and eight SRAMs are a normal flat block, and a
channel partition would put the 1,024 window bits on a partition edge,
where an abstract loses antenna and timing information. The design is flat,
so there is no flat-timing check across levels.

Units
-----

==================== ====== ======================================================
Unit                 Copies Function
==================== ====== ======================================================
``zs_unit``          8      input registers, threshold compare, compaction of
                            the survivors of one crossing, one packet per L1A
``elastic_buffer``   8      admission and truncation, 16-halfword staging FIFO,
                            SRAM writer and reader, occupancy and watermark
``sram_2p_512x32``   8      wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist, port A
                            writes, port B reads
``align_window``     8      skid FIFO at the crossbar end of the read data,
                            circular window of ``WINDOW_DEPTH`` halfwords
``packer``           1      stage A, the slot-pointer loop, registered takes and
                            slot map
``xbar``             1      stage B, eight 16-bit slots from the window
                            halfwords
``frame_sched``      1      phase, lock and bunch counter, primitive pipeline,
                            frame assembly, output registers, throttle
``ring_regs``        1      the 384-bit ring, its shadow and the status mirror
``ring_cdc``         1      working copy, counters and the handshake between
                            ``ring_clk`` and ``clk``
==================== ====== ======================================================

Wrappers keep the kit's cells out of the units: ``sram_2p_512x32`` (BIST
ports tied off, ``A_DLY`` and ``B_DLY`` tied to 1 as the datasheet asks),
``clock_gate`` (sg13g2_slgcp_1, test enable from ``scan_en``), ``sync_2ff``
and ``reset_sync``.

Data flow
---------

Per channel, from the west pins:

1. ``zs_unit`` registers the word and ``ch_valid``. The data register is
   clock-gated by the channel enable, which is latched at each crossing
   boundary together with the threshold. The compare and compaction collect
   up to six survivors per crossing in arrival order. At the end of a
   triggered crossing the unit hands the packet to the buffer in one cycle.
   L1A capture and packet logic run on the free clock, so a disabled
   channel still sends header-only packets.
2. ``elastic_buffer`` applies the admission rule (header room, hit room
   down to the reserves, truncation flag) and writes the header and the kept
   hits into the staging FIFO in one cycle. The SRAM writer drains the FIFO
   two halfwords per cycle when its pointer is even, else one with the bit
   mask, so an event's last hit never waits for the next event. The reader
   holds a read for one cycle when its word is the word that port A writes
   in that cycle, because the macro has no conflict handling between its
   ports. The wrapper's simulation model drives X on such a collision and
   asserts on it.
3. The SRAM's read data is captured right at the macro pins and crosses
   the die to ``align_window`` in one cycle. A skid FIFO there returns
   credits to the reader, so no ready signal crosses the die in one cycle.
   The window takes up to two halfwords per cycle, judged from its count
   before the packer's take.

Shared units:

4. ``packer`` (stage A) fills 4 slots in word 0 and 8 in words 1 and 2. Its
   state is the current channel, kept one-hot, and the halfwords left of a
   split packet. The walk over the channels is a parallel prefix: the eight
   rotated packet lengths are summed in a three-level tree, all sums are
   compared with the free slots at once, and a priority encoder finds the
   first packet that doesn't fit. Head lengths and whole-in-window flags are
   registered beside the packer with their next values precomputed, so the
   loop only selects. The packer also keeps its own copy of each window's
   head pointer, advanced by the same registered take. The first routed run
   read the head from the windows, and the path from the take register out
   to the channel 3 window and back to the slot map missed setup by 0.36 ns
   at slow.
5. ``xbar`` (stage B) muxes each slot from the 8 x ``WINDOW_DEPTH`` window
   halfwords by the registered slot map. Entries taken in stage A are read
   in stage B before any refill can overwrite them.
6. ``frame_sched`` registers the crossbar output into the frame word. Stage
   A computes word k two cycles before word k is on the pins, so the packer
   takes its word index from the phase counter.

Clocks and modes
----------------

============ ========= ========== ============================================
Clock        func      shift      Source
============ ========= ========== ============================================
``clk``      8.316 ns  40 ns      chip PLL, three times the 40.08 MHz bunch
                                  clock
``ring_clk`` 100 ns    40 ns      slow-control master, asynchronous to ``clk``
============ ========= ========== ============================================

There is no bunch clock and no divided clock. A phase counter marks the
three core cycles of a crossing. In ``func``, ``test_mode`` and
``scan_en`` are 0. In ``shift`` both are 1 and both clocks come from the
tester. The crossings between ``clk`` and ``ring_clk`` are the toggle
synchronizers and held registers of ``ring_cdc``. They are bounded in the
constraints with ``set_max_delay -ignore_clock_latency`` of one core period
and ``set_false_path -hold``.

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain, bypassed in test mode. The handshake
registers in both domains are reset by either pin, through a synchronizer
in each domain, which is why the minimum reset length is stated in ring
clock cycles.

Memories
--------

Each channel has one RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 by 219.77 um,
every signal pin on the bottom edge in R0). The buffer holds 1,024
halfwords as a circular buffer with 11-bit halfword pointers. At the slow
corner the port B clock to ``B_DOUT`` is about 6.6 ns (6.9 ns with 5% OCV),
which leaves about 0.8 ns of an 8.316 ns cycle, so the capture flop sits at
the pin with no logic in between. The macro's inputs need about 1.0 ns of
setup and up to 1.0 ns of hold at slow. Their drivers are registers in the
corridor.

The SRAM clock pins are clocked 1.0 ns ahead of the corridor registers at
the slow corner (see Power, clock and scan). That early clock covers the
input hold, which would otherwise need about 400 delay cells that the late
kit update withdraws, and it adds the same 1.0 ns to the ``B_DOUT`` capture.
The inputs keep about 4 ns of setup slack.

Timing budgets
--------------

The usable time of one core stage at the slow corner is the period less
uncertainty, clock-to-output, setup and 5% OCV:

8.316 - 0.25 - 0.45 - 0.15 - 0.37 = about 7.1 ns, of which we leave
0.40 ns for the late kit update (12% more Metal2 to Metal5 capacitance). The
plan had 0.25 ns, but on the last release database the update cost the
crossbar's paths to the frame register 0.369 ns and the packer loop 0.284 ns
(run ``kit_cost_1``). The timing ECO repairs setup to this margin on the
routed database against sign-off's parasitics of it. A repair estimates the
nets that it changes, and detailed routing lays them down differently, so
part of the margin is lost again (+0.353 ns at the end of the repair,
+0.226 ns at sign-off in ``signoff_base_6``). The ECO therefore goes on in
rounds (``flow/timing_rounds.sh``): each takes sign-off's parasitics of the
last routed result, stops when slow setup reads at least 0.40 ns and fast hold
0.03 ns on them, and otherwise repairs to 0.43 ns and 0.08 ns and routes the
changed nets again. The kit update ends the same way on its own kit, with
targets of 0.10 ns and 0.02 ns. Each pass times the ``func`` and ``shift``
modes under their own case analysis, as sign-off does, and repairs ``func``
first, then ``shift``, then ``func`` setup again if ``shift``'s hold repair
took from it (``flow/eco_modes.tcl``). A round stops only when both modes
read the targets. Setup repair on sign-off's parasitics swaps no pins: the
SPEF's network of a net has no node at a pin that a swap moves a load to, so
the timer reads no wire delay there. The kit update also puts a buffer at
each driver over 0.4 ns of slew on a path below its margin
(``flow/weak_drivers.tcl``), where rebuffering stops; the release level's
ECO does not. With the test controls free, as the flow mode leaves them,
the passes had also repaired ``scan_en`` into the gates' test enables at the
core period, a path that only the 40 ns ``shift`` mode has.

============================== ==============================================
Path                           Budget
============================== ==============================================
SRAM port B to capture flop    6.9 ns with OCV, plus the 1.0 ns early clock
SRAM inputs                    register in the corridor, about 4 ns spare
packer loop                    about 6.7 ns on registered, precomputed inputs
read data transport            one cycle, up to 1.6 mm
channel inputs                 3.7 ns outside, input register at the pin
frame outputs                  3.3 ns outside, output register at the east
                               edge
fast commands and throttle     4.2 ns outside
trigger primitives             five register stages, west pins to east pins
ring ports                     45 ns of the 100 ns ring period
``clk`` and ``ring_clk``       ``set_max_delay -ignore_clock_latency`` 8.316
crossings                      ns, hold not checked
============================== ==============================================

Floorplan
---------

The core is the SRAM area plus the synthesized standard-cell area divided by
0.46, in a 3:2 rectangle with the long side east-west. Starting utilization
here is the standard-cell area, scan flops included, over the core less the
SRAMs. The halos and gaps count as core, so the density in the rows is a few
points higher.

At ``WINDOW_DEPTH`` 9 synthesis gives 1,076,870 um2 of standard cells once
the flops are scan flops and the ABC buffers are gone (tie cells included).
With 1,205,201 um2 of SRAM the core is 1,205,201 + 1,076,870 / 0.46 =
3,546,223 um2. As a 3:2 rectangle snapped to 0.48 um sites and 3.78 um rows
that is 2,306.40 by 1,538.46 um (46.0%), inside a die of 2,344.80 by
1,576.26 um (3.696 mm2, against the goal of at most 3.7 mm2) whose margin
holds the core ring. The plan's
estimate had been 2,170 by 1,450 um. ``make check-floorplan`` measures the
figure on each placed database.

The SRAMs stand in two columns of two facing pairs. In each pair the upper
macro is R0 and the lower is MX, so both face a shared east-west corridor of
about 180 um that runs across both columns. The corridor holds the buffer
controllers of its four macros beside their pins. The pinless backs of the
two pairs meet across a 40 um gap. The north corridor serves channels 0 to
3 and the south corridor channels 4 to 7. The SRAMs block Metal1 to Metal4,
and the corridors run along the data flow, not across it.

A west strip of about 240 um holds the input registers and the
zero-suppression units, channel 0 at the north end. The east region, about
520 um wide, holds the windows in channel rows, the packer in the middle
and the crossbar in 16 bit slices, which drive the frame register at the
east edge. The register ring sits at the south end of the east region
(see Power, clock and scan).

============ ===== ===========================================================
Edge         Pins  Signals
============ ===== ===========================================================
west         304   ``ch_data``, ``ch_valid``, ``ch_tp``, channel 0 at the
                   north end
east         130   ``frame_data`` in bit order, bit 0 at the north end,
                   ``frame_sof``, ``frame_valid``
north        11    ``fc_bcr``, ``fc_l1a``, ``sc_data``, ``throttle``
south        26    clocks, resets, ring, ``scan_en``, ``test_mode``, scan
                   ports
============ ===== ===========================================================

Signals use Metal1 to Metal5. TopMetal2 belongs to the chip.

RTL freeze
----------

The RTL was frozen at commit 7a81830. Any later change needs a reason from a
report, a review or a failing test, and is listed here with it. The outline
above follows the synthesis of the RTL as it now stands.

============ ==================================================================
Commit       Change and reason
============ ==================================================================
a698e6d      Clock gates on registers that hold their value: each of the six
             hit slots of ``zs_unit``, the SRAM port A address, data and mask
             registers (open on ``write_any``), the port B address register
             (open on ``read_issue``), the read capture register ``rd_data``
             (open in the cycle after a read) and each of the 17 event
             counters of ``ring_cdc`` (open on its event, and during reset).
             The reason is the workload power budget below: these 1,644 flops
             were clocked in every cycle and took 9.0 mW. Synthesis then gives
             50,092 logic cells (52,047 before), since the hold multiplexers go.
             Bench, coverage and mutants pass with the same survivors.
a9acf8c      ``WINDOW_DEPTH`` from 7 to 9. At 7 one channel reaches only
             4.2 halfwords per crossing, so a backlog held mostly by one
             channel with full packets drained at 18.2 halfwords per
             crossing. At 8 a packet split after its header held the next
             one back a cycle and left an idle slot (bench run
             ``test=stream``, see Sizing). Synthesis gives 55,810 logic
             cells and 1,076,870 um2 of standard cells.
============ ==================================================================

Power, clock and scan
---------------------

The grid is Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, with a core ring on Metal5 and TopMetal1. The TopMetal1 straps are
the block's supply pins, so the chip feeds them along their length. Metal5
straps cross the SRAMs' Metal4 supply pins. The static drop limit is 2% of
each rail (24 mV at the typical 1.2 V) at the workload's power of about 60
to 75 mW, and most of the drop sits in the straps and via stacks, not in the
Metal1 rails.

Clock gates sit per channel on the input data register, the six hit slots,
the SRAM port registers and the read capture register, and on the window,
FIFO, counter and ring-register load enables, 336 in all.

The core clock enters at the south-centre ``clk`` pin, and the SRAM columns
take the middle 60% of the width. A tree builder's own branch points would
land on the macros and be legalized away from them, and its taps would hang
wherever the tree came out (the first routed runs read 1.95 ns of skew). The
tree is therefore built in three parts. A trunk of our own
(``flow/clock_trunk.tcl``) carries the clock to one pair of taps for each
region where registers sit, and the tree builder then builds only below the
taps (``clock_tree_synthesis -clk_nets`` with the tap nets and the
``ring_clk`` side). Below the taps the builder may use only buf_8 and buf_4,
with buf_4 for the leaf clusters of up to eight registers. Left to choose, it
took buf_16 at every level, and those 2,380 buffers drew 19.75 mW of the
24.0 mW clock network at the workload (``runs/power_budget_1.rst``). Below
each ``clk`` gate the tree is our own again, as described under the taps.

The trunk starts with a buf_8 at the pin. Runs of buf_8 repeaters, one every
250 um or less, go west and east along the south band to the foot of two
spines, one in the middle of the west strip and one in the middle of the east
region. Each spine climbs to the two corridors, and a run from each corridor
stop goes into the corridor to the middle of its column. The four band taps
of a strip hang on a small tree of their own from the foot: up to the middle
of the core height, out to the quarter points and on to the middle of each
band, so the four arrive together. The two ring taps share one run from the
pin. The regions and their taps are:

============================= ====== ==================================================
Region                        Taps   Registers
============================= ====== ==================================================
west strip, four bands        8      input registers, zero suppression, west staging
                                     FIFOs
north corridor, two halves    4      buffer controllers of channels 0 to 3
south corridor, two halves    4      buffer controllers of channels 4 to 7
east region, four bands       8      windows, skid FIFOs, packer, crossbar, frame
                                     register
ring site, two halves         4      ``clk`` side of the register ring
============================= ====== ==================================================

Each region has one tap for its free registers and one for its clock gates, so
the gated branches are balanced against the free ones at the tap. A register
belongs to the nearest tap of its region, and none is reached across an SRAM
column.

Every gated register of ``clk`` sits the same three cells below its tap's
tree: a clock gate, one buf_8 beside the gate and one buf_4 leaf of up to
eight registers within 100 um. A gate's registers are grouped by region (the
west strip, each corridor, the east region, the ring site), and each group is
cut by position into clusters of at most 64 registers within 450 um of
half-perimeter, and further until no buf_8 drives more than eight leaves.
The gate takes the first cluster of its own region, and every other cluster
gets a copy at its centroid, with the gate's enable and test enable. In
release 1.3 the builder hung one to three levels below each gate, so a gate
with a few registers ran 0.19 ns early and a gate whose registers lie along
an SRAM edge 0.15 ns late (``runs/clock_groups_1.rst``). With clusters too
small for a gate to drive its leaves itself, the gates' clock pins and the
tree that feeds them cost 7.3 mW more, and the builder's own subtree below
each cluster 1.1 to 2.7 mW more (``runs/cts_trial_3.rst``).

An enable or test enable whose gate pins lie more than 150 um from its driver
gets a buf_8 beside the driver, and each group of up to four pins beyond that
reach a buf_4 among them. Before repair after the tree, every cell in the
enable cones that drives more than its floor is upsized (buffers and
inverters to drive 4 above 60 fF and to drive 8 above 150 fF, logic to
drive 2 above 40 fF), and a cell with no larger size gets a buf_4 behind it
(``flow/enable_drive.tcl``). The kit update's 12% of wiring capacitance
otherwise took 0.465 ns from the gate enables of release 1.3, whose worst
ran from a drive-1 cell through 96 fF, against the 0.25 ns kept for it.

Every tap's tree comes out with its own insertion delay, which depends on the
trunk length and on the tree below. After the tree, ``flow/clock_balance.tcl``
measures the mean arrival of the registers below each tap at the slow corner
with placement parasitics, and puts buf_2 pads in front of the earlier taps
until they match the latest. In the first round each pad goes as high in the
trunk as all the taps and SRAM buffers below that point allow, for example in
front of a strip's band tree, so that paths between taps share their pads and
on-chip variation does not charge them twice. Later rounds pad single taps
with the pad delay measured on the first and for what legalization moved, and
stop when the tap means no longer draw closer (about 0.1 ns apart). With the
band trees this takes 129 pads where the single spine took 329, and 0.33 ns
less insertion (run ``cts_trial_2``). With the smaller buffers a leaf's delay
follows its load, so a leaf net that drives registers alone, or a gate, that
arrives more than one pad delay ahead of its tap's mean gets pads too, never
so many that it passes the mean. A register that the builder hangs on a net
beside its leaf buffers gets a buf_4 of its own first, since it sits one
level above its neighbours (three such registers were the earliest on the
die in ``cts_trial_3``). The clock buffers and gates are then
held in place, so that timing repair and legalization after the tree move only
the logic.

The SRAM clock pins run ahead of their corridor registers to cover the
macro's input hold without delay cells on the inputs. The hold is about
1.0 ns on ``A_DIN`` and 0.9 ns on the addresses at slow, and 0.34 to 0.40 ns
at fast. A lead of 0.7 ns at slow came to only 0.23 to 0.33 ns at fast and
left 75 to 95 delay cells on the SRAM inputs, so the lead is 1.0 ns at slow,
about 0.45 ns at fast. The inputs keep 5.6 ns of setup at slow, and the early
clock adds to the ``B_DOUT`` capture, which has 0.8 ns to spare without it.
Each macro has a buf_8 of its own at its clock pins, fed from the trunk stop
of the corridor that its pins face, and padded after the taps are balanced so
that it arrives 1.0 ns before the mean of the registers that drive and
capture it.

The register ring (``ring_regs`` and ``ring_cdc``, about 1,740 cells and
90,000 um2) is kept at its site at the south end of the east region, beside
the ring pins. Its registers talk to the rest of the die only through slow or
static nets, so the placer would otherwise spread them after their loads, and
the seven ring-side gated clocks would then span the whole die (their leaf
nets reached 1.1 mm, with 2.1 ns of slew). ``flow/ring_site.tcl`` takes the
first global placement, orders the ring's cells by clock gate and, within a
gate, by name, bit by bit, packs them into the site column by column at 55%,
up one column and down the next, and places the rest of the design again
with the ring held fixed. A column is as wide as a scan flop needs at that
fill (30.72 um), so that the gates of the core's event counters find room
beside their registers; with columns of 20 um every row took a flop, 84%. A
partial placement blockage at 50% over the site while the rest is placed
keeps the placer from filling the site's free half, and is removed after it.
Without the two, the site stood at 85 to 110% after the tree stage, and
legalization moved the counters' gates up to 400 um from their registers
(``runs/route_trial_9.rst``). Each gate's registers form a block of about
150 um, and the ``ring_clk`` tree is a few hundred micrometres across. A fence in the global placer was tried first,
but the placer counted the SRAMs into the fence's fixed area and diverged. The
band below the east SRAM column was tried as the site too, but every net
between the ring and the rest of the die left the band at its east end, since
the macro above blocks Metal2 to Metal4, and global routing overflowed there.

Each channel's truncation, loss and over-watermark flags are registered beside
the channel's admission logic and sent from there: ``flow/channel_flags.tcl``
holds each flag beside its channel's FIFO count register while the design is
placed again around the ring. Left free, the flags sat beside their loads (the
event counters in the ring site and the frame scheduler's throttle) and pulled
the admission logic east after them (review C8).

There are 8 scan chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
the ``ring_clk`` flops, so no chain mixes clocks and no lockup latch is
needed. SRAMs are not scanned. No chain ends on a synchronizer's first
stage.

Workload power
--------------

Power is judged at typical on the bench's workload run, with the pin
activities of its gate-level simulation, as sign-off's power check gives it.
The block is one of several thousand on the detector, so its power sets the
supply current and cooling that the system pays for. ``make power-budget``
splits sign-off's per-instance table of each level into the lines below
(``scripts/power_budget.py``). Logic carries no unit in its names after
synthesis, so each gate goes to the unit of the registers that its output
reaches first.

=========================== ============= =============
Line (mW)                   Release 1.2   Release 1.3
=========================== ============= =============
SRAM macros (8)             4.02          3.91
Clock trunk and taps        1.78          1.81
Clock tree buffers          19.75         9.60
Clock gates                 0.72          0.96
Register clock pins         1.74          1.09
Register internal power     21.47         17.20
Register outputs            1.69          1.78
Logic                       14.12         13.13
Leakage                     0.02          0.02
Total                       65.33         49.49
=========================== ============= =============

Release 1.2 is run ``release_1_2`` (``runs/power_budget_1.rst``) and release
1.3 run ``release_1_3``. The kit-update level reads 66.83 and 51.04 mW, its
larger capacitance and replaced cells adding 1.5 mW to each release. Two causes stood out in release 1.2. The tree
builder, left to infer its buffers, had used buf_16 at every level, so its
2,380 buffers drew nearly a third of the block's power. And 1,644 flops that
load a few times per crossing at most (the hit store, the SRAM port registers,
the read capture register and the event counters) were clocked in every
cycle, at about 5.2 uW each. The tree now uses buf_8 and buf_4, and those
flops have clock gates (see RTL freeze), so 84% of the ``clk`` registers sit
behind a gate, against 64% before.

What is left is mostly inherent. The input data registers take a word in
every cycle (the channel enable gates them, and every channel is enabled in
the workload), the crossbar and the frame register switch with the data, and
the SRAMs are accessed only for staged halfwords and credited reads. The
kit-update level adds the cost of its larger capacitance and replaced cells.

Sizing
------

The plan's estimate was about 29,400 cells: 8,000 flops, mostly scan flops
near 69 um2, 2,700 mux4 cells near 38 um2 in the crossbar and 18,700 other
cells near 13 um2, or about 0.89 mm2. ``WINDOW_DEPTH`` moves the window,
crossbar and packer, and was to be set within 7 to 10 to come nearest
29,000 cells. A packet must fit in one window, so the depth is at least 7.

The first synthesis of the full RTL (the flow's Yosys and ABC area script,
run ``window_depth`` in runs/) gave these logic cells, flops included and
buffers and tie cells aside:

============ =========== ===== ==================
Depth        Logic cells Flops Area with SRAM um2
============ =========== ===== ==================
7            51,538      9,075 2,466,660
8            54,040      9,211 2,512,489
9            57,244      9,355 2,573,007
10           58,852      9,483 2,605,247
============ =========== ===== ==================

No depth comes near 29,000, so the depth is set by the stream, and the block
uses 9 (55,810 logic cells, 92% over). The count is high for two reasons.
The area script of ABC maps to small two- and three-input gates (about
9 um2 a cell on average against the 13 um2 assumed), so the same logic
takes more cells than planned, while the standard-cell area (1.08 mm2 with
scan flops) is only 21% above the plan's 0.89 mm2. The flops are 9,400, not
8,000, mainly the 16-halfword staging FIFO of each buffer and the 6-word
skid FIFO of each window. No function was cut or padded to reach a size.

A window takes two halfwords a cycle, into the room left after the take
of the cycle before, so a channel that sends full packets of 7 halfwords
gets one out every 5 cycles at depth 7 (4.2 halfwords per crossing) and
every 4 cycles at depth 8 or 9 (5.25). Depth 10 would reach 6, the rate of
a buffer's read port, but does not fit the die-area goal at 46%. When one
channel sends full packets and the others a header with two hits, that
channel must supply 5 halfwords per crossing, so depth 7 drains such a
backlog at about 18 halfwords per crossing. Depth 8 is fast enough on
average, but when the packer splits the busy channel's packet at a word end
with only the header in the first word, the take of one halfword leaves
room for only one halfword of refill, and the next packet is whole one
cycle late. Depth 9 keeps the refill at two halfwords a cycle after such a
split. Since 28 data slots always span at least 4 cycles, the stream stays
at 20 halfwords per crossing while no channel holds more than a quarter of
the waiting halfwords.
