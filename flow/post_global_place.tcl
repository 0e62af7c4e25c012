# After global placement: the ring at its site, then the scan chains
source [file join $::env(WATERFALL_FLOW_DIR) ring_site.tcl]
source [file join $::env(WATERFALL_FLOW_DIR) scan_stitch.tcl]
