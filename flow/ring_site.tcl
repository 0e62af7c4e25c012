# Register ring at its site: the south end of the east region, beside the ring pins

# The ring modules talk to the rest of the die only through slow or static nets,
# yet the placer spreads them after their loads, and their gated clocks then span
# the die. We take the first global placement, order the ring's cells by clock
# gate and by name, pack them into the site column by column, and place the rest
# of the design again with the ring held fixed and the site's free room capped.
# OpenROAD's placer has fences, but on this floorplan it counted the SRAMs into
# the fence's fixed area and diverged.
source [file join $::env(WATERFALL_FLOW_DIR) ring_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set halo 15.0

# Ring cells
set cells {}
set total_width 0.0
foreach inst [$block getInsts] {
  if {![ring_site_cell [$inst getName]]} continue
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  lappend cells [list $inst 0 0 $width]
  set total_width [expr {$total_width + $width}]
}

# Rows of the site
# Rows of the east region from the south: as many as the column packing below
# needs, at the planned fill. The band below the east SRAM column was tried
# first, but every net between the ring and the rest of the die then left it at
# its east end, since the macro above blocks Metal2 to Metal4, and global routing
# overflowed there.
set fill 0.55
set column_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x1 [expr {max($column_x1, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set east_x0 [expr {$column_x1 + $halo}]
# Hooks are sourced inside a procedure, so these take every value as an argument
proc site_rows {count core_y0 row_height east_x0 core_x1} {
  set rows {}
  for {set row 0} {$row < $count} {incr row} {
    lappend rows [list [expr {$core_y0 + $row * $row_height}] $east_x0 $core_x1]
  }
  return $rows
}

# Order along the site
# Each clock gate's registers are kept together, so that the tree below the gate
# stays local. Groups follow each other in the order of their mean x in the first
# placement, and a group's registers follow in name order, bit by bit, so that
# the twelve bits of each event counter and the snapshot and mirror bits that
# copy them lie in runs. In signoff_base_5 the registers were ordered by their x
# in the first placement, and the bits of one counter lay at both ends of a
# column. Logic goes with the first ring register that it drives.
proc ring_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc ring_name_order {a b} {
  string compare -nocase [ring_name_key [[lindex $a 0] getName]] [ring_name_key [[lindex $b 0] getName]]
}
# Name with each bit index padded to five digits, so that counts[9] comes
# before counts[10]
proc ring_name_key {name} {
  regsub -all {\\} $name {} name
  set key ""
  foreach {all text number} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
    append key $text
    if {$number ne ""} {
      append key [format %05d [scan $number %d]]
    }
  }
  return $key
}
set groups [dict create]
set first_x [dict create]
foreach cell $cells {
  set inst [lindex $cell 0]
  lassign [$inst getLocation] x y
  dict set first_x [$inst getName] $x
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    dict lappend groups [ring_clock_group $inst] [list $inst $x]
  }
}
set group_order {}
dict for {group members} $groups {
  set total 0.0
  foreach member $members {
    set total [expr {$total + [lindex $member 1]}]
  }
  lappend group_order [list $group [expr {$total / [llength $members]}]]
}
set rank [dict create]
set position 0
foreach item [lsort -real -index 1 $group_order] {
  foreach member [lsort -command ring_name_order [dict get $groups [lindex $item 0]]] {
    dict set rank [[lindex $member 0] getName] [incr position]
  }
}
set ordered {}
foreach cell $cells {
  set inst [lindex $cell 0]
  set key ""
  if {[dict exists $rank [$inst getName]]} {
    set key [dict get $rank [$inst getName]]
  } else {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[dict exists $rank [[$load getInst] getName]]} {
          set key [expr {[dict get $rank [[$load getInst] getName]] - 0.5}]
          break
        }
      }
    }
  }
  if {$key eq ""} {
    set key [expr {$position * ([dict get $first_x [$inst getName]] / double($dbu) - $core_x0) / ($core_x1 - $core_x0)}]
  }
  lappend ordered [list $inst $key [lindex $cell 3]]
}

