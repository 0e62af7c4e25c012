Design review
=============

Before the RTL was written, the plan was worked through by readers who had
no part in it, with concrete cases on throughput, limits, error and mode
changes, and budgets. Each finding below came with a failing case. A second
reading later added S1, a reading of the clock gates added for power added
C9, and a reading of the gate structure of release 1.4 before its first
routed run added C11 to C16. The table keeps what was found, what changed and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An L1A in every crossing with 6 hits on one channel brings 7 halfwords
       per crossing against the 6 that port A writes. The staging FIFO
       overflowed after 10 to 15 events at an occupancy far below any
       watermark, and hits or a header were dropped without a flag.
     - serious
     - The trigger rule (at least one crossing without L1A between L1As)
       is part of the specification and leaves 12 write slots per event.
       Hits fill the staging FIFO only down to one reserved place, so a
       breach truncates and flags hits and keeps the header.
     - bench run ``test=breach``, and ``test=workload``, which obeys the
       rule and must lose nothing
   * - R2
     - A lone halfword is written by mask to one SRAM word and the next
       event's halfword lands in the same word while port B reads it. The
       ports have no conflict handling, and the kit's model returns clean
       data, so nothing saw it.
     - serious
     - The reader holds a read for one cycle when its word is the word
       that port A writes in that cycle. The wrapper's simulation model
       drives X on such a collision and asserts on it.
     - assertion in the SRAM model, bench run ``test=odd`` and the X check
       on ``frame_data`` in every run
   * - R3
     - Clearing one channel's enable stopped the clock of its whole front
       end, so it sent no header, the packer waited on it forever and all
       buffers filled. Re-enabling let a stale valid word count as hits.
     - serious
     - The enable gates only the input data register and the threshold
       compare, and masks ``ch_valid`` from a crossing boundary. L1A
       capture and header logic stay on the free clock.
     - bench run ``test=enable``
   * - R4
     - A bunch reset in phase 1 while locked moved phase 0 under a word that
       the packer had filled with 8 slots two cycles before. Word 0 has 4,
       so four halfwords were lost and the stream lost its order.
     - serious
     - Only the first bunch reset after a core reset sets the phase. Later
       ones reload the counter in phase 2 and are counted as mismatches
       otherwise. The packer takes its word index from the phase counter.
     - bench run ``test=bcr``
   * - R5
     - A bunch reset in the first cycles after a core reset locked the block
       with the default offset before the ring values were loaded, so a
       whole orbit of bunch IDs was wrong.
     - serious
     - The block ignores bunch resets until its working copy is loaded.
     - bench runs ``test=lock`` and the reset runs, with a bunch reset in
       the first cycle after each reset ends
   * - R6
     - A serial walk of eight channels in the packer loop takes 6.4 to 9.6 ns
       at slow against about 6.7 ns available. A mapped stand-in reached
       9.0 ns as a prefix sum without wires.
     - serious
     - Parallel prefix with a one-hot current channel and a first-miss
       priority encoder, on registered and precomputed head lengths. If it
       still misses, the slot map moves to a stage of its own.
     - slow-corner synthesis of the loop alone, then placed timing at slow
       with scan flops, clock gates, OCV and uncertainty
   * - R7
     - A 4-word skid FIFO against a credit round trip of 5 to 6 cycles
       capped one channel at 4.0 to 4.8 halfwords per crossing, and three
       busy channels held the stream to 15 to 18.
     - serious
     - The skid FIFO covers the round trip (6 words). The specification
       states the remaining ceiling of one channel, 5.25 halfwords per
       crossing at the window depth of 9, and the condition under which
       the stream keeps 20.
     - ``drain_halfwords_per_bx`` of bench runs ``test=workload`` and
       ``test=stream``, and the ceiling in ``test=stream``
   * - R8
     - ``frame_valid`` rose two frames before the first frame whose
       primitives were sampled while locked.
     - minor
     - ``frame_valid`` rises with word 0 of the first locked frame.
     - bench run ``test=lock``
   * - R9
     - The SRAM inputs need about 1.0 ns of hold at slow, which would take
       400 to 700 delay cells in the corridors. The kit update withdraws
       them.
     - minor
     - The SRAM clock pins are taken from the tree about 0.7 ns early.
     - hold at slow and fast after the tree, and the count of delay cells
       on SRAM input nets (first full pass)
   * - R10
     - The area basis was low (0.77 mm2 against about 0.89 mm2 of cells),
       and a 150 um west strip would have been 72% dense.
     - minor
     - Core estimate 3.14 mm2, west strip 240 um, ring at the south end of
       the east region. The first synthesis fixes the figure.
     - first synthesis and the floorplan check on the placed design
   * - R11
     - An updated platform that only withdraws sg13g2_buf_1 still names it
       as the minimum buffer, so the flow would insert it again.
     - minor
     - The script that derives the updated platform also replaces every
       setting that names a withdrawn cell.
     - the ECO's count of withdrawn cells (not built yet)
   * - S1
     - After a core reset the block lowered ``throttle`` once its working
       copy was loaded, up to one orbit before it locked. L1As in that gap
       would either be dropped without a count or be framed with no valid
       phase, and the lock would then move the phase under the packer.
     - serious
     - ``throttle`` stays high, and channel words and L1As are ignored,
       until the first accepted bunch reset has locked the block.
     - bench run ``test=lock``, with L1As sent between the load and the
       first bunch reset

