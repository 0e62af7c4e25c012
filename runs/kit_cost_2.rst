Cost of the late kit update on the signoff_base_6 database (kit_cost_2)
=======================================================================

The method of ``kit_cost_1``, on the final database of the release run of
280c0b8 (``signoff_base_6``, SIGNOFF PASS): ``make -f eco/kit.mk kit-cost``
with ``UPDATE_RELEASE`` set to that run's results and ``KIT_COST_NORMAL`` to
that run's own sign-off SPEF, from the checkout of ``update_trial_3``. Sign-off
extracted the database again with the updated rules, and
``eco/update_cost.tcl`` timed both SPEFs at slow as sign-off does. With the
kit's rules the worst slack over all endpoints came to +0.226 ns, the figure
that sign-off itself reported for that database.

================================  =========  ========  =========  ========  ========
Path class                        Endpoints  Kit       Updated    Lost      Failing
================================  =========  ========  =========  ========  ========
packer loop                       145        +0.408    +0.156     0.252     0 to 0
SRAM read                         256        +1.536    +1.516     0.019     0 to 0
crossbar to frame register        128        +0.238    -0.346     0.585     0 to 5
input ports to registers          519        +2.060    +2.013     0.047     0 to 0
registers to output ports         140        +2.735    +2.648     0.087     0 to 0
all endpoints                     21,960     +0.226    -0.346     0.572     0 to 8
================================  =========  ========  =========  ========  ========

Slack in ns at slow, the updated capacitance alone, with the release's cells
(no withdrawn cell swapped or taken out). The crossbar paths to the frame
register lose 0.585 ns, more than the 0.369 ns of ``kit_cost_1`` and more than
the 0.40 ns margin of the plan; the packer loop loses 0.252 ns. The release's
+0.226 ns therefore does not carry the update by itself: the update level's
own timing repair has to close the crossbar paths, as it did in
``update_trial_3``.
