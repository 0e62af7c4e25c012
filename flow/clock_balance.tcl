# Padding of the clock taps and the SRAM clock buffers after the tree

# Each tap's tree comes out with its own insertion delay. We measure the mean
# arrival of the registers below every tap at the slow corner and put buf_2
# padding in front of the earlier taps until they match the latest. The SRAM
# buffers are then padded to arrive sram_lead ahead of their corridor registers.
source [file join $::env(WATERFALL_FLOW_DIR) scan_trace.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
# The lead is set for the fast corner, where the macro's input hold is 0.34 to
# 0.40 ns and 0.7 ns at slow gave only 0.23 to 0.33 ns.
set sram_lead 1.0
set_propagated_clock [all_clocks]
set ::pad_numbers [dict create]

proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Slow-corner rising arrival at a pin in ns, or "" when unclocked
proc slow_arrival {pin_name} {
  worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  expr {[dict get $times clk slow] * 1e9}
}

# Register clock pins below a clock net, through buffers and clock gates
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm Q] ne "NULL"} {
      lappend leaves "[sta_name $inst]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    }
  }
  return $leaves
}

proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[gates_below [$output getNet]]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  expr {$total / $count}
}

# A chain of pads between a buffer and the net that feeds it
proc pad_before {inst count {pin A}} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
  set input [$inst findITerm $pin]
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    dict incr ::pad_numbers [$inst getName]
    set number [dict get $::pad_numbers [$inst getName]]
    set pad [odb::dbInst_create $block $pad_master "[$inst getName]_pad_$number"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "[$inst getName]_pad_${number}_clk"]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
  }
  $input connect $net
}

# Gate outputs
# A clock gate has a drive of 1, and the tree builder puts the first buffer
# below it at the middle of the gate's registers, up to 100 um away, where its
# input slew reached 332 ps at slow. That buffer moves beside its gate.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] findITerm X] eq "NULL"} continue
  [lindex $loads 0] setLocation {*}[$inst getLocation]
  incr moved
}
utl::info FLW 530 "$moved first buffers moved beside their clock gates"

