include = "signoff/waterfall_tdm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/waterfall_tdm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/waterfall_tdm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/waterfall_tdm/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the eight chains after global placement, so scan_out is rewired from the RTL's tie-off and scan_in gains its loads"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["sim/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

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
