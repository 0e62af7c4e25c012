# Channel flags beside their admission logic
# Each channel's truncation and loss flags feed the event counters at the ring
# site, and its over-watermark flag the frame scheduler's throttle, both at the
# east end of the die, while the logic that sets them is the channel's admission
# beside its staging FIFO. The placer put these flops beside their loads and
# pulled the admission logic and part of the occupancy register after them: in
# signoff_base_4, 20 of the 24 flags lay east of x = 1,700 um and 5 of channel
# 6's 11 occupancy bits with them, and channel 6's admission paths crossed the
# die up to three times (-0.24 ns at sign-off, -1.42 ns at the tree stage of
# route_trial_7). Each flag is held beside its channel's FIFO count register (the
# one nearest the count's centroid in the first global placement, so never over
# a macro), the heart of the admission, while the design is placed again in
# ring_site.tcl, so that only the flag's output crosses the die, from register
# to register. post_global_place.tcl frees the flags afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78
set ::channel_flags {}
for {set channel 0} {$channel < 8} {incr channel} {
  set counts {}
  set flags {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^g_channel\\\\?\\\[$channel\\\\?\\\]\\.u_buffer\\.(.*)" $name -> local]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[regexp {^fifo_count} $local]} {
      lappend counts $inst
    } elseif {[regexp {^(trunc_event|lost_event|chan_over)\$} $local]} {
      lappend flags $inst
    }
  }
  if {[llength $counts] != 5 || [llength $flags] != 3} {
    utl::error FLW 546 "channel $channel: [llength $counts] FIFO count flops and [llength $flags] flags, expected five and three"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $counts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / 5}]
  set mean_y [expr {$sum_y / 5}]
  set anchor ""
  set best 1e18
  foreach inst $counts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best} {
      set best $distance
      set anchor [$inst getLocation]
    }
  }
  lassign $anchor x y
  set row 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flags] {
    $inst setLocation $x [expr {$y + round($row * $row_height * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend ::channel_flags $inst
    set row [expr {$row >= 0 ? -($row + 1) : -$row}]
  }
}
utl::info FLW 545 "[llength $::channel_flags] channel flags held beside their FIFO counts"
