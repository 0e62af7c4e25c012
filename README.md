# waterfall-tdm

waterfall-tdm is the bunch-synchronous frame multiplexer of a calorimeter
readout concentrator, in IHP SG13G2 at 120.24 MHz. Eight front-end
channels each pass through zero suppression into their own two-port
512x32 SRAM buffer. A packing crossbar and a frame scheduler send the
triggered events and the trigger primitives as one 384-bit frame per bunch
crossing, three 128-bit words, to the serializer beside the east edge.

![Routed layout of run signoff_base_2: eight SRAMs in two columns of facing pairs, the west strip of channel inputs and the east region of windows, packer and crossbar](runs/signoff_base_2.png)

The ports and registers are specified in `doc/interface.rst`, the
floorplan, clocking and budgets in `doc/plan.rst`, the review of the plan
in `doc/design_review.rst` and the bench and own checks in
`doc/verification.rst`, and what the chip team needs in
`doc/integration.rst`. Run records are in `runs/`.

## Targets and results

The design is **not signed off**. The RTL is frozen at commit 7a81830.
The routed figures below come from the last whole release run, `make signoff`
on a clean checkout of commit 0c3b05f, whose ECO stage ran `flow/eco.tcl` as
committed in 4a26f5d (runs `route_base_2`, `eco_base_3` and
`signoff_base_2`). That run used the stock clock tree. The clock structure
that replaced it (commit 27f8f8b) has so far been judged at the tree stage
only, in run `cts_base_17`, with placement parasitics at slow; those rows say
so.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.316 ns, slack >= 0 | -3.279 ns on 41 endpoints, 33 in channel 5 (stock tree); -0.353 ns at the new tree stage, all in channel 6's buffer controller | `signoff_base_2`, `cts_base_17` |
| Setup margin kept for the kit update | 0.40 ns (plan; 0.25 ns before the update's cost was measured) | not met; the update costs 0.369 ns on the crossbar to the frame register and 0.284 ns on the packer loop | `signoff_base_2`, `kit_cost_1` |
| Hold at fast | slack >= 0 | -0.015 ns on one shift path of the ring side (stock tree); +0.050 ns after 291 delay cells at the new tree stage | `signoff_base_2`, `cts_base_17` |
| Registers at ports within the clock mean | 0.5 ns with macros (0.35 ns at the tree stage) | 1.304 ns on `u_frame_sched.bcr_in` (stock tree); 0.125 ns at the new tree stage | `signoff_base_2`, `cts_base_17` |
| Clock-pin slew at typical | 150 ps (130 ps at the tree stage) | 2,112 ps on 213 of 9,099 pins (stock tree); 104 ps at slow at the new tree stage | `signoff_base_2`, `cts_base_17` |
| Clock skew over the `clk` registers, tree stage | 0.30 ns (plan) | 0.246 ns at slow, 0.189 ns at fast | `cts_base_17` |
| SRAM clock lead over the corridor registers | 1.0 ns at slow (plan) | 0.94 to 1.01 ns at slow, 0.42 to 0.45 ns at fast | `cts_base_17` |
| Clock leaf wires | none over 300 um (plan) | 5 leaf nets over 300 um, the longest 548 um | `cts_base_17` |
| Slew, capacitance and fanout, port buffers | Liberty's limits | 2 buffers over 300 fF (339.5 fF), rest pass | `signoff_base_2` |
| Static IR drop | 2% per rail | 0.84% on VDD (10.0 mV), 0.54% on VSS, each TopMetal1 strap fed only at its two ends | `signoff_base_2` |
| Power at the workload | (estimate 60 to 75 mW) | 78.9 mW at typical on the workload run, 35.3 mW of it in the clock | `signoff_base_2` |
| DRC (kit deck, no waiver), LVS, routing on Metal1 to Metal5, antennas | clean | DRC 0 violations, LVS, routing and antennas pass | `signoff_base_2` |
| Equivalence, netlist against RTL, gate simulation, crossings | pass | pass | `signoff_base_2` |
| Die area | at most 3,560,000 um2 | 3,558,334 um2 (2,301.60 x 1,546.02 um) | `make check-floorplan` |
| Drain with backlog | 20 halfwords per crossing | 20.000 | bench `test=workload` |
| Lost hits below watermark | 0 | 0 | bench `test=workload` |
| Trigger-primitive latency | 5 core cycles, own crossing's frame | exact in every frame of every run | all bench runs |
| One channel's ceiling at depth 7 | 4.2 halfwords per crossing | 4.189 (95% bar) | bench `test=ceiling` |
| Starting utilization | 46% | 46.3% (1,022,050 um2 of cells) | `make check-floorplan` |
| Size | about 29,000 cells (locked plan: 58,000) | 52,047 logic cells at depth 7 (80% over the specification's estimate, see the plan) | synthesis of 7a81830 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | CI |
| Own checks (scan shift, four-state run, layout, floorplan) | pass | all pass on the final database and GDS, and each fails on its bad input | `make signoff` |
| Hand-off views read back (abstract pins, models against flat timing) | pass | pass on the release database of `signoff_base_2` | `make views-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, every failing item in `signoff/pending` | `signoff_base_2` |

## Open

Closed: the specification and plan, the frozen RTL at WINDOW_DEPTH 7, the
bench with its reference model, mutants and coverage in CI, the flow from
synthesis to GDS with our floorplan, pin, grid and scan hooks, a clock
structure of our own (trunk, taps per region, gate copies, the register ring
at its site, pads after the tree) that meets its tree-stage targets but one,
its review (`doc/design_review.rst`, C1 to C5), a timing ECO on the routed
database against sign-off's own parasitics, the whole `signoff` run with the
own checks from `make signoff`, the hand-off views with their read-back check,
the integration notes (`doc/integration.rst`), and early sign-off of the
placed database in CI.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- No routed run of the new clock structure has finished yet. The release
  run of commit b83d11e (`route_base_3` in `runs/runs.csv`) routed globally
  without overflow, read -0.225 ns of setup (channel 6) and +0.050 ns of hold
  after repair there, and finished detailed routing with 0 violations; it was
  in its antenna rounds, before the ECO and sign-off, when this commit landed.
- Setup at slow, hold at fast, the port register offset, the clock-pin slew
  and the two buffers over 300 fF stand as the last release run found them.
  The ECO no longer uses buf_1, which made those two buffers.
- Setup in channel 6's buffer controller at the tree stage (-0.353 ns): its
  staging FIFO lies in the south of the west strip and its occupancy logic in
  the corridor, and setup repair strings buf_1 rebuffers along the net
  between them (runs `cts_base_17`, `cts_base_18`).
- Five clock leaf nets over 300 um, and the review's C1: a gate copy shares
  its gate's enable net, which costs enables up to 0.43 ns under the kit
  update.
- The kit-update ECO level (`waterfall_tdm_eco`) is not signed off and has
  no database yet. `eco/kit_update.py` derives the updated kit by script from
  the installed one (Liberty and cell LEF without the five withdrawn cells,
  found by rule; layer RC and sign-off's extraction rules with Metal2 to
  Metal5 capacitance times 1.12; `MIN_BUF_CELL_AND_PORTS` moved to
  sg13g2_buf_2), `eco/withdrawn_check.py` counts withdrawn instances in a
  database or netlist, and `make -f eco/kit.mk kit-cases` shows both failing
  on their bad inputs. The ECO stage (`eco/update.tcl`, `make -f eco/kit.mk
  flow-update`) and `signoff/waterfall_tdm_eco.toml` (updated corners, LEF
  and a `[frozen]` table against the release) are written. On the last
  release database the stage swapped the withdrawn buffers and inverters,
  took out 4,615 delay cells and put in 7,266 hold buffers, and its detailed
  route had not finished when this commit landed. `make signoff` does not run
  this level yet.
- `runs/signoff.csv` has no row yet. It is written by a run with
  `--record` once the figures are worth keeping.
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
| `make signoff` | from a clean checkout: the flow to GDS, the timing ECO, the whole `signoff` run, every own check on the final database and the release's views (about 3.5 hours on 8 threads) |
| `make bench` | the twelve bench runs on the RTL |
| `make flow-place`, `make flow-final`, `make flow-eco` | the flow through placement, through routing and GDS, and the timing ECO on the routed database |
| `make own-checks own-cases` | the own checks on the final database, and each against its bad input |
| `make views views-check views-cases` | the hand-off views of both levels into `build/views/`, read back, and the check against its bad inputs (`VIEWS_LEVEL=release` or `eco` for one level) |
| `make window-depth-count` | logic cells at each window depth |

`build/` holds every result and can be deleted. make rebuilds it from the
committed files.
