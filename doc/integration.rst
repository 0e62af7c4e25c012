Integration of waterfall_tdm
============================

waterfall_tdm is the frame multiplexer of the readout concentrator. It takes
one 32-bit word per core cycle from each of eight front-end channels on its
west edge, keeps the hits of triggered crossings in eight two-port 512x32
SRAMs, and sends one 384-bit frame per bunch crossing, as three 128-bit
words, to the serializer beside its east edge. The block is built flat in
IHP SG13G2 with one supply pair. Its function is given in the interface
specification (Interface of waterfall_tdm), and this page covers placing,
feeding and clocking it.

Outline and layers
------------------

The die is 2,344.80 by 1,576.26 um (3.696 mm2), with its origin at the lower
left corner. The core runs from (19.20, 18.90) to (2,325.60, 1,557.36) um,
and the margin holds the core ring. Signals are routed on Metal2 to Metal5
over Metal1 rails, and the supply grid reaches TopMetal1, so the block uses
every layer up to TopMetal1. TopMetal2 is left to the chip, and the block
has no shape on it.

Pins
----

Every signal pin sits at the die edge, 0.80 by 0.30 um on Metal3 (0.42 um
track grid) on the vertical edges and 0.30 by 0.80 um on Metal2 (0.48 um
grid) on the horizontal ones. Positions are those the pin script asks for,
rounded to the micron. The abstract holds the exact shapes.

===== ==== ====== ============== ===============================================
Edge  Pins Layer  Pitch          Order
===== ==== ====== ============== ===============================================
west  304  Metal3 3.36 um in a   eight groups of 38, channel 0 at the north
                  group          end, each centred in its eighth of the core
                                 height (192.3 um). From north to south a
                                 group holds ``ch_valid[c]``, ``ch_tp[5c+4]``
                                 down to ``ch_tp[5c]``, then ``ch_data[32c+31]``
                                 down to ``ch_data[32c]``.
east  130  Metal3 11.34 um       ``frame_data[0]`` at the north end (y about
                                 1,537 um) down to ``frame_data[127]``, then
                                 ``frame_sof`` and ``frame_valid``
north 11   Metal2 10 um in a     ``fc_l1a``, ``fc_bcr``, ``throttle`` at x about
                  group          1,162 to 1,182 um, and ``sc_data[7]`` down to
                                 ``sc_data[0]`` at x about 2,026 to 2,096 um
south 26   Metal2 10 um in a     in the table below
                  group
===== ==== ====== ============== ===============================================

================ ==============================================================
South, x (um)    Ports, from west to east
================ ==============================================================
179 to 2,166     ``scan_in[c]`` and ``scan_out[c]`` of chains 0 to 6, one pair
                 in each seventh of the core width. The chain 3 pair is moved
                 to 1,107 and 1,117 to clear the clock entry.
1,162 to 1,192   ``rst_n``, ``clk`` (at the core centre), ``scan_en``,
                 ``test_mode``
2,196 to 2,246   ``ring_clk``, ``ring_rst_n``, ``ring_din``, ``ring_shift``,
                 ``ring_update``, ``ring_dout``
2,266 and 2,276  ``scan_in[7]``, ``scan_out[7]``
================ ==============================================================

Supplies
--------

Over the standard cells the grid has Metal1 rails and TopMetal1 vertical
straps, joined by via stacks, with a core ring on Metal5 and TopMetal1.
Metal5 straps lie only over the SRAMs, where they cross the macros' supply
pins on Metal4. The TopMetal1 straps are the block's supply pins. They are 4 um wide and repeat every 150 um for each
net, with VSS and VDD alternating 75 um apart. The SRAM supplies (``VDD!``,
``VDDARRAY!``, ``VSS!``) are joined to VDD and VSS inside the block.

===== ====== ======================================== ========================
Net   Straps Feed points in the drop analysis, x (um) y (um)
===== ====== ======================================== ========================
VDD   15     134.2, then every 150 up to 2,234.2      3.0 and 1,573.2
VSS   16     59.2, then every 150 up to 2,309.2       3.0 and 1,573.2
===== ====== ======================================== ========================

The static drop figure assumes that the chip feeds each strap only at its
two ends (the y positions above). In that case run eco_base_5 reads
5.45 mV (0.455%) on VDD and 0.336% on VSS at the workload's 52.41 mW, against
a limit of 2% of each rail (24 mV at 1.2 V). Both are typical-corner
estimates. The chip must connect every
strap of both nets at least at both ends. Feeding a strap at more points
along its length, from TopMetal2 lines that cross the block, can only lower
the drop, while a strap left open is outside the analysed case.

