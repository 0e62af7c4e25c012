# Setup slack at slow by path class, for one database and one SPEF
# Environment: COST_DB, COST_SPEF (empty: placement parasitics), COST_REPORT,
# COST_KIT (optional folder with lib/ and setRC.tcl of another kit),
# COST_DERATE (0: no on-chip variation derates)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(COST_KIT)] && $::env(COST_KIT) ne ""} {
  set platform $::env(COST_KIT)
}
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(COST_DB)

# As sign-off times it: parasitics, mission-mode SDC, propagated clocks, OCV, parasitics again
# The SPEF is read once more after the SDC because the port delays ask for clock
# arrivals, and set_load does not reach the reduced nets built for them.
proc read_parasitics {} {
  if {$::env(COST_SPEF) eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(COST_SPEF)
  }
}
source $platform/setRC.tcl
read_parasitics
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_parasitics

# Without derates, the difference to the derated slack is what on-chip variation
# costs each class, clock reconvergence pessimism removal included in both
if {[info exists ::env(COST_DERATE)] && !$::env(COST_DERATE)} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
  }
}

# Path classes
# A class ends on the registers' D pins, so recovery checks on their resets count only in the total.
proc named {cells pattern} {
  set found {}
  foreach cell $cells {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
proc data_pins {cells} {
  set found {}
  foreach cell $cells {
    set pin [sta::find_pin "[get_full_name $cell]/D"]
    if {$pin ne "NULL"} {
      lappend found $pin
    }
  }
  return $found
}
set registers [all_registers -cells]
set packer [named $registers u_packer.*]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend enable_pins [sta::find_pin "[string map {\\ {}} [$inst getName]]/GATE"]
  }
}

set classes [list \
  packer_loop [list -from $packer -to [data_pins $packer]] \
  sram_read [list -from $macros -through $read_pins -to [data_pins $registers]] \
  xbar_to_frame [list -to [data_pins [named $registers u_frame_sched.frame_data*]]] \
  port_in [list -from [all_inputs -no_clocks] -to [data_pins $registers]] \
  port_out [list -from $registers -to [all_outputs]] \
  gate_enable [list -to $enable_pins] \
  all {}]

set report [open $::env(COST_REPORT) w]
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$arguments]
  set worst {}
  set failing 0
  set total 0.0
  set sum 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set sum [expr {$sum + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  set line [format "%s %.4f %d %.3f %d %s %.4f" $name $worst $failing $total [llength $paths] \
    [get_full_name [get_property [lindex [find_timing_paths -path_delay max {*}$arguments] 0] endpoint]] \
    [expr {$sum / max(1, [llength $paths])}]]
  puts "CLASS $line"
  puts $report $line
}
close $report
