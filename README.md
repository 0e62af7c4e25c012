# waterfall-tdm

waterfall-tdm is the bunch-synchronous frame multiplexer of a calorimeter
readout concentrator, in IHP SG13G2 at 120.24 MHz. Eight front-end
channels each pass through zero suppression into their own two-port
512x32 SRAM buffer. A packing crossbar and a frame scheduler send the
triggered events and the trigger primitives as one 384-bit frame per bunch
crossing, three 128-bit words, to the serializer beside the east edge.

![Routed layout of release 1.2 (drawn from its GDS by scripts/flow_route_image.py, run release_1_2): eight SRAMs in two columns of facing pairs, the west strip of channel inputs and the east region of windows, packer, crossbar and the register ring](runs/release_1_2.png)

The ports and registers are specified in `doc/interface.rst`, the
floorplan, clocking and budgets in `doc/plan.rst`, the review of the plan
in `doc/design_review.rst` and the bench and own checks in
`doc/verification.rst`, and what the chip team needs in
`doc/integration.rst`. Run records are in `runs/`.

## Targets and results

Release 1.2 is commit ece19f7. `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of it, then `make release` on what it built (run
`release_1_2`, recorded in `runs/release_1_2.rst`), rebuilt both levels
from the RTL to GDS, ran their sign-off, own checks, cases and views, and
gave **SIGNOFF PASS** on the release level `waterfall_tdm` and on the
kit-update level `waterfall_tdm_eco`, with `--record` and then with
`--release`. Both rows of `runs/signoff.csv` come from that run, and every
figure below is of that run unless the row names another. Release 1.2 takes
the band trees and shared pads of `cts_trial_2` and ends both levels' ECOs
in timing rounds on sign-off's parasitics of the routed result. The RTL is
frozen at commit 7a81830. Tree-stage figures come from `cts_trial_2`, with
placement parasitics at slow; those rows say so. Main holds the flow of
release 1.2. The two makes took 4 h 22 min together (release 1.1: 5 h 45 min
for the release level alone), and each exited with status 0.

| Target | Specification | Release (`waterfall_tdm`) | Kit update (`waterfall_tdm_eco`) |
| --- | --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.316 ns, slack >= 0 | +0.463 ns (the packer's `head_ready[6]`, from channel 6's window), +2.859 ns at typical, +3.182 ns at fast | +0.165 ns (channel 7's buffer `occupancy[10]`), +2.806 ns at typical, +3.143 ns at fast, updated rules |
| Setup margin kept for the kit update | 0.40 ns (plan) | +0.463 ns after three timing rounds on sign-off's parasitics of the routed result | the updated capacitance alone costs the release database 0.530 ns on the crossbar to the frame register, 0.419 ns on the clock gate enables and 0.267 ns on the packer loop (worst slack at slow, `release_1_2`); the update's repair and one further timing round close it |
| Hold at fast | slack >= 0 | +0.082 ns (+0.155 ns at slow) | +0.047 ns (+0.080 ns at slow) |
| Withdrawn cells (delay cells, buf_1, inv_1) | none at the kit-update level | the release uses the kit as it stands: 343 delay cells, 4,415 inv_1 | none of 166,982 database instances and none of 73,985 netlist instances (own check); 343 delay cells taken out, 4,415 inv_1 swapped |
| Registers at ports within the clock mean | 0.5 ns with macros (0.35 ns at the tree stage) | 0.150 ns at slow, 0.095 ns at typical, 0.057 ns at fast; 0.093 ns at the tree stage | 0.167 ns at slow, 0.106 ns at typical, 0.063 ns at fast |
| Clock-pin slew at typical | 150 ps (130 ps at the tree stage) | 123.6 ps, none over | 138.0 ps, none over |
| Clock skew over the `clk` registers | 0.30 ns at the tree stage (plan) | 0.249 ns at slow at the tree stage; 0.383 ns at slow by sign-off | 0.452 ns at slow by sign-off |
| SRAM clock lead over the corridor registers | 1.0 ns at slow (plan) | 0.91 to 0.95 ns at slow, 0.39 to 0.41 ns at fast (project's clock report of the final database) | 0.92 to 0.96 ns at slow, 0.40 to 0.42 ns at fast (the same report on the updated kit) |
| Clock leaf wires | none over 300 um (plan) | none over 300 um, the longest 299 um (project's clock report) | none over 300 um, the longest 299 um |
| Slew, capacitance and fanout, port buffers | Liberty's limits | pass at every corner and mode | pass at every corner and mode, updated Liberty |
| Static IR drop | 2% per rail | 0.645% on VDD (7.74 mV), 0.461% on VSS, each TopMetal1 strap fed only at its two ends | 0.656% on VDD (7.87 mV), 0.472% on VSS |
| Power at the workload | (estimate 60 to 75 mW) | 65.33 mW at typical on the workload run, 24.0 mW of it in the clock | 66.83 mW at typical on the workload run, 24.5 mW of it in the clock |
| DRC (kit deck, no waiver), LVS, routing on Metal1 to Metal5, antennas | clean | DRC 0 violations (862 rules in the `--record` run); LVS, routing and antennas pass | DRC 0 violations (862 rules in the `--record` run); LVS, routing and antennas pass |
| Frozen against the release | logic, ports, pins, pin order, outline | | no change of logic, ports, pins, pin order or outline; 484 cells added, 343 removed, 4,424 resized, 2,152 moved, 9,689 nets routed again |
| Equivalence, netlist against RTL, gate simulation, crossings | pass | pass | pass |
| Die area | at most 3,560,000 um2 | 3,558,320 um2 (2,301.60 x 1,546.02 um) | same outline |
| Drain with backlog | 20 halfwords per crossing | 20.000 (bench `test=workload`) | same RTL |
| Lost hits below watermark | 0 | 0 (bench `test=workload`) | same RTL |
| Trigger-primitive latency | 5 core cycles, own crossing's frame | exact in every frame of every bench run | same RTL |
| One channel's ceiling at depth 7 | 4.2 halfwords per crossing | 4.189 (95% bar, bench `test=ceiling`) | same RTL |
| Starting utilization | 46% | 46.3% (1,022,052 um2 of cells, `make check-floorplan`) | |
| Size | about 29,000 cells (locked plan: 58,000) | 52,047 logic cells at depth 7 (80% over the specification's estimate, see the plan) | same netlist |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | |
| Own checks (scan shift, four-state run, layout, floorplan) and their bad inputs | pass | all pass on the final database and GDS; every bad input caught | withdrawn-cell check: none left, and its bad inputs caught with the kit update's (`kit-cases`) |
| Hand-off views read back (abstract pins, models against flat timing) | pass | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner; each bad input caught | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks) and with `--release` (30 checks) | SIGNOFF PASS with `--record` (30 checks) and with `--release` (31 checks) |

## Open

Closed: the specification and plan, the frozen RTL at WINDOW_DEPTH 7, the
bench with its reference model, mutants and coverage in CI, the flow from
synthesis to GDS with our floorplan, pin, grid and scan hooks, a clock
structure of our own (trunk with a tree to each strip's bands, taps per
region, gate copies, the register ring at its site, pads shared in the
trunk), the review (`doc/design_review.rst`, C1 to C5, with C6 to C8 found
by sign-off; C7 and C8 closed by the ring site of 280c0b8 and the channel
flags), a timing ECO on the routed database that goes on in rounds until
sign-off's parasitics show the plan's 0.40 ns of setup margin
(`flow/eco.tcl`, `flow/eco_timing.tcl`, `flow/timing_rounds.sh`), the kit
update by script (`eco/kit_update.py`) and its ECO on the frozen release
database with rounds of its own on the updated kit, the hand-off views of
both levels with their read-back check, the integration notes
(`doc/integration.rst`), early sign-off of the placed database in CI, and
releases 1.0, 1.1 (release level) and 1.2 (both levels, one run).

Open:

- The review's C1: a gate copy shares its gate's enable net. On the
  release 1.2 database the clock gate enables keep 0.555 ns of setup at
  slow, and the updated capacitance takes 0.419 ns of it, the second
  largest loss after the crossbar to the frame register (0.530 ns), so the
  kit-update level's repair covers it. Removing the cause would take an
  enable register for each region, a change to the frozen RTL.
- The timing rounds read setup with the test controls free, so a clock
  gate's test enable, which sign-off times only in the 40 ns shift mode,
  can take a round of its own (the second of three in `release_1_2`).
  Reading it with the controls held at 0 was tried after the run and is
  left for a later release.
- What the OCV derates cost each path class fell by 0.02 to 0.05 ns with
  the shared pads at the tree stage (`cts_trial_2`), far less than the pad
  chains suggested, because most of the loss lies in the data paths.
- The SRAM clock lead is set to 1.0 ns at slow at the tree stage, on
  placement parasitics, and reads 0.91 to 0.95 ns at slow (0.39 to 0.41 ns
  at fast) on the routed release database. Hold is met at sign-off on
  every path, the macros' inputs included (worst +0.082 ns at fast, from
  the `ch_tp` inputs), so the lead was not raised.
- The kit's TM2.bR deck check is shielded and misses a plain violation, so
  `make layout-check` measures the rule itself.
- Power at the workload is 65.33 mW at the release level; recovering power
  the function does not use has not been started.

## Tools

The project needs the installed tools of its machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang,
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` checks that they are there.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command of CI: lock, design, bench, mutants and coverage on the RTL, the flow through global placement with its checks, early sign-off of the placed database, the floorplan check and the own checks that need no routing |
| `make signoff` | from a clean checkout: the flow to GDS and the timing ECO with its rounds, then side by side the release's whole `signoff` run, own checks and views, and the kit update with its rounds, sign-off, withdrawn-cell check, views and kit cases (4 h 07 min in `release_1_2`, the release database after 2 h 13 min); `SIGNOFF_ARGS=--record` writes both levels' rows of `runs/signoff.csv` |
| `make release` | after that, the `--release` sign-off of both levels side by side on what `make signoff` built, compared with the record (15 min in `release_1_2`) |
| `make bench` | the twelve bench runs on the RTL |
| `make flow-place`, `make flow-final`, `make flow-eco` | the flow through placement, through routing and GDS, and the timing ECO on the routed database (`make flow-eco-timing` runs its rounds alone) |
| `make flow-ocv-loss OCV_STAGE=4_cts` | setup slack by path class at slow with and without the OCV derates, on a stage's database |
| `make own-checks own-cases` | the own checks on the final database, and each against its bad input |
| `make views views-check views-cases` | the hand-off views of both levels into `build/views/`, read back, and the check against its bad inputs (`VIEWS_LEVEL=release` or `eco` for one level) |
| `make window-depth-count` | logic cells at each window depth |

`build/` holds every result and can be deleted. make rebuilds it from the
committed files.
