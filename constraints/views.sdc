# waterfall_tdm constraints of the mode in sdc_mode, without driving cells, for the timing views
if {![info exists sdc_mode] || $sdc_mode ni {func shift}} {
  error "views.sdc: set sdc_mode to func or shift before reading it"
}

# write_timing_model counts a port's driving cell into every arc from that port,
# the clock ports included, and the chip brings its own drivers. We therefore
# read the block's constraints with set_driving_cell turned into a no-op.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] waterfall_tdm.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
