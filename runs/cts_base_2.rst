Second clock tree: logic strung along the SRAM back gap
=======================================================

With the test controls fixed, setup repair after the tree reached +0.08 ns at
slow, and hold repair then added 1,177 delay cells. Legalizing them undid
setup::

    [INFO RSZ-0032] Inserted 1177 hold buffers.
    max displacement          215.3 u
    worst slack max -1.45

Cause
-----

The failing paths were the event counters of ``u_ring_cdc``, from
``counts[37]`` to ``counts[41]``. Their gates stood in one line at y = 760 um,
from x = 240 to 1,176 um, which is the 40 um gap between the backs of the SRAM
pairs. The rows there form a strip of eight rows, 1,400 um long, and the placer
had filled it. The hold buffers for ``counter_hold``, which also sat in the
strip, could only be legalized by pushing their neighbours along it, up to
215 um, so the weak counter gates ended up driving 0.07 to 0.09 pF.

Fix
---

The back gap takes a hard placement blockage (``flow/tapcell.tcl``). Hold repair
is now followed by a second setup repair and legalization in
``flow/post_cts.tcl``.

=======================  =========  ==========================
Figure                   This run   Next run (``cts_base_3``)
=======================  =========  ==========================
Setup WNS at slow (ns)   -1.45      0.31
Hold WNS at fast (ns)    0.02       0.05
dlygate cells            1,177      1,633
Cells                    74,663     75,056
=======================  =========  ==========================

Slack here is from placement parasitics, as the flow reports it after the tree.