# Clock nets over Liberty's fanout of 8, and long leaf nets
# Where a gate's registers lie close together, the tree builder puts no buffer
# between its root and the fifth level, and one buf_16 drove 32 others with
# 435 ps of slew at their inputs. Where a tap's registers lie far apart, it
# left leaf nets of up to 550 um. Such a net is split by position into groups
# of up to 8 loads and 250 um. Groups are cut by count along the longer axis,
# so a group can still reach far (two registers 570 um apart in release 1.0):
# each new leaf net is checked again.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set dbu [$block getDbUnitsPerMicron]
set splits 0
set upsized 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads {}
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm Q] ne "NULL"} {
        incr registers
        continue
      }
      # The tree builder's dummy loads drive nothing and end the net as a register
      # does. Counted as a buffer, one kept a 404 um leaf from being checked again
      # after its split (below the copy of channel 7's input data gate in the south
      # corridor).
      set drives 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set drives 1
        }
      }
      if {!$drives} {
        incr registers
      }
    }
  }
  if {$driver eq ""} continue
  set driver_x [[$driver getBBox] xCenter]
  set driver_y [[$driver getBBox] yCenter]
  if {[llength $loads] == 1} {
    # A leaf buffer left far from its only register moves to it
    set box [[lindex $loads 0] getBBox]
    set driver_inst [$driver getInst]
    if {$registers && [$driver_inst findITerm A] ne "NULL"
        && abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y) > 300 * $dbu} {
      $driver_inst setLocation [$box xCenter] [$box yCenter]
      incr splits
    }
    continue
  }
  set located [lmap load $loads {list $load [[$load getBBox] xCenter] [[$load getBBox] yCenter]}]
  set reach 0.0
  set xs {}
  set ys {}
  foreach item $located {
    lassign $item load x y
    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
    lappend xs $x
    lappend ys $y
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  if {$registers && $reach > 300.0} {
    set groups [expr {min([llength $loads], max($groups, int(ceil($reach / 250.0))))}]
  }
  if {$groups < 2} continue
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set located [lsort -integer -index $axis $located]
  set per_group [expr {int(ceil([llength $located] / double($groups)))}]

  # A long leaf keeps its depth where it can: the leaf buffer is copied for each
  # further group and fed from the same net, if that net has room for them
  # under the fanout of 8. Otherwise each group gets a buffer of its own below.
  set driver_inst [$driver getInst]
  set input [$driver_inst findITerm A]
  if {[llength $loads] <= 8 && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set parent_loads 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr parent_loads
      }
    }
    if {$parent_loads + $groups - 1 <= 8} {
      set nearest 0
      set nearest_distance 1e12
      for {set group 0} {$group < $groups} {incr group} {
        foreach member [lrange $located [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] {
          set distance [expr {abs([lindex $member 1] - $driver_x) + abs([lindex $member 2] - $driver_y)}]
          if {$distance < $nearest_distance} {
            set nearest $group
            set nearest_distance $distance
          }
        }
      }
      for {set group 0} {$group < $groups} {incr group} {
        if {$group == $nearest} continue
        set members [lrange $located [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
        if {![llength $members]} continue
        set x 0
        set y 0
        foreach member $members {
          incr x [expr {[lindex $member 1] / [llength $members]}]
          incr y [expr {[lindex $member 2] / [llength $members]}]
        }
        set copy [odb::dbInst_create $block [$driver_inst getMaster] "clock_copy_$splits"]
        set copy_net [odb::dbNet_create $block "clock_copy_${splits}_clk"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm X] connect $copy_net
        foreach member $members {
          set load [lindex $member 0]
          $load disconnect
          $load connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr splits
        if {$registers == [llength $loads]} {
          lappend pending $copy_net
        }
      }
      # The parent net now drives the copies too. Below a clock gate the buffer
      # that drives it is a buf_8, whose slew there reached 222 ps at slow and made
      # channel 7's window entries the latest registers on the die (power trial 1).
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"
            && [[[$iterm getInst] getMaster] getName] ne "sg13g2_buf_16"} {
          [$iterm getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
          incr upsized
        }
      }
      if {$registers == [llength $loads]} {
        lappend pending $net
      }
      continue
    }
  }

  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $located [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    if {![llength $members]} continue
    set x 0
    set y 0
    foreach member $members {
      incr x [expr {[lindex $member 1] / [llength $members]}]
      incr y [expr {[lindex $member 2] / [llength $members]}]
    }
    set buffer [odb::dbInst_create $block $split_master "clock_split_$splits"]
    set split_net [odb::dbNet_create $block "clock_split_${splits}_clk"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach member $members {
      set load [lindex $member 0]
      $load disconnect
      $load connect $split_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr splits
    if {$registers == [llength $loads]} {
      lappend pending $split_net
    }
  }
}
if {$splits} {
  detailed_placement
}
utl::info FLW 529 "$splits buffers split clock nets over a fanout of 8 or a reach of 300 um, $upsized drivers of copied leaves upsized"

# Taps and their registers
set taps [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  set leaves [clock_leaves [[$inst findITerm X] getNet]]
  if {![llength $leaves]} {
    utl::error FLW 537 "[$inst getName] reaches no register"
  }
  dict set taps [$inst getName] [list $inst $leaves]
}

# Trunk buffers as a tree, from the clock root down to the tap and SRAM buffers
proc trunk_tree {inst tree} {
  set children {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clock_* [$load getName]] || [$load findITerm X] eq "NULL"} continue
    lappend children $load
    if {![string match clock_tap_* [$load getName]] && ![string match clock_sram_* [$load getName]]} {
      set tree [trunk_tree $load $tree]
    }
  }
  dict set tree $inst $children
  return $tree
}

proc fewest_pads {tree needs inst} {
  if {[dict exists $needs [$inst getName]]} {
    return [dict get $needs [$inst getName]]
  }
  if {![dict exists $tree $inst]} {
    return 0
  }
  set fewest ""
  foreach child [dict get $tree $inst] {
    set child_pads [fewest_pads $tree $needs $child]
    if {$fewest eq "" || $child_pads < $fewest} {
      set fewest $child_pads
    }
  }
  if {$fewest eq ""} {
    return 0
  }
  return $fewest
}

# Each buffer of the trunk gets the pads that every tap and SRAM below it needs,
# less those above it, so a pad is shared wherever the taps' needs allow
proc share_pads {tree needs inst above} {
  set count [expr {[fewest_pads $tree $needs $inst] - $above}]
  if {$count > 0} {
    pad_before $inst $count
  }
  if {[dict exists $tree $inst]} {
    foreach child [dict get $tree $inst] {
      share_pads $tree $needs $child [expr {$above + max($count, 0)}]
    }
  }
}

# Rounds until the tap means lie within half a pad, or no closer than before:
# the first with an assumed pad delay, the second with the one measured on the
# first, the later ones for what legalization moved. In the first round the pads go into the trunk as
# high as the taps below allow, so that the paths between taps share them and
# lose less to on-chip variation; in the later ones they go in at the tap. Pads
# are legalized after each round.
set pad_delay 0.09
set added [dict create]
set before [dict create]
set clock_root [$block findInst clock_root]
set tree [trunk_tree $clock_root [dict create]]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  set means [dict create]
  dict for {name item} $taps {
    dict set means $name [mean_arrival [lindex $item 1]]
  }
  if {$round == 1} {
    set delays {}
    dict for {name count} $added {
      lappend delays [expr {([dict get $means $name] - [dict get $before $name]) / $count}]
    }
    if {[llength $delays]} {
      set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    utl::info FLW 531 [format "pad delay %.3f ns at slow" $pad_delay]
  }
  set before $means
  set added [dict create]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
  utl::info FLW 549 [format "round %d: tap means %.3f ns apart, the latest at %.3f ns" $round $spread $target]
  # Legalization moves the pads of each round by a few microns, which leaves
  # about 0.1 ns between the tap means. Rounds that no longer narrow that only
  # raise every tap with the latest one (0.05 ns a round in cts_trial_2).
  if {$round >= 2 && ($spread < 0.5 * $pad_delay || $spread > 0.8 * $last_spread)} {
    break
  }
  set last_spread $spread
  set needs [dict create]
  dict for {name mean} $means {
    # The first round fills only 70% of the gap, since legalization spreads a
    # long chain and each pad then takes more than the assumed delay. An
    # overshoot there would raise every other tap with it.
    if {$round == 0} {
      set count [expr {int(0.7 * ($target - $mean) / $pad_delay)}]
    } else {
      set count [expr {int(round(($target - $mean) / $pad_delay))}]
    }
    utl::info FLW 532 [format "round %d: %s at %.3f ns, %.3f ns before the latest, %d pads" \
      $round $name $mean [expr {$target - $mean}] $count]
    dict set needs $name [expr {max($count, 0)}]
    if {$count > 0} {
      dict set added $name $count
      if {$round > 0} {
        pad_before [lindex [dict get $taps $name] 0] $count
      }
    }
  }
  if {$round == 0} {
    # An SRAM buffer shares the trunk with its corridor's taps, and its
    # registers will arrive near the latest tap once padded
    foreach sram [$block getInsts] {
      if {![[$sram getMaster] isBlock]} continue
      foreach iterm [[[$sram findITerm A_CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      set arrival [slow_arrival [sta_name $sram]/A_CLK]
      dict set needs [$buffer getName] [expr {max(0, int(0.7 * ($target - $sram_lead - $arrival) / $pad_delay))}]
    }
    share_pads $tree $needs $clock_root 0
    set shared 0
    set total 0
    dict for {name count} $needs {
      incr total $count
    }
    foreach inst [$block getInsts] {
      if {[string match clock_*_pad_* [$inst getName]]} {
        incr shared
      }
    }
    utl::info FLW 548 "round 0: $shared pads, shared in the trunk, in place of $total at the taps and SRAM buffers"
  }
  detailed_placement
}

# Gates
# A gate with light leaves runs ahead of its tap. Such a gate gets pads of its
# own in front of its clock pin, never so many that it passes the mean.
estimate_parasitics -placement
worst_slack -max
set gate_pads 0
dict for {name item} $taps {
  if {![string match *_gates $name]} continue
  set tap_mean [mean_arrival [lindex $item 1]]
  foreach gate [gates_below [[[lindex $item 0] findITerm X] getNet]] {
    set registers [clock_leaves [[$gate findITerm GCLK] getNet]]
    set gate_mean [mean_arrival $registers]
    if {$gate_mean eq "" || $tap_mean - $gate_mean < $pad_delay} continue
    set count [expr {int(($tap_mean - $gate_mean) / $pad_delay)}]
    if {$count > 0} {
      pad_before $gate $count CLK
      incr gate_pads $count
    }
  }
}
if {$gate_pads} {
  detailed_placement
}
utl::info FLW 539 "$gate_pads pads in front of gates whose registers ran ahead of their tap"

# Registers beside buffers
# The tree builder hangs a register now and then on a net that also drives its
# leaf buffers, one level above its neighbours, and three such registers were
# the earliest on the die in cts_trial_3 (0.19 ns ahead of the mean). Each gets
# a buf_4 of its own, and the leaf pads below treat it as a leaf.
set lone_master [[ord::get_db] findMaster sg13g2_buf_4]
set lone 0
set pending {}
dict for {name item} $taps {
  lappend pending [[[lindex $item 0] findITerm X] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] findMTerm Q] ne "NULL"} {
      lappend registers $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        incr branches
      }
    }
  }
  if {!$branches} continue
  foreach iterm $registers {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $lone_master "clock_lone_$lone"]
    set lone_net [odb::dbNet_create $block "clock_lone_${lone}_clk"]
    $lone_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $lone_net
    $iterm connect $lone_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr lone
  }
}
if {$lone} {
  detailed_placement
}
utl::info FLW 555 "$lone registers beside buffers on a clock net given a buf_4 of their own"

