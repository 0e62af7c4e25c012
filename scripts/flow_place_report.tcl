# Placed timing and size at the slow corner, with hold at the fast corner
# Environment: FLOW_RESULTS (ORFS results folder), FLOW_REPORTS (output folder)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $::env(FLOW_RESULTS)/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(FLOW_REPORTS)/3_place_timing_slow.rpt

# Worst paths: every group, then register to register without the test controls
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 3 > $report
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pin} -digits 3 \
  > $::env(FLOW_REPORTS)/3_place_registers_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report

# Size
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [format "PLACE slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns, %d cells, %.0f um2, utilization %.1f%%" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] $cells $cell_area $utilization]
puts $summary
set out [open $report a]
puts $out $summary
close $out
