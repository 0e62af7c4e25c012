Cost of the late kit update on the last release database
========================================================

The plan kept 0.25 ns of setup slack at slow for the late kit update, which
raises Metal2 to Metal5 capacitance by 12%. This run measured what the update
costs on the best routed database that exists, the final database of the
release run ``signoff_base_2`` (stock clock tree, timing ECO of ``eco_base_3``).

Method
------

``eco/kit_update.py`` derived the updated kit into ``build/kit`` from the
installed one: the extraction rules with the ground and coupling capacitance
of Metal2 to Metal5 times 1.12, and the same for the flow's layer RC. Sign-off
extracted the database twice with its own extractor, once with the kit's rules
(the release run's own SPEF) and once with the updated rules
(``signoff run signoff/waterfall_tdm_eco.toml --only parasitics`` on the
release database). ``eco/update_cost.tcl`` timed each SPEF at slow as sign-off
does (mission-mode constraints, propagated clocks, 5% OCV) and grouped the
worst setup slack by path class; ``make -f eco/kit.mk kit-cost`` runs both.
With the kit's rules the worst slack over all endpoints came to -3.279 ns,
the figure that sign-off itself reported for that database.

Result
------

================================  =========  ========  =========  =========  ========
Path class                        Endpoints  Kit       Updated    Lost       Failing
================================  =========  ========  =========  =========  ========
packer loop                       145        +0.322    +0.037     0.284      0 to 0
SRAM read                         256        -0.027    -0.132     0.105      1 to 8
crossbar to frame register        128        -0.081    -0.450     0.369      2 to 17
input ports to registers          519        +0.911    +0.873     0.038      0 to 0
registers to output ports         140        +2.738    +2.660     0.078      0 to 0
all endpoints                     21,906     -3.279    -3.943     0.663      41 to 140
================================  =========  ========  =========  =========  ========

Slack in ns at slow. The crossbar paths to the frame register lose most,
0.369 ns, since they are the longest wires on Metal2 to Metal5 (the crossbar
slices run the height of the east region). The packer loop loses 0.284 ns.
The worst endpoints over all lay outside these classes, in the channel 5
buffer controller of that run, and lost 0.663 ns.

Decision
--------

0.25 ns does not cover the two classes that the update hits hardest, so the
release keeps 0.40 ns of setup slack at slow on sign-off's parasitics, the
crossbar's 0.369 ns with a little room. The release's timing ECO repairs setup
to that margin. The figures rest on a database whose tree has since been
replaced, so they are measured again on the next routed release.
