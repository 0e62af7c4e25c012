# Timing modes of the passes on routed databases (flow/eco.tcl, flow/eco_timing.tcl
# and eco/update.tcl), each read from the mode's own file as sign-off reads it

# Constraints of a mode in place of the last one's
# read_sdc adds to the constraints in place. The func and shift modes set the
# same clocks, port delays, case analysis and exceptions with their own values,
# so reading one over the other replaces every value. The flow mode adds port
# delays and false paths on the test controls that no mode takes away, so a pass
# never reads it. The first read comes between two reads of the SPEF.
proc timing_mode {mode} {
  set test_value [dict create func 0 shift 1]
  if {![dict exists $test_value $mode]} {
    utl::error FLW 740 "no timing mode $mode, only [dict keys $test_value]"
  }
  read_sdc constraints/$mode.sdc

  # Check what the mode file left in place
  foreach port {scan_en test_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ne [dict get $test_value $mode]} {
      utl::error FLW 741 "$mode mode: $port at '$value' rather than [dict get $test_value $mode]"
    }
  }
  set periods {}
  foreach name {clk ring_clk} {
    set clock [get_clocks $name]
    if {![$clock is_propagated]} {
      utl::error FLW 742 "$mode mode: $name is not propagated; set ::clock_tree_built first"
    }
    lappend periods [format "%s %.3f ns" $name [get_property $clock period]]
  }
  set ::timing_mode_name $mode
  utl::info FLW 743 "$mode mode: [join $periods {, }], scan_en and test_mode at [dict get $test_value $mode]"
}

# Slow setup and fast hold of the mode in place, logged under a label
proc timing_figures {label} {
  set figures [dict create \
    setup [worst_slack -corner slow -max] \
    total [total_negative_slack -corner slow -max] \
    hold [worst_slack -corner fast -min]]
  puts [format "%s (%s): slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns" \
    $label $::timing_mode_name [dict get $figures setup] [dict get $figures total] [dict get $figures hold]]
  return $figures
}

# Setup repair on sign-off's SPEF swaps no pins (-skip_pin_swap in every pass on a
# routed database). A swap moves a load of a net to another input of the same gate,
# and the SPEF's network of that net has no node at the new pin, so the timer
# gives the net no wire delay or slew there. On the ch5 occupancy path of the kit
# update, a swap at the far end of a 0.35 pF net read 0.24 ns of gain that the
# routed result did not have.

# Setup repair that goes on without buffering where rebuffering stops with
# RSZ-0074 on a net whose global route reaches only some of its pins (the first
# timing round of the release run of 67269bc, and the kit update on the
# database of eco_base_5 once pin swaps were left out)
proc repair_setup_or_size {margin} {
  if {[catch {repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_pin_swap -verbose} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    utl::warn FLW 753 "setup repair stopped on RSZ-0074, going on without buffering"
    repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_pin_swap -skip_buffering -verbose
  }
}

# Repair in shift once func is repaired, then func setup again; starts and ends in func
# Setup repair keeps every buffer here, since a removal in one mode can undo the
# other mode's hold repair. Hold repair in shift keeps only the setup of shift's
# 40 ns clocks, so its buffers can cost func setup at the core period.
proc repair_shift {setup_margin hold_margin args} {
  set func_setup [worst_slack -corner slow -max]
  timing_mode shift
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $hold_margin {*}$args -verbose
  timing_mode func
  if {[worst_slack -corner slow -max] < $func_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -verbose
  }
}
