# Cells that the ring site holds and the ring taps clock
# The register ring's modules, but not the core's event counters. The counters
# count in the core clock and feed only the counter snapshot and themselves.
# Packed into the site they lay among its columns with their carry chain's gates
# scattered in the gaps, drive-1 cells on 34 to 130 fF over 18 levels, and missed
# setup by 1.330 ns at sign-off (signoff_base_4). Left to the placer they keep
# their logic with them, like the rest of the core, and go to the core's taps.
proc ring_site_cell {name} {
  expr {[regexp {^u_ring_(cdc|regs)\.} $name] && ![regexp {^u_ring_cdc\.counts\\?\[} $name]}
}
