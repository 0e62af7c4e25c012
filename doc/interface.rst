Interface of waterfall_tdm
==========================

waterfall_tdm takes one 32-bit word per core cycle from each of eight
calorimeter front-end channels, drops the hits below a threshold, keeps the
hits of triggered bunch crossings in one SRAM buffer per channel, and sends
them with the trigger primitives in one 384-bit frame per bunch crossing.
This page gives what is seen at the ports and through the register ring. It
is the reference for the testbench and the reference model. The plan
(floorplan, clocking, units and budgets) is in the design plan.

Ports
-----

=============== ===== ===== ========== ==========================================
Port            Dir   Width Clock      Function
=============== ===== ===== ========== ==========================================
``clk``         in    1                core clock, 8.316 ns (120.24 MHz)
``ring_clk``    in    1                register ring clock, 100 ns, asynchronous
``rst_n``       in    1     async      core reset, active low
``ring_rst_n``  in    1     async      ring reset, active low
``ch_data``     in    256   clk        channel words, channel c on [32c+31:32c]
``ch_valid``    in    8     clk        word valid, channel c on [c]
``ch_tp``       in    40    clk        trigger-primitive sums, channel c on [5c+4:5c]
``fc_bcr``      in    1     clk        fast command: bunch counter reset
``fc_l1a``      in    1     clk        fast command: level-1 accept (trigger)
``sc_data``     in    8     clk        slow-control byte, copied into each frame
``throttle``    out   1     clk        asks the trigger system to hold L1As
``frame_data``  out   128   clk        frame word
``frame_sof``   out   1     clk        marks word 0 of a frame
``frame_valid`` out   1     clk        frame words are valid
``ring_din``    in    1     ring_clk   ring serial input
``ring_shift``  in    1     ring_clk   shift the ring one place
``ring_update`` in    1     ring_clk   transfer between ring and registers
``ring_dout``   out   1     ring_clk   ring serial output (registered tail)
``scan_en``     in    1     static     scan shift enable, 0 in functional mode
``test_mode``   in    1     static     test mode, 0 in functional mode
``scan_in``     in    8     clk / ring scan chain inputs, chain 7 on ``ring_clk``
``scan_out``    out   8     clk / ring scan chain outputs
=============== ===== ===== ========== ==========================================

Every input is driven by an sg13g2_buf_4 and every output is loaded with
10 fF. In functional mode the channel inputs arrive 3.7 ns after the clock
edge, ``frame_*`` must be stable 3.3 ns before it, the fast commands,
``sc_data`` and ``throttle`` have 4.2 ns outside the block, and the ring
ports have 45 ns of their 100 ns period.

Cycles and phases
-----------------

Cycle k is the ``clk`` period that starts at rising edge k. An input in
cycle k is the value that the block samples at edge k+1. An output in cycle
k is the value that the block launches at edge k and holds until edge k+1.

A bunch crossing is three core cycles, numbered phase 0, 1 and 2. The block
has no bunch clock. It takes the phase from the first accepted ``fc_bcr``
after a core reset (see Lock). Crossing n starts in cycle s(n), and
s(n+1) = s(n) + 3.

Channel words
-------------

In every cycle in which ``ch_valid[c]`` is high, the word on channel c holds
two hits, the low halfword first. A hit is a 6-bit pad address over a
10-bit charge (pad in bits 15:10, charge in bits 9:0). A hit survives when
its charge, unsigned, is equal to or greater than ``threshold[c]``. The
survivors of channel c in crossing n are the surviving hits of the cycles
s(n) to s(n)+2 in that order, at most six. Front-ends cannot be stalled, so
there is no ready signal.

Events and packets
------------------

Crossing n is triggered when ``fc_l1a`` is high in at least one of its three
cycles. Several L1A cycles in one crossing make one event. For each
triggered crossing every channel sends exactly one packet, enabled or not:
a header halfword followed by ``hit_count`` hits.

========= ===== ============================================================
Bits      Field Meaning
========= ===== ============================================================
15:4      bunch bunch counter of crossing n
3:1       count ``hit_count``, 0 to 6, the hits that follow
0         trunc 1 when surviving hits were dropped for lack of buffer room
========= ===== ============================================================

The hits are the first ``hit_count`` survivors of crossing n on that
channel, unchanged. Without truncation, ``hit_count`` equals the number of
survivors and ``trunc`` is 0. Words of crossings without an L1A are dropped.

A channel whose ``enable`` bit is 0 ignores ``ch_valid`` and collects no
hits, so its packets are headers with ``hit_count`` 0. It still sends one
packet per event, because the receiver identifies channels by their order.

