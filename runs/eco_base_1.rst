Timing ECO on the routed layout
===============================

The routed layout of ``route_base_1`` missed setup by 0.624 ns, so a scripted
ECO stage (``flow/eco.tcl``, ``make flow-eco``) repairs it on the routed
database and writes variant ``eco``, which ORFS then finishes with its final
report and GDS. It removes the fill, routes globally afresh (the database's
guides miss the last antenna diodes) and repairs setup to a 0.35 ns margin and
hold to 0.08 ns. Legalization moves only new and resized cells, every net whose
pins changed is ripped up and routed again incrementally, and antenna repair,
fill and the supply connections follow. It runs in 27 minutes on 8 threads.

First attempt
-------------

Repair first read global-route parasitics, which it reached +0.10 ns with::

    ECO global route: slow setup WNS -0.431 ns TNS -0.835 ns, fast hold WNS -0.023 ns
        final |       0 |      47 |       40 |      0 |    39 |    +0.0% |    0.104 |        0.0 |        0.0 |     10 | u_packer.packet_last\[10\]$_DFFE_PN0P_/D

Extracted again, the result still missed by 0.215 ns, on the crossbar path from
``u_packer.slot_channel[3]`` to ``u_frame_sched.frame_data[27]``. A buf_1 there
drove 0.274 pF and an inv_1 0.184 pF, nets that global routing had estimated far
lower, so repair never saw them. Two early attempts also failed on the way. One
called ``global_route -start_incremental`` on the stored guides and stopped
with RSZ-0074 (a route to 1 pin of 2, a diode from the last antenna round). The
other extracted parasitics before routing, and the router then refused the
patches that extraction had changed (DRT-1010, non-orthogonal wires).

Second attempt
--------------

Repair now reads the final report's SPEF for every net and estimates only the
nets that it changes. It started from exactly the final report's figures and
ended at -0.113 ns in its own view, on ``u_packer.take[9]``. It inserted 85
buffers, upsized 93 cells and added 1 hold buffer. 723 nets were routed again,
and one antenna round added 4 diodes::

    ECO start: slow setup WNS -0.624 ns TNS -1.701 ns, fast hold WNS -0.063 ns
    ECO end: slow setup WNS 0.044 ns TNS 0.000 ns, fast hold WNS 0.064 ns

=======================  ============  ==============  ==============
Figure                   Routed        First ECO       Second ECO
=======================  ============  ==============  ==============
Setup WNS at slow (ns)   -0.624        -0.215          0.044
Setup TNS at slow (ns)   -1.701        -0.215          0.000
Hold WNS at fast (ns)    -0.063        -0.011          0.064
Cells                    75,770        76,090          76,071
Cell area (um2)          1,273,455     1,278,657       1,278,297
=======================  ============  ==============  ==============

The figures are from the flow's nominal extraction, one SPEF for both corners.
The worst endpoints are the packer loop (``slot_index[17]`` at 0.04 ns,
``take[9]`` at 0.13 ns, ``packet_last[10]`` at 0.17 ns). The release needs
0.25 ns at slow, which sizing alone does not reach on this placement, and
sign-off's slow corner reads max RC, which is worse. The clock figures are those
of ``route_base_1`` within 2 ps.