# Fill the site column by column from the west, each column to the planned
# fill, in that order, up the first column, down the second and so on, so that
# cells next to each other in the order stay together where a column turns.
# A column is as wide as the widest ring cell needs at that fill: a scan flop is
# 16.8 um wide, and in columns of 20 um each row took one flop, 84% instead of
# 55%, so that the site's west part stood at 90% and more with no room left for
# the counters' gates (signoff_base_5). Rows are added until the packing fits.
set ordered [lsort -real -index 1 $ordered]
set widest 0.0
foreach item $ordered {
  set widest [expr {max($widest, [lindex $item 2])}]
}
set column_width [expr {max(20.0, ceil($widest / $fill / $site_width) * $site_width)}]
proc pack_site {ordered rows column_width fill east_x0 core_x0 core_x1 site_width} {
  set placement {}
  set next 0
  set column 0
  for {set x0 $east_x0} {$x0 + $column_width <= $core_x1 + 0.001 && $next < [llength $ordered]} {set x0 [expr {$x0 + $column_width}]} {
    set x1 [expr {$x0 + $column_width}]
    set column_rows $rows
    if {[incr column] % 2 == 0} {
      set column_rows [lreverse $rows]
    }
    foreach row $column_rows {
      lassign $row y row_x0 row_x1
      if {$next >= [llength $ordered]} break
      set row_cells {}
      set row_width 0.0
      while {$next < [llength $ordered] && ($row_width + [lindex $ordered $next 2] <= ($x1 - $x0) * $fill || ![llength $row_cells])} {
        lappend row_cells [lindex $ordered $next]
        set row_width [expr {$row_width + [lindex $ordered $next 2]}]
        incr next
      }
      set gap [expr {($x1 - $x0 - $row_width) / ([llength $row_cells] + 1)}]
      set x [expr {$x0 + $gap}]
      foreach item $row_cells {
        lassign $item inst key width
        set snapped [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
        lappend placement [list $inst $snapped $y]
        set x [expr {$x + $width + $gap}]
      }
    }
  }
  return $placement
}
set row_count [expr {int(ceil($total_width / $fill / ($core_x1 - $east_x0)))}]
while {[llength [set placement [pack_site $ordered [site_rows $row_count $core_y0 $row_height $east_x0 $core_x1] \
    $column_width $fill $east_x0 $core_x0 $core_x1 $site_width]]] < [llength $ordered]} {
  if {[incr row_count] > 200} {
    utl::error FLW 540 "the ring site does not hold the [llength $ordered] ring cells in 200 rows"
  }
}
set site_y1 [expr {$core_y0 + $row_count * $row_height}]
set capacity [expr {$row_count * ($core_x1 - $east_x0)}]
foreach item $placement {
  lassign $item inst x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set placed [llength $placement]
utl::info FLW 541 [format "%d ring cells in %d rows up to %.1f um, %.0f%% full, columns of %.2f um" \
  $placed $row_count $site_y1 [expr {100 * $total_width / $capacity}] $column_width]

# The rest of the design again, around the fixed ring. A partial placement
# blockage over the site keeps the placer's fill there low. Without it the
# placer filled the site's free half to its density target, the site stood at 90
# to 100% after the tree and repair (signoff_base_5, tiles of 40 um at
# y < 360 um, against 50 to 70% north of it), and legalization moved the counters'
# gates up to 400 um from their registers. The blockage only steers global
# placement and is removed after it: detailed placement and the repairs later
# may use the room.
set site_max_density 50.0
set site_blockage [odb::dbBlockage_create $block [expr {round($east_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($site_y1 * $dbu)}]]
$site_blockage setMaxDensity $site_max_density
utl::info FLW 547 [format "site blockage at %.0f%% over x %.1f to %.1f um, y %.1f to %.1f um" \
  $site_max_density $east_x0 $core_x1 $core_y0 $site_y1]
do_placement $::global_placement_args
odb::dbBlockage_destroy $site_blockage
foreach cell $cells {
  [lindex $cell 0] setPlacementStatus PLACED
}
