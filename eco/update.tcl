# Late kit update on the frozen routed database
# Environment: UPDATE_BASE (results folder of the release), UPDATE_KIT (the updated kit),
# UPDATE_PARASITICS (sign-off's SPEF of the release with the updated rules), UPDATE_RESULTS,
# UPDATE_SETUP_MARGIN, UPDATE_HOLD_MARGIN, UPDATE_ROUTE_THREADS, UPDATE_REROUTE (changed or all)

set kit $::env(UPDATE_KIT)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# Withdrawn cells and the size that takes each one's place
set withdrawn [regexp -all -inline {\S+} [read [open $kit/withdrawn.txt]]]
set substitute [dict create {*}[read [open $kit/substitutes.txt]]]

# The release database still holds the withdrawn cells, so their own Liberty is read
# beside the updated one until they are gone. Repair never picks them.
define_corners slow fast
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_liberty -corner $corner $kit/lib/sg13g2_stdcell_$name.lib
  read_liberty -corner $corner $kit/lib/sg13g2_withdrawn_$name.lib
}
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(UPDATE_BASE)/6_final.odb
source flow/eco_common.tcl
source $kit/setRC.tcl
# Nets that repair changes are estimated as sign-off reads them, at maximum RC
# at slow and minimum RC at fast (the release's timing ECO does the same)
scale_rc_for_signoff $kit/setRC.tcl
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} $withdrawn]

set block [ord::get_db_block]

proc census {block cells} {
  set count [dict create]
  foreach cell $cells {
    dict set count $cell 0
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $count $master]} {
      dict incr count $master
    }
  }
  return $count
}

remove_fillers
set masters [instance_masters $block]
set before [signal_nets $block]
utl::info FLW 710 "withdrawn cells in the release: [census $block $withdrawn]"

# Withdrawn buffers and inverters one size up
# The swap comes ahead of the parasitics, which would otherwise be left pending
# outside the resizer and stop the first repair with EST-0104. Pins and wires stay
# as they are until legalization, so sign-off's SPEF still holds for these nets.
set swapped 0
set delay_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $withdrawn} continue
  if {[dict exists $substitute $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $substitute $master]]
    incr swapped
  } else {
    lappend delay_cells [$inst getName]
  }
}
utl::info FLW 711 "$swapped withdrawn buffers and inverters swapped for the next size"

# Sign-off's parasitics of the updated rules
# Unchanged nets keep sign-off's SPEF, and the nets that the update changes are
# estimated from placement. The release's timing ECO estimated them from global
# routes, but with routes in memory remove_buffers merges the two nets' routes, and
# the routes miss a pin on 24 nets, some of them at delay cells (GRT-0703).
estimate_parasitics -placement
read_spef -corner slow $::env(UPDATE_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(UPDATE_PARASITICS)/fast_1p32V_m40C.spef
# The port budgets count from the register nearest the mean clock arrival, so
# the constraints are read once sign-off's parasitics are in, as sign-off
# reads them. Each mode is timed under its own case analysis.
set ::clock_tree_built 1
source flow/eco_modes.tcl
timing_mode func
# Output loads reach the parasitic networks only when these are read again
read_spef -corner slow $::env(UPDATE_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(UPDATE_PARASITICS)/fast_1p32V_m40C.spef
timing_figures "Update swapped"
timing_mode shift
timing_figures "Update swapped"

# Delay cells out, then hold is repaired with the remaining buffers
remove_buffers {*}[lmap name $delay_cells { sta::find_instance $name }]
set left [census $block $withdrawn]
utl::info FLW 712 "[llength $delay_cells] delay cells to remove, left after removal: $left"
dict for {cell count} $left {
  if {$count} {
    utl::error FLW 713 "$count instances of withdrawn $cell left in the design"
  }
}
timing_figures "Update without withdrawn cells"
timing_mode func
timing_figures "Update without withdrawn cells"

# Repair, with global routing for the guides of the nets that it changes
# Setup repair keeps every buffer, since a removal merges routes (GRT-0703 above),
# swaps no pins, since the SPEF does not follow a swap, and goes on without
# buffering where rebuffering stops on RSZ-0074 (flow/eco_modes.tcl).
set reroute_all [expr {$::env(UPDATE_REROUTE) eq "all"}]
if {!$reroute_all} {
  global_route
  global_route -start_incremental
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_setup_or_size $::env(UPDATE_SETUP_MARGIN)
# Weak drivers that repair left on paths below the margin get a buffer each
source flow/weak_drivers.tcl
buffer_weak_drivers $::env(UPDATE_SETUP_MARGIN) $::env(WEAK_DRIVER_SLEW) sg13g2_buf_4
repair_timing -hold -hold_margin $::env(UPDATE_HOLD_MARGIN) -max_buffer_percent 40 -verbose
repair_shift $::env(UPDATE_SETUP_MARGIN) $::env(UPDATE_HOLD_MARGIN) -max_buffer_percent 40
timing_figures "Update repaired"
timing_mode shift
timing_figures "Update repaired"

# Only new and resized cells move in legalization. Letting every cell move when
# every net is routed again moved unchanged cells by about 100 um on the
# signoff_base_3 trial, among them the ring counter's carry chain, whose worst path
# went from +1.611 ns in the release to -2.217 ns. Locked neighbours can push a
# hold buffer far from where repair put it (294 um once, with 7,266 of them), so
# the timing stage that follows repairs again on the routed result.
set movable [legalize_changed $block $masters]
utl::info FLW 714 "$movable new or resized cells legalized"

# Rip up every net whose pins changed, or every signal net, then route them again
# On a database with 4,615 delay cells to remove and 7,266 hold buffers to add,
# routing only the changed nets (about 29,000 of 79,000) left the global routes
# congested, and the detailed router stalled near 24,000 violations. On the
# signoff_base_3 database (447 delay cells, 423 hold buffers) the 19,275 changed
# nets routed to no violation in about 100 minutes on 6 threads, antenna rounds
# included, with other runs on the machine. UPDATE_REROUTE=all routes every
# signal net again.
set after [signal_nets $block]
set ripped 0
dict for {name signature} $after {
  if {!$reroute_all && [dict exists $before $name] && [dict get $before $name] eq $signature} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr ripped
}
incr ripped [take_up_access_nets $block]
utl::info FLW 715 "$ripped nets to route again"
if {$reroute_all} {
  global_route -allow_congestion
} else {
  global_route -end_incremental -allow_congestion
}
# Antennas on the rerouted nets
if {[route_with_antennas $::env(UPDATE_RESULTS)/update_route_drc.rpt $::env(UPDATE_ROUTE_THREADS)]} {
  utl::warn FLW 716 "antenna violations remain after the update"
}

# Fill, supplies and result
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
utl::info FLW 717 "withdrawn cells after the update: [census $block $withdrawn]"
write_db $::env(UPDATE_RESULTS)/6_1_fill.odb
