First placement of the full RTL
===============================

This is the first run of the whole flow on the full RTL (``make flow-synth``,
``make flow-floorplan`` and ``make flow-place``, variant ``base``), with the
floorplan sized from this synthesis. The RTL was taken as it stood when it first
elaborated. ``packer.sv`` and ``align_window.sv`` changed after that, so the
paths below must be read again on the next run.

Size
----

Synthesis gives 111,597 cells, of which 57,227 are ABC buffers that the
floorplan step removes. With the flops swapped for scan flops the standard
cells take 1,048,108 um2, so the core is 1,205,201 um2 of SRAM plus
1,048,108 / 0.46, or 2,286.24 by 1,523.34 um. The checker reads it back::

    FLOORPLAN PASS: starting utilization 46.0% (1048108 um2 of cells in a core of 3482721 um2 with 1205201 um2 of SRAM)
    FLOORPLAN PASS: placed utilization 49.5% with the flow's buffers

The netlist holds 9,211 flops against the plan's 8,000, and 6,613 of them have no
reset. Each of those gets its own tie cell on RESET_B, which adds 6,613 cells and
48,000 um2. With 1,784 more ties on the SRAMs' unused pins, tie cells are 8,397
cells and 61,000 um2 of the total.

Timing
------

Placement repairs setup with ideal clocks before legalization. Hold waits for
the clock tree. The repair started from::

    [INFO RSZ-0094] Found 429 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.216 |       -3.3 |     -209.3 |    429 | g_channel\[4\].u_window.g_entry\[4\].u_gate.u_cell/SCE

and the report on the legal placement gives::

    PLACE slow setup WNS 0.039 ns TNS 0.000 ns, fast hold WNS -0.266 ns, 72883 cells, 1127183 um2, utilization 49.5%

The worst endpoints are the scan enable into the clock gates and flops, which the
flow times at the core period from a 40% input delay. Both sign-off modes hold
``scan_en`` constant, so these paths only shape the enable's buffer tree.

The worst functional path is the packer loop, from ``u_packer.current[2]`` to
``u_packer.take[21]``, at 0.074 ns of slack. It has 23 logic gates and 8 repair
buffers, 7.59 ns in cells and 0.07 ns in wire resistance, so it is bound by logic
depth, not by distance. The last gate (an o21ai_1 driving 44 fF) and its buffer
take 0.9 ns. The next paths are the other ``take`` and ``packet_left`` bits of the
same loop (0.20 to 0.45 ns) and ``align_window`` from ``skid_read`` to
``credit`` (33 stages, 0.26 ns). The SRAM read path is 6.93 ns from B_CLK to
B_DOUT with 5% derate, and the capture flop sits at the pin (2 ps of wire), which
leaves 0.80 ns before the early SRAM clock is built. The SRAM write inputs miss
hold by 0.27 ns at the fast corner with ideal clocks, which is the margin the
early SRAM clock is meant to cover.

=======================  =============  ============
Figure                   Before repair  After repair
=======================  =============  ============
Setup WNS at slow (ns)   -1.216         0.039
Setup TNS at slow (ns)   -209.3         0.000
Violating endpoints      429            0
Hold WNS at fast (ns)    not repaired   -0.266
=======================  =============  ============

Routing
-------

Global placement in routability mode estimated 28.5% of the tiles over
capacity, but a global route of the placed database with the flow's layer
adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) finished with no
overflow::

    Metal2          215419        122899           57.05%             0 /  0 /  0
    Metal3          375158        211840           56.47%             0 /  0 /  0
    Metal4          520455        129093           24.80%             0 /  0 /  0
    Metal5          663299        144844           21.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5757105 um

The picture (``place_base_1.png``, flops in orange) shows the corridors full
of buffer flops, which spill into the north and south bands and into one or two
rows of the 40 um gap between the pair backs. The crossbar logic fills the middle
of the east region, with the windows north and south of it. Since neither the
route nor the timing shows a problem there, the flow sets no placement blockage.

Checks
------

``make check-floorplan`` passes on this database, with seven chains of 1,179 or
1,180 ``clk`` flops and one of 955 ``ring_clk`` flops. The CI checks pass on the
globally placed database, and ``signoff run --early`` passes its constrained
and exceptions checks there. Its sdc check fails until the configuration gives
the scan ports, the shift mode and the port drivers and loads their
``[[timing.port]]`` entries.

Each check was also run once on a damaged copy of these databases, made in
``build/`` by a short OpenROAD script, and failed as it should. A copy with the
channel 2 SRAM turned from MX to R0 gave::

    FLOORPLAN FAIL: column at x 274.08 has orientations R0 R0 R0 MX from the north, not R0 MX R0 MX
    FLOORPLAN CHECK FAILED: 1 faults

A copy with the channel 3 SRAM moved onto channel 5, another with one cell's
supply pins disconnected, and an SDC with ``ring_dout`` misspelt gave::

    CHECK FAIL: macros g_channel\[5\].u_buffer.u_sram.u_macro and g_channel\[3\].u_buffer.u_sram.u_macro overlap
    CHECK FAIL: 2 supply pins on no supply net of their kind: _100946_/VDD _100946_/VSS
    [WARNING STA-0366] port 'ring_doutx' not found.
    Warning: There is 1 unconstrained endpoint.
    flow CI checks FAILED

Not done in this run: the clock tree, hold repair, detailed routing and IR
analysis. The global route was run by hand on a copy, outside the flow.
