# Clock tree figures at the slow and fast corners
# Environment: CLOCK_DB, CLOCK_SDC, CLOCK_REPORT (output), CLOCK_SPEF (optional,
# one file for both corners; placement parasitics otherwise), CLOCK_KIT (optional
# folder with lib/ and setRC.tcl of the updated kit; the installed kit otherwise)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(CLOCK_KIT)] && $::env(CLOCK_KIT) ne ""} {
  set platform $::env(CLOCK_KIT)
}
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(CLOCK_DB)
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source flow/scan_trace.tcl

set block [ord::get_db_block]
set out [open $::env(CLOCK_REPORT) w]
set ::clock_failures 0
proc say {line} {
  upvar #0 out out
  puts $line
  puts $out $line
  if {[string match "CLOCK FAIL*" $line]} {
    incr ::clock_failures
  }
}

# Rising-edge clock arrival of a pin in ns, as {corner ns}
proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $times $clock] {expr {$seconds * 1e9}}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins by clock, clock gates and SRAMs aside
worst_slack -max
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set clocked 0
  foreach clock {clk ring_clk} {
    set times [arrival $pin $clock]
    if {[llength $times]} {
      dict set sinks $clock [get_full_name $pin] $times
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
# A register that no clock reaches would drop out of every figure below
if {[llength $unclocked]} {
  say "CLOCK FAIL: [llength $unclocked] register clock pins have no arrival of clk or ring_clk, such as [lrange $unclocked 0 4]"
}
if {![dict exists $sinks clk] || ![dict exists $sinks ring_clk]} {
  say "CLOCK FAIL: no propagated arrivals at the registers of clk or ring_clk"
  close $out
  exit 1
}

# Insertion delay
set means [dict create]
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    set values {}
    dict for {name times} [dict get $sinks $clock] {
      lappend values [dict get $times $corner]
    }
    set average [mean $values]
    dict set means $clock $corner $average
    say [format "CLOCK %s %s insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns over %d registers" \
      $corner $clock [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
  }
}

# Port registers: the first flops from the timed inputs and the last ones to the
# timed outputs, traced through the logic
proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}
proc stops_trace {master} {
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}
set port_registers {}
set seen [dict create]
set pending {}
foreach port [get_ports {ch_* fc_* sc_data* ring_din ring_shift ring_update scan_in*}] {
  lappend pending [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[is_flop $master]} {
      lappend port_registers [sta_name [$iterm getInst]]/CLK
    } elseif {![stops_trace $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set seen [dict create]
set pending {}
foreach port [get_ports {frame_* throttle ring_dout scan_out*}] {
  lappend pending [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[is_flop $master]} {
      lappend port_registers [sta_name [$iterm getInst]]/CLK
    } elseif {![stops_trace $master]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    set worst 0.0
    set worst_name ""
    set count 0
    foreach name $port_registers {
      if {![dict exists $sinks $clock $name]} continue
      incr count
      set off [expr {[dict get $sinks $clock $name $corner] - [dict get $means $clock $corner]}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
      }
    }
    say [format "CLOCK %s %s port registers %d, furthest %+.3f ns from the mean at %s" \
      $corner $clock $count $worst $worst_name]
  }
}

# SRAM clock offset against the registers that drive and capture each macro
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [sta_name $inst] $inst]
  }
}
foreach item [lsort -index 0 $srams] {
  set inst [lindex $item 1]
  set corridor {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    if {[$iterm isInputSignal]} {
      set source [source_inst $iterm]
      if {$source ne "" && [$source findITerm CLK] ne "NULL" && [$source findITerm Q] ne "NULL"} {
        lappend corridor [sta_name $source]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
          lappend corridor [sta_name [$load getInst]]
        }
      }
    }
  }
  set corridor [lsort -unique $corridor]
  foreach pin_name {A_CLK B_CLK} {
    set pin [get_pins "[sta_name $inst]/$pin_name"]
    set sram_times [arrival $pin clk]
    if {![llength $corridor] || ![llength $sram_times]} {
      say "CLOCK FAIL: [sta_name $inst]/$pin_name has no clk arrival or no corridor registers"
      continue
    }
    set line [format "CLOCK SRAM %s/%s, %d corridor registers:" [sta_name $inst] $pin_name [llength $corridor]]
    foreach corner {slow fast} {
      set values {}
      foreach name $corridor {
        lappend values [dict get [arrival [get_pins $name/CLK] clk] $corner]
      }
      append line [format " %s %.3f ns ahead (pin %.3f, registers %.3f)" $corner \
        [expr {[mean $values] - [dict get $sram_times $corner]}] [dict get $sram_times $corner] [mean $values]]
    }
    say $line
  }
}

# Clock network: slew at every pin and the reach of every net, from the clock ports
# down through buffers and gates to the registers and macros
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set clock_nets {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master findMTerm Q] ne "NULL"} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set worst_slew 0.0
set worst_slew_pin ""
set worst_fanout 0
set worst_fanout_net ""
set worst_register_slew 0.0
set worst_register_pin ""
set leaves {}
foreach net $clock_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getBBox]
    }
  }
  if {$driver eq ""} {
    set driver [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  }
  set reach 0.0
  set registers 0
  set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$fanout > $worst_fanout} {
    set worst_fanout $fanout
    set worst_fanout_net [$net getName]
  }
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      say "CLOCK FAIL: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set slew [expr {[get_property $pin slew_max] * 1e3}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master findMTerm Q] ne "NULL" || [$master isBlock]} {
      incr registers
      if {$slew > $worst_register_slew} {
        set worst_register_slew $slew
        set worst_register_pin [get_full_name $pin]
      }
    }
    set box [$iterm getBBox]
    set distance [expr {(abs([$box xCenter] - [$driver xCenter]) + abs([$box yCenter] - [$driver yCenter])) / double($dbu)}]
    set reach [expr {max($reach, $distance)}]
  }
  if {$registers} {
    lappend leaves [list [$net getName] $reach $registers]
  }
}
set leaves [lsort -real -decreasing -index 1 $leaves]
set long 0
foreach leaf $leaves {
  if {[lindex $leaf 1] > 300.0} {
    incr long
  }
}
foreach leaf [lrange $leaves 0 9] {
  if {[lindex $leaf 1] > 300.0} {
    puts [format "CLOCK long leaf %s reaches %.0f um to %d registers" {*}$leaf]
  }
}
say [format "CLOCK network %d nets, worst slew %.1f ps at %s (slowest loaded corner)" \
  [llength $clock_nets] $worst_slew $worst_slew_pin]
say [format "CLOCK register clock pins worst slew %.1f ps at %s (slowest loaded corner)" \
  $worst_register_slew $worst_register_pin]
say [format "CLOCK network largest fanout %d on %s" $worst_fanout $worst_fanout_net]
say [format "CLOCK leaf nets %d, %d reach over 300 um, longest %.0f um on %s (%d registers)" \
  [llength $leaves] $long [lindex $leaves 0 1] [lindex $leaves 0 0] [lindex $leaves 0 2]]
close $out
# The report fails the stage on any of its own failures
if {$::clock_failures} {
  exit 1
}
