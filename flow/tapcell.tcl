# Rows around the SRAMs

# No rows within 15 um of an SRAM's short sides, which leaves a routing channel
# between the columns and beside the west strip, and one row's clearance along the
# long sides for the pin escapes.
cut_rows -halo_width_x 15 -halo_width_y 3.78

# Blockages over the SRAM columns
# Nothing routes upright over an SRAM (it blocks Metal1 to Metal4, and Metal5 runs
# east-west), so a net from the band above or below a column to its corridor goes
# round the column's end. Global routing read those detours as 1.5 ns of setup, so
# global placement is kept out of both bands by soft blockages, which legalization
# may still use. The 40 um gap between the pair backs is blocked outright, since
# the placer strung a unit's logic along its eight rows and legalization then
# pushed cells 200 um along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {15 * $dbu}]
set core [$block getCoreArea]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
  }
}
set blockages 0
dict for {x0 stack} $columns {
  set stack [lsort -integer -index 0 $stack]
  set x1 [lindex $stack 0 2]
  set left [expr {$x0 - $halo}]
  set right [expr {$x1 + $halo}]
  set band [odb::dbBlockage_create $block $left [$core yMin] $right [lindex $stack 0 0]]
  $band setSoft
  set band [odb::dbBlockage_create $block $left [lindex $stack end 1] $right [$core yMax]]
  $band setSoft
  incr blockages 2
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set below [lindex $stack [expr {$index - 1}] 1]
    set above [lindex $stack $index 0]
    if {$above - $below > 0 && $above - $below <= 60 * $dbu} {
      odb::dbBlockage_create $block $left $below $right $above
      incr blockages
    }
  }
}
utl::info FLW 601 "$blockages placement blockages over the SRAM columns"
