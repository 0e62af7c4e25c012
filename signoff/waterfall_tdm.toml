include = "signoff/waterfall_tdm.limits.toml"
design = "design.json"
patience = 3

[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/waterfall_tdm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/waterfall_tdm/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/waterfall_tdm/$variant/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the eight chains after global placement, so scan_out is rewired from the RTL's tie-off and scan_in gains its loads"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["sim/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request", "u_ring_cdc.acknowledge"]
reason = "request and acknowledge toggles of the free-running ring handshake, each taken through a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.config_hold"]
to = ["u_ring_cdc.working"]
reason = "config_hold is written only by a ring-side copy, and the core loads the working copy only after the synchronized acknowledge of that copy, so the held word is stable for the whole load"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.counter_hold"]
to = ["u_ring_cdc.mirror"]
reason = "counter_hold changes only while the core waits for an acknowledge, and the mirror's clock gate opens on the synchronized request, so the snapshot is stable for the whole copy"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously and released through the two-flop reset synchronizers of each domain"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload,seed=1"
# The chip's feed points are not known yet. Each TopMetal1 strap is fed only at its
# two ends, the case that flow/pdn.tcl sizes the straps for.
sources.VDD = [
  ["TopMetal1", 134.2, 3.0], ["TopMetal1", 134.2, 1573.2], ["TopMetal1", 284.2, 3.0], ["TopMetal1", 284.2, 1573.2],
  ["TopMetal1", 434.2, 3.0], ["TopMetal1", 434.2, 1573.2], ["TopMetal1", 584.2, 3.0], ["TopMetal1", 584.2, 1573.2],
  ["TopMetal1", 734.2, 3.0], ["TopMetal1", 734.2, 1573.2], ["TopMetal1", 884.2, 3.0], ["TopMetal1", 884.2, 1573.2],
  ["TopMetal1", 1034.2, 3.0], ["TopMetal1", 1034.2, 1573.2], ["TopMetal1", 1184.2, 3.0], ["TopMetal1", 1184.2, 1573.2],
  ["TopMetal1", 1334.2, 3.0], ["TopMetal1", 1334.2, 1573.2], ["TopMetal1", 1484.2, 3.0], ["TopMetal1", 1484.2, 1573.2],
  ["TopMetal1", 1634.2, 3.0], ["TopMetal1", 1634.2, 1573.2], ["TopMetal1", 1784.2, 3.0], ["TopMetal1", 1784.2, 1573.2],
  ["TopMetal1", 1934.2, 3.0], ["TopMetal1", 1934.2, 1573.2], ["TopMetal1", 2084.2, 3.0], ["TopMetal1", 2084.2, 1573.2],
  ["TopMetal1", 2234.2, 3.0], ["TopMetal1", 2234.2, 1573.2],
]
sources.VSS = [
  ["TopMetal1", 59.2, 3.0], ["TopMetal1", 59.2, 1573.2], ["TopMetal1", 209.2, 3.0], ["TopMetal1", 209.2, 1573.2],
  ["TopMetal1", 359.2, 3.0], ["TopMetal1", 359.2, 1573.2], ["TopMetal1", 509.2, 3.0], ["TopMetal1", 509.2, 1573.2],
  ["TopMetal1", 659.2, 3.0], ["TopMetal1", 659.2, 1573.2], ["TopMetal1", 809.2, 3.0], ["TopMetal1", 809.2, 1573.2],
  ["TopMetal1", 959.2, 3.0], ["TopMetal1", 959.2, 1573.2], ["TopMetal1", 1109.2, 3.0], ["TopMetal1", 1109.2, 1573.2],
  ["TopMetal1", 1259.2, 3.0], ["TopMetal1", 1259.2, 1573.2], ["TopMetal1", 1409.2, 3.0], ["TopMetal1", 1409.2, 1573.2],
  ["TopMetal1", 1559.2, 3.0], ["TopMetal1", 1559.2, 1573.2], ["TopMetal1", 1709.2, 3.0], ["TopMetal1", 1709.2, 1573.2],
  ["TopMetal1", 1859.2, 3.0], ["TopMetal1", 1859.2, 1573.2], ["TopMetal1", 2009.2, 3.0], ["TopMetal1", 2009.2, 1573.2],
  ["TopMetal1", 2159.2, 3.0], ["TopMetal1", 2159.2, 1573.2],
  ["TopMetal1", 2309.2, 3.0], ["TopMetal1", 2309.2, 1573.2],
]

# Ports that the locked limits leave to the implementation
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
