Ring registers packed in the order of their names (route_trial_5)
=================================================================

Commit 6ee43fe changed ``flow/ring_site.tcl`` so that within each clock group
the ring registers follow their names instead of their x in the first
placement, after the release run ``signoff_base_4`` had found the bits of one
12-bit event counter (``u_ring_cdc.counts``, 17 counters of 12 bits) at both
ends of a ring-site column, 300 um apart, and the counters' carry chains
missing setup by 1.330 ns. ``make flow-grt`` ran from a clean
checkout of 6ee43fe.

Result:

- The bits now sit in neighbouring rows (``counts[16]`` to ``counts[31]``,
  bits of the second and third counters, at y = 192.8 to 249.5 um, one
  column).
- After the tree and its repair, 63 endpoints missed setup with placement
  parasitics, the worst again on the ring counter, ``counts[24]`` to
  ``counts[29]``, -1.482 ns (the release run read -0.44 ns there, on
  channel 6): 32 staging-FIFO entries, 15 occupancy counters and 2
  truncation flags of the buffer controllers, and 14 counter bits.
- Global routing ended with an overflow of 5 on Metal5 (GRT-0116), where the
  release run had none.

The counter's logic is not part of the packing (flat synthesis names its
cells apart from the ring modules), and the placer left the carry chain's
gates far from the registers: nand2_1 and nor2_1 cells drove 34 to 130 fF,
0.5 to 1.0 ns each, over 18 levels. The capture register's clock arrived
0.33 ns before the launch register's, within one tap. Packing the bits
together does not reach that cause, and the run was worse at both stages, so
the change was taken back before the next landing. Placing the counter's
logic with its registers (its fan-in cone into the ring packing), and the
0.33 ns spread within the ring tap, are the causes to work on.
