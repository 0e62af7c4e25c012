# Timing ECO of the late kit update on its own routed database
# Environment: UPDATE_KIT (the updated kit), UPDATE_DB (the routed database of the
# update), UPDATE_PARASITICS (sign-off's SPEF of that database with the updated
# rules), UPDATE_RESULTS, UPDATE_SETUP_MARGIN, UPDATE_HOLD_MARGIN,
# UPDATE_ROUTE_THREADS
#
# The update's first stage (update.tcl) repairs against the release's parasitics
# and then routes the design again, which moves every wire that timing was read
# on. On the signoff_base_3 database it read -0.198 ns of setup after its repair
# and sign-off read -2.217 ns, with capacitance misses, once it was routed. This
# stage repairs the routed result against sign-off's own parasitics of it, as the
# release's timing ECO does, and routes only the nets that it changes.

set kit $::env(UPDATE_KIT)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set withdrawn [regexp -all -inline {\S+} [read [open $kit/withdrawn.txt]]]

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(UPDATE_DB)
set ::clock_tree_built 1
read_sdc constraints/waterfall_tdm.sdc
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} $withdrawn]

# Layer values of the updated kit, scaled per corner as sign-off reads them
source eco/update_common.tcl
source $kit/setRC.tcl
scale_rc_for_signoff $kit/setRC.tcl

set block [ord::get_db_block]

remove_fillers
set masters [instance_masters $block]
set before [signal_nets $block]

# Unchanged nets keep sign-off's SPEF; the nets that repair changes are estimated
# from placement. Estimates from global routes stopped repair_design with RSZ-0074
# on the signoff_base_3 trial, where routes reached one pin of two. Global routing
# still runs, for the guides of the changed nets.
global_route
estimate_parasitics -placement
read_spef -corner slow $::env(UPDATE_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(UPDATE_PARASITICS)/fast_1p32V_m40C.spef
puts [format "Update timing start: slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(UPDATE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(UPDATE_HOLD_MARGIN) -max_buffer_percent 10 -verbose
puts [format "Update timing repaired: slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]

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
utl::info FLW 731 "$ripped nets to route again"
global_route -end_incremental -allow_congestion
if {[route_with_antennas $::env(UPDATE_RESULTS)/update_timing_route_drc.rpt $::env(UPDATE_ROUTE_THREADS)]} {
  utl::warn FLW 732 "antenna violations remain after the update's timing ECO"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $::env(UPDATE_RESULTS)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx/IHP_rcx_patterns.rules
write_spef $::env(UPDATE_RESULTS)/update_timing_end.spef
read_spef $::env(UPDATE_RESULTS)/update_timing_end.spef
puts [format "Update timing end (nominal updated rules): slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
