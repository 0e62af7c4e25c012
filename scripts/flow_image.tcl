# Shapes of a flow database for flow_image.py: one "kind x0 y0 x1 y1" line each, in um
# Environment: IMAGE_DB (odb), IMAGE_SHAPES (output)

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_SHAPES) w]

proc emit {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

emit $out die [$block getDieArea] $dbu
emit $out core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master findMTerm SCD] ne "NULL" || [$master findMTerm CLK] ne "NULL"} {
    set kind flop
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } else {
    set kind cell
  }
  emit $out $kind [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  emit $out [expr {[$blockage isSoft] ? "soft" : "blockage"}] [$blockage getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        emit $out [[$box getTechLayer] getName] $box $dbu
      } else {
        emit $out pin $box $dbu
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {Metal5 TopMetal1 TopMetal2}} {
        emit $out $layer $box $dbu
      }
    }
  }
}
close $out
