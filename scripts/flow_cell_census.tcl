# Delay cells, buf_1 and inv_1 of a database, by what they feed
# Environment: CENSUS_DB, CENSUS_REPORT (output)
# These are the cells that the late kit update withdraws.

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

# Unit of a load: the scan chain for SCD and SCE, the SRAM bus, the unit of a
# named register, or the flat logic that synthesis left without a unit name
proc load_unit {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if {$pin in {SCD SCE}} {
    return "scan $pin"
  }
  if {[$master isBlock]} {
    return "SRAM [regsub {\[\d+\]} $pin {}]"
  }
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[regexp {^g_channel\[\d+\]\.(u_\w+)} $name -> unit]} {
    return "channel $unit"
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return "flat logic"
}

# Follow buffers and delay cells to the pins that they end on
proc end_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set counts [dict create]
set units [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dlygate4sd\d_1|buf_1|inv_1)$} $master]} continue
  regsub {\d+$} [string map {\\ {}} [$inst getName]] {} origin
  regsub {_\d+_$} $origin {} origin
  dict incr counts "$master $origin"
  set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
  set seen_units {}
  foreach load [end_loads [$output getNet]] {
    set unit [load_unit $load]
    if {$unit ni $seen_units} {
      lappend seen_units $unit
      dict incr units "$master $unit"
    }
  }
}

set out [open $::env(CENSUS_REPORT) w]
foreach {title table} [list "cells by name prefix (origin)" $counts "cells by the unit of their end loads" $units] {
  puts $out "# $title"
  foreach key [lsort [dict keys $table]] {
    puts $out [format "%8d  %s" [dict get $table $key] $key]
  }
}
set totals [dict create]
dict for {key count} $counts {
  dict incr totals [lindex $key 0] $count
}
foreach master [lsort [dict keys $totals]] {
  set line [format "CENSUS %s %d" $master [dict get $totals $master]]
  puts $line
  puts $out $line
}
close $out
