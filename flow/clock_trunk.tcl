# Core clock trunk: from the clk pin to one pair of taps for each register region

# The SRAM columns take the middle of the die, so the tree builder's own branch
# points would land on them. We lay the trunk by hand along the south band, up the
# west strip and the east region to the corridors, and in a small tree to the
# bands of each strip, with a repeater every 250 um. Each region gets one tap for
# its free registers and one for its clock gates, and the tree builder then
# builds only below the taps. Every SRAM gets a buffer of its own at its clock
# pins, fed from its corridor's trunk node. clock_balance.tcl pads the trunk, the
# taps and the SRAM buffers after the tree is built.
source [file join $::env(WATERFALL_FLOW_DIR) scan_trace.tcl]
source [file join $::env(WATERFALL_FLOW_DIR) ring_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::clock_trunk_buffers {}

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Snap a point to a site of the row below it
proc site_location {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set x [expr {$core_x0 + round(($x - $core_x0) / 0.48) * 0.48}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / 3.78) * 3.78}]
  list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[site_location $x $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::clock_trunk_buffers $inst
  return $output
}

# Repeaters from a net at one point to a buffer at another, east-west first
proc trunk_run {name net from to} {
  set spacing 250.0
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set step [expr {$length / $count}]
  for {set index 1} {$index <= $count} {incr index} {
    set travelled [expr {$index * $step}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$travelled <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $travelled}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($travelled - $run_x)}]
    }
    set net [clock_buffer "${name}_$index" $repeater_master $x $y $net]
  }
  return $net
}

# Floorplan from the SRAMs
set srams {}
set sram_x0 1e9
set sram_x1 -1e9
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set box [$inst getBBox]
  set sram_x0 [expr {min($sram_x0, [micron [$box xMin]])}]
  set sram_x1 [expr {max($sram_x1, [micron [$box xMax]])}]
  dict lappend columns [micron [$box xMin]] [list [micron [$box yMin]] [micron [$box yMax]] [micron [$box xMax]]]
}
if {[llength $srams] != 8 || [dict size $columns] != 2} {
  utl::error FLW 520 "expected eight SRAMs in two columns"
}
set west_x [expr {($core_x0 + $sram_x0 - 15.0) / 2.0}]
set east_x [expr {($sram_x1 + 15.0 + $core_x1) / 2.0}]

# Corridors: gaps over 100 um between the macros of a column
set corridors {}
set column_spans {}
dict for {x0 stack} $columns {
  set stack [lsort -real -index 0 $stack]
  lappend column_spans [list $x0 [lindex $stack 0 2]]
  if {[llength $corridors]} continue
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set below [lindex $stack [expr {$index - 1}] 1]
    set above [lindex $stack $index 0]
    if {$above - $below > 100.0} {
      lappend corridors [list $below $above]
    }
  }
}
set column_spans [lsort -real -index 0 $column_spans]
if {[llength $corridors] != 2} {
  utl::error FLW 521 "expected two corridors, found [llength $corridors]"
}

