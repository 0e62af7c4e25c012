# Timing pass on a routed database against sign-off's own parasitics of it
# Environment: TIMING_LIBERTY (folder of the kit's Liberty files), TIMING_SETRC,
# TIMING_DONT_USE (cells kept out), TIMING_DB,
# TIMING_PARASITICS (sign-off's SPEF of TIMING_DB), TIMING_RESULTS,
# TIMING_SETUP_MARGIN, TIMING_HOLD_MARGIN (repair margins), TIMING_SETUP_TARGET,
# TIMING_HOLD_TARGET (slack at which the pass changes nothing),
# TIMING_REPAIR (0: measure only), TIMING_ROUTE_THREADS
#
# A repair on a routed database estimates the nets that it changes from
# placement, and detailed routing lays them down differently, so
# flow/timing_rounds.sh runs this pass in rounds, each on sign-off's SPEF of the
# last routed result, until a round finds the targets met. Each of the func and
# shift modes is timed under its own case analysis, as sign-off times it, and the
# targets hold for both. The verdict goes to timing_pass.status in TIMING_RESULTS:
# met, repaired or missed.
set liberty $::env(TIMING_LIBERTY)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $liberty/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $liberty/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(TIMING_DB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} $::env(TIMING_DONT_USE)]

# Layer values of the kit, scaled per corner as sign-off reads them
source flow/eco_common.tcl
source $::env(TIMING_SETRC)
scale_rc_for_signoff $::env(TIMING_SETRC)

set block [ord::get_db_block]

remove_fillers
set masters [instance_masters $block]
set before [signal_nets $block]

# Unchanged nets keep sign-off's SPEF; the nets that repair changes are estimated
# from placement. Estimates from global routes stopped repair_design with RSZ-0074
# on the signoff_base_3 trial, where routes reached one pin of two.
estimate_parasitics -placement
read_spef -corner slow $::env(TIMING_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(TIMING_PARASITICS)/fast_1p32V_m40C.spef

# The port budgets count from the register nearest the mean clock arrival, so
# the constraints are read once sign-off's parasitics are in, as sign-off
# reads them. Shift comes first, so that repair starts in func.
set ::clock_tree_built 1
source flow/eco_modes.tcl
timing_mode shift
# Output loads reach the parasitic networks only when these are read again
read_spef -corner slow $::env(TIMING_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(TIMING_PARASITICS)/fast_1p32V_m40C.spef

# Both modes against the targets
set start [dict create shift [timing_figures "Timing pass start"]]
timing_mode func
dict set start func [timing_figures "Timing pass start"]
puts [format "Timing pass start: %d slew and %d capacitance misses" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set met 1
dict for {mode figures} $start {
  if {[dict get $figures setup] < $::env(TIMING_SETUP_TARGET) || [dict get $figures hold] < $::env(TIMING_HOLD_TARGET)} {
    set met 0
  }
}
set status_file [open $::env(TIMING_RESULTS)/timing_pass.status w]
if {$met} {
  puts $status_file met
  close $status_file
  utl::info FLW 734 "targets met in func and shift: setup $::env(TIMING_SETUP_TARGET) ns, hold $::env(TIMING_HOLD_TARGET) ns"
  exit
}
if {!$::env(TIMING_REPAIR)} {
  puts $status_file missed
  close $status_file
  utl::warn FLW 735 "targets missed in func or shift in the last round: setup $::env(TIMING_SETUP_TARGET) ns, hold $::env(TIMING_HOLD_TARGET) ns"
  exit
}
puts $status_file repaired
close $status_file

# Global routing gives the guides of the nets that repair changes. The
# parasitics are set up again after it, as above.
global_route
estimate_parasitics -placement
read_spef -corner slow $::env(TIMING_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(TIMING_PARASITICS)/fast_1p32V_m40C.spef
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Buffers stay, so that the enable buffers placed by location in
# flow/clock_trunk.tcl are not taken back on paths with slack to spare
# Setup repair goes on without buffering where rebuffering stops on RSZ-0074,
# and swaps no pins, since the SPEF does not follow a swap (flow/eco_modes.tcl).
repair_setup_or_size $::env(TIMING_SETUP_MARGIN)
# With WEAK_DRIVER_SLEW set (the kit update's rounds), weak drivers that repair
# left on paths below the margin get a buffer each (flow/weak_drivers.tcl)
if {[info exists ::env(WEAK_DRIVER_SLEW)]} {
  source flow/weak_drivers.tcl
  buffer_weak_drivers $::env(TIMING_SETUP_MARGIN) $::env(WEAK_DRIVER_SLEW) sg13g2_buf_4
}
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -max_buffer_percent 10 -verbose
repair_shift $::env(TIMING_SETUP_MARGIN) $::env(TIMING_HOLD_MARGIN) -max_buffer_percent 10
timing_figures "Timing pass repaired"
timing_mode shift
timing_figures "Timing pass repaired"

# Only new and resized cells move in legalization
set movable [legalize_changed $block $masters]
utl::info FLW 730 "$movable new or resized cells legalized"

# Nets whose pins changed, and nets left without a complete route, are routed again
set after [signal_nets $block]
set ripped 0
dict for {name signature} $after {
  set net [$block findNet $name]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne $signature}]
  set unrouted [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"}]
  if {!$changed && !$unrouted} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr ripped
}
incr ripped [take_up_access_nets $block]
utl::info FLW 731 "$ripped nets to route again"
global_route -end_incremental -allow_congestion
if {[route_with_antennas $::env(TIMING_RESULTS)/timing_pass_route_drc.rpt $::env(TIMING_ROUTE_THREADS)]} {
  utl::warn FLW 732 "antenna violations remain after the timing pass"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $::env(TIMING_RESULTS)/6_1_fill.odb
