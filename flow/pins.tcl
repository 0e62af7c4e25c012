# Pin placement by edge, following the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Vertical edges take Metal3 pins on the 0.42 um track grid, horizontal edges
# Metal2 pins on the 0.48 um grid.
proc place_edge_pin {name edge position} {
  upvar 1 die_x1 die_x1 die_y1 die_y1
  switch $edge {
    west  { set layer Metal3; set pitch 0.42; set size {0.80 0.30} }
    east  { set layer Metal3; set pitch 0.42; set size {0.80 0.30} }
    north { set layer Metal2; set pitch 0.48; set size {0.30 0.80} }
    south { set layer Metal2; set pitch 0.48; set size {0.30 0.80} }
  }
  set position [expr {round($position / $pitch) * $pitch}]
  switch $edge {
    west  { set location [list 0.40 $position] }
    east  { set location [list [expr {$die_x1 - 0.40}] $position] }
    north { set location [list $position [expr {$die_y1 - 0.40}]] }
    south { set location [list $position 0.40] }
  }
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 201 "port $name not found"
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# West edge: channel c in the c-th eighth of the core from the north, valid and
# trigger primitive first, then the data word from bit 31 down
set channel_band [expr {($core_y1 - $core_y0) / 8.0}]
set pin_pitch 3.36
for {set channel 0} {$channel < 8} {incr channel} {
  set names [list "ch_valid\[$channel\]"]
  for {set bit 4} {$bit >= 0} {incr bit -1} {
    lappend names "ch_tp\[[expr {5 * $channel + $bit}]\]"
  }
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend names "ch_data\[[expr {32 * $channel + $bit}]\]"
  }
  set centre [expr {$core_y1 - ($channel + 0.5) * $channel_band}]
  set y [expr {$centre + ([llength $names] - 1) * $pin_pitch / 2.0}]
  foreach name $names {
    place_edge_pin $name west $y
    set y [expr {$y - $pin_pitch}]
  }
}

# East edge: frame word in bit order from the north, then start of frame and valid
set names {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend names "frame_data\[$bit\]"
}
lappend names frame_sof frame_valid
set pin_pitch [expr {floor(($core_y1 - $core_y0 - 40.0) / [llength $names] / 0.42) * 0.42}]
set y [expr {$core_y1 - 20.0}]
foreach name $names {
  place_edge_pin $name east $y
  set y [expr {$y - $pin_pitch}]
}

# North edge: fast commands in the middle, where they fan out west to the channels
# and east to the scheduler, slow control over the east region
set east_region [expr {$core_x1 - 260.0}]
set x [expr {($core_x0 + $core_x1) / 2.0 - 10.0}]
foreach name {fc_l1a fc_bcr throttle} {
  place_edge_pin $name north $x
  set x [expr {$x + 10.0}]
}
set x [expr {$east_region - 40.0}]
for {set bit 7} {$bit >= 0} {incr bit -1} {
  place_edge_pin "sc_data\[$bit\]" north $x
  set x [expr {$x + 10.0}]
}

# South edge: clock and reset entry in the middle, test controls beside them, the
# ring under the ring registers at the east end
set centre [expr {($core_x0 + $core_x1) / 2.0}]
place_edge_pin clk south $centre
place_edge_pin rst_n south [expr {$centre - 10.0}]
place_edge_pin scan_en south [expr {$centre + 10.0}]
place_edge_pin test_mode south [expr {$centre + 20.0}]
set x [expr {$core_x1 - 130.0}]
foreach name {ring_clk ring_rst_n ring_din ring_shift ring_update ring_dout} {
  place_edge_pin $name south $x
  set x [expr {$x + 10.0}]
}

# Scan chain c of 0 to 6 runs in the c-th seventh of the core from the west, and
# chain 7 holds the ring registers
set stripe [expr {($core_x1 - $core_x0) / 7.0}]
for {set chain 0} {$chain < 7} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $stripe}]
  if {abs($x - $centre) < 40.0} {
    set x [expr {$centre - 60.0}]
  }
  place_edge_pin "scan_in\[$chain\]" south [expr {$x - 5.0}]
  place_edge_pin "scan_out\[$chain\]" south [expr {$x + 5.0}]
}
place_edge_pin "scan_in\[7\]" south [expr {$core_x1 - 60.0}]
place_edge_pin "scan_out\[7\]" south [expr {$core_x1 - 50.0}]

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 202 "ports without a place: $unplaced"
}