# Tap points
# The west strip and the east region are cut into four bands of the core height,
# and each corridor into its west and east column.
set taps [dict create]
set band [expr {($core_y1 - $core_y0) / 4.0}]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$core_y0 + ($index + 0.5) * $band}]
  dict set taps west_$index [list $west_x $y west]
  dict set taps east_$index [list $east_x $y east]
}
foreach corridor $corridors name {south north} {
  set y [expr {([lindex $corridor 0] + [lindex $corridor 1]) / 2.0}]
  foreach span $column_spans side {west east} {
    set x [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
    dict set taps ${name}_$side [list $x $y corridor]
  }
}
# Two taps for the ring site, at the quarter points of its registers
set ring_x0 1e9
set ring_x1 -1e9
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
  if {![ring_site_cell [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set ring_x0 [expr {min($ring_x0, $x / double($dbu))}]
  set ring_x1 [expr {max($ring_x1, $x / double($dbu))}]
  set ring_y [expr {$ring_y + $y / double($dbu)}]
  incr ring_count
}
set ring_y [expr {$ring_y / $ring_count}]
dict set taps ring_west [list [expr {0.75 * $ring_x0 + 0.25 * $ring_x1}] $ring_y ring]
dict set taps ring_east [list [expr {0.25 * $ring_x0 + 0.75 * $ring_x1}] $ring_y ring]

# Nearest tap of a cell's zone, so that no tap reaches across an SRAM column.
# Ring cells go to the ring taps.
proc nearest_tap {taps inst sram_x0 sram_x1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[ring_site_cell [$inst getName]]} {
    set zone ring
  } elseif {$x < $sram_x0 - 15.0} {
    set zone west
  } elseif {$x > $sram_x1 + 15.0} {
    set zone east
  } else {
    set zone corridor
  }
  set best ""
  set best_distance 1e9
  dict for {tap point} $taps {
    lassign $point tap_x tap_y tap_zone
    if {$tap_zone ne $zone} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Gate copies by cluster
# In release 1.3 the tree builder hung one to three levels below each clock
# gate, so gates with a few registers ran 0.19 ns early and gates with
# registers along an SRAM edge 0.15 ns late, against a tree-stage skew target
# of 0.30 ns. The tree below a gate is now our own and the same for every
# gated register: the gate, one buf_8 beside it and one level of buf_4 leaves.
# A gate's registers are grouped by region (the west strip, each corridor, the
# east region, the ring site), and each group is cut by position into clusters
# of at most WATERFALL_GATE_CLUSTER registers within WATERFALL_GATE_REACH um of
# half-perimeter, and further until a cluster needs no more than 8 leaves of up
# to 8 registers within WATERFALL_LEAF_REACH um. The gate takes the first
# cluster of its own region and every other cluster gets a copy, which shares
# the gate's enable and test enable.
proc tap_region {taps tap} {
  set zone [lindex [dict get $taps $tap] 2]
  if {$zone eq "corridor"} {
    return [lindex [split $tap _] 0]
  }
  return $zone
}

# Load lists cut along the longer side, into as many parts as the count needs,
# or in halves where only the reach is too long
proc cut_by_position {members size reach} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] == 1 || ([llength $members] <= $size && $span_x + $span_y <= $reach)} {
    return [list $members]
  }
  set members [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $members]
  set parts [expr {max(2, int(ceil([llength $members] / double($size))))}]
  set found {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $members] / $parts}]
    set last [expr {($part + 1) * [llength $members] / $parts - 1}]
    lappend found {*}[cut_by_position [lrange $members $first $last] $size $reach]
  }
  return $found
}

# Clusters whose leaves a gate's buf_8 drives without a split below it
proc gate_clusters {members} {
  set found {}
  foreach cluster [cut_by_position $members $::env(WATERFALL_GATE_CLUSTER) $::env(WATERFALL_GATE_REACH)] {
    set leaves [cut_by_position $cluster 8 $::env(WATERFALL_LEAF_REACH)]
    if {[llength $leaves] > 8} {
      set xs [lmap member $cluster {lindex $member 1}]
      set ys [lmap member $cluster {lindex $member 2}]
      set cluster [lsort -real -index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}] $cluster]
      set half [expr {[llength $cluster] / 2}]
      lappend found {*}[gate_clusters [lrange $cluster 0 [expr {$half - 1}]]] \
        {*}[gate_clusters [lrange $cluster $half end]]
      continue
    }
    lappend found [list $cluster $leaves]
  }
  return $found
}

proc centroid {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1] / [llength $members]}]
    set y [expr {$y + [lindex $member 2] / [llength $members]}]
  }
  list $x $y
}

# A cluster's centroid, or its member nearest to it where the centroid falls on a macro
proc cluster_point {members} {
  lassign [centroid $members] x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set members [lsort -real -index 3 [lmap member $members {
      list {*}[lrange $member 0 2] [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
    }]]
    return [lrange [lindex $members 0] 1 2]
  }
  list $x $y
}

