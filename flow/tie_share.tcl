# Tie cells shared among nearby pins

# The flow's tie repair gives every constant pin a tie cell of its own, most of
# them on the RESET_B of a flop without reset (6,613 of 8,269 in release 1.2).
# Pins of one tie kind within a 30 um bin share one tie, up to Liberty's fanout
# of 8, and the other ties go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {30 * $dbu}]
set before 0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  incr before
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set box [[lindex $loads 0] getBBox]
  set key [list $master [expr {[$box xCenter] / $bin}] [expr {[$box yCenter] / $bin}]]
  dict lappend groups $key [list $inst [lindex $loads 0] [$box xCenter] [$box yCenter]]
}

set removed 0
dict for {key members} $groups {
  set members [lsort -integer -index 2 $members]
  for {set start 0} {$start < [llength $members]} {incr start 8} {
    set group [lrange $members $start [expr {$start + 7}]]
    if {[llength $group] < 2} continue
    set x 0
    set y 0
    foreach member $group {
      incr x [expr {[lindex $member 2] / [llength $group]}]
      incr y [expr {[lindex $member 3] / [llength $group]}]
    }
    set keep [lindex $group 0]
    set nearest 1e12
    foreach member $group {
      lassign [[lindex $member 0] getLocation] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$distance < $nearest} {
        set keep $member
        set nearest $distance
      }
    }
    set master [lindex $key 0]
    set shared [[[lindex $keep 0] findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    foreach member $group {
      if {$member eq $keep} continue
      lassign $member tie load
      set old [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr removed
    }
  }
}
utl::info FLW 551 "[expr {$before - $removed}] tie cells in place of $before, shared by pins within 30 um"
