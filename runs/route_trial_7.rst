Counter snapshot bit by bit, and the counters packed with their logic (route_trial_7)
=====================================================================================

Two trials after ``route_trial_6``, each ``make flow-cts flow-grt`` from a
clean checkout of its own trial commit, which was not landed; the changes
are described here. Both ran beside other runs on the machine.

Trial A, counter snapshot bit by bit
------------------------------------

The counters were left to the placer as in ``route_trial_6``, and the ring
site laid out the counter snapshot and its ring-side mirror in the order of
their bit index instead of their x in the first placement.

- Ring site: 1,534 cells in 78 rows up to y = 313.7 um, 50% full.
- After the tree and its repair (the flow's log, placement parasitics):
  setup -1.02 ns, hold +0.05 ns. Own timing of the tree database at slow:
  41 endpoints under zero, 39 in the buffer controllers, the worst channel
  6's ``occupancy[3]`` to ``occupancy[9]`` at -1.021 ns, and 2 on the
  counters.
- Stopped after the tree stage: ``route_trial_6`` had already shown each
  counter's snapshot bits in one column, so laying them out by bit index
  could not bring the counter's gates together.

Trial B, counters packed with their logic
-----------------------------------------

The counters stayed in the ring site, and every gate whose loads were only
counter registers or such gates went into the site with them (727 gates,
found from the registers backwards), each just ahead of the register that it
feeds, with the counters, the snapshot and the mirror in bit order.

- Ring site: 2,465 cells in 96 rows up to y = 381.8 um, 49% full.
- After the tree and its repair: setup -1.42 ns, hold +0.05 ns. Own timing
  at slow: 46 endpoints under zero, 24 in the buffer controllers (the worst
  channel 6's ``occupancy[2]`` to ``occupancy[8]``, -1.420 ns), 20 on the
  counters (the worst ``counts[36]`` to ``counts[41]``, -1.221 ns) and 2 in
  the frame scheduler's bunch counter.
- The counter's chain still lay over x = 1,948 to 2,135 um and y = 72 to
  265 um: the site fills columns 20 um wide, so a counter and its gates ran
  over several columns, and gates shared between counters were not packed.
- Stopped during global routing: the tree stage was already worse than
  ``signoff_base_4`` on both classes.

Channel 6's admission paths
---------------------------

In trial B channel 6's occupancy register was split: 3 of its 11 bits lay in
the west strip (from x = 220 um) and 8 east of x = 1,700 um, and part of its
admission logic at x = 1,768 to 1,808 um beside the ring site. The worst path
went from ``occupancy[2]`` in the west to the east, back west through the
admission logic, and east again to ``occupancy[8]``. In
both trials and in ``signoff_base_4``, the channels' truncation, loss and
over-watermark flags lay at the east end beside the counters and the frame
scheduler (design review C8). This is the cause that commit fb472b5 works
on; the counters stay in the site as in ``signoff_base_4``.
