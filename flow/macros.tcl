# SRAM placement: two columns of two facing pairs around the north and south corridors

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Channel buffers, by master and instance name
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
    utl::error FLW 101 "SRAM [$inst getName] has no channel index in its name"
  }
  dict set srams $channel $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 102 "expected SRAMs of channels 0 to 7, found [lsort -integer [dict keys $srams]]"
}
set sram [[dict get $srams 0] getMaster]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

# Stack geometry
set west_strip 240.0
set side_halo 15.0
set corridor 180.0
set back_gap 40.0
set stack_height [expr {4 * $macro_height + 2 * $corridor + $back_gap}]
set band [expr {($core_y1 - $core_y0 - $stack_height) / 2.0}]
set column_x [list [expr {$core_x0 + $west_strip + $side_halo}]]
lappend column_x [expr {[lindex $column_x 0] + $macro_width + 2 * $side_halo}]

# Corridor k serves channels 4k to 4k+3. Channels 4k and 4k+1 sit above it, west and
# east, and 4k+2 and 4k+3 below it. The upper macro is R0 and the lower one MX, so
# both pin edges face the corridor.
dict for {channel inst} $srams {
  set pair [expr {$channel / 4}]
  set column [expr {$channel % 2}]
  set upper [expr {($channel % 4) < 2}]
  set pair_top [expr {$core_y1 - $band - $pair * (2 * $macro_height + $corridor + $back_gap)}]
  if {$upper} {
    set y [expr {$pair_top - $macro_height}]
    set orient R0
  } else {
    set y [expr {$pair_top - 2 * $macro_height - $corridor}]
    set orient MX
  }
  set x [lindex $column_x $column]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 103 [format "channel %d SRAM %s at %.2f %.2f %s" $channel [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}
