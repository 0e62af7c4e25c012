# waterfall-tdm

waterfall-tdm is the bunch-synchronous frame multiplexer of a calorimeter
readout concentrator, in IHP SG13G2 at 120.24 MHz. Eight front-end
channels each pass through zero suppression into their own two-port
512x32 SRAM buffer. A packing crossbar and a frame scheduler send the
triggered events and the trigger primitives as one 384-bit frame per bunch
crossing, three 128-bit words, to the serializer. About 29,000 cells.

The ports and registers are specified in `doc/interface.rst`, the
floorplan, clocking and budgets in `doc/plan.rst`, and the review of the
plan in `doc/design_review.rst`.

## Status

FIGURES_PENDING

## Tools

The project needs the installed tools of its machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenSTA,
Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command of CI: lock, design, bench and mutants on the RTL, the flow through global placement with its checks, early sign-off of the placed design and the floorplan check |
| `make bench` | the bench on the RTL |
| `make flow-place` | synthesis, floorplan and placement, with placed timing |

`build/` holds every result and can be deleted. make rebuilds it from the
committed files.
