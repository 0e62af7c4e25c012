# Strips along the SRAM edges that ECO legalization keeps clear
# A cell that ECO legalization moved into the row next to an SRAM's pin edge
# left the pin B_DIN[31] beside it without an access point (DRT-1231 in the
# release run of a9acf8c). New and resized cells are therefore legalized with
# a placement blockage over the row next to each macro edge, taken away again
# after legalization. Cells already there stay, since they are locked.
proc macro_edge_blockages {block} {
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {8 * $dbu}]
  set blockages {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  return $blockages
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
