# waterfall-tdm

waterfall-tdm is the bunch-synchronous frame multiplexer of a calorimeter
readout concentrator, in IHP SG13G2 at 120.24 MHz. Eight front-end
channels each pass through zero suppression into their own two-port
512x32 SRAM buffer. A packing crossbar and a frame scheduler send the
triggered events and the trigger primitives as one 384-bit frame per bunch
crossing, three 128-bit words, to the serializer beside the east edge.

![Routed layout of run signoff_base_6 (drawn from its GDS by scripts/flow_route_image.py): eight SRAMs in two columns of facing pairs, the west strip of channel inputs and the east region of windows, packer, crossbar and the register ring](runs/signoff_base_6.png)

The ports and registers are specified in `doc/interface.rst`, the
floorplan, clocking and budgets in `doc/plan.rst`, the review of the plan
in `doc/design_review.rst` and the bench and own checks in
`doc/verification.rst`, and what the chip team needs in
`doc/integration.rst`. Run records are in `runs/`.

## Targets and results

The release level `waterfall_tdm` is **signed off**: `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 280c0b8 gave SIGNOFF
PASS (run `signoff_base_6`, recorded in `runs/signoff_base_6.rst`; its row is
in `runs/signoff.csv`). The kit-update level `waterfall_tdm_eco` is **not
signed off** (see Open). The RTL is frozen at commit 7a81830. Tree-stage
figures come from `cts_base_17`, with placement parasitics at slow; those
rows say so.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.316 ns, slack >= 0 | +0.226 ns (channel 4's buffer occupancy), +2.762 ns at typical, +3.151 ns at fast (`signoff_base_5`: -1.488 ns on the event counters) | `signoff_base_6` |
| Setup margin kept for the kit update | 0.40 ns (plan; 0.25 ns before the update's cost was measured) | not met: +0.226 ns; the updated capacitance alone costs this database 0.585 ns on the crossbar to the frame register and 0.252 ns on the packer loop, which the update level's own repair closes (`update_trial_3`) | `signoff_base_6`, `kit_cost_2` |
| Hold at fast | slack >= 0 | +0.058 ns (+0.163 ns at slow), 461 delay cells | `signoff_base_6` |
| Registers at ports within the clock mean | 0.5 ns with macros (0.35 ns at the tree stage) | 0.123 ns at slow, 0.078 ns at typical, 0.068 ns at fast; 0.125 ns at the tree stage | `signoff_base_6`, `cts_base_17` |
| Clock-pin slew at typical | 150 ps (130 ps at the tree stage) | 104.5 ps, none over | `signoff_base_6` |
| Clock skew over the `clk` registers | 0.30 ns at the tree stage (plan) | 0.246 ns at slow at the tree stage; 0.383 ns at slow on the routed database (project's report), 0.391 ns by sign-off | `cts_base_17`, `signoff_base_6` |
| SRAM clock lead over the corridor registers | 1.0 ns at slow (plan) | 0.95 to 1.03 ns at slow, 0.41 to 0.44 ns at fast | `signoff_base_6` |
| Clock leaf wires | none over 300 um (plan) | 7 leaf nets over 300 um, the longest 404 um (a gate of two registers) | `signoff_base_6` |
| Slew, capacitance and fanout, port buffers | Liberty's limits | pass at every corner and mode | `signoff_base_6` |
| Static IR drop | 2% per rail | 0.646% on VDD (7.7 mV), 0.462% on VSS, each TopMetal1 strap fed only at its two ends | `signoff_base_6` |
| Power at the workload | (estimate 60 to 75 mW) | 65.76 mW at typical on the workload run, 24.4 mW of it in the clock | `signoff_base_6` |
| DRC (kit deck, no waiver), LVS, routing on Metal1 to Metal5, antennas | clean | DRC 0 violations over 862 rules; LVS, routing and antennas pass | `signoff_base_6` |
| Equivalence, netlist against RTL, gate simulation, crossings | pass | pass | `signoff_base_6` |
| Die area | at most 3,560,000 um2 | 3,558,334 um2 (2,301.60 x 1,546.02 um) | `make check-floorplan` |
| Drain with backlog | 20 halfwords per crossing | 20.000 | bench `test=workload` |
| Lost hits below watermark | 0 | 0 | bench `test=workload` |
| Trigger-primitive latency | 5 core cycles, own crossing's frame | exact in every frame of every run | all bench runs |
| One channel's ceiling at depth 7 | 4.2 halfwords per crossing | 4.189 (95% bar) | bench `test=ceiling` |
| Starting utilization | 46% | 46.3% (1,022,050 um2 of cells) | `make check-floorplan` |
| Size | about 29,000 cells (locked plan: 58,000) | 52,047 logic cells at depth 7 (80% over the specification's estimate, see the plan) | synthesis of 7a81830 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | CI |
| Own checks (scan shift, four-state run, layout, floorplan) | pass | all pass on the final database and GDS; the run's `own-cases` missed the scan-enable case, whose pick was no bad input, and `own-cases` of 6783b6b on the same database caught every bad input | `signoff_base_6` |
| Hand-off views read back (abstract pins, models against flat timing) | pass | LEF pins on their edges; model arcs within 2 ps (setup, hold) and 5 ps (outputs) of flat timing at every corner; each bad input caught | `signoff_base_6` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff_base_6` |