# Leaves
# With buf_8 and buf_4 in the tree, a leaf's delay follows its load, and a few
# light leaves ran up to 0.18 ns ahead of their tap's mean (power trial 1). Such
# a leaf gets pads in front of its buffer, never so many that it passes the mean.
# A net that also drives buffers or gates is no leaf: a pad there would delay
# the leaves below it too.
proc leaf_buffers {net} {
  set found {}
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] findMTerm Q] ne "NULL"} {
      lappend registers "[sta_name $inst]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[leaf_buffers [$output getNet]]
        incr branches
      }
    }
  }
  if {$branches} {
    return $found
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $registers] && $driver ne "" && [$driver findITerm A] ne "NULL"
      && ![string match clock_tap_* [$driver getName]]} {
    lappend found [list $driver $registers]
  }
  return $found
}

# Every leaf is measured before any pad goes in, so the timer is not updated
# again after each one.
estimate_parasitics -placement
worst_slack -max
set early_leaves {}
dict for {name item} $taps {
  set tap_mean [mean_arrival [lindex $item 1]]
  foreach leaf [leaf_buffers [[[lindex $item 0] findITerm X] getNet]] {
    lassign $leaf buffer registers
    set leaf_mean [mean_arrival $registers]
    if {$leaf_mean eq "" || $tap_mean - $leaf_mean < $pad_delay} continue
    lappend early_leaves [list $buffer [expr {int(($tap_mean - $leaf_mean) / $pad_delay)}]]
  }
}
set leaf_pads 0
foreach leaf $early_leaves {
  lassign $leaf buffer count
  pad_before $buffer $count
  incr leaf_pads $count
}
if {$leaf_pads} {
  detailed_placement
}
utl::info FLW 550 "$leaf_pads pads in front of leaf buffers whose registers ran ahead of their tap"

