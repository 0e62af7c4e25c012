# waterfall-tdm

waterfall-tdm is the bunch-synchronous frame multiplexer of a calorimeter
readout concentrator, in IHP SG13G2 at 120.24 MHz. Eight front-end
channels each pass through zero suppression into their own two-port
512x32 SRAM buffer. A packing crossbar and a frame scheduler send the
triggered events and the trigger primitives as one 384-bit frame per bunch
crossing, three 128-bit words, to the serializer beside the east edge.

![Layout of WINDOW_DEPTH 9 after the timing ECO, the release level that sign-off passed (ORFS's final report image, run eco_base_5): eight SRAMs in two columns of facing pairs, the west strip of channel inputs and the east region of windows, packer, crossbar and the register ring](runs/eco_base_5.png)

The ports and registers are specified in `doc/interface.rst`, the
floorplan, clocking and budgets in `doc/plan.rst`, the review of the plan
in `doc/design_review.rst` and the bench and own checks in
`doc/verification.rst`, and what the chip team needs in
`doc/integration.rst`. Run records are in `runs/`.

## Targets and results

Main holds the drain repair: `WINDOW_DEPTH` is 9 (commit a9acf8c), so one
channel with the long packets no longer holds the stream below 20 halfwords
per crossing, and the bench run `test=stream` checks it. Its layout is
signed off at both levels in run `eco_base_5` (`runs/eco_base_5.rst`):
**SIGNOFF PASS** on the release level `waterfall_tdm` and on the kit-update
level `waterfall_tdm_eco`, each with `--record` and then with `--release`.
The run took the routed base that run `route_base_7` built at commit 7cd6a14
(whose inputs are unchanged since). The timing ECO and the start of the
release level's sign-off ran at commit 675e651; the kit update, its
sign-off, the own checks, the views and both `--release` runs ran at commit
33de5bd, whose release-level scripts do the same as 675e651's. The checkout
was not clean, so this is not a release: release 1.3 below stays the last
one. The release level keeps +0.319 ns of setup, short of the plan's
0.40 ns (see Open). Both levels' rows of `runs/signoff.csv` come from
`eco_base_5`.

| Target | Specification | Main, release level (`waterfall_tdm`) | Main, kit-update level (`waterfall_tdm_eco`) |
| --- | --- | --- | --- |
| Drain with backlog | 20 halfwords per crossing | 20.000 in the workload and in every backlog crossing of every bench run | same RTL |
| Drain with one channel holding the full packets | 20 halfwords per crossing (specification, Data stream) | 20.000 (seed 13, busy channel 5), and no idle slot for any busy channel, seeds 0 to 23 (`test=stream`, `runs/window_depth_2.rst`; depth 7: 18.168, depth 8: 19.998) | same RTL |
| Workload with a survival rate per channel | 20 halfwords per crossing, no lost hit | 20.000 and 0 (`test=stream`; seeds 14 to 400 by hand, none short) | same RTL |
| One channel's ceiling | 5.25 halfwords per crossing | 5.250 (`test=stream`) | same RTL |
| Lost hits below watermark | 0 | 0 | same RTL |
| Power at the workload, typical | at most 59 mW at the release level and 60.85 mW at the kit-update level (release 1.3's target) | 52.41 mW, 14.03 mW of it in the clock network | 53.81 mW, 14.50 mW of it in the clock network |
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.316 ns, slack >= 0 | +0.319 ns (channel 5's `occupancy[1]` to `occupancy[6]`), +2.845 ns at typical, +3.203 ns at fast; +3.665 ns in shift | +0.208 ns (the packer's `packet_last[7]` to `take[9]`; channel 5's occupancy paths +0.228 ns), +2.833 ns at typical, +3.227 ns at fast; +3.384 ns in shift; updated rules |
| Setup margin kept for the kit update | 0.40 ns (plan) | +0.319 ns, missed (see Open) | the update's repair, with a buffer at each of two weak drivers, and its first timing round close it |
| Hold at fast | slack >= 0 | +0.064 ns (+0.225 ns at slow) | +0.036 ns (+0.116 ns at slow) |
| Withdrawn cells (delay cells, buf_1, inv_1) | none at the kit-update level | the release uses the kit as it stands: 350 delay cells, 4,151 inv_1 | none of 178,936 database instances and none of 74,061 netlist instances (own check); 350 delay cells taken out, 4,151 inv_1 swapped |
| Registers at ports within the clock mean | 0.5 ns with macros (0.35 ns at the tree stage) | 0.178 ns at slow, 0.110 ns at typical, 0.067 ns at fast; 0.065 ns at the tree stage (`route_base_7`) | 0.196 ns at slow, 0.120 ns at typical, 0.072 ns at fast |
| Clock-pin slew at typical | 150 ps | 89.2 ps, none over | 97.0 ps, none over |
| Clock skew over the `clk` registers | 0.30 ns at the tree stage (plan) | 0.206 ns at slow at the tree stage (`route_base_7`); 0.465 ns at slow by sign-off | 0.521 ns at slow by sign-off |
| SRAM clock lead over the corridor registers | 1.0 ns at slow (plan) | 0.89 to 1.04 ns at slow, 0.37 to 0.43 ns at fast (project's clock report) | 0.91 to 1.06 ns at slow, 0.37 to 0.44 ns at fast (the same report on the updated kit) |
| Clock leaf wires | none over 300 um (plan) | none over 300 um, the longest 289 um (project's clock report) | none over 300 um, the longest 289 um |
| Static IR drop | 2% per rail | 0.455% on VDD (5.45 mV), 0.336% on VSS, each TopMetal1 strap fed only at its two ends | 0.459% on VDD (5.50 mV), 0.342% on VSS |
| DRC (kit deck, no waiver), LVS, routing on Metal1 to Metal5, antennas | clean | DRC 0 violations (all rules); LVS, routing and antennas pass | DRC 0 violations (all rules); LVS, routing and antennas pass |
| Frozen against the release | logic, ports, pins, pin order, outline | | no change of logic, ports, pins, pin order or outline; 420 cells added, 350 removed, 4,161 resized, 1,681 moved, 9,047 nets routed again |
| Equivalence, netlist against RTL, gate simulation, crossings | pass | pass | pass |
| Cell area and cells | (about 29,000 cells) | 1,235,614 um2 in 74,234 placed cells | 1,241,320 um2 in 74,307 placed cells |
| Die area | at most 3,700,000 um2 | 3,696,014 um2 (2,344.80 x 1,576.26 um) | same outline |
| Starting utilization | 46% | 46.0% (1,076,870 um2 of cells, `make check-floorplan`) | |
| Size | about 29,000 cells (locked plan: 58,000) | 55,810 logic cells (92% over the specification's estimate, see the plan) | same netlist |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 (same RTL) |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | 99.6% of lines, 98.9% of branches (same RTL) |
| Own checks (scan shift, four-state run, layout, floorplan) and their bad inputs | pass | all pass on the final database and GDS; every bad input caught | withdrawn-cell check: none left, and its bad inputs caught with the kit update's (`kit-cases`) |
| Hand-off views read back (abstract pins, models against flat timing) | pass | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner; each bad input caught | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks) and with `--release` (30 checks) | SIGNOFF PASS with `--record` (30 checks) and with `--release` (31 checks) |

Release 1.3 (commit f370f2b, `WINDOW_DEPTH` 7) is the last signed-off
release. It meets every target below, but not the drain with one channel
holding the full packets, which the specification now states and which
depth 7 cannot give (18.2 halfwords per crossing). `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of it, then `make release` on what it built (run
`release_1_3`, recorded in `runs/release_1_3.rst`), rebuilt both levels
from the RTL to GDS, ran their sign-off, own checks, cases and views, and
gave **SIGNOFF PASS** on the release level `waterfall_tdm` and on the
kit-update level `waterfall_tdm_eco`, with `--record` and then with
`--release`. Both rows of `runs/signoff.csv` come from that run, and every
figure below is of that run unless the row names another. Release 1.3
recovers power at the causes that the budget of release 1.2 showed
(`runs/power_budget_1.rst`): the clock tree uses buf_8 and buf_4 in place of
buf_16, the registers that hold their value most of the time have clock
gates, and tie cells are shared among nearby pins (`runs/power_trial_1.rst`).
Its RTL is that of commit 7a81830 with the clock-gate change of commit
a698e6d, both listed under the RTL freeze in the plan. Tree-stage figures come from
the run's own tree stage, with placement parasitics at slow; those rows say
so. The two makes took 4 h 30 min together (release 1.2: 4 h 22 min), and
each exited with status 0.

| Target | Specification | Release 1.3 (`waterfall_tdm`) | Release 1.3 kit update (`waterfall_tdm_eco`) |
| --- | --- | --- | --- |
| Power at the workload, typical | release 1.3's target: at most 59 mW at the release level and 60.85 mW at the kit-update level, 10% below release 1.1 | **49.49 mW** (release 1.2: 65.33 mW; release 1.1: 65.76 mW), 13.46 mW of it in the clock network (24.0 mW) | **51.04 mW** (release 1.2: 66.83 mW; release 1.1: 67.61 mW), 13.93 mW of it in the clock network |
| Cell area and cells | (about 29,000 cells) | 1,138,480 um2 in 65,864 placed cells (release 1.2: 1,248,378 um2, 74,039) | 1,145,765 um2 in 66,173 placed cells |
| Tie cells | | 1,855 (release 1.2: 8,261) | same as the release |
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.316 ns, slack >= 0 | +0.435 ns (the packer's `take[10]`, from `current[0]`), +2.848 ns at typical, +3.228 ns at fast | +0.230 ns (the packer's `packet_last[16]`, from `current[1]`), +2.781 ns at typical, +3.188 ns at fast, updated rules |
| Setup margin kept for the kit update | 0.40 ns (plan) | +0.435 ns after two timing rounds on sign-off's parasitics of the routed result | the update's repair and three timing rounds of its own close it |
| Hold at fast | slack >= 0 | +0.081 ns (+0.205 ns at slow) | +0.050 ns (+0.127 ns at slow) |
| Withdrawn cells (delay cells, buf_1, inv_1) | none at the kit-update level | the release uses the kit as it stands: 443 delay cells, 4,211 inv_1 | none of 165,636 database instances and none of 65,979 netlist instances (own check); 443 delay cells taken out, 4,211 inv_1 swapped |
| Registers at ports within the clock mean | 0.5 ns with macros (0.35 ns at the tree stage) | 0.163 ns at slow, 0.096 ns at typical, 0.060 ns at fast; 0.129 ns at the tree stage | 0.175 ns at slow, 0.103 ns at typical, 0.064 ns at fast |
| Clock-pin slew at typical | 150 ps (130 ps at the tree stage) | 79.5 ps, none over; 118.1 ps at slow at the tree stage | 86.7 ps, none over |
| Clock skew over the `clk` registers | 0.30 ns at the tree stage (plan) | **0.396 ns** at slow at the tree stage, missed (the present flow reads 0.206 ns at `WINDOW_DEPTH` 9, table above); 0.470 ns at slow by sign-off | 0.538 ns at slow by sign-off |
| SRAM clock lead over the corridor registers | 1.0 ns at slow (plan) | 0.92 to 1.02 ns at slow, 0.39 to 0.42 ns at fast (project's clock report of the final database) | 0.95 to 1.04 ns at slow, 0.40 to 0.43 ns at fast (the same report on the updated kit) |
| Clock leaf wires | none over 300 um (plan) | none over 300 um, the longest 291 um (project's clock report) | none over 300 um, the longest 291 um |
| Slew, capacitance and fanout, port buffers | Liberty's limits | pass at every corner and mode | pass at every corner and mode, updated Liberty |
| Static IR drop | 2% per rail | 0.543% on VDD (6.52 mV), 0.363% on VSS, each TopMetal1 strap fed only at its two ends | 0.562% on VDD (6.75 mV), 0.374% on VSS |
| DRC (kit deck, no waiver), LVS, routing on Metal1 to Metal5, antennas | clean | DRC 0 violations (all rules in the `--record` run); LVS, routing and antennas pass | DRC 0 violations (all rules in the `--record` run); LVS, routing and antennas pass |
| Frozen against the release | logic, ports, pins, pin order, outline | | no change of logic, ports, pins, pin order or outline; 746 cells added, 443 removed, 4,218 resized, 1,757 moved, 9,762 nets routed again |
| Equivalence, netlist against RTL, gate simulation, crossings | pass | pass | pass |
| Die area | at most 3,700,000 um2 (3,560,000 for release 1.3) | 3,558,320 um2 (2,301.60 x 1,546.02 um) | same outline |
| Drain with backlog | 20 halfwords per crossing | 20.000 (bench `test=workload`) | same RTL |
| Lost hits below watermark | 0 | 0 (bench `test=workload`) | same RTL |
| Trigger-primitive latency | 5 core cycles, own crossing's frame | exact in every frame of every bench run | same RTL |
| One channel's ceiling at depth 7 | 4.2 halfwords per crossing (5.25 at depth 9) | 4.189 (95% bar, bench `test=ceiling` of release 1.3) | same RTL |
| Starting utilization | 46% | 45.6% (1,007,734 um2 of cells, `make check-floorplan`) | |
| Size | about 29,000 cells (locked plan: 58,000) | 50,092 logic cells at depth 7 (73% over the specification's estimate, see the plan) | same netlist |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | |
| Own checks (scan shift, four-state run, layout, floorplan) and their bad inputs | pass | all pass on the final database and GDS; every bad input caught | withdrawn-cell check: none left, and its bad inputs caught with the kit update's (`kit-cases`) |
| Hand-off views read back (abstract pins, models against flat timing) | pass | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner; each bad input caught | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks) and with `--release` (30 checks) | SIGNOFF PASS with `--record` (30 checks) and with `--release` (31 checks) |

## Open

Closed: the specification and plan, the RTL frozen at commit 7a81830 with
the clock gates added for power and `WINDOW_DEPTH` 9 for the drain, the
bench with its reference model, mutants and coverage in CI, the flow from
synthesis to GDS with our floorplan, pin, grid and scan hooks, a clock
structure of our own (trunk with a tree to each strip's bands, taps per
region, gate copies per cluster of registers with one buf_8 and one level of
leaves, the register ring at its site), the review (`doc/design_review.rst`,
C1 to C16, with C1 open), a timing ECO on the routed database that times and repairs
`func` and `shift` each under its own case analysis, takes out buffer chains
that do no work, repairs setup on sign-off's parasitics without pin swaps
(the SPEF does not follow a swap), and goes on in rounds (three that
repair, a fourth that measures) until sign-off's parasitics show the plan's
0.40 ns of setup margin (`flow/eco.tcl`,
`flow/eco_timing.tcl`, `flow/eco_modes.tcl`, `flow/buffer_chains.tcl`,
`flow/timing_rounds.sh`, with `flow/route_again.sh` for DRT-1231), the kit
update by script (`eco/kit_update.py`) and its ECO on the frozen release
database, which also buffers weak drivers left on paths below its margin
(`flow/weak_drivers.tcl`), sign-off of both levels of `WINDOW_DEPTH` 9 (run
`eco_base_5`), the hand-off views of both levels with their read-back check, the
integration notes, early sign-off of the placed database in CI, the power
budget, and releases 1.0 to 1.3.

Open:

- Release 1.4, the layout of `WINDOW_DEPTH` 9 as a release: `eco_base_5`
  continued from the routed base of `route_base_7` in that run's checkout,
  so its checkout was not clean and it is not a release. A release needs
  `make signoff SIGNOFF_ARGS=--record` and `make release` from a clean
  checkout.
- The plan's 0.40 ns of setup kept for the kit update is missed at the
  release level: +0.319 ns in `eco_base_5`. The worst paths run within
  channel 5's occupancy counter, because placement drew 8 of its 11
  registers (and all 11 of channel 7's) about 1.1 mm east to the register
  ring's configuration registers, which hold the watermarks. The base flow
  keeps that placement; it is not mended. The kit update closed at +0.208 ns
  all the same.
- Rebuffering stops on those paths: RSZ-0074 in every timing round of the
  release level, which therefore repaired hold only, and RSZ-0075 at each
  driver of channel 5's occupancy path in the kit update. Why it stops there
  was not read in OpenROAD's source. The weak-driver buffers that closed the
  kit update (`flow/weak_drivers.tcl`) run only in the kit update; the
  release level's ECO was not run with them, and their 0.4 ns slew limit
  was tried on one database only.
- The tree stage's repair builds chains of buffers in series that do no
  work (15 to 22 buffers on channel 5's admission logic). The ECO takes them
  out (`flow/buffer_chains.tcl`, FLW-0760), but the base flow still builds
  them, and why repair_timing builds them was not read in its source.
- No ECO script or patch of release 1.3 is specific to its layout. The ECO,
  its rounds and the kit update are the same scripts for the new layout, so
  none is kept outside the build.
- The bench's condition for one channel (20 halfwords per crossing while no
  channel holds more than a quarter of the waiting halfwords) was run for
  the two inputs of `test=stream` and not proven in general. The uneven
  survival phase builds no backlog on some seeds (56, 64, 123, 130 and 219)
  and caught depth 7 on 9 of 387 seeds. A FIGURE line rounds to three
  decimals, while the checks count exact halfwords.
- Review C1 (gate-enable loss to the kit update's capacitance) stays open
  at 0.299 ns against 0.25 ns, and hold repair took 383 delay cells against
  343, both on release 1.3's placement (`runs/route_trial_10.rst`).
- The estimate from RTL activities (`make rtl-activity`) reads 8.6 mW above
  sign-off on release 1.2, so it serves to compare trials only.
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
| `make signoff` | from a clean checkout: the flow to GDS and the timing ECO with its rounds, then side by side the release's whole `signoff` run, own checks and views, and the kit update with its rounds, sign-off, withdrawn-cell check, views and kit cases (4 h 15 min in `release_1_3`, the release database after 1 h 46 min); `SIGNOFF_ARGS=--record` writes both levels' rows of `runs/signoff.csv` |
| `make release` | after that, the `--release` sign-off of both levels side by side on what `make signoff` built, compared with the record (15 min in `release_1_3`) |
| `make bench` | the twelve bench runs on the RTL (`test=stream` holds the one-channel ceiling, the one-channel backlog and the uneven survival; `+test=drain_one` and `+test=survival` also run alone) |
| `make flow-place`, `make flow-final`, `make flow-eco` | the flow through placement, through routing and GDS, and the timing ECO on the routed database (`make flow-eco-timing` runs its rounds alone) |
| `make flow-ocv-loss OCV_STAGE=4_cts` | setup slack by path class at slow with and without the OCV derates, on a stage's database |
| `make flow-gate-report GATE_STAGE=4_cts` | each clock gate's registers, depth, arrival against the clock mean and enable slack (with `GATE_UPDATED_SETRC=build/kit/setRC.tcl`, also with the kit update's capacitance), and the delay cells by the pin they end on |
| `make flow-exception-endpoints EXCEPTION_MODE=shift` | the endpoints under each timing exception of one mode on the final database, counted as sign-off counts them |
| `make power-budget` | after `make signoff`, the workload power of both levels split by clock network, registers, logic by unit, SRAMs and leakage, with each gate group's enable duty, into `build/power/` |
| `make rtl-activity flow-power POWER_STAGE=4_cts POWER_ACTIVITY=build/power/rtl_activity.tcl` | a power estimate of a stage's database with the workload's activities from the RTL (it reads 8.6 mW above sign-off on release 1.2, so it compares trials only) |
| `make own-checks own-cases` | the own checks on the final database, and each against its bad input |
| `make views views-check views-cases` | the hand-off views of both levels into `build/views/`, read back, and the check against its bad inputs (`VIEWS_LEVEL=release` or `eco` for one level) |
| `make window-depth-count` | logic cells at each window depth |

`build/` holds every result and can be deleted. make rebuilds it from the
committed files.
