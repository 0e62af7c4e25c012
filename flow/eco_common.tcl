# Procedures of the timing passes on routed databases (flow/eco_timing.tcl and
# eco/update.tcl)

source flow/route_access.tcl

# Pin shapes of each net, to find the nets that a stage touches
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend items "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  lsort $items
}
proc signal_nets {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set found [$net getName] [net_signature $net]
  }
  return $found
}

# Layer and wire values of a setRC file, scaled per corner as sign-off reads
# them: maximum RC (capacitance times 1.12) at slow, minimum RC (times 0.88) at
# fast. Nets that repair changes are estimated with these values, and the
# unchanged ones keep sign-off's SPEF.
proc scale_rc_for_signoff {setrc} {
  set rc_file [open $setrc]
  set scaled 0
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
      set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 0.88}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -$kind -corner slow -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
      set_wire_rc -$kind -corner fast -resistance $resistance -capacitance [expr {$capacitance * 0.88}]
      incr scaled
    }
  }
  close $rc_file
  if {!$scaled} {
    utl::error FLW 733 "$setrc: no layer or wire values to scale"
  }
}

# Masters of every instance, to find the new and resized ones later
proc instance_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalization in which only new and resized cells move: the others are LOCKED
# around detailed_placement and PLACED again after it. Returns the count moved.
proc legalize_changed {block masters} {
  set movable 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr movable
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  return $movable
}

# Detailed routing, then up to three rounds of antenna repair; returns 1 when
# antenna violations remain
proc route_with_antennas {drc_report threads} {
  set_thread_count $threads
  set route_args [list -output_drc $drc_report -or_seed 7 -verbose 1]
  detailed_route_noting {*}$route_args
  for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas]} break
    # The incremental global route before it may end congested, and a repair
    # without -allow_congestion then marks every guide congested, which the
    # router refuses (DRT-0352 on the signoff_base_4 database, after a first
    # detailed route with no violation)
    repair_antennas -allow_congestion
    detailed_route_noting {*}$route_args
  }
  check_antennas
}
