Verification of waterfall_tdm
=============================

The design is signed off with the machine's ``signoff`` command, configured
in ``signoff/waterfall_tdm.toml`` on top of the locked limits. It runs the
bench on the RTL and on the netlists, mutants and coverage, equivalence,
crossings, timing in both modes at every corner, the layout checks, power,
static drop, DRC and LVS. We write no copy or wrapper of those checks. This
page covers the bench and the few checks of our own that ``signoff`` does
not make.

Bench
-----

The self-checking bench (``tb/``, top ``waterfall_tdm_tb``) was written from
the interface specification. A reference model (``model/``) takes the pin
stimulus and predicts the lock, every field of word 0 and the exact packet
stream. The checker parses the data slots of each valid frame into packets
and compares them halfword by halfword. Where the specification leaves a
choice to the design (where truncation starts, which crossing first uses a
new threshold), it accepts exactly the allowed range.

============== ================================================================
Run            What it drives and checks
============== ================================================================
workload       all channels with a backlog, trigger model obeying throttle and
               the trigger rule; prints ``drain_halfwords_per_bx`` and
               ``lost_hits``
lock           L1As and words before lock are ignored, throttle high until
               lock, the first valid frame
bcr            bunch resets in each phase and at wrong counts, mismatch counter
breach         back-to-back full events, truncation, header loss (the events
               behind lost headers wait, and one more event shows the last
               losses), short packets of mixed length
odd            odd-length packets with the reader caught up (SRAM collision
               case), the isolated-event latency table
enable         channels disabled and enabled again in mid-traffic
stream         three phases with a core reset between them: one busy
               channel's rate against 5.25 halfwords per crossing; a backlog
               of full packets on every channel, then full packets on one
               channel and headers with two hits on the others, which must
               still drain at 20; the workload with a survival rate of its
               own for each channel's hits
ring           every field written and read back, shift and update together
resets_core    core reset alone, at the minimum length, swept over a transfer
resets_ring    ring reset alone, likewise
resets_both    both resets together, likewise, and in test mode
boundary       threshold at exact charges, bunch counter wrap
============== ================================================================

The twelve runs take about 5 s in Verilator. CI runs them with the
mutants and coverage of ``signoff``.

Mutants that survive
--------------------

The last mutant run caught 26 of 30 over all modules and 18 of 20 in control
logic. The survivors change no output that the specification defines:

- ``bx_phase`` takes 3 in place of 1, and every reader compares it only
  with 0 or 2.
- The first flop of the request synchronizer inverted makes the handshake
  rounds faster. Writes and counts still arrive, earlier, and the
  specification bounds only the delay.
- Two ``fill != 0`` mutants in ``align_window`` delay a short packet by one
  cycle where it is not part of an isolated event, so no specified latency
  applies.
- The lost resets of ``lost_event`` and ``rd_valid`` are reloaded from
  signals that the reset holds at 0 before anything downstream leaves reset.

Own checks
----------

Each check fails when it can't run (a missing tool, file or report line, or
a time-out), and each was seen to fail on a bad input kept in
``tests/cases`` (``make own-cases`` repeats that).

===================== ============================================================
Target                What it checks
===================== ============================================================
``scan-check``        traces the eight chains in a netlist written from the
                      database (chains 0 to 6 on ``clk`` within one flop of each
                      other, chain 7 on ``ring_clk``), then shifts a random
                      pattern through every chain in Verilator with both clocks
                      at 40 ns and checks each bit after exactly the chain length
``x-check``           four-state run in Icarus on the RTL from an X start: after
                      both resets, no X or Z on ``throttle``, ``frame_valid``,
                      ``frame_sof``, ``ring_dout`` or ``frame_data``
``x-check-netlist``   the same run on the netlist of the final database
``layout-check``      no shape on TopMetal2, the TM2.bR spacing measured without
                      shielding, then the floorplan check on the final database
``check-floorplan``   starting utilization as the plan defines it, keep-outs,
                      pin sides and order, macro orientation, pin layers, chains
``slew-guard``        the constraints set no clock-path slew limit, which would
                      need a slew measurement of our own
===================== ============================================================

Two checks run inside the flow and stop it. ``flow/clock_pins.tcl`` fails
when a register or clock gate has no driver on its clock pin; the tree hooks
run it before the tree is built, after it and after the padding. The clock
report (``scripts/flow_clock_report.tcl``, after the tree and on the final
database) fails when a register has no arrival of ``clk`` or ``ring_clk``, or
an SRAM clock pin has none. Both were added after the release run
``signoff_base_3``, where the tree builder left two clock gates without a
clock and the tree-stage report had counted only the registers that a clock
reached. ``clock_pins.tcl`` was seen to fail on that run's tree database
(``2 of 9392 clock pins have no driver``); that database can't be kept in
``tests/cases``, so ``make own-cases`` does not repeat it.

CI runs ``x-check``, ``slew-guard``, ``check-floorplan``, ``scan-check`` and
``own-cases`` on the globally placed database. ``make signoff`` runs all of
them on the final database after the whole ``signoff`` run.

The kit's DRC deck reports nothing for a plain TM2.bR fault (two 6 um lines
4 um apart over 60 um), because its check is shielded, so ``layout-check``
measures the rule itself. No check of our own repeats the routing layer
limit, which ``signoff`` holds through the locked ``top_layer``.

All of them passed in the release run ``signoff_base_2`` on the ECO database
and its GDS, and ``own-cases`` caught every bad input there. In
``signoff_base_3`` the scan trace, the netlist's four-state run and the layout
check's chain test failed on the ten unclocked registers and the others
passed. ``own-cases`` caught every bad input but the scan-enable case, whose
run stopped at the chain trace on the same registers before the shift that
the case breaks (``runs/signoff_base_3.rst``). In ``signoff_base_4`` all of
them passed again and ``own-cases`` caught every bad input
(``runs/signoff_base_4.rst``). In ``signoff_base_6`` all of them passed, and
``own-cases`` missed the scan-enable case described below; ``own-cases`` of
commit 6783b6b on that run's final database caught every bad input
(``runs/signoff_base_6.rst``). In release 1.0 (``release_1_0``, commit
5b03afa) all of them passed on the final database and GDS, and
``own-cases`` caught every bad input, the scan-enable case among them
(``runs/release_1_0.rst``). The same holds for release 1.1
(``release_1_1``, commit 1d0ecff, ``runs/release_1_1.rst``), and for release
1.2 and 1.3, where ``make signoff`` ran them itself (``release_1_2``, commit
ece19f7, ``runs/release_1_2.rst``; ``release_1_3``, commit f370f2b,
``runs/release_1_3.rst``).
The scan shift holds the clock-gate test enable at 1, so the gating itself is
not exercised there, and the SRAM outputs are held at 0 in that run.

The scan-enable case was not caught once, in a CI run of commit 2cdd67c on
the placement of the new ring site: the flop that the case picked, the middle
of chain 3, had been stitched after the register that also drives its ``D``
(``g_channel[0].rd_data[30]`` into the window's skid entry 4), so with its
``SCE`` tied low it still shifted, and the copy was no bad input. That is a
weakness of the case's pick, not of the shift check: the case now takes the
first flop from the middle whose ``D`` is not its scan input
(``tests/cases/scan_bad_netlist.py``), and the shift check then failed on
chain 3 as expected. The shift cannot see a broken scan enable on any flop
whose functional input is its scan predecessor's output.
