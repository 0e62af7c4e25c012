# Constraints of one mode as timed on the final database, written out flat

define_corners {*}[dict keys $::env(VIEWS_LIBS)]
dict for {corner libraries} $::env(VIEWS_LIBS) {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_DB)
foreach corner [dict keys $::env(VIEWS_LIBS)] {
  set spef [file join $::env(VIEWS_OUT) waterfall_tdm_$corner.spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# With all three corners loaded, each port budget names the register nearest the
# mean clock arrival at every corner, so one file serves them all.
set ::clock_tree_built 1
source constraints/$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
