The ring site after the channel flags (route_trial_8)
=====================================================

Two trials on top of the channel flags of commit fb472b5 (design review C8),
after the release run of fb472b5 had shown the event counters' chains in
the ring site running long after detailed routing (see ``signoff_base_5``).
Each ran ``make flow-cts flow-grt`` from a clean checkout of its own trial
commit, which was not landed; the changes are described here.

Trial A, counters out of the site
---------------------------------

The counters were left out of the ring site and the ring taps, as in
``route_trial_6``, with the channel flags held.

- Ring site: 1,534 cells in 78 rows up to y = 313.7 um, 50% full; 24
  channel flags held.
- After the tree and its repair (the flow's log, placement parasitics):
  setup -0.49 ns, hold +0.05 ns. Own timing at slow: 31 endpoints under
  zero, 24 in the buffer controllers (the worst channel 0's
  ``occupancy[2]`` to its staging entries, -0.490 ns), 4 in the windows,
  2 on the counters and 1 in the packer.
- Stopped after the tree stage, since trial B was clean there.

Trial B, the site packed at 40%
-------------------------------

The counters stayed in the site, and the site's columns were packed to 40%
instead of 55% (rows until the ring fills 35% of them).

- Ring site: 1,738 cells in 128 rows up to y = 502.7 um, 35% full; 24
  channel flags held.
- After the tree and its repair: setup +0.34 ns, hold +0.05 ns (5 endpoints
  under zero before the repair). Own timing at slow: no endpoint under
  zero.
- Global routing stopped the run with an overflow of 16 (Metal5 15, Metal3
  1; GRT-0116), all of it at x = 1,900 to 2,000 um and y = 0 to 200 um, over
  the south of the ring site. Metal5 demand rose to 234,401 from 202,301 in
  the release run of fb472b5.

The site at 40% gives the counters room at the tree stage but overflows
Metal5 at its south end. The same area held the worst counter chain of the
release run of fb472b5 (gates at x = 1,889 to 2,183 um, y = 45 to 155 um,
up to 300 um apart) and ``route_trial_6``'s overflow. The cause of that hot
spot has not been found yet. In the release run of fb472b5 the bits of one
counter (``counts[96]`` to ``counts[107]``) again lay at both ends of their
site column, y = 26 to 61 um and y = 261 to 352 um, since the site orders a
clock group's registers by their x in the first placement.