Clock structure
---------------

The clock distribution changed the plan after the first routed runs (a trunk
of our own, taps per region, gate copies, the ring site), so it was read the
same way before its first routed run, by a reader who had no part in it. The
reader worked the cases on the tree-stage databases of runs ``cts_base_10``
to ``cts_base_12`` with placement parasitics, and with Metal2 to Metal5
capacitance raised by 12% where the kit update matters.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gate copy took the original gate's enable net, so one weak enable
       cell drove gates far apart (an o21ai_1 drove three gates over
       112 fF, 1.60 ns at slow). In ``cts_base_12`` 51 enable nets spanned
       over 500 um, and with the kit update's capacitance setup went from
       +0.315 to -0.126 ns on gate enables, a loss of 0.43 ns against the
       0.25 ns kept for the update.
     - serious
     - Copies are made only across regions (see C2), which leaves few long
       enable nets. The ones left are repaired with the ECO's setup margin
       of 0.40 ns on sign-off's parasitics, and their loss under the
       update is measured per path class. An enable of its own for each
       copy is not built yet.
     - open. The cost per path class was measured on the ``signoff_base_6``
       database (``kit_cost_2``): 0.585 ns on the crossbar to the frame
       register and 0.252 ns on the packer loop. In the update level's
       trial on that database (``update_trial_3``) the worst path at slow
       was a window gate's enable (channel 1's ``skid_read[1]`` to its entry
       0 gate), +0.123 ns on sign-off's parasitics of the updated rules.
       The release's own margin was +0.226 ns, under the 0.40 ns kept.
       Release 1.1 keeps +0.408 ns (``release_1_1``), and the update
       level on its database (``update_trial_4``) reads +0.204 ns with
       the packer loop as its worst path. An enable cell for each copy
       shortened the enable nets but moved the long wires onto that
       cell's inputs and was left out (``cts_trial_1``). On the release
       1.2 database the updated capacitance alone takes 0.419 ns from the
       gate enables (0.555 to 0.137 ns) and 0.530 ns from the crossbar to
       the frame register, and the update level signs off with +0.165 ns
       (``release_1_2``), and on release 1.3's 0.465 ns (``clock_groups_1``).
       Release 1.4's flow gives every far enable and test enable a buf_8 at
       its driver and a buf_4 for each far group of gates, and holds the
       enable cones to a drive floor (C11, C14). On the routed trial the
       class keeps 1.678 ns and loses 0.299 ns (``route_trial_10``), still
       over 0.25 ns, so the item stays open.
   * - C2
     - Copies were made per tap, not per region: 122 of 175 stayed in
       their gate's own region, four gates were left with no register,
       and the ring's load gate split 167 to 14, with a trunk run and 19
       pads for the 14.
     - minor
     - A gate's registers are grouped by region (west strip, each
       corridor, east region, ring site). A gate moves to the region of
       most of its registers when none lie in its own, and sits among the
       registers that it keeps.
     - ``cts_base_17`` (gate copies and moves in the tree-stage log)
   * - C3
     - The SRAM lead was set at slow only. At fast it was 0.28 to 0.33 ns
       against the macro's fast hold of 0.34 to 0.40 ns, so hold repair
       still put 75 to 95 delay cells on SRAM inputs, which the kit update
       withdraws. The inputs keep 5.6 ns of setup at slow and the
       ``B_DOUT`` capture 1.9 ns of hold at fast, so a larger lead is free.
     - minor
     - The lead is 1.0 ns at slow, about 0.45 ns at fast. The clock report
       gives it per pin at both corners.
     - ``cts_base_17`` clock report and the count of delay cells on SRAM
       inputs
   * - C4
     - The stage report read the constraints before any parasitics, so
       the port budgets' reference register was chosen on wire-free
       timing. That moved every input hold by 0.081 ns and showed
       -0.031 ns of hold at fast where repair had left +0.050 ns.
     - minor
     - The stage and clock reports read the constraints after the
       parasitics, as the flow's own steps and sign-off do. The ECO
       passes on the routed database still read them first, and in a
       ``make signoff`` of commit 60ade75 the kit update's inputs showed
       -0.030 ns of hold at sign-off after +0.050 ns in the pass. The passes now read sign-off's SPEF, then
       the constraints, then the SPEF again, and each ECO ends in rounds
       that measure sign-off's parasitics of the routed result.
     - ``cts_base_17`` stage report; the timing rounds' logs
   * - C5
     - The last padding round was never measured, so the tap means kept
       up to 0.17 ns of spread, and skew was 0.306 ns against 0.30.
     - minor
     - Padding rounds repeat until the tap means lie within half a pad,
       or no longer draw closer. Taps whose own trees span over 0.25 ns are
       not narrowed yet.
     - ``cts_base_17`` and ``cts_trial_2`` balance logs and clock reports
   * - C6
     - Found by sign-off, not by the review. Gates moved or copied to the
       centroid of their registers shared a site in 17 pairs on tap nets,
       and the tree builder dropped one gate of two pairs: two copies had
       no clock, ten registers were unclocked, and equivalence, gate-level
       simulation, crossings and the scan trace failed
       (``signoff_base_3``). The tree-stage report counted only registers
       that a clock reached, so it did not show it.
     - serious
     - Every cell is legalized before the tree is built, and
       ``flow/clock_pins.tcl`` stops the flow when a register or gate has
       no clock driver (before the tree, after it, after padding). The
       clock report fails when a register has no clock arrival.
     - ``signoff_base_4``: all 9,395 clock pins driven at each step, and
       equivalence, gate simulation, crossings and the scan trace pass
   * - C7
     - Found by sign-off, not by the review. The ring site packed every
       register of the ring modules, the core's 17 event counters of 12
       bits among them, but not their logic, which flat synthesis names
       apart: the gates of one counter's carry chain lay in the site's gaps
       up to 200 um from its registers and from each other, on drive-1
       cells, and the chain missed setup by 1.330 ns at sign-off
       (``signoff_base_4``).
     - serious
     - Three placements of the counters were tried, each judged at the
       tree stage or global route. Bits in the order of their names
       (``route_trial_5``): gates still apart, -1.482 ns, overflow 5.
       Counters left to the placer (``route_trial_6``): gates still apart,
       -0.733 ns, and global routing overflowed by 53 over the site.
       Counters packed with their own logic (``route_trial_7``): the gates
       were spread over several site columns and the chains read up to
       -1.22 ns. With the channel flags held (C8) the counters in the site
       read -0.369 ns at the tree stage but -4.072 ns after detailed
       routing and -1.488 ns at sign-off after the ECO (``signoff_base_5``,
       69 endpoints, all counter bits). Out of the site they read -0.49 ns
       at the tree stage, and the site at 40% overflowed Metal5 over its
       south end (``route_trial_8``). The cause, read on the stage databases
       of ``signoff_base_5`` (``route_trial_9``): the site's columns were
       20 um wide, so each row took one 16.8 um scan flop (84% instead of
       55%), and the placer filled the rest of the site to its density
       target; after the tree stage the site stood at 85 to 110%, and the
       legalization after the tree and the repairs moved counter 6's gates
       from x = 1,807 to 1,848 um after global placement to as far as
       x = 2,270 um, with its registers at x = 1,952 um. The site's
       columns are now as wide as a flop needs at 55% (30.72 um), the
       registers follow in name order, and a partial blockage at 50% over
       the site steers the second global placement (commit 280c0b8).
     - ``signoff_base_6``: the counters' chains within boxes of about
       40 um after global routing, no counter among the worst paths of the
       routed database, setup +0.226 ns at sign-off
   * - C8
     - Found by sign-off, not by the review. Each channel's truncation,
       loss and over-watermark flags were placed beside their loads at the
       east end (20 of 24 east of x = 1,700 um in ``signoff_base_4``), and
       pulled the channel's admission logic and part of its occupancy
       register after them, so that channel 6's admission paths crossed
       the die up to three times (-0.24 ns at sign-off, -1.42 ns at the
       tree stage of ``route_trial_7``).
     - serious
     - ``flow/channel_flags.tcl`` holds each flag beside its channel's
       FIFO count register while the design is placed again around the
       ring (commit fb472b5), so only the flag's output crosses the die.
     - ``signoff_base_5``: no buffer controller path misses setup at
       sign-off (channel 6 -0.24 ns and channel 5 -0.12 ns before)
   * - C9
     - Found by a reading of the clock gates added for power (commit
       a698e6d), which compared the old and new units at every port in
       every cycle. A core reset that falls after the macro's read edge and
       before the capture edge leaves ``rd_data`` at the previous word,
       where the old RTL took the word just read. ``rd_valid`` is low in
       both, and the window takes ``rd_data`` only under it, so no pin of
       the block changes. The same reading notes that a counter leaves
       reset with its gate open and ``count + 1`` at its input, so its
       zero after reset rests on reset removal at that edge.
     - minor
     - None in the logic. Removal is timed by sign-off in the mission mode,
       as it was for the working copy's load gate.
     - the bench's reset runs (``resets_core``, ``resets_both``) and
       sign-off's recovery and removal checks
   * - C10
     - Found in trial, not by the review. With clock gates on the
       pointers of each buffer as well (not committed), channel 6's
       occupancy register and its logic were placed at the ring site and
       along the south edge, up to 2 mm from the channel, and setup at
       placement stuck at -1.18 ns. The cause was not traced.
     - serious
     - The pointers stay on the free clock. Their flops draw 1.8 mW, so
       their gating would have saved less than that.
     - ``power_trial_1`` (placement of variant p2)
   * - C11
     - The drive floor in the enable cones (``flow/enable_drive.tcl``) swapped
       each cell as it walked back from the gates. A swap drops the
       estimated parasitics of the net that drives the swapped cell, so the
       next cell back read no wire (net38231 read 137 fF before the swap and
       0 after). Eleven buf_2 and two inv_1 stayed above 60 fF, one of them
       on the worst window-entry enable path, and 18 drive-1 cells with no
       larger size (o21ai_1, nand3_1 and others) were passed over without a
       word.
     - minor
     - Every load is read before any cell changes, and a cell with no larger
       size gets a buf_4 behind it. The log gives both counts.
     - ``cts_trial_3`` (t10, t11)
   * - C12
     - The leaf cut halved each cluster until a part held 8 registers or
       fewer within 100 um, about 3.2 per leaf. A skid cluster of 34
       registers got 10 to 13 leaves, so the clock balance split its
       buf_8's net and 41 gate groups came out three levels deep. They
       held the latest registers on the die (+0.147 ns at slow, skid
       gates of channels 5 and 7), and pads cannot bring a group in.
     - minor
     - A part over the count is cut into as many parts as the count needs,
       and a cluster that still needs more than 8 leaves is cut again and
       gets another gate copy, so no gate's buf_8 drives more than 8.
     - ``cts_trial_3`` (t10)
   * - C13
     - A copy took its gate's test enable net, which placement had made a
       local branch of the ``scan_en`` tree. One such branch grew to
       2,040 um with 12 gates and 1.34 ns of slew, and a buf_2 drove 14
       loads. The flow mode times ``scan_en`` at the core period, so
       repair after the tree started at -0.493 ns on a copy's ``SCE`` pin
       and global routing at -1.148 ns over 103 endpoints, for paths that
       no sign-off mode has.
     - minor
     - Test enables get the same buffers as the enables: a buf_8 beside the
       driver where the gate pins lie more than 150 um away, and a buf_4
       for each far group of up to four.
     - ``cts_trial_3`` (t10) and ``route_trial_10``
   * - C14
     - The enable buffers went on every net with two gate pins, and 232 of
       241 local buf_4 drove a single pin, so a shared enable passed two
       buffers even where it was short. 63 gates lost more than 0.1 ns of
       enable slack (all with 4 to 6 ns to spare). The ECO's first setup
       repair runs with buffer removal and could take the buffers back.
     - note
     - Buffers go only where a gate pin lies more than 150 um from the
       driver, a local buf_4 only for a group beyond that reach, and every
       setup repair on the routed database keeps its buffers.
     - ``cts_trial_3`` (t10) and ``route_trial_10``
   * - C15
     - A gate, its buf_8 and its leaves sit at their registers' centroid.
       In the corridor zone, which also takes in the north and south bands
       and the back gap, a register placed there would pull a cluster's
       centroid over an SRAM. None lies there today (by reading).
     - note
     - A centroid that falls on a macro is replaced by the position of the
       register nearest to it.
     - by reading; no centroid fell on a macro in ``cts_trial_3``
   * - C16
     - ``scripts/power_budget.py`` counted every clock cell named
       ``clock_*`` outside splits and copies as trunk, which would have
       moved about 2.5 mW of gate buf_8 and leaves into the trunk line, and
       ``scripts/rtl_activity.py`` did not match copy names such as
       ``u_cell_north_2``.
     - minor
     - Both patterns take the new names, and the enable buffers are named
       ``enable_buffer_*``, outside ``clock_*``.
     - by reading

The same reading found three things that needed no change. Small clusters
still run up to 0.09 ns ahead of their tap, just inside the one pad delay at
which pads begin. Hold in shift mode across copies and taps is no worse than
in release 1.3 (+0.050 ns, 45 delay cells on ``SCD`` pins against 65). And
the clock power at the tree stage is unchanged (13.3 mW against 13.4 mW).