set ::macro_boxes {}
foreach sram $srams {
  set box [$sram getBBox]
  lappend ::macro_boxes [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
set clock_net [[$block findBTerm clk] getNet]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set root_master [[ord::get_db] findMaster sg13g2_buf_8]
set copies 0
set moves 0
set leaves 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match *lgcp* [[$gate getMaster] getName]]} continue
  set home [tap_region $taps [nearest_tap $taps $gate $sram_x0 $sram_x1]]
  set groups [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    if {[[[$load getInst] getMaster] findMTerm Q] eq "NULL"} {
      utl::error FLW 552 "[[$load getInst] getName] below [$gate getName] is no register"
    }
    lassign [[$load getInst] getLocation] x y
    dict lappend groups [tap_region $taps [nearest_tap $taps [$load getInst] $sram_x0 $sram_x1]] \
      [list $load [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {![dict size $groups]} continue
  if {![dict exists $groups $home]} {
    set home [lindex [lsort -integer -decreasing -index 1 [lmap {region loads} $groups {list $region [llength $loads]}]] 0 0]
    incr moves
  }
  dict for {region members} $groups {
    set index 0
    foreach item [gate_clusters $members] {
      lassign $item cluster leaf_groups
      if {$region eq $home && $index == 0} {
        set owner $gate
      } else {
        set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_${region}_$index"]
        foreach pin {GATE SCE} {
          [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$owner findITerm CLK] connect $clock_net
        set gated [odb::dbNet_create $block "[$gate getName]_${region}_${index}_clk"]
        $gated setSigType CLOCK
        [$owner findITerm GCLK] connect $gated
        $owner setPlacementStatus PLACED
        incr copies
      }
      incr index
      set point [cluster_point $cluster]
      $owner setLocation {*}[site_location {*}$point]

      set root [odb::dbInst_create $block $root_master "clock_gate_root_$leaves"]
      set root_net [odb::dbNet_create $block "clock_gate_root_${leaves}_clk"]
      $root_net setSigType CLOCK
      [$root findITerm A] connect [[$owner findITerm GCLK] getNet]
      [$root findITerm X] connect $root_net
      $root setLocation {*}[site_location {*}$point]
      $root setPlacementStatus PLACED
      foreach leaf $leaf_groups {
        set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$leaves"]
        set leaf_net [odb::dbNet_create $block "clock_leaf_${leaves}_clk"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $leaf_net
        foreach member $leaf {
          set load [lindex $member 0]
          $load disconnect
          $load connect $leaf_net
        }
        $buffer setLocation {*}[site_location {*}[cluster_point $leaf]]
        $buffer setPlacementStatus PLACED
        incr leaves
      }
    }
  }
}
utl::info FLW 528 "$copies clock gate copies for clusters of up to $::env(WATERFALL_GATE_CLUSTER) registers, $moves gates moved to the region of their registers, $leaves leaf buffers below the gates"

# Enables and test enables
# Copies share their gate's enable and test enable nets. In release 1.3 a
# window gate's enable reached its gate from a drive-1 cell over 400 um with
# 1.45 ns of slew, and the kit update's capacitance alone took 0.465 ns from
# the gate enables. A net whose gate pins lie more than WATERFALL_ENABLE_REACH
# um from its driver gets a buf_8 beside the driver for those pins, and pins
# beyond that reach get a buf_4 for each group of up to four near each other.
# The test enables are treated the same way, since a copy on its gate's
# scan_en branch made that branch 2 mm long.
set enable_buffers 0
set gate_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  foreach pin {GATE SCE} {
    dict lappend gate_nets [[[$inst findITerm $pin] getNet] getName] [$inst findITerm $pin]
  }
}
set reach_limit $::env(WATERFALL_ENABLE_REACH)
dict for {name pins} $gate_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set driver_x [expr {[[$driver getBBox] xCenter] / double($dbu)}]
  set driver_y [expr {[[$driver getBBox] yCenter] / double($dbu)}]
  set located [lmap pin $pins {list $pin [expr {[[$pin getBBox] xCenter] / double($dbu)}] [expr {[[$pin getBBox] yCenter] / double($dbu)}]}]
  set reach [tcl::mathfunc::max {*}[lmap item $located {expr {abs([lindex $item 1] - $driver_x) + abs([lindex $item 2] - $driver_y)}}]]
  if {$reach <= $reach_limit} continue

  set buffer [odb::dbInst_create $block $root_master "enable_buffer_$enable_buffers"]
  set buffered [odb::dbNet_create $block "enable_buffer_${enable_buffers}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[site_location $driver_x $driver_y]
  $buffer setPlacementStatus PLACED
  incr enable_buffers
  foreach group [cut_by_position $located 4 $reach_limit] {
    set target $buffered
    lassign [centroid $group] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_limit} {
      set local [odb::dbInst_create $block $leaf_master "enable_buffer_$enable_buffers"]
      set target [odb::dbNet_create $block "enable_buffer_${enable_buffers}_net"]
      [$local findITerm A] connect $buffered
      [$local findITerm X] connect $target
      $local setLocation {*}[site_location {*}[cluster_point $group]]
      $local setPlacementStatus PLACED
      incr enable_buffers
    }
    foreach member $group {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $target
    }
  }
}
utl::info FLW 553 "$enable_buffers buffers for gate enables and test enables over $reach_limit um from their drivers"

# Sinks of clk by tap
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    utl::error FLW 523 "[$inst getName] is still on clk"
  }
  if {[string match *lgcp* [$master getName]]} {
    set kind gates
  } elseif {[$master findMTerm Q] ne "NULL"} {
    set kind registers
  } else {
    utl::error FLW 524 "[$inst getName] ([$master getName]) on clk is neither a register nor a clock gate"
  }
  dict lappend sinks "[nearest_tap $taps $inst $sram_x0 $sram_x1] $kind" $iterm
}