Lock and bunch counter
----------------------

After a core reset the block is unlocked. It loads its working copy of the
ring registers (see Register ring), which takes at most 2 us. While unlocked
it ignores channel words and L1As, holds ``frame_valid`` low and holds
``throttle`` high. An ``fc_bcr`` that arrives before the load has completed
is ignored.

The first ``fc_bcr`` after the load locks the block. If it is high in cycle
t, cycle t+1 is phase 0 of the first locked crossing, whose bunch counter is
``bunch_offset``. From then on the bunch counter advances by one per
crossing and goes from 3563 to 0, so it counts one orbit of 3,564 crossings.
A counter that holds a value above 3563 (after a ``bunch_offset`` above 3563)
also goes to 0 at the next crossing.

Once locked, the phase never moves until the next core reset. A later
``fc_bcr`` acts by the phase of its cycle:

============ ================================================================
Phase        Effect of ``fc_bcr`` in that cycle
============ ================================================================
2            the next crossing gets bunch counter ``bunch_offset``
0 or 1       no change to phase or counter
============ ================================================================

An ``fc_bcr`` agrees with the running count when it comes in phase 2 and
the next crossing would have had the count ``bunch_offset`` anyway. Every
other ``fc_bcr`` while locked adds one to the BCR-mismatch counter. The
locking ``fc_bcr`` is never counted. An ``fc_bcr`` and an ``fc_l1a`` in the
same cycle both act. The L1A belongs to the crossing of its cycle, so an L1A
in the locking cycle is ignored.

Frames
------

Every crossing n gives one frame of three 128-bit words. Once locked, the
frame of crossing n leaves in cycles s(n)+6, s(n)+7 and s(n)+8, which are
the phases 0 to 2 of crossing n+2. ``frame_sof`` is high with word 0 and
``frame_valid`` is high with all three words. ``frame_valid`` rises with
word 0 of the frame of the first locked crossing, in cycle t+7 for a lock in
cycle t, and stays high until the next core reset. While ``frame_valid`` is
low, ``frame_data`` and ``frame_sof`` are 0.

========= ========= ===========================================================
Word      Bits      Content
========= ========= ===========================================================
0         127:124   frame marker, 4'b1010
0         123:112   bunch counter of crossing n
0         111:72    ``ch_tp`` sampled in cycle s(n)+1, channel c on [72+5c+4:72+5c]
0         71:64     ``sc_data`` sampled in cycle s(n)+1
0         63:0      data slots 0 to 3
1         127:0     data slots 4 to 11
2         127:0     data slots 12 to 19
========= ========= ===========================================================

Within a word, a data slot of 16 bits is at bits 16i+15:16i, slot i of the
word first. The trigger primitives and ``sc_data`` are sampled in phase 1
and leave in word 0 exactly 5 core cycles later, in the frame of their own
crossing.

Data stream
-----------

The data slots of successive valid frames form one stream of 20 halfwords
per crossing. The packets of all channels follow each other in this stream:

1. Events leave in the order of their crossings, and within an event the
   packets leave in channel order 0 to 7.
2. The halfwords of one packet fill consecutive slots of the stream, across
   word and frame boundaries if needed.
3. A slot that carries no packet halfword holds the idle value 16'hFFFF.
   Idle slots stand only between packets. 16'hFFFF is never a header,
   because ``hit_count`` never exceeds 6.
4. A packet is started only when all of it is in the channel's alignment
   window, so nothing waits inside a packet.

The latency from an event's crossing to its packets is not fixed. It
depends on the backlog in the buffers. Every accepted packet leaves
eventually, as long as the block stays locked and no header has been lost.
After a lost header the other channels' packets of the newest events can
wait until the next event or core reset, because the packer waits for the
missing packet in channel order. With empty buffers the block
is deterministic. When every earlier packet has left and no other event is
in flight, the header of channel 0's packet leaves a fixed number of cycles
after the start of its crossing, in the first data slot of the word of that
cycle. The number depends only on the length of that
packet and on whether channel 0 has sent an even or odd number of halfwords
since the core reset:

================================ == == == == == == ==
Packet length in halfwords        1  2  3  4  5  6  7
================================ == == == == == == ==
Cycles, even number sent before  13 13 14 14 15 15 16
Cycles, odd number sent before   13 14 14 15 15 16 16
================================ == == == == == == ==

Channel 0's buffer holds halfwords in pairs, so after an odd number of
halfwords a packet of even length spans one more pair and leaves one cycle
later.

