# Clock figures per gate group, and the delay cells by the registers that they feed
# Environment: GATE_DB, GATE_REPORT (output, tab-separated), GATE_SPEF (optional;
# placement parasitics otherwise), GATE_UPDATED_SETRC (optional: the kit update's
# setRC.tcl, for the enable slack with the updated capacitance alone; placement
# parasitics only)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_db $::env(GATE_DB)
source $platform/setRC.tcl
proc read_parasitics {} {
  if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    read_spef $::env(GATE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block findInst clock_root] eq "NULL"} {
  puts "GATE FAIL: $::env(GATE_DB) has no clock tree (no clock_root)"
  exit 1
}
set report [open $::env(GATE_REPORT) w]

proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}
proc is_gate {master} {
  string match *lgcp* [$master getName]
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Slow rising arrival at a clock pin in ns
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  expr {[dict get $times clk slow] * 1e9}
}

# Registers below a clock net, with the buffer levels and buffers on the way
proc subtree {net level} {
  set registers {}
  set buffers 0
  set depth $level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_gate $master]} continue
    if {[is_register $master]} {
      lappend registers $inst
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    incr buffers
    lassign [subtree [$output getNet] [expr {$level + 1}]] below below_buffers below_depth
    lappend registers {*}$below
    incr buffers $below_buffers
    set depth [expr {max($depth, $below_depth)}]
  }
  list $registers $buffers $depth
}

# Tap above a clock pin, through trunk pads and tree buffers
proc tap_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    if {[string match clock_tap_* [$driver getName]]} {
      return [string map {clock_tap_ "" _gates "" _registers ""} [$driver getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return "-"
    }
    set net [$input getNet]
  }
  return "-"
}

# Gate kind from the RTL instance path, copies and indices folded
proc gate_kind {name} {
  regsub -all {\[[0-9]+\]} $name {[]} kind
  regsub {\.u_cell.*$} $kind {} kind
  regsub {^u_} $kind {} kind
  return $kind
}

# Half-perimeter of a net's pins in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
  }
  if {![llength $xs]} {
    return 0.0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc pin_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack > 1e10} {
    return ""
  }
  expr {$slack}
}

# Register clock pins of clk and their mean
worst_slack -max
set all_arrivals [dict create]
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} continue
  set value [arrival "[sta_name $inst]/CLK"]
  if {$value ne ""} {
    dict set all_arrivals [$inst getName] $value
  }
}
if {![dict size $all_arrivals]} {
  puts "GATE FAIL: no propagated arrival of clk at any register"
  exit 1
}
set clock_mean [mean [dict values $all_arrivals]]
set clock_min [tcl::mathfunc::min {*}[dict values $all_arrivals]]
set clock_max [tcl::mathfunc::max {*}[dict values $all_arrivals]]
puts $report [format "# clk registers %d, mean %.3f, min %.3f, max %.3f, skew %.3f ns at slow" \
  [dict size $all_arrivals] $clock_mean $clock_min $clock_max [expr {$clock_max - $clock_min}]]

# Gates
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate [$inst getMaster]]} {
    lappend gates $inst
  }
}
set rows {}
set ::group_of [dict create]
foreach gate $gates {
  set name [sta_name $gate]
  set place [center $gate]
  lassign [subtree [[$gate findITerm GCLK] getNet] 0] registers buffers depth
  foreach register $registers {
    dict set ::group_of [sta_name $register] $name
  }
  set values {}
  set distances {}
  foreach register $registers {
    if {[dict exists $all_arrivals [$register getName]]} {
      lappend values [dict get $all_arrivals [$register getName]]
    }
    lappend distances [distance $place [center $register]]
  }
  set enable [[$gate findITerm GATE] getNet]
  set driver "-"
  set driver_distance 0.0
  set enable_loads 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      set driver_distance [distance $place [center [$iterm getInst]]]
    } else {
      incr enable_loads
    }
  }
  set late [llength [lmap value $values {expr {$value - $clock_mean > 0.13 ? 1 : [continue]}}]]
  set early [llength [lmap value $values {expr {$clock_mean - $value > 0.13 ? 1 : [continue]}}]]
  lappend rows [dict create gate $name kind [gate_kind $name] tap [tap_of [$gate findITerm CLK]] \
    registers [llength $registers] buffers $buffers depth $depth \
    reach_mean [mean $distances] reach_max [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}] \
    gate_arrival [arrival $name/CLK] min [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}] \
    mean [mean $values] max [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}] \
    early $early late $late enable_span [net_span $enable] enable_driver $driver \
    driver_distance $driver_distance enable_loads $enable_loads slack [pin_slack $name/GATE]]
}