TopMetal2 over the block belongs to the chip, which must keep the kit's
TM2.bR spacing there. Two TopMetal2 lines need 5 um between them where one
of them is wider than 5 um and they run side by side for more than 50 um.
Note that
the kit's DRC deck does not report a plain TM2.bR fault (two 6 um lines
4 um apart over 60 um), because its check is shielded. The chip should
therefore measure the rule over the block with a check of its own, as we do
on the block's GDS.

Clocks
------

============ ========= ======== ===============================================
Clock        func      shift    Registers it reaches
============ ========= ======== ===============================================
``clk``      8.316 ns  40 ns    channels, buffers, windows, packer, crossbar,
                                frame scheduler, both ports of the eight
                                SRAMs, the core side of the ring crossing
                                (working copy, counters), scan chains 0 to 6
``ring_clk`` 100 ns    40 ns    ring R, its shadow and the status mirror, the
                                ring side of the crossing, scan chain 7
============ ========= ======== ===============================================

``clk`` enters at the centre of the south edge and ``ring_clk`` at its east
end. In func ``clk`` comes from the chip PLL at three times the 40.08 MHz
bunch clock, and ``ring_clk`` from the slow-control master, asynchronous to
``clk``. In shift both come from the tester. There is no bunch clock and no
divided clock. Every crossing between the two clocks is inside the block,
through two-flop synchronizers or registers that a toggle handshake holds
stable.

The timing models carry the block's clock insertion delay in their arcs
from the clock pins. The core clock runs on a trunk of our own from the
``clk`` pin to taps in each region of the block (see the plan, section Power,
clock and scan). The release-level views of run eco_base_5 (commit 675e651)
give ``clk`` insertion of 1.855 to 3.272 ns at slow, 1.146 to 2.020 ns at
typical and 0.764 to 1.328 ns at fast, the earliest being the
SRAM clock pins, which lead their registers by design; sign-off put the mean
over the registers at 3.039 ns at slow. ``ring_clk`` insertion is 0.850 to
1.075 ns at slow, 0.541 to 0.691 ns at typical and 0.363 to 0.464 ns at
fast. The kit-update level's views (commit 33de5bd) read 1.911 to 3.409 ns
at slow, 1.178 to 2.099 ns at typical and 0.782 to 1.372 ns at fast for
``clk``, with a mean of 3.129 ns at slow, so the chip should take the
latency from the views of ``make views`` of its level, not from this page.

The models carry no OCV derates. With the block's 5% derates, flat timing
of eco_base_5's release level read setup 0.052 to 0.206 ns and hold 0.048 to
0.206 ns off the model at slow (0.030 to 0.128 ns at typical, 0.020 to
0.086 ns at fast), so the chip must keep that margin at the block's inputs
or time the block flat. The model has a late clock-to-output arc only, and
the early arrival lay within 1.9 ps of it.

The port budgets of the interface specification (section Ports) count from
the mean clock arrival at the block's registers, not from the clock pin, so
a chip register that talks to the block must be balanced against that
insertion. Sign-off allows the port registers 0.5 ns from the mean. Run
eco_base_5 read 0.178 ns at slow, 0.110 ns at typical and 0.067 ns at
fast (1.304 ns with the earlier tree in signoff_base_2). Sign-off drives every input with an
sg13g2_buf_4 and loads every output with 10 fF.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer of its own clock, and the logic behind it
leaves reset at the second rising edge of that clock after the pin rises.
The constraints bound the wire from each reset pin to its flops to one core
period and check no hold, so the chip can release a reset at any time
against either clock.

============== ============ =========== ======================================
Pin            Synchronizer Minimum low Clears
============== ============ =========== ======================================
``rst_n``      ``clk``      400 ns      buffers, windows, packer, frames, lock,
                                        counters, working copy, handshake
``ring_rst_n`` ``ring_clk`` 400 ns      ring R, shadow, mirror, handshake
============== ============ =========== ======================================

The minimum is 4 ``ring_clk`` cycles (400 ns at the func period) with both
clocks running, because either reset clears the handshake of both domains
through a synchronizer in each. After a core reset the block loads its working
copy from the ring within 2 us, and it holds ``throttle`` high and
``frame_valid`` low until the first ``fc_bcr`` after that load locks it. In
test mode the synchronizers are bypassed and the pins reach the flops
directly.

Scan and test
-------------