An idle slot stands only while the packet due next is not yet whole in its
window. A window takes at most two halfwords per cycle from its buffer, and
the room for them is judged from the count before the packer's take. With
the block's ``WINDOW_DEPTH`` of 9, a channel sending full packets of 7
halfwords gets one packet out every 4 cycles (5.25 halfwords per crossing),
and 28 data slots always span at least 4 cycles. The stream therefore keeps
20 halfwords per crossing while no channel holds more than a quarter of the
waiting halfwords, and otherwise drains at that channel's pace. Only this
depth is supported.

Buffers, truncation and throttle
--------------------------------

Each channel's buffer is a 16-halfword staging FIFO in front of a
1,024-halfword SRAM. A channel's occupancy counts the halfwords in both that
have not yet been read towards the window. At the end of a triggered
crossing n the channel's packet is admitted at the end of cycle s(n)+4. It
counts in the occupancy from s(n)+5, and its truncation or loss counts in
the counters from s(n)+6. With F the free places in the staging FIFO and T
the 1,024 less the occupancy, admission works as follows:

- The header needs F >= 1 and T >= 1. Without that room the event is lost
  on that channel: no packet is sent and the lost-event counter counts it.
  The receiver then sees that channel's packets out of order (it can tell
  from the bunch counters) until the next core reset.
- Hits may fill the staging FIFO down to one free place and the SRAM down
  to 32 free places, which are kept for headers. So the packet keeps
  min(survivors, F-2, T-33) hits, not less than 0, and ``trunc`` is set
  when that is fewer than the survivors. The truncated-event counter counts
  such events.

When truncation starts depends on the internal state of the buffer, so the
testbench checks these rules and not a fixed cut.

``throttle`` is high while any channel's occupancy is greater than its
``watermark``, evaluated every cycle and registered, so it follows the
occupancy 2 cycles later: a packet of crossing n counts in it from s(n)+7.
It is also high during a core reset and while unlocked. After a lock in
cycle t, throttle follows the occupancy rule from cycle t+3.

The trigger system obeys two rules, which the block relies on to lose
nothing:

- Trigger rule: at least one crossing without L1A stands between two
  crossings with L1A. With it, the SRAM writer has 6 cycles, room for 12
  halfwords, for each event of at most 7 halfwords.
- It sends no L1A in a crossing that starts 4 or more crossings after it
  sampled ``throttle`` high. It samples throttle in every cycle, and the
  rule holds until it samples throttle low again.

With both rules, at most three more events (21 halfwords per channel) are
admitted after the one that raised ``throttle``. That event is admitted at
most 7 halfwords above the watermark, and 32 places are kept for headers,
so ``watermark`` may be at most 964 for both rules to lose nothing. The
default of 768 leaves a wide margin. A breach of the trigger rule costs hits
by truncation, never a header, while the staging FIFO keeps its one
reserved place.

At most 12 halfwords in transport and in the skid FIFO, plus
``WINDOW_DEPTH`` (9) in the window, have left the occupancy but not yet the
stream.

Register ring
-------------

The ring is a 384-bit shift register R[383:0] in the ``ring_clk`` domain.
At each rising edge of ``ring_clk``:

- With ``ring_shift`` high, R shifts by one: R becomes {R[382:0],
  ``ring_din``}. ``ring_update`` is ignored in that cycle.
- With ``ring_shift`` low and ``ring_update`` high, the writable fields of R
  are copied into the ring's shadow registers, and the read-only fields of
  R are loaded from the status mirror. The writable fields of R are left as
  they are.

``ring_dout`` is R[383], so it shows the bit that the next shift pushes out.
To write, shift in 384 bits, R[383] first, then pulse ``ring_update``. To
read, pulse ``ring_update`` and shift 384 times, which returns R[383]
first; the bits shifted in at the same time are the next write.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of R
     - Copies and width
     - Default
     - Access
   * - ``threshold[c]``
     - 10c+9 : 10c
     - 8 of 10 bits
     - 0
     - read/write, in charge units
   * - ``watermark[c]``
     - 80+10c+9 : 80+10c
     - 8 of 10 bits
     - 768
     - read/write, in halfwords, 0 to 964
   * - ``enable[c]``
     - 160+c
     - 8 of 1 bit
     - 1
     - read/write
   * - ``bunch_offset``
     - 179 : 168
     - 1 of 12 bits
     - 0
     - read/write
   * - ``truncated[c]``
     - 180+12c+11 : 180+12c
     - 8 of 12 bits
     - 0
     - read only, truncated events
   * - ``lost[c]``
     - 276+12c+11 : 276+12c
     - 8 of 12 bits
     - 0
     - read only, lost events
   * - ``bcr_mismatch``
     - 383 : 372
     - 1 of 12 bits
     - 0
     - read only, BCR mismatches

