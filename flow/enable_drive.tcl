# Drive floor in the clock gates' enable logic

# The enables reach their gates through long nets, and placement's repair
# drives many of them from drive-1 logic or buf_2 repeaters carrying up to
# 0.22 pF. Such a stage's delay follows the wire's capacitance, so the kit
# update's 12% took 0.4 ns from the gate enables at the tree stage while only
# the ECO's margin covered it. Every cell in the enable cones whose output
# carries more than its floor is upsized: buffers and inverters to drive 4
# above WATERFALL_ENABLE_FLOOR fF and to drive 8 above 2.5 times that, logic
# to drive 2 above two thirds of it.
proc enable_cone {} {
  set block [ord::get_db_block]
  set cone [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm GATE] getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  dict values $cone
}

set db [ord::get_db]
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set floor $::env(WATERFALL_ENABLE_FLOOR)
set cone [enable_cone]

# Every load is read before any cell changes, since a swap drops the estimated
# parasitics of the net that drives the swapped cell.
set changes {}
foreach inst $cone {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> base drive]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} continue
  set net [get_nets -of_objects [get_pins "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]"]]
  set load [expr {([$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]) * 1e15}]
  set target $drive
  if {$base in {sg13g2_buf sg13g2_inv}} {
    if {$load > 2.5 * $floor} {
      set target 8
    } elseif {$load > $floor} {
      set target 4
    }
  } elseif {$load > 0.67 * $floor} {
    set target 2
  }
  if {$target > $drive} {
    lappend changes [list $inst $base $target $output]
  }
}

# Upsizing, or a buf_4 behind a cell that has no larger size
set upsized 0
set buffered 0
set buffer_master [$db findMaster sg13g2_buf_4]
foreach change $changes {
  lassign $change inst base target output
  set master [$db findMaster ${base}_$target]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr upsized
    continue
  }
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $buffer_master "enable_drive_$buffered"]
  set driven [odb::dbNet_create $block "enable_drive_${buffered}_net"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 554 "[llength $cone] cells in the enable cones: $upsized upsized to their drive floor, $buffered with no larger size given a buf_4"