===== =========== ============= ==============================================
Mode  ``scan_en`` ``test_mode`` Behaviour
===== =========== ============= ==============================================
func  0           0             flops capture their data, clock gates follow
                                their enables, resets pass their synchronizers
shift 1           1             every flop loads its scan input, every clock
                                gate is held open, resets bypass the
                                synchronizers, both clocks at 40 ns
===== =========== ============= ==============================================

The block is constrained in these two modes only. Both controls are static
inputs beside ``clk``. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``.
Chains 0 to 6 hold the ``clk`` flops, with lengths that differ by at most one
flop, and chain 7 holds the ``ring_clk`` flops. No chain mixes clocks, so
there are no lockup latches, and the SRAMs are not scanned. The chain lengths
are those of the release netlist. In the shift mode the scan ports have
10 ns outside the block and every other port 16 ns. In run eco_base_5 a
shift through all eight chains at 40 ns passed on the final database, and
hold in the shift mode held +0.064 ns at fast.

Register ring
-------------

The ring is a 384-bit shift register R on ``ring_clk``, driven by the chip's
slow-control master through the six ring pins at the east end of the south
edge. The ring registers are placed at the south end of the east region,
above those pins. The field map and the defaults are given in the interface
specification, section Register ring.

========= ====================================================================
Operation Sequence at the ring pins
========= ====================================================================
write     384 shifts on ``ring_din`` with ``ring_shift`` high, R[383] first,
          then one cycle with ``ring_shift`` low and ``ring_update`` high
read      one cycle of ``ring_update``, then 384 shifts, with ``ring_dout``
          giving R[383] first
========= ====================================================================

``ring_dout`` is registered and shows the bit that the next shift pushes out.
When ``ring_shift`` and ``ring_update`` are high together, only the shift
acts. A write reaches the core's working copy within 2 us of its update, and
a counter read is at most 2 us old.

Hand-off views
--------------

``make views`` writes the views into ``build/views/<level>/``, for the levels
``release`` and ``eco``.

================================= =============================================
File                              Content
================================= =============================================
``waterfall_tdm.gds``             layout
``waterfall_tdm.lef``             abstract, with Metal1 to TopMetal1 blocked
                                  over the whole outline
``waterfall_tdm_<corner>.lib``    timing models for the corners
                                  slow_1p08V_125C, typ_1p20V_25C and
                                  fast_1p32V_m40C
``waterfall_tdm.v``               netlist without power pins
``waterfall_tdm.pg.v``            netlist with power pins, for LVS
``waterfall_tdm_<corner>.spef``   sign-off parasitics of the same corners
``waterfall_tdm_<mode>.sdc``      the block's constraints in the modes func
                                  and shift
================================= =============================================

Each timing model is written in a session that holds its own corner only,
from constraints without a driving cell on the inputs, so the chip's own
drivers set the input slew. The SDC files keep the block's own driving cell
and output load, since they state its budgets. Their port delays name the
register nearest the mean clock arrival, by its flat name inside the block, to
which the chip adds the block's instance path. The abstract leaves the chip
only TopMetal2 over the block, and the supply straps are reached from above.
``make views-check`` reads each level's views back: the abstract's pins
against their edges and layers, and each model's port arcs against flat
timing of the same database. Note that the kit has one fast view of the
SRAM, characterized at -55 C, which the flow uses at the fast corner.

The eco level is the block under the late kit update. Its ports, pins,
outline and logic are those of the release, so the chip's floorplan and
routing hold for both levels, while the cells, parasitics and timing of the
block change.

============================ ========================== ======================
Item                         release                    eco
============================ ========================== ======================
cells                        as built, with delay cells no delay cells, no
                             and drive-1 buffers and    drive-1 buffers or
                             inverters                  inverters
Metal2 to Metal5 capacitance as in the kit              raised by 12% in the
                                                        parasitics and models
ports, pins, outline, logic  as built                   as in the release
============================ ========================== ======================

The chip must time and verify each level with that level's own models,
parasitics, netlist and GDS. The layout of ``WINDOW_DEPTH`` 9 is signed off
in run eco_base_5 (the release level at commit 675e651, the kit-update level
at commit 33de5bd), with the die above; that run is not a release. Release 1.3 (run release_1_3, commit f370f2b) is the last
release, at ``WINDOW_DEPTH`` 7 on a die of 2,301.60 by 1,546.02 um, and its
views and GDS do not fit this page's outline. The figures are listed in the
project overview (waterfall-tdm, section Targets and results).
