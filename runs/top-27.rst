=====================================================================
Run top-27: the top on the 142.992 um partition, M7 straps moved
=====================================================================

.. ------------------------------------------------------------------------
.. top-27.rst  routed, with the partition's deeper clock
.. ------------------------------------------------------------------------

Run top-26 with the M7 straps 2.216 and 7.616 um into the spine, as in
release 1.0. The global route left 348 gcell edges up to 6 tracks over,
and the detailed route closed with no marker.

=====================  ===============  ===============
figure                 top-25           top-27
=====================  ===============  ===============
partition              part-15          part-21
hold cells             1,041            829
on scan paths only     168              31
on inputs              34               101
elsewhere              839              697
clock tree levels      16 (1.0)         21
register latency, SS   263 to 491 ps    309 to 568 ps
                       (1.0)
setup at SS (flow)     +27.9 ps         +4.1 ps
hold at FF (flow)      +14.7 ps         +8.6 ps
=====================  ===============  ===============

The partition of run part-21 clocks its registers at a mean of 232.5 ps
at SS, against 180.2 ps in release 1.0, because its SRAM buffers load the
trunk (``runs/part-23.rst``). The top matched that with a tree 80 ps
deeper, and its worst path, from ``out_ready`` to the egress occupancy
count, now counts its 360 ps budget from a reference register at 585.1 ps
against a capture clock at 518.2 ps. The stronger clock gates and the
tree order left 31 hold cells on scan paths. The partition now keeps its
trunk free (run part-24).
