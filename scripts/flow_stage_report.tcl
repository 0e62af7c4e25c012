# Timing and size of a stage's database with the tree's clocks, slow setup and fast hold
# Environment: STAGE_DB, STAGE_NAME, STAGE_REPORTS (output folder), STAGE_PARASITICS
# (placement, global for a fresh global route, or a SPEF file for both corners)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(STAGE_DB)
source $platform/setRC.tcl

set parasitics $::env(STAGE_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source flow/fastroute.tcl
  global_route -congestion_report_file $::env(STAGE_REPORTS)/$::env(STAGE_NAME)_congestion.rpt
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

# The port budgets follow the mean clock arrival, so the constraints are read
# once the wires are known.
set ::clock_tree_built 1
read_sdc constraints/waterfall_tdm.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name $::env(STAGE_NAME)
set report $::env(STAGE_REPORTS)/${name}_timing.rpt

# Worst endpoints and paths
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

# Size, fill and physical cells aside
set cells 0
set withdrawn [dict create delay 0 buf_1 0 inv_1 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match sg13g2_fill_* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob [$master getName] {
      sg13g2_dlygate* { dict incr withdrawn delay }
      sg13g2_buf_1 { dict incr withdrawn buf_1 }
      sg13g2_inv_1 { dict incr withdrawn inv_1 }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [format "STAGE %s slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns TNS %.3f ns, %d cells, %.0f um2, utilization %.1f%%, %d delay cells, %d buf_1, %d inv_1" \
  $name [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] $cells $cell_area $utilization \
  [dict get $withdrawn delay] [dict get $withdrawn buf_1] [dict get $withdrawn inv_1]]
puts $summary
set out [open $report a]
puts $out $summary
close $out
