=====================================================================
Run top-28: the top on the partition of run part-24
=====================================================================

.. ------------------------------------------------------------------------
.. top-28.rst  flat hold short on the ingest inputs
.. ------------------------------------------------------------------------

The top on the partition of run part-24 (144.288 um deep, trunk free),
with the M5 and M7 straps at their places against the partitions' edges.
The global route left 319 gcell edges up to 6 tracks over, and the
detailed route closed. The second routed repair added 174 hold cells, and
its route stopped with 24 markers over ``u_part1``. A further router call
goes on from its own wires, so the repair now calls the router up to
``ECO_ROUTE_CALLS`` (2) more times; the run closed on the second.

==========================  ===============  ===============
figure                      top-27           top-28
==========================  ===============  ===============
partition                   part-21          part-24
clock tree levels           21               18
register latency, SS        309 to 568 ps    294 to 529 ps
hold cells                  829              1,089
on scan paths only          31               48
on inputs                   101              35
elsewhere                   697              1,006
setup at SS (flow)          +4.1 ps          +24.0 ps
hold at FF (flow)           +8.6 ps          -8.1 ps
flat setup at SS            not run          +24.0 ps
flat hold at FF             not run          -9.1 ps
==========================  ===============  ===============

The flat check failed on hold, at -9.1 ps from ``in_data[19]`` to
``u_ingest.beat_data_q[19]``. The repair had met these inputs with 3 ps
of ``ECO_PORT_HOLD_MARGIN`` against the reference register that it chose
on the extraction, while the flow's final report and flat timing chose
theirs before reading the extraction, and another register 11.2 ps away.
The top's margin goes back to 15 ps, and the flow's final report now reads
the constraints on the extraction, as sign-off does (run top-29).
