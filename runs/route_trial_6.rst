Event counters left to the placer (route_trial_6)
=================================================

Commit 979da9c left the core's 17 event counters (``u_ring_cdc.counts``, 12
bits each) out of the ring site and the ring taps, after ``signoff_base_4``
had found the gates of their carry chains scattered through the site's gaps.
``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of 979da9c as
a release run and stopped at global routing, so this is recorded as a trial.

Result:

- The ring site held 1,534 cells in 78 rows up to y = 313.7 um, 50% full.
- After the tree and its repair (the flow's log, placement parasitics), setup
  read -0.73 ns and hold +0.05 ns. Own timing of the tree database at slow
  with the same parasitics: 26 endpoints under zero, 23 of them in channel
  6's buffer controller (occupancy, truncation flag, staging entries, worst
  -0.694 ns) and three on the counters, the worst ``counts[96]`` to
  ``counts[99]`` at -0.733 ns.
- That counter's registers lay within x = 1,792 to 1,870 um and y = 19 to
  204 um, and its snapshot bits in one column (x = 1,928 to 1,947 um, y = 30
  to 166 um), but the gates of its chain lay at x = 1,672 to 2,209 um and
  y = 22 to 193 um, with hops of up to 500 um between neighbouring gates.
  The site is half full of fixed cells and the placer's density target is
  66%, so little room is left there for other cells; that this is what
  pushed the gates apart is a reading of the layout, not a measurement.
- Global routing ended with an overflow of 53 (Metal2 7, Metal3 17, Metal4 8,
  Metal5 21) and stopped the run (GRT-0116): 42 of the 48 congested cells lay
  over the ring site, x = 1,656 to 2,153 um and y = 0 to 158 um, and 6 beside
  the east SRAM column at y = 994 to 1,022 um. ``signoff_base_4`` had none.

Leaving the counters to the placer did not keep their gates together, and
added their wires to the routing over the site. ``route_trial_7`` tried the
snapshot bit by bit and the counters packed with their logic.
