# Endpoints under each path exception of one mode

proc fail {message} {
  puts stderr "EXCEPTION FAIL: $message"
  exit 1
}

proc location {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source"} continue
    set file [file normalize [dict get $frame file]]
    if {$file eq $::script_file} continue
    return "[file tail $file]:[dict get $frame line]"
  }
  return "?"
}

# Path exceptions are held back while the SDC is read, so that a false path
# cannot hide the paths of another exception that we are about to count.
proc hold_exception {command args} {
  lappend ::exceptions [list $command [location] $args]
}

proc pin_filters {command arguments} {
  set filter {}
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-comment -name}} {
      incr index
    } elseif {$word eq "-group"} {
      lappend groups [sta::get_clocks_warn clocks [lindex $arguments [incr index]]]
    } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr index]]
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }

  # A single group stands apart from every other clock
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] {
      if {$clock in [lindex $groups 0]} continue
      set clock
    }]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend filters [list -from $one -to $other]
      }
    }
  }
  return $filters
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [$pin instance] ref_name
}

proc covered {command arguments} {
  set pins [dict create]
  foreach filter [pin_filters $command $arguments] {
    set ends [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$filter]
    foreach end $ends {
      set pin [$end pin]
      dict set pins [get_full_name $pin] [cell_of $pin]
    }
  }
  return $pins
}

proc main {} {
  set ::script_file [file normalize [info script]]

  # Inputs
  foreach name {EXCEPTION_DB EXCEPTION_SDC EXCEPTION_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach name {EXCEPTION_DB EXCEPTION_SDC} {
    if {![file readable $::env($name)]} {
      fail "$name $::env($name) can't be read"
    }
  }
  file delete -force $::env(EXCEPTION_REPORT)
  set spef ""
  if {[info exists ::env(EXCEPTION_SPEF)] && $::env(EXCEPTION_SPEF) ne ""} {
    set spef $::env(EXCEPTION_SPEF)
    if {![file readable $spef]} {
      fail "EXCEPTION_SPEF $spef can't be read"
    }
  }

  # Slow corner
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
  suppress_message STA 1212
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty ${sram}_slow_1p08V_125C.lib
  read_db $::env(EXCEPTION_DB)
  if {[ord::get_db_block] eq "NULL"} {
    fail "$::env(EXCEPTION_DB) holds no block"
  }
  source $platform/setRC.tcl

  # Which endpoints an exception covers does not depend on the parasitics, so
  # placement estimates serve when no SPEF is given.
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  # Mode constraints
  set ::clock_tree_built 1
  set held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
  set ::exceptions {}
  foreach command $held {
    rename ::$command ::held_$command
    interp alias {} ::$command {} ::hold_exception $command
  }
  proc ::unset_path_exceptions {args} {
    fail "unset_path_exceptions is not supported here"
  }
  if {[catch {uplevel #0 [list source $::env(EXCEPTION_SDC)]} message]} {
    fail "$::env(EXCEPTION_SDC): $message"
  }
  if {![llength $::exceptions]} {
    fail "$::env(EXCEPTION_SDC) defines no path exception"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The delay bounds go in first, since a set_max_delay from an unclocked port
  # such as a reset is what starts the paths that the other exceptions name.
  # OpenSTA reads the caller's frames as lists to find an SDC line, and {*} in
  # a frame breaks that, so the call is built as a list instead.
  foreach exception $::exceptions {
    lassign $exception command site arguments
    if {$command in {set_max_delay set_min_delay}} {
      uplevel #0 [linsert $arguments 0 held_$command]
    }
  }

  # The inferred clock gating checks are endpoints only after a first search
  sta::worst_slack_cmd max

  # Endpoints of each exception
  set out [open $::env(EXCEPTION_REPORT) w]
  set total 0
  set distinct [dict create]
  foreach exception $::exceptions {
    lassign $exception command site arguments
    set pins [covered $command $arguments]
    foreach name [lsort [dict keys $pins]] {
      puts $out [join [list $site $command $name [dict get $pins $name]] \t]
      dict set distinct $name 1
    }
    puts [format "EXCEPTION %-24s %-20s %6d endpoints" $site $command [dict size $pins]]
    incr total [dict size $pins]
  }
  close $out
  puts [format "EXCEPTION total %d endpoints under %d exceptions, %d distinct pins" \
    $total [llength $::exceptions] [dict size $distinct]]
}

if {[catch main message]} {
  puts stderr $::errorInfo
  fail $message
}
exit 0