# Enable slack again with the updated capacitance alone
set updated 0
if {[info exists ::env(GATE_UPDATED_SETRC)] && $::env(GATE_UPDATED_SETRC) ne ""} {
  if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    puts "GATE FAIL: the updated capacitance is read from placement parasitics only"
    exit 1
  }
  source $::env(GATE_UPDATED_SETRC)
  estimate_parasitics -placement
  worst_slack -max
  set updated 1
  set rows [lmap row $rows {dict set row updated [pin_slack [dict get $row gate]/GATE]; set row}]
}

proc fmt {value {digits 3}} {
  if {$value eq ""} {
    return "-"
  }
  format "%.${digits}f" $value
}
set columns {gate kind tap registers buffers depth reach_mean reach_max gate_arrival min mean max offset early late \
  enable_span enable_driver driver_distance enable_loads slack updated}
puts $report [join $columns "\t"]
foreach row $rows {
  set offset [expr {[dict get $row mean] eq "" ? "" : [dict get $row mean] - $clock_mean}]
  puts $report [join [list [dict get $row gate] [dict get $row kind] [dict get $row tap] \
    [dict get $row registers] [dict get $row buffers] [dict get $row depth] \
    [fmt [dict get $row reach_mean] 0] [fmt [dict get $row reach_max] 0] [fmt [dict get $row gate_arrival]] \
    [fmt [dict get $row min]] [fmt [dict get $row mean]] [fmt [dict get $row max]] [fmt $offset] \
    [dict get $row early] [dict get $row late] [fmt [dict get $row enable_span] 0] [dict get $row enable_driver] \
    [fmt [dict get $row driver_distance] 0] [dict get $row enable_loads] [fmt [dict get $row slack]] \
    [expr {$updated ? [fmt [dict get $row updated]] : "-"}]] "\t"]
}

# Ungated registers by tap
puts $report "# ungated registers by tap: tap registers min mean max early late"
foreach inst [$block getInsts] {
  if {![string match clock_tap_*_registers [$inst getName]]} continue
  lassign [subtree [[$inst findITerm X] getNet] 0] registers
  foreach register $registers {
    dict set ::group_of [sta_name $register] [$inst getName]
  }
  set values [lmap register $registers {
    if {![dict exists $all_arrivals [$register getName]]} continue
    dict get $all_arrivals [$register getName]
  }]
  if {![llength $values]} continue
  set late [llength [lmap value $values {expr {$value - $clock_mean > 0.13 ? 1 : [continue]}}]]
  set early [llength [lmap value $values {expr {$clock_mean - $value > 0.13 ? 1 : [continue]}}]]
  puts $report [format "# ungated %s %d %.3f %.3f %.3f %d %d" [$inst getName] [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] $early $late]
}

# Delay cells, by the pin and the register that each chain ends on
set chains [dict create]
set delay_cells 0
foreach inst [$block getInsts] {
  if {![string match *dlygate* [[$inst getMaster] getName]]} continue
  incr delay_cells
  set input [$inst findITerm A]
  set source [[$input getNet] getITerms]
  set upstream 0
  foreach iterm $source {
    if {[$iterm isOutputSignal] && [string match *dlygate* [[[$iterm getInst] getMaster] getName]]} {
      set upstream 1
    }
  }
  if {$upstream} continue
  # Walk forward through buffers and delay cells to the sinks
  set pending [list [[$inst findITerm X] getNet]]
  set length 1
  set ends {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match *dlygate* $master] || [string match sg13g2_buf_* $master]} {
        if {[string match *dlygate* $master]} {
          incr length
        }
        lappend pending [[$load findITerm X] getNet]
      } else {
        lappend ends "[sta_name $load]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach end $ends {
    dict set chains $end $length
  }
}
puts $report "# delay cells $delay_cells"
puts $report "# chain end, delay cells on the way, clock group of the end, its arrival"
dict for {end length} $chains {
  set register [file dirname $end]
  set group [expr {[dict exists $::group_of $register] ? [dict get $::group_of $register] : "-"}]
  set value ""
  catch {set value [arrival "$register/CLK"]}
  puts $report "# chain $end $length $group [fmt $value]"
}
close $report
puts "GATE report [llength $rows] gates, $delay_cells delay cells, clk skew [fmt [expr {$clock_max - $clock_min}]] ns"
