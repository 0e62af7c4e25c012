# SRAM clocks from an earlier point of the register tree

# pre_cts.tcl left the SRAM clock pins unconnected. Each macro gets a buffer at
# its clock pins, fed from the ungated tree net, above its corridor registers or
# near the macro, whose arrival comes nearest 0.7 ns before theirs at the slow
# corner. The tree's nets already carry up to 8 loads, so we only take nets with
# room for one more.
source [file join $::env(WATERFALL_FLOW_DIR) scan_trace.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_lead 0.7
set tolerance 0.1
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Slow-corner rising arrival at a pin in ns, or "" when unclocked
proc slow_arrival {pin_name} {
  worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  expr {[dict get $times clk slow] * 1e9}
}

proc is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

# Registers that drive the macro's inputs or capture its outputs
proc corridor_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    if {[$iterm isInputSignal]} {
      set source [source_inst $iterm]
      if {$source ne "" && [is_flop [$source getMaster]]} {
        lappend found $source
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_flop [[$load getInst] getMaster]]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  lsort -unique $found
}

# Buffers between a net and the clk port, as {instance net} from the net up, or
# nothing when a clock gate or another cell stands between
proc tree_path {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return {}
  }
  set above [list [list $driver $net]]
  set input_net [[$driver findITerm A] getNet]
  if {$input_net eq "NULL"} {
    return {}
  }
  if {[llength [$input_net getBTerms]]} {
    return [expr {[[lindex [$input_net getBTerms] 0] getName] eq "clk" ? $above : {}}]
  }
  set rest [tree_path $input_net]
  if {![llength $rest]} {
    return {}
  }
  concat $above $rest
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets of the ungated clk tree, by the tree's buffers
set tree_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[llength [tree_path $net]]} {
    dict set tree_nets [$net getName] [list $net $inst]
  }
}
utl::info FLW 516 "[dict size $tree_nets] nets in the ungated clk tree"

set attached 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set name [sta_name $sram]
  set pins {}
  foreach pin {A_CLK B_CLK} {
    set iterm [$sram findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 511 "$name/$pin is already connected"
    }
    lappend pins $iterm
  }

  # Target arrival
  set registers [corridor_registers $sram]
  if {![llength $registers]} {
    utl::error FLW 512 "$name has no corridor registers"
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [slow_arrival [sta_name $register]/CLK]}]
  }
  set corridor_mean [expr {$total / [llength $registers]}]
  set target [expr {$corridor_mean - $sram_lead}]

  # Candidate tree nets with their arrival at the driver: those above the
  # corridor registers and those within 400 um of the clock pins
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 4}]
    incr y [expr {([$box yMin] + [$box yMax]) / 4}]
  }
  set reach [expr {400 * $dbu}]
  set nets {}
  foreach register $registers {
    foreach item [tree_path [[$register findITerm CLK] getNet]] {
      lappend nets [lindex $item 1]
    }
  }
  dict for {net_name item} $tree_nets {
    lassign $item net driver
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
      lappend nets $net
    }
  }
  set candidates [dict create]
  foreach net $nets {
    if {[dict exists $candidates [$net getName]] || ![dict exists $tree_nets [$net getName]]} continue
    if {[load_count $net] >= 8} continue
    set driver [lindex [dict get $tree_nets [$net getName]] 1]
    set arrival [slow_arrival "[sta_name $driver]/X"]
    if {$arrival ne ""} {
      dict set candidates [$net getName] [list $net $arrival]
    }
  }
  if {![dict size $candidates]} {
    utl::error FLW 513 "$name: no tree net with room above its corridor registers"
  }

  # Buffer beside the clock pins
  set channel [regsub -all {\D} [lindex [split $name .] 0] ""]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$channel"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_$channel"]
  [$buffer findITerm X] connect $sram_net
  foreach iterm $pins {
    $iterm connect $sram_net
  }

  # Pick the tree net, then correct with the buffer delay as measured
  set buffer_delay 0.25
  set measured [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    set best_error 1e9
    dict for {net_name item} $candidates {
      if {[dict exists $measured $net_name]} continue
      set error [expr {abs([lindex $item 1] + $buffer_delay - $target)}]
      if {$error < $best_error} {
        set best $net_name
        set best_error $error
      }
    }
    if {$best eq ""} break
    lassign [dict get $candidates $best] tree_net driver_arrival
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tree_net
    estimate_parasitics -placement
    set arrival [slow_arrival "$name/A_CLK"]
    dict set measured $best $arrival
    set buffer_delay [expr {$arrival - $driver_arrival}]
    if {abs($arrival - $target) <= $tolerance} break
  }
  set chosen [lindex [lsort -real -index 1 [lmap {net_name arrival} $measured {
    list $net_name [expr {abs($arrival - $target)}]
  }]] 0 0]
  if {$chosen ne $best} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [dict get $candidates $chosen] 0]
    estimate_parasitics -placement
  }
  set arrival [slow_arrival "$name/A_CLK"]
  utl::info FLW 514 [format "%s clocked from %s at %.3f ns, %.3f ns ahead of %d corridor registers" \
    $name $chosen $arrival [expr {$corridor_mean - $arrival}] [llength $registers]]
  incr attached
}
if {$attached != 8} {
  utl::error FLW 515 "attached $attached SRAMs, expected 8"
}