The kit-update level (`waterfall_tdm_eco`) has not been signed off. Its
trials are in `runs/update_trial_1.rst` (on the `signoff_base_3` database),
`runs/update_trial_2.rst` (on the `signoff_base_4` database) and
`runs/update_trial_3.rst` (on the `signoff_base_6` database).

## Open

Closed: the specification and plan, the frozen RTL at WINDOW_DEPTH 7, the
bench with its reference model, mutants and coverage in CI, the flow from
synthesis to GDS with our floorplan, pin, grid and scan hooks, a clock
structure of our own (trunk, taps per region, gate copies, the register ring
at its site, pads after the tree), the review (`doc/design_review.rst`, C1
to C5, with C6 to C8 found by sign-off; C7 and C8 closed by the ring site of
280c0b8 and the channel flags), a timing ECO on the routed database against
sign-off's own parasitics, sign-off of the release level (SIGNOFF PASS in
`signoff_base_6`, every class of `signoff_base_2` closed), the own checks
from `make signoff`, the hand-off views with their read-back check, the
integration notes (`doc/integration.rst`), and early sign-off of the placed
database in CI.

Open:

- The setup margin of 0.40 ns that the plan keeps for the kit update: the
  release has +0.226 ns at slow.
- Seven clock leaf nets over 300 um (the longest 404 um), and the review's
  C1: a gate copy shares its gate's enable net, which costs enables up to
  0.43 ns under the kit update.
- The kit-update ECO level (`waterfall_tdm_eco`) is not signed off, and
  release 1.0 (`make signoff` of one commit through both levels, with
  `--release`) has not run. `eco/kit_update.py` derives the updated kit by
  script from the installed one (Liberty and cell LEF without the five
  withdrawn cells, found by rule; layer RC and sign-off's extraction rules
  with Metal2 to Metal5 capacitance times 1.12; `MIN_BUF_CELL_AND_PORTS`
  moved to sg13g2_buf_2), `eco/withdrawn_check.py` counts withdrawn
  instances in a database or netlist, and `make -f eco/kit.mk kit-cases`
  shows both failing on their bad inputs. The ECO has two stages:
  `eco/update.tcl` swaps, removes and repairs on the release's parasitics
  and routes the changed nets, and `eco/update_timing.tcl` repairs the routed
  result on sign-off's own parasitics of it. `signoff/waterfall_tdm_eco.toml`
  gives the updated corners, LEF, the withdrawn cells' own Liberty for the
  frozen comparison, and a `[frozen]` table against the release. `make
  signoff` runs the level and its views after the release. On the
  `signoff_base_6` database (`runs/update_trial_3.rst`) the level's two
  stages swapped 4,415 inv_1, took out 461 delay cells, repaired hold with
  785 buffers, routed 9,905 changed nets clean and left no withdrawn cell;
  the level's whole sign-off run passed 30 checks, drc among them (setup
  +0.123 ns at slow, hold +0.050 ns at fast on the updated rules; frozen
  logic, ports, pins and outline), and failed on `record` alone, since the
  run by hand had no `--record` and `runs/signoff.csv` has no row for the
  level. That was a trial by hand, not the
  release run, and its make was ended by mistake during the second stage,
  whose remaining steps were run by hand. Its views, built by hand with
  `make views views-check VIEWS_LEVEL=eco`, passed their check.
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
| `make signoff` | from a clean checkout: the flow to GDS, the timing ECO, the whole `signoff` run, every own check on the final database and the release's views (about 4.5 hours on 8 threads), then the kit update, its ECO stage, its sign-off and views |
| `make bench` | the twelve bench runs on the RTL |
| `make flow-place`, `make flow-final`, `make flow-eco` | the flow through placement, through routing and GDS, and the timing ECO on the routed database |
| `make own-checks own-cases` | the own checks on the final database, and each against its bad input |
| `make views views-check views-cases` | the hand-off views of both levels into `build/views/`, read back, and the check against its bad inputs (`VIEWS_LEVEL=release` or `eco` for one level) |
| `make window-depth-count` | logic cells at each window depth |

`build/` holds every result and can be deleted. make rebuilds it from the
committed files.
