# waterfall-tdm

waterfall-tdm is the bunch-synchronous frame multiplexer of a calorimeter
readout concentrator, in IHP SG13G2 at 120.24 MHz. Eight front-end
channels each pass through zero suppression into their own two-port
512x32 SRAM buffer. A packing crossbar and a frame scheduler send the
triggered events and the trigger primitives as one 384-bit frame per bunch
crossing, three 128-bit words, to the serializer beside the east edge.

![Routed layout of release 1.1 (drawn from its GDS by scripts/flow_route_image.py in run release_1_1): eight SRAMs in two columns of facing pairs, the west strip of channel inputs and the east region of windows, packer, crossbar and the register ring](runs/release_1_1.png)

The ports and registers are specified in `doc/interface.rst`, the
floorplan, clocking and budgets in `doc/plan.rst`, the review of the plan
in `doc/design_review.rst` and the bench and own checks in
`doc/verification.rst`, and what the chip team needs in
`doc/integration.rst`. Run records are in `runs/`.

## Targets and results

Release 1.1 is commit 1d0ecff. `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of it (run `release_1_1`, recorded in `runs/release_1_1.rst`)
rebuilt the release level `waterfall_tdm` from the RTL to GDS, now with
the timing ECO's second pass, and its sign-off gave **SIGNOFF PASS** and
wrote the level's row of `runs/signoff.csv`. The kit-update level of
release 1.1 had not finished when this was landed, so the kit-update column
still gives release 1.0 (commit 5b03afa, run `release_1_0`), whose levels
are both signed off with `--release`, on release 1.0's database. The
kit-update level on the release 1.1 database was run once as a trial
(`update_trial_4`): SIGNOFF PASS, setup +0.204 ns at slow. The RTL is frozen
at commit 7a81830. Tree-stage figures come from `cts_base_17`, with
placement parasitics at slow; those rows say so. The flow at HEAD also has
the clock-balance change of `cts_trial_1`, which is in no release yet.

| Target | Specification | Release (`waterfall_tdm`), release 1.1 | Kit update (`waterfall_tdm_eco`), release 1.0 |
| --- | --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.316 ns, slack >= 0 | +0.408 ns (the packer's `packet_last`), +2.766 ns at typical, +3.155 ns at fast | +0.123 ns (enable of channel 1's window entry 0 clock gate), +2.860 ns at typical, +3.191 ns at fast, updated rules |
| Setup margin kept for the kit update | 0.40 ns (plan) | +0.408 ns, from the ECO's second pass on sign-off's parasitics of its own routed result (+0.226 ns in release 1.0) | the updated capacitance alone costs the release 0.585 ns on the crossbar to the frame register and 0.252 ns on the packer loop (`kit_cost_2`); the level's repair closes it |
| Hold at fast | slack >= 0 | +0.080 ns (+0.206 ns at slow) | +0.050 ns (+0.072 ns at slow) |
| Withdrawn cells (delay cells, buf_1, inv_1) | none at the kit-update level | the release uses the kit as it stands: 469 delay cells, 4,415 inv_1 | none of 167,132 database instances and none of 74,499 netlist instances (own check); 461 delay cells taken out, 4,415 inv_1 swapped |
| Registers at ports within the clock mean | 0.5 ns with macros (0.35 ns at the tree stage) | 0.122 ns at slow, 0.082 ns at typical, 0.072 ns at fast; 0.125 ns at the tree stage | 0.141 ns at slow, 0.092 ns at typical, 0.077 ns at fast |
| Clock-pin slew at typical | 150 ps (130 ps at the tree stage) | 104.5 ps, none over | 122.5 ps, none over |
| Clock skew over the `clk` registers | 0.30 ns at the tree stage (plan) | 0.246 ns at slow at the tree stage; 0.391 ns at slow by sign-off | 0.449 ns at slow by sign-off |
| SRAM clock lead over the corridor registers | 1.0 ns at slow (plan) | 0.95 to 1.03 ns at slow, 0.41 to 0.44 ns at fast (project's clock report of the final database) | not measured at this level |
| Clock leaf wires | none over 300 um (plan) | 7 leaf nets over 300 um, the longest 404 um (project's clock report); the flow at HEAD leaves one at the tree stage (`cts_trial_1`) | not measured at this level |
| Slew, capacitance and fanout, port buffers | Liberty's limits | pass at every corner and mode | pass at every corner and mode, updated Liberty |
| Static IR drop | 2% per rail | 0.646% on VDD (7.75 mV), 0.462% on VSS, each TopMetal1 strap fed only at its two ends | 0.662% on VDD (7.95 mV), 0.481% on VSS |
| Power at the workload | (estimate 60 to 75 mW) | 65.76 mW at typical on the workload run, 24.4 mW of it in the clock | 67.61 mW at typical on the workload run, 24.9 mW of it in the clock |
| DRC (kit deck, no waiver), LVS, routing on Metal1 to Metal5, antennas | clean | DRC 0 violations (862 rules in the `--record` run); LVS, routing and antennas pass | DRC 0 violations (590 main rules with `--release`); LVS, routing and antennas pass |
| Frozen against the release | logic, ports, pins, pin order, outline | | no change of logic, ports, pins, pin order or outline; 822 cells added, 461 removed, 4,427 resized, 2,192 moved, 10,855 nets routed again |
| Equivalence, netlist against RTL, gate simulation, crossings | pass | pass | pass |
| Die area | at most 3,560,000 um2 | 3,558,334 um2 (2,301.60 x 1,546.02 um) | same outline |
| Drain with backlog | 20 halfwords per crossing | 20.000 (bench `test=workload`) | same RTL |
| Lost hits below watermark | 0 | 0 (bench `test=workload`) | same RTL |
| Trigger-primitive latency | 5 core cycles, own crossing's frame | exact in every frame of every bench run | same RTL |
| One channel's ceiling at depth 7 | 4.2 halfwords per crossing | 4.189 (95% bar, bench `test=ceiling`) | same RTL |
| Starting utilization | 46% | 46.3% (1,022,050 um2 of cells, `make check-floorplan`) | |
| Size | about 29,000 cells (locked plan: 58,000) | 52,047 logic cells at depth 7 (80% over the specification's estimate, see the plan) | same netlist |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | |
| Own checks (scan shift, four-state run, layout, floorplan) and their bad inputs | pass | all pass on the final database and GDS; every bad input caught | withdrawn-cell check: none left, and its bad inputs caught with the kit update's (`kit-cases`) |
| Hand-off views read back (abstract pins, models against flat timing) | pass | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner; each bad input caught | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, 29 checks; `--release` not run yet on release 1.1 (release 1.0: SIGNOFF PASS, 30 checks) | SIGNOFF PASS with `--release`, 31 checks |

## Open

Closed: the specification and plan, the frozen RTL at WINDOW_DEPTH 7, the
bench with its reference model, mutants and coverage in CI, the flow from
synthesis to GDS with our floorplan, pin, grid and scan hooks, a clock
structure of our own (trunk, taps per region, gate copies, the register ring
at its site, pads after the tree), the review (`doc/design_review.rst`, C1
to C5, with C6 to C8 found by sign-off; C7 and C8 closed by the ring site of
280c0b8 and the channel flags), a timing ECO on the routed database in two
passes against sign-off's own parasitics (`flow/eco.tcl`,
`flow/eco_timing.tcl`), which keeps the plan's 0.40 ns of setup margin for
the kit update, the kit update by script (`eco/kit_update.py`) and its ECO
on the frozen release database in two stages (`eco/update.tcl`, then
`flow/eco_timing.tcl` on the updated kit), the hand-off views of both
levels with their read-back check, the integration notes
(`doc/integration.rst`), early sign-off of the placed database in CI,
release 1.0 (both levels signed off with `--release` on one commit,
`release_1_0`) and the release level of release 1.1 (`release_1_1`).

Open:

- The kit-update level of release 1.1, its views and `make release` on
  both levels. The same scripts on a database equal to release 1.1's gave
  SIGNOFF PASS (`runs/update_trial_4.rst`).
- Clock leaf wires: release 1.1 has seven leaf nets over 300 um (the
  longest 404 um). Split groups were never measured again; the flow at HEAD
  checks them, which leaves one at the tree stage (`runs/cts_trial_1.rst`).
  It is not in a release yet.
- The review's C1: a gate copy shares its gate's enable net. An enable cell
  for each copy moved the long wires onto that cell's inputs and was left
  out (`cts_trial_1`). The enables are covered by the setup margin; on the
  release 1.1 database the kit-update level's worst path is the packer
  loop, not an enable.
- The kit's TM2.bR deck check is shielded and misses a plain violation, so
  `make layout-check` measures the rule itself.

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
| `make signoff` | from a clean checkout: the flow to GDS and the timing ECO in two passes, then side by side the release's whole `signoff` run, own checks and views, and the kit update with its two ECO stages, sign-off, withdrawn-cell check and views (5 h to the end of the timing ECO in `release_1_1`, the kit update about 1 h 10 min more; each level's whole sign-off run adds 15 to 40 minutes); `SIGNOFF_ARGS=--record` writes both levels' rows of `runs/signoff.csv` |
| `make release` | after that, the `--release` sign-off of both levels side by side on what `make signoff` built, compared with the record |
| `make bench` | the twelve bench runs on the RTL |
| `make flow-place`, `make flow-final`, `make flow-eco` | the flow through placement, through routing and GDS, and the timing ECO on the routed database (`make flow-eco-timing` runs its second pass alone) |
| `make own-checks own-cases` | the own checks on the final database, and each against its bad input |
| `make views views-check views-cases` | the hand-off views of both levels into `build/views/`, read back, and the check against its bad inputs (`VIEWS_LEVEL=release` or `eco` for one level) |
| `make window-depth-count` | logic cells at each window depth |

`build/` holds every result and can be deleted. make rebuilds it from the
committed files.