# Trunk
# The root sits at the clk pin. Runs go west and east along the south band to the
# foot of each side. From there a spine climbs to each corridor of that side and
# runs along the corridor to its tap. The four band taps of the side hang on a
# tree of their own from the foot: up to the middle of the core, then to the
# quarter points and on to the bands, so that they arrive together and can share
# the pads in front of that tree.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [micron [$pin_box xMin]]
set south_y [expr {$core_y0 + 20.0}]
set root_net [clock_buffer clock_root $repeater_master $pin_x $south_y $clock_net]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_root"} {
    $iterm disconnect
  }
}

set feeds [dict create]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
foreach side {west east} spine_x [list $west_x $east_x] {
  set foot [trunk_run clock_${side}_south $root_net [list $pin_x $south_y] [list $spine_x $south_y]]

  # Spine through the corridors
  set stops {}
  dict for {tap point} $taps {
    lassign $point x y zone
    if {$zone eq "corridor" && [string match *_$side $tap]} {
      lappend stops [list $y $tap]
    }
  }
  set net $foot
  set y $south_y
  foreach stop [lsort -real -index 0 $stops] {
    lassign $stop stop_y tap
    set net [trunk_run clock_${side}_$tap $net [list $spine_x $y] [list $spine_x $stop_y]]
    set y $stop_y
    lassign [dict get $taps $tap] tap_x tap_y
    dict set feeds $tap [trunk_run clock_${tap}_run $net [list $spine_x $stop_y] [list $tap_x $tap_y]]
  }

  # Band tree
  set middle [trunk_run clock_${side}_middle $foot [list $spine_x $south_y] [list $spine_x $middle_y]]
  foreach half {0 1} {
    set quarter_y [expr {$core_y0 + (2 * $half + 1) * $band}]
    set quarter [trunk_run clock_${side}_quarter_$half $middle [list $spine_x $middle_y] [list $spine_x $quarter_y]]
    foreach index [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      lassign [dict get $taps ${side}_$index] tap_x tap_y
      dict set feeds ${side}_$index [trunk_run clock_${side}_band_$index $quarter [list $spine_x $quarter_y] [list $tap_x $tap_y]]
    }
  }
}
# The two ring taps share a run to the point between them
lassign [dict get $taps ring_west] ring_west_x ring_y
lassign [dict get $taps ring_east] ring_east_x
set ring_x [expr {($ring_west_x + $ring_east_x) / 2.0}]
set ring_net [trunk_run clock_ring $root_net [list $pin_x $south_y] [list $ring_x $ring_y]]
foreach tap {ring_west ring_east} {
  lassign [dict get $taps $tap] x y
  dict set feeds $tap [trunk_run clock_$tap $ring_net [list $ring_x $ring_y] [list $x $y]]
}

# Taps
# A tap buffer drives only the sinks of its kind. Its input is the trunk net for now;
# clock_balance.tcl puts padding buffers in front of it after the tree is built.
set ::clock_tap_nets {}
dict for {key iterms} $sinks {
  lassign $key tap kind
  lassign [dict get $taps $tap] x y
  set tap_net [clock_buffer clock_tap_${tap}_$kind $tap_master $x $y [dict get $feeds $tap]]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  lappend ::clock_tap_nets [$tap_net getName]
  utl::info FLW 525 [format "tap %s %s: %d sinks at %.0f %.0f" $tap $kind [llength $iterms] $x $y]
}

# SRAM clock buffers
# Each macro's buffer sits at its clock pins and is fed from the trunk node of
# the corridor that its pins face.
foreach sram $srams {
  set x 0.0
  set y 0.0
  foreach pin {A_CLK B_CLK} {
    set box [[$sram findITerm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
  }
  set best ""
  set best_distance 1e9
  dict for {tap point} $taps {
    lassign $point tap_x tap_y zone
    if {$zone ne "corridor"} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  regexp {g_channel\\?\[(\d+)\\?\]} [$sram getName] -> channel
  set sram_net [clock_buffer clock_sram_$channel $sram_master $x $y [dict get $feeds $best]]
  foreach pin {A_CLK B_CLK} {
    [$sram findITerm $pin] connect $sram_net
  }
  utl::info FLW 526 "channel $channel SRAM clocked from the $best corridor node"
}

utl::info FLW 527 "[llength $::clock_trunk_buffers] trunk, tap and SRAM buffers, [llength $::clock_tap_nets] tap nets"

# Gates that were moved or copied to their registers' centroid, and the new
# buffers, can share a site. The tree builder dropped one of two gates on the
# same point of a tap net and left its clock pin open (run route_base_3), so
# every cell is legalized before the tree is built.
detailed_placement
check_clock_pins "before the tree"
