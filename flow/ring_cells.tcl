# Cells that the ring site holds and the ring taps clock: every cell of the
# register ring's modules, the core's event counters among them. Leaving the
# counters to the placer did not keep their gates together and overflowed global
# routing over the site (route_trial_6).
proc ring_site_cell {name} {
  regexp {^u_ring_(cdc|regs)\.} $name
}