# Registers that drive the macro's inputs or capture its outputs
proc corridor_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    if {[$iterm isInputSignal]} {
      set source [source_inst $iterm]
      if {$source ne "" && [[$source getMaster] findMTerm Q] ne "NULL"} {
        lappend found "[sta_name $source]/CLK"
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] findMTerm Q] ne "NULL"} {
          lappend found "[sta_name [$load getInst]]/CLK"
        }
      }
    }
  }
  lsort -unique $found
}

# SRAM buffers
estimate_parasitics -placement
worst_slack -max
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [sta_name $inst]
  set buffer ""
  foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 540 "$name/A_CLK has no driver"
  }
  set registers [corridor_registers $inst]
  set corridor [mean_arrival $registers]
  set arrival [slow_arrival $name/A_CLK]
  set count [expr {int(round(($corridor - $sram_lead - $arrival) / $pad_delay))}]
  if {$count < 0} {
    utl::warn FLW 533 [format "%s arrives %.3f ns ahead of its %d corridor registers, less than the lead" \
      $name [expr {$corridor - $arrival}] [llength $registers]]
  } elseif {$count > 0} {
    pad_before $buffer $count
    detailed_placement
  }
  estimate_parasitics -placement
  set arrival [slow_arrival $name/A_CLK]
  utl::info FLW 534 [format "%s clock at %.3f ns, %.3f ns ahead of %d corridor registers, %d pads" \
    $name $arrival [expr {$corridor - $arrival}] [llength $registers] [expr {max($count, 0)}]]
}

# Result
estimate_parasitics -placement
worst_slack -max
set all_means {}
dict for {name item} $taps {
  set arrivals [lmap pin [lindex $item 1] {slow_arrival $pin}]
  lappend all_means [mean_arrival [lindex $item 1]]
  utl::info FLW 535 [format "%s: %d registers, %.3f to %.3f ns, mean %.3f ns" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [lindex $all_means end]]
}
utl::info FLW 536 [format "tap means %.3f to %.3f ns at slow" [tcl::mathfunc::min {*}$all_means] [tcl::mathfunc::max {*}$all_means]]

# The tree is held where it was measured: repair and legalization from here on
# move only the logic around it.
set frozen 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm Q] ne "NULL"} continue
    $inst setPlacementStatus FIRM
    incr frozen
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
utl::info FLW 538 "$frozen clock buffers and gates held in place"
