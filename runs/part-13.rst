=========================================================
Run part-13: port budgets from flat timing
=========================================================

.. ------------------------------------------------------------------------
.. part-13.rst  the spine buses get the share that the top takes
.. ------------------------------------------------------------------------

The partition's constraints gave every core port 400 ps outside, from the
plan's estimate of a station 200 um away. Flat timing of the routed top of
run top-07 with this partition's predecessor (``make check-port-budgets``)
measured the top's share of each group, from the partition's mean clock
arrival, as listed below.

==============  =========  ===============
group           budget     flat, late (SS)
==============  =========  ===============
load            400 ps     544.3 ps
command         400 ps     511.6 ps
reset           400 ps     586.0 ps
halo receive    400 ps     413.9 ps
unload          400 ps     564.1 ps
done            400 ps     442.6 ps
halo transmit   400 ps     285.7 ps
==============  =========  ===============

Flat timing itself passed, because the partition's side of those paths
was shorter than its budget. The budgets were wrong, though, and the
partition was timed against a share that the top does not leave it.

1. Change
=========

The functional, shift and view constraints give the spine buses (load,
command, unload, done) 590 ps, the reset 620 ps and the halo inputs 440 ps.
The halo outputs, straps and scan ports keep 400 ps. The minimum delays
stay at 0. ``signoff/dcv_part.toml`` states the same budgets, each group
at least the 400 ps of every other port.

2. Results
==========

The following table gives each stage, from the RTL of 327ba9c. Synthesis
ran again on the new constraints.

==========  ============  ============  ===========  ===========
stage       setup slow    hold fast     cell area    utilization
            (ps)          (ps)          (um2)        (%)
==========  ============  ============  ===========  ===========
4_1_cts     27.4          10.0          3,487.9      52.76
5_1_grt     18.6          10.0          3,574.3      53.11
5_2_drt     12.2          9.6           3,574.3      53.11
6_final     12.2          9.6           3,575.4      53.11
==========  ============  ============  ===========  ===========

The worst path is now a load input (``ld_data[49]`` to its port register,
+12.2 ps), which has 272 ps inside. Global route ended with one edge one
track over, detailed route with no marker. With this partition the top's
flat figures stay inside the new budgets (run top-10: unload 565.9 of
590 ps, load 521.5 of 590 ps).
