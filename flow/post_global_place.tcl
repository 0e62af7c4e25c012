# After global placement: the channel flags held beside their staging FIFOs and
# the ring at its site while the rest is placed again, then the scan chains
source [file join $::env(WATERFALL_FLOW_DIR) channel_flags.tcl]
source [file join $::env(WATERFALL_FLOW_DIR) ring_site.tcl]
foreach inst $::channel_flags {
  $inst setPlacementStatus PLACED
}
source [file join $::env(WATERFALL_FLOW_DIR) scan_stitch.tcl]
