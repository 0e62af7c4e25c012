Power budget of release 1.2 (power_budget_1)
=============================================

Release 1.2 reads 65.33 mW at typical on the workload run, and the kit-update
level 66.83 mW. Before changing anything we split that figure by cause, so that
each recovery has a budget line behind it.

Method
------

``make power-budget BUILD=<build folder of release_1_2>`` (commit 3ef4341) on
what ``make signoff SIGNOFF_ARGS=--record`` of commit ece19f7 built. For each
level it takes sign-off's per-instance power table (``power/instances.tsv``)
and its groups (``power/clocks.log``), the routed netlist, and the pin
activities of sign-off's workload simulation (``activity/activity.tcl``, test
``workload`` seed 1, 4,819 cycles of 8.316 ns). ``scripts/flow_power.tcl``
runs once on the same database and typical SPEF to give the load of every
clock net, split into register clock pins, other pins and wire. Our own run
reads 65.30 mW against sign-off's 65.33 mW; the 0.03 mW lies in the SRAM read
path, which sign-off times through its own macro view.

``scripts/power_budget.py`` then books each instance once:

* SRAM macros: the eight ``RM_IHPSG13_2P_512x32_c2_bm_bist``.
* Clock network: the cells that drive a clock. Trunk and taps are the cells
  named ``clock_*`` (root, runs, taps, SRAM buffers and their pads) other than
  the split and copy buffers, tree buffers are the rest, and clock gates the
  ``sg13g2_slgcp_1``. The switching power of each clock net is shared between
  pins and wire by capacitance, and the register clock pins' part is the
  "flop clock pins" line.
* Registers: internal power, and the switching of their outputs.
* Logic by unit. Synthesized gates carry no hierarchy, so each goes to the
  unit of the registers, gate enables, SRAM inputs or ports that its output
  reaches first, split where it reaches several. Logic in front of the frame
  register fed by window entries or only by the packer's slot registers is the
  crossbar. Two cells (0.4 uW) reach nothing but antenna diodes.

The script stops, and prints no total, on a missing or short clock-net table,
a power table cut off within a line or short of the netlist, and a value that
is not a number; each was tried once.

Budget
------

======================== ========= ========= ========= =========
Line                      Release   Share     Kit       Share
                          (mW)                update
======================== ========= ========= ========= =========
SRAM macros (8)           4.02      6.2%      4.02      6.0%
Clock network             24.00     36.7%     24.49     36.7%
- trunk and taps          1.78      2.7%      1.84      2.7%
- tree buffers            19.75     30.2%     20.19     30.2%
- clock gates             0.72      1.1%      0.72      1.1%
- flop clock pins         1.74      2.7%      1.74      2.6%
Registers, internal       21.47     32.9%     21.48     32.1%
Registers, outputs        1.69      2.6%      1.88      2.8%
Logic                     14.12     21.6%     14.93     22.3%
Leakage                   0.02      0.0%      0.02      0.0%
Total                     65.33               66.83
======================== ========= ========= ========= =========

========================= ========= ============= ============ ========== ==========
Unit (release level)      Registers Internal (mW) Outputs (mW) Logic (mW) Total (mW)
========================= ========= ============= ============ ========== ==========
zs_unit                   1,172     6.83          0.71         2.96       10.50
elastic_buffer controller 1,136     5.65          0.32         1.26       7.23
staging FIFO              2,048     1.81          0.02         1.27       3.10
skid FIFO                 1,632     1.12          0.03         0.33       1.48
align_window              1,056     1.62          0.17         1.62       3.40
packer                    145       0.79          0.13         0.81       1.73
xbar                      0         0             0            5.00       5.00
frame_sched               358       2.29          0.31         0.80       3.41
ring_regs                 564       0.09          0            0          0.10
ring_cdc                  980       1.23          0            0.01       1.24
reset synchronizers       8         0.02          0            0          0.02
========================= ========= ============= ============ ========== ==========

Where it goes
-------------

Nearly two thirds of the power is the clock and the registers it drives. The
tree builder was left to infer its buffers and chose ``sg13g2_buf_16`` for
every level: 2,380 of them, with 3.8 registers each on average, draw 19.75 mW
of internal power and switching. Their input capacitance alone is 17 fF each,
about six times a register's clock pin.

Register internal power is mostly clock power too. An idle
``sg13g2_sdfrbpq_1`` on a free clock costs about 5.2 uW, and a gated one at a
duty of a few percent under 1 uW. 5,217 of the 8,144 ``clk`` registers
(64%) sit behind a gate, but the largest free groups hold their value most
of the time:

============================================== ===== ========== ========================
Registers                                      Flops Power (mW) Loads
============================================== ===== ========== ========================
``u_zs`` hit store (``pkt_hits``)              768   4.36       at most six per crossing
``u_buffer`` read capture (``rd_data``)        256   1.45       one per read
``u_buffer`` SRAM write data, address and mask 344   1.83       one per write
``u_ring_cdc`` event counters                  204   1.06       one per event
``u_buffer`` read address                      72    0.34       one per read
============================================== ===== ========== ========================

The gate groups and their enable duty in the workload:

========================================= ========= ====== ========== ==========
Gate group                                 Clock     Gates  Registers  Duty
========================================= ========= ====== ========== ==========
``u_buffer.g_entry[*].u_gate``             clk       140    2,048      0.024
``u_window.g_entry[*].u_gate``             clk       80     896        0.055
``u_window.g_skid[*].u_gate``              clk       63     1,632      0.032
``u_zs.u_data_gate``                       clk       11     256        1.000
``u_ring_cdc`` hold and load gates         clk       2      385        0.046 to 0.047
``u_ring_cdc`` copy and mirror gates       ring_clk  2      384        0.32 to 0.34
``u_ring_regs`` load, shadow, shift gates  ring_clk  3      564        0.02 to 0.47
========================================= ========= ====== ========== ==========

Gate counts include the copies placed in further regions. The channel data
gates are open in every cycle, since every channel is enabled in the workload.

The SRAMs take 6%. Port A writes only while the staging FIFO holds data and
port B reads only on a credit, 5.35 writes and 4.64 reads per crossing for the
eight macros together. The bench does not print how many halfwords the frames
carried, only the drain in the backlog window (20.000 per crossing over 698
crossings) and the packets (2,296), which bound the need at 4.35 to 10.01
accesses per crossing. So there is no unused access that the run shows, and
the macros keep their accesses.

Logic takes 21.6%, led by the zero suppression (2.96 mW) and the crossbar
(5.00 mW), both of which switch with the data. Leakage is 0.02 mW at typical.

What follows
------------

The tree buffers are sized to their load (power trial 1), and the free groups
in the table above get clock gates (the RTL change listed under the RTL freeze
in the plan). Tie cells carry no power, but the 8,269 of release 1.2 are 60,000
um2 of cells, so pins of one kind within 30 um now share one.
