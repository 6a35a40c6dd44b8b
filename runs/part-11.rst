====================================================
Run part-11: core area and the 53% partition
====================================================

.. ------------------------------------------------------------------------
.. part-11.rst  rows to the east edge, outline 145.584 um deep
.. ------------------------------------------------------------------------

Sign-off counts utilization over the core area that the database holds,
which is the bounding box of the cell rows. The floorplan of run part-10
cut the rows between the macro tiers and in front of every macro, so the
rows ended at x = 126.846 um and sign-off read 60.84% where the outline
gives 51.9%. This run makes the core equal to the outline and sizes the
depth for 53% on the routed partition.

1. Core area
============

The strip between the two macro tiers is now a soft keep-out with its rows
kept, in place of a hard keep-out with the rows cut. Eight rows
(y = 84.78 to 86.94 um) run from x = 0 to the east edge, so the rows'
extent is the whole outline. Global placement leaves the strip east of the
logic region empty, and the routed layout holds 33 taps, 99 cells that
repair and legalisation put there, and fillers.

2. Depth
========

The areas of the routed partition in run part-10 were 3,550.9 um2 of
cells, 150.5 um2 of taps and 9,550.5 um2 of macros. At 53% that asks for
25,004 um2, or 145.61 um at the height of 171.72 um. The depth is rounded
to the 0.432 um step of sites and M3 and M5 tracks, which gives 145.584 um
(337 steps) and a logic region 66.388 um deep.

The line buffers are now placed on the same 0.432 um step, 0.162 um past
a multiple of it, which is where both pairs stood when they routed clean
after run part-08. Their pin columns then keep clear of the M5 tracks
under any outline. They stand at x = 20.034 and 43.362 um.

3. Results
==========

The following table gives each stage of the new outline.

==========  ============  ============  ===========  ==========  ===========
stage       setup slow    hold fast     cell area    wall time   utilization
            (ps)          (ps)          (um2)        (s)         (%)
==========  ============  ============  ===========  ==========  ===========
3_3_dpl     12.4          -9.7          3,384.2      3.2         52.35
4_1_cts     28.7          10.0          3,497.1      11.5        52.80
5_1_grt     28.4          10.3          3,552.9      8.6         53.02
5_2_drt     32.9          10.4          3,552.9      35.5        53.02
5_3_eco     32.9          10.4          3,554.2      6.0         53.03
6_final     32.9          10.4          3,554.2      4.4         53.03
==========  ============  ============  ===========  ==========  ===========

TNS is 0 at both corners in every stage. Taps and end caps number 5,203
(151.7 um2). Global route ends with one gcell edge one track over the
adjusted capacity, detailed routing and the repair stage's route with no
marker, and the repair stage buffers 17 ports. The GDS merge took 39 s.

The following table compares the two outlines as sign-off reads them
(``signoff run signoff/dcv_part.toml --only placement``).

==========================  ====================  ====================
figure                      part-10               part-11
==========================  ====================  ====================
outline (um)                148.608 x 171.720     145.584 x 171.720
core (um)                   126.846 x 171.720     145.584 x 171.720
core area (um2)             21,782.0              24,999.7
cell area (um2)             3,552.1               3,554.2
utilisation_pct             60.84                 53.03
==========================  ====================  ====================

The placement group passed its four items (placed, inside, legal, taps;
the farthest cell from a tap is 12.42 um).

4. Port buffer names
====================

The first whole sign-off run of this layout failed gatesim, equiv, rtl,
structure, crossings, power, ir and parasitics, all on one net:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:119267: ERROR:
         Failed to detect width for identifier \port_ul_valid!
   fail registers: 128 of 4720 registers' next states differ from the RTL
   fail loops: only in the final netlist: the loop through ul_valid

The repair stage gave the buffer of the output port ``ul_valid`` and its
new net the same name, and left the port's old name on the inner net. A
DEF reader joins a net and a port of one name, which closed a loop through
the buffer. ``flow/eco.tcl`` now names the buffer ``port_buffer_<port>``,
renames the inner net ``port_<port>`` and gives the port's own net the
port's name. ``--only rtl,structure,crossings`` then passed on the
rebuilt layout, with 493 of 15,843 compare points resting on random
simulation rather than a full proof.

5. Sign-off
===========

``signoff run signoff/dcv_part.toml --record -j 4`` then ended in
SIGNOFF PASS: 27 groups passed, and frozen, antenna, rebuilt, levels,
goals, faults and record had nothing to judge. The run took 27 min with
four cores and wrote the partition's rows of ``runs/signoff.csv``. Its
main figures are below.

=====================================  ================
figure                                 value
=====================================  ================
utilisation_pct                        53.03
setup slack, func, SS                  36.8 ps
hold slack, func, FF / TT              9.7 / 17.1 ps
clock skew                             25.4 ps
IR drop, VDD / VSS                     0.78 / 0.71 %
power                                  66.9 mW
mutants caught                         29 of 30 (96.7%)
router violations                      0
signal wire                            229,434 um
=====================================  ================

The power and IR drop rest on the SRAMs' Liberty views and stated macro
power, and are estimates. The DRC deck ran on 54 of the die's 270 windows.
