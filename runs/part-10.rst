====================================================
Run part-10: routed partition, views and sign-off
====================================================

.. ------------------------------------------------------------------------
.. part-10.rst  M6 left to the top, final layout, partial sign-off
.. ------------------------------------------------------------------------

This run takes the partition from placement to GDS and its views, with
M6 over the first 60 um of the logic region left to the top.

1. M6 kept for the top
======================

The top's global route needs far more tracks along the spine than its
9.72 um channel holds (run top-05). Over the partitions the top has M7,
but it can reach M7 there only by way of a horizontal layer, and M6 was
closed by the partition's abstract. The partition's M6 wires serve mostly
the middle and far macro columns, which cross the near column on M6, so
the strip next to the spine edge can be given up.

Global route of the partition now puts routing blockages on M6 over
x = 0 to 60 um, one wide-metal spacing clear of the supply straps, and
the final stage removes them again. The abstract opens the same area on
M6 between the straps, and opens a window around every pin shape. The
following table gives the cost to the partition and the gain at the top.

==========================================  ===========  ===========  ===========
figure                                      none         0 to 45 um   0 to 60 um
==========================================  ===========  ===========  ===========
partition, detailed route wall time         19 s         65 s         58 s
partition, setup WNS routed, slow (ps)      36.2         23.8         34.7
top, global route overflow (tracks)         147,805      32,451       23,035
==========================================  ===========  ===========  ===========

2. Results
==========

Global route of the partition ends with three gcell edges one track over
the adjusted capacity (a fifth of M2 to M5 and a quarter of M6 held back),
and no edge short of real tracks. The tightest area, (54.7, 67.3) um, is
103% of what detailed routing can fill. Detailed routing ends with no
marker, and the repair stage on the extracted wires had only the port
buffers of run part-09 to add. The following table gives each stage.

==========  ============  ============  ===========  ==========  ========
stage       setup slow    hold fast     cell area    wall time   memory
            (ps)          (ps)          (um2)        (s)         (GB)
==========  ============  ============  ===========  ==========  ========
4_1_cts     21.4          10.1          3,490.8      9.3         0.9
5_1_grt     26.5          7.2           3,550.8      8.8         1.0
5_2_drt     34.7          10.1          3,550.8      57.5        1.4
5_3_eco     34.7          10.1          3,552.1      4.7         1.0
6_final     34.7          10.1          3,552.1      3.1         0.8
==========  ============  ============  ===========  ==========  ========

TNS is 0 at both corners in every stage. Utilization by the project's
measure (cells, taps and macros over the outline) is 51.93%. The GDS merge
took 29 s, and the LEF and three timing views 12 s together. The views
give a clock insertion of 169 to 187 ps at the slow corner, 126 to 138 ps
at the typical one and 104 to 113 ps at the fast one.

3. Sign-off
===========

``signoff run signoff/dcv_part.toml --only slack,electrical,clocks,placement,routing``
passed all five groups (75 items) on this layout, in 5 min 46 s and
5.6 GB with four cores. Its figures are below.

=====================================  ================
figure                                 value
=====================================  ================
setup slack, func, SS                  40.6 ps
hold slack, func, FF                   9.3 ps
hold slack, func, TT                   16.0 ps
clock latency (mean, SS)               163.5 ps
clock skew                             23.6 ps
port registers from the mean           9.9 ps (limit 44.4)
clock slew at typical                  33.9 ps (limit 60)
router violations                      0
signal wire                            227,651 um
=====================================  ================

Nothing else was run here. DRC, LVS, power and drop, equivalence of the
routed netlist and the other checks are left to the full sign-off run.
