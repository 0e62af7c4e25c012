Design review
=============

Before the RTL was written, the plan was worked through by readers who had
no part in it, with concrete cases on throughput, limits, error and mode
changes, and budgets. Each finding below came with a failing case. A second
reading later added S1. The table keeps what was found, what changed and
what covers it.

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
       states the remaining ceiling of one channel, 4.2 halfwords per
       crossing at the chosen window depth of 7, which is above the 3.5 that
       the trigger rule lets one channel bring in.
     - ``drain_halfwords_per_bx`` of ``test=workload`` and bench run
       ``test=ceiling``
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