The counters saturate at 4095 and are cleared only by a core reset. An event
that is both truncated and counted in the same cycle as a snapshot shows in
the next snapshot.

The shadow reaches the core's working copy, and the counters reach the
mirror, through a handshake that runs continuously. Each round copies all
counters into the mirror and all writable fields into the working copy at
once, so the core never uses a mix of two writes. A round takes at most
about 600 ns, so a write is in the working copy within 2 us of its
``ring_update``, and a counter read is at most 2 us old. These bounds, and
the reset length below, hold for a ``ring_clk`` period of 100 ns plus or
minus 1%. What the core does with a new working copy:

================= ===========================================================
Field             Takes effect
================= ===========================================================
``threshold``     from a crossing boundary, never inside a crossing
``enable``        from a crossing boundary, never inside a crossing
``watermark``     at once
``bunch_offset``  at the next ``fc_bcr`` that locks or reloads the counter
================= ===========================================================

Which crossing is the first to use a new threshold or enable is not
specified, but it starts at most 2 us after the ``ring_update``, and every
later crossing uses it too.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. The logic behind it leaves reset at the
second rising edge of its clock after the pin rises, so the first cycle
after the reset ends is the one after that edge. The testbench releases a
reset away from a clock edge. In test mode (``test_mode`` 1) the
synchronizers are bypassed and the pins act directly.

Either reset also clears the handshake between the two clock domains, in
both domains. Each reset must be held low for at least 4 ``ring_clk``
cycles (400 ns at the nominal period) with both clocks running.

================= ============================== ==============================
                  Core reset (``rst_n``)         Ring reset (``ring_rst_n``)
================= ============================== ==============================
clears            buffers, windows, packer,      R, shadow and mirror (R and
                  frames, lock, counters,        shadow to their defaults,
                  working copy, handshake        mirror to 0), handshake
keeps             R, shadow, mirror              working copy, lock, buffers,
                                                 counters, frames
ports while held  ``frame_*`` 0, ``throttle`` 1, ``ring_dout`` 0, ring inputs
                  channel and fast-command       ignored, core ports work on
                  inputs ignored, ring works     as before
after release     loads the working copy from    the handshake sends the
                  the shadow, then waits for     defaults to the working copy
                  ``fc_bcr`` to lock             within 2 us
================= ============================== ==============================

The first accepted ring operation is at the first rising edge of
``ring_clk`` after the ring reset ends. A core reset alone discards every
buffered event, and the frames resume after the next lock. With both
resets, the load completes within 2 us of the later release.

A ring reset clears the mirror but not the counters, so a counter read
shows 0 only until the first handshake round after the reset, and the kept
counts from then on. After a core reset a read may show the counts from
before it until the first handshake round after the reset, within 2 us of
its end.

Where requests meet
-------------------

================================ ===============================================
Case                             Outcome
================================ ===============================================
write and read of one SRAM word  the reader waits one cycle; not seen at ports
new enable or threshold in a     the crossing uses the old value throughout,
crossing                         the change applies from a later boundary
``fc_bcr`` in phase 0, 1 or 2    see Lock and bunch counter
``fc_bcr`` and ``fc_l1a``        both act
together
``ring_update`` during a         the round in progress carries the previous
handshake round                  values, the next round the new ones
``ring_shift`` and               the shift acts, the update is ignored
``ring_update`` together
L1A before lock                  ignored, no packet and no count
L1A in two or three cycles of    one event
one crossing
L1A in consecutive crossings     both events are sent; hits may be truncated
(trigger rule broken)            and flagged, a header is lost only without
                                 any room
counter event during a snapshot  shows in this snapshot or the next one
two requests on one resource     none other exist at the ports
================================ ===============================================

Figures of the workload
-----------------------

The sustained workload sends a word on all eight channels in every cycle,
with a trigger model that obeys both rules above. Each hit's charge is drawn
uniformly from 0 to 1023 and each channel's threshold from 0 to 255, so the
hits of each channel survive at a rate of its own between 0.75 and 1.0. In a
second form the thresholds are drawn from 100 to 400 and each channel's
survival rate between 0.55 and 1.0. The workload measures:

- ``drain_halfwords_per_bx``: non-idle data halfwords per crossing, averaged
  over the backlog window. The backlog window is every crossing at whose
  start at least 160 halfwords of packets from crossings that ended 8 or
  more crossings earlier had not yet left. The specification requires 20.
- ``lost_hits``: surviving hits of enabled channels in triggered crossings
  that did not reach the stream. The specification requires 0.
