# Liberty timing model of one corner, from the final database and its sign-off parasitics

set corner $::env(VIEWS_CORNER)
foreach library [dict get $::env(VIEWS_LIBS) $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# Mission mode, timed like sign-off. The model moves port delays aside, so the
# budgets are read against the bare clocks.
set sdc_mode func
set constraints constraints/views.sdc
if {[info exists ::env(VIEWS_CONSTRAINTS)]} {
  set constraints $::env(VIEWS_CONSTRAINTS)
}
source $constraints
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEWS_SPEF)] 1]
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /

write_timing_model -library_name waterfall_tdm_$corner -cell_name waterfall_tdm $::env(VIEWS_MODEL)
