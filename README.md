# waterfall-tdm

waterfall-tdm is the bunch-synchronous frame multiplexer of a calorimeter
readout concentrator, in IHP SG13G2 at 120.24 MHz. Eight front-end
channels each pass through zero suppression into their own two-port
512x32 SRAM buffer. A packing crossbar and a frame scheduler send the
triggered events and the trigger primitives as one 384-bit frame per bunch
crossing, three 128-bit words, to the serializer beside the east edge.

![Placed layout: eight SRAMs in two columns of facing pairs, the west strip of channel inputs and the east region of windows, packer and crossbar](runs/place_base_2.png)

The ports and registers are specified in `doc/interface.rst`, the
floorplan, clocking and budgets in `doc/plan.rst`, and the review of the
plan in `doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

The design is **not signed off**. The figures below come from commit
3727cb4, with the run named in each row.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV and 0.25 ns uncertainty | 8.316 ns, slack >= 0 | placed with ideal clocks +0.112 ns; after the tree with placement parasitics about +0.3 ns; at global route -1.50 ns (not closed) | `place_base_3`, `cts_base_3` |
| Hold at fast | slack >= 0 | -0.42 ns at global route of the tree database | `cts_base_3` |
| Drain with backlog | 20 halfwords per crossing | 20.000 | bench `test=workload` |
| Lost hits below watermark | 0 | 0 | bench `test=workload` |
| Trigger-primitive latency | 5 core cycles, own crossing's frame | exact in every frame of every run | all bench runs |
| One channel's ceiling at depth 7 | 4.2 halfwords per crossing | 4.189 (95% bar) | bench `test=ceiling` |
| Starting utilization | 46% | 46.0% (48.8% with the flow's buffers) | `make check-floorplan` in CI |
| Pin sides, macro orientation, routing layers of pins | as the plan | pass | `make check-floorplan` in CI |
| Size | about 29,000 cells | 51,538 logic cells at depth 7 (78% over, see the plan) | `window_depth` |
| Static IR drop | 2% per rail | not measured | |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | CI |
| Sign-off | SIGNOFF PASS | no whole run yet | |

## Open

Closed: the specification and plan, the full RTL at WINDOW_DEPTH 7, the
bench with its reference model (all twelve runs pass), mutants and coverage
in CI, the flow through placement with the floorplan, pin, grid and scan
hooks, and early sign-off of the placed database in CI.

Open:

- Clock tree, routing, GDS and the first whole `signoff` run (`make
  signoff`). The tree hooks exist and are being closed.
- Setup at slow after the tree, and hold at fast. The packer loop is the
  worst path.
- The own checks of the final database and GDS (`make own-checks`), which
  exist and pass on the placed and clock-tree databases
  (`doc/verification.rst`).
- About 1,600 delay cells from hold repair at the tree, and 8,800 buf_1 and
  4,400 inv_1, all of which the late kit update withdraws.
- The size is 78% above the planned 29,000 cells at every window depth.
- The locked limits give `cells = 58000`, twice the specification's about
  29,000. It is listed in `signoff/pending` under a key of the project's own,
  and the figure above is held against the specification's number.

## Tools

The project needs the installed tools of its machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang,
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` checks that they are there.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command of CI: lock, design, bench and mutants on the RTL, the flow through global placement with its checks, early sign-off of the placed database and the floorplan check |
| `make bench` | the twelve bench runs on the RTL |
| `make flow-place` | synthesis, floorplan and placement, with placed timing |
| `make window-depth-count` | logic cells at each window depth |

`build/` holds every result and can be deleted. make rebuilds it from the
committed files.
