# Buffers at weak drivers on the paths that miss setup
# repair_timing on sign-off's SPEF, without pin swaps, can leave a path that a
# single buffer mends: on the kit update of eco_base_4 a nand3_1 of channel 5's
# admission logic drove a buf_8 135 um away with 0.54 ns of slew, its rebuffering
# stopped on RSZ-0075, and no larger nand3 exists. A buffer at such a driver
# takes all of its loads, so the driver sees one input and the loads a sharp edge.
# Parasitics of the two nets are estimated from placement, as for every net that
# repair changes.

# On the worst path to each endpoint at slow whose slack is below margin_ns,
# every cell output whose slew exceeds slew_ns gets a buffer_cell at its cell.
# Returns the number of buffers inserted; FLW-0770 logs each.
proc buffer_weak_drivers {margin_ns slew_ns buffer_cell} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin_ns]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[get_property $pin slew_max] <= $slew_ns} {
        continue
      }
      dict set drivers $name [get_property $pin slew_max]
    }
  }
  set count 0
  dict for {name slew} $drivers {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads {}
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -net $net -load_pins $loads -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name weak_driver -net_name weak_driver_net
    utl::info FLW 770 [format "buffer at %s (%.3f ns slew) for %d loads" $name $slew [llength $loads]]
    incr count
  }
  utl::info FLW 771 "$count weak drivers buffered on [llength $ends] endpoints below $margin_ns ns"
  return $count
}
