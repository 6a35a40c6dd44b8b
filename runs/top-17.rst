==========================================================================
Runs top-17 to top-20: the top's cells by class, stations bound to places
==========================================================================

.. ------------------------------------------------------------------------
.. top-17.rst  the top's own cells by class, hold repair on the placement
..              estimate, spine stations bound to their places
.. ------------------------------------------------------------------------

The top's own cells grew from 12,204 at synthesis to 22,719 in the routed top
of run top-16. Runs top-17 to top-20 count that growth by class, cut the
class that outgrew its need, and bind the spine stations to the places of
the bus plan. All four start from the synthesized netlist of run top-16 and
use the partition of run part-13 unchanged. Each was made with
``make -f flow/flow.mk LEVEL=dcv_top final PNR_THREADS=6``, the same stages
as ``make top-final`` without the partition's targets, which were up to
date.

1. Cells by class
=================

``flow/cell_classes.tcl`` (``make -f flow/flow.mk LEVEL=dcv_top classes``,
``CLASSES_STAGE=synth`` for synthesis) counts a level's own cells from its
database. A cell's class follows from its master and from the name that
synthesis, a flow stage or a repair gave it. Repeaters and hold cells are
given to a bus by the ends of their tree: a partition pin first, then a
port, then the units of the sinks, where a scan input counts as the scan
chain, and last the unit of the driver. The counts at synthesis and in the
routed tops are listed below.

============================  =========  ========  ========  ========
class                         synthesis  top-16    top-18    top-20
============================  =========  ========  ========  ========
synthesized logic             12,154     12,237    12,337    12,337
logic rebuilt by repair       0          379       289       289
repeaters                     0          4,801     4,818     4,797
hold cells                    0          4,150     4,731     1,413
clock buffers                 0          734       818       818
clock gates                   48         48        48        48
port buffers                  0          90        86        98
tie cells                     2          280       280       280
own cells                     12,204     22,719    23,407    20,080
taps and end caps             0          7,575     7,575     7,575
============================  =========  ========  ========  ========

Synthesized logic grows by the 516 gates of the unload joins, which the
floorplan splits by row, less the buffers that the repairs take out. The
tie cells are the repair's own, one for each tied pin. The repeaters and
hold cells of runs top-16 and top-20 fall on the buses as listed below.

================  ==========  ==========  ==========  ==========
bus               repeaters   repeaters   hold cells  hold cells
                  top-16      top-20      top-16      top-20
================  ==========  ==========  ==========  ==========
load              1,458       1,352       454         197
unload            1,697       1,723       565         135
halo J0           3           3           6           0
halo J1           40          87          295         5
halo J2           41          64          451         3
halo J3           30          48          232         5
command and done  98          105         49          6
ring              169         211         20          0
reset             110         119         6           1
scan chains       826         775         1,953       1,004
kernel bank       0           4           82          42
other logic       329         306         37          15
================  ==========  ==========  ==========  ==========

The repeaters follow the buses' lengths. A load bit's nets run some
1,030 um in all and an unload bit's some 1,230 um (segment means of
``flow/bus_plan.py`` on run top-20), and there is one repeater for every 84
to 92 um of them. Their total stayed within 1% from run top-16 to run
top-20. The hold cells followed no need of the design.

2. Hold cells: cause and change
===============================

Of the 4,150 hold cells of run top-16, 970 came from the clock-tree stage
and 3,142 from the repair behind the global route. The global route's log
shows that repair meeting few real misses::

  before repair, fast setup   240.5 ps, hold   -37.1 ps
  [INFO RSZ-0046] Found 375 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% |  -0.069 |  -0.069 | u_ingest.beat_data_q\[88\]$_SDFF_PP0_/D
  [INFO RSZ-0032] Inserted 2901 hold buffers.

A hold cell is spare where the routed hold slack through it, less its own
delay, still meets the routed repair's margin of 6 ps. Counted so on the
routed layout of run top-16, with its extraction and chains of hold cells
taken as one, 3,559 of the 4,150 were spare, 106 of the clock-tree stage's
970 and 2,741 of the 4,112 present after the global route (each at 10 ps,
on the placement estimate of its stage's database). The junction's input
register in the path below (run top-16, FF, extracted wires) carries three
hold cells and meets hold by 75.8 ps::

  211.73 ^ u_part6/clk (dcv_part)
  378.11 v u_part6/halo_s_tx_data[9] (dcv_part)
  399.10 v _16606_/Y (AND2x2_ASAP7_75t_R)
  410.85 v hold13455/Y (HB1xp67_ASAP7_75t_R)
  422.50 v hold14904/Y (HB1xp67_ASAP7_75t_R)
  435.24 v hold15944/Y (HB1xp67_ASAP7_75t_R)
           75.84   slack (MET)

The repair behind the global route times the wires from the global routes,
and the clock tree's wires with them. On the database of that stage (run
top-16), the global routes' estimate put the registers' clock arrivals at
FF 61 to 135 ps later than the placement estimate (median 99 ps), so the
skew between a launching and a capturing register moved by tens of ps. At
the hold cells' pins it read the hold slack lower than the placement
estimate by 8.7 ps at the median and 26.5 ps at the tenth percentile. On
the routed layout the placement estimate reads the same slack within 0.8 ps
of the extraction at the median. The margin of 10 ps, taken on the
pessimistic estimate, padded hundreds of ends that met hold on the routed
wires.

The repair behind the global route now repairs hold on the placement
estimate (``HOLD_ESTIMATE = placement`` in ``flow/dcv_top.mk``). Setup is
still repaired on the global routes, and the routed repair closes hold on
the extraction as before. In run top-20 that stage put in 104 hold cells
in place of 3,492 (run top-18), the first routed repair 120 and the second
30. 694 of the 1,413 hold cells of run top-20 are spare by the same count,
most of them on the scan chains from the clock-tree stage, where the
margin and the placement estimate meet on the estimate's side.

The hold cells stood on the partition ports' outside paths as well. In run
top-18 the worst unload bit went through three hold cells ahead of the low
unload station, 135 ps at SS of its 612.2 ps share::

  1096.18 ^ unload_low_join_127/Y (OR2x2_ASAP7_75t_R)
  1127.58 ^ _21145_/Y (AND2x2_ASAP7_75t_R)
  1171.49 ^ hold10448/Y (HB2xp67_ASAP7_75t_R)
  1215.00 ^ hold11687/Y (HB2xp67_ASAP7_75t_R)
  1262.73 ^ hold13758/Y (HB1xp67_ASAP7_75t_R)
  1263.19 ^ u_unload_station_low.out_data[125]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

The remaining 1,004 hold cells of the scan chains stand between neighbours
of a chain on different branches of the clock tree (skew 88.8 ps in the
sign-off of run top-16). The chains are stitched by place before the tree is
built, so they are not ordered by branch. That was not changed.

3. Spine stations
=================

In run top-16 the stations of the load, command and done buses were free of
any region, and the placer spread them along the spine. The low load,
command and done stations now stand in the spine beside row 1's load and
command pins and the high ones at J2 (``STATION_PLACES`` in
``flow/dcv_top.mk``), each in a region sized for half of the spine's rows
that it takes. The unload stations kept their regions beside the unload
pins of rows 0 and 2. Run top-17 placed the low stations at J1 instead, and
its global route ended 1,115 gcell edges over the reduced capacity (limit
400), all beside J1, where the junction's arms already carry the most nets
of the spine. That place was not taken.

The placed registers of each station span the spine as listed below (y in
um, from ``flow/bus_plan.py`` on each routed layout).

==========================  ===============  ======  ===============  ======
station                     top-16           span    top-20           span
==========================  ===============  ======  ===============  ======
``u_load_station_low``      267.6 to 315.9   48.3    286.7 to 293.5   6.8
``u_load_station_high``     273.5 to 437.4   163.9   401.5 to 418.0   16.5
``u_command_station_low``   276.2 to 312.1   35.9    288.4 to 291.3   2.9
``u_command_station_high``  378.0 to 436.6   58.6    404.7 to 416.9   12.2
``u_done_station_low``      211.4 to 319.9   108.5   286.7 to 291.1   4.4
``u_done_station_high``     311.0 to 321.0   10.0    401.5 to 404.7   3.2
``u_unload_station_low``    167.4 to 193.9   26.5    166.1 to 193.9   27.8
``u_unload_station_high``   510.0 to 556.7   46.7    511.6 to 556.7   45.1
==========================  ===============  ======  ===============  ======

A station at J2 spans the junction's channel (9.72 um) and a part of the
spine on either side. The sequencer is still free of a region and spans
64 to 311 um.

Run top-19 repaired hold on the placement estimate as in section 2. Its
incremental global route left 289 edges over, within the limits, but the
flow then always routed again in full, which ended 568 edges over, and the
run stopped. The top now keeps the incremental route where it is within
the limits (``ROUTE_AGAIN_EDGES``), and run top-20 went on with 242 edges
up to 5 tracks over.

4. Results of run top-20
========================

The stages of run top-20 measured as listed below. The global route's
figures read the global routes' estimate, which times the clock tree late
(section 2).

==============  ============  ============  ===========  ========
stage           setup slow    hold fast     cell area    cells
                (ps)          (ps)          (um2)
==============  ============  ============  ===========  ========
4_1_cts         36.3          10.0          3,045.3      19,200
5_1_grt         -34.5         -29.1         3,097.3      19,770
5_2_drt         57.1          -9.9          3,097.3      19,770
5_3_eco         24.8          -6.7          3,116.4      20,043
5_4_eco         32.2          6.1           3,118.8      20,080
6_final         32.2          6.1           3,118.8      20,080
top-16 final    30.7          6.2           3,294.2      22,719
==============  ============  ============  ===========  ========

The first routed repair buffered 98 ports and put in 120 hold cells, and
left -6.7 ps of hold at FF on five paths from ``out_ready``. The second
read its extraction, put in 30 hold cells and closed hold at +6.1 ps. The
detailed route and both repair routes left no marker. The first routed
repair took 582 s, against 110 s in run top-16, and the whole run about
17 minutes on 6 threads.

Flat timing of the top with its eight partitions (``make
check-flat-timing``) passes: setup +26.7 ps at SS and hold +6.1 ps at FF
in both modes, as in run top-16 inside the partitions. The worst flat
slack of each bus, from ``flow/bus_plan.py`` on these reports, is listed
below in ps. A figure after >= is a bound, as the bus plan gives it.

================  ==============  ==============  ============  ============
bus               setup, top-16   setup, top-20   hold, top-16  hold, top-20
================  ==============  ==============  ============  ============
load              114.0           86.4            104.7         106.2
unload            112.9           90.0            47.5          38.4
halo J0           >= 212.6        >= 249.1        46.3          38.8
halo J1           243.1           219.2           56.1          22.0
halo J2           >= 116.5        >= 177.8        39.2          22.6
halo J3           >= 123.7        >= 213.9        50.8          24.0
command and done  88.0            124.5           >= 37.3       35.6
ring              8955.8          8887.5          >= 183.9      >= 140.1
================  ==============  ==============  ============  ============

The load bus's worst setup is now on the segment from the low stations to
row 0, whose pins lie 160 to 200 um south of them.

The port budgets (``make check-port-budgets``) pass in run top-20. The
share of the cycle that the top takes outside the partitions' ports, at SS
for late and FF for early, is listed below against the budgets of the
specification (section 7.6), which are unchanged.

==============  ========  ========  ========  ==================================
group           budget    top-16    top-20    worst pin, top-20
==============  ========  ========  ========  ==================================
load            590 ps    511.3     534.5     ``u_part0/ld_data[61]``
command         590 ps    534.5     498.2     ``u_part6/cmd_arg[2]``
reset           620 ps    513.5     505.2     ``u_part6/rst_n``
halo receive    440 ps    387.0     398.9     ``u_part2/halo_s_rx_data[13]``
unload          590 ps    572.8     535.0     ``u_part3/ul_data[54]``
done            590 ps    434.8     503.9     ``u_part6/sts_done``
halo transmit   400 ps    383.3     393.8     ``u_part0/halo_n_tx_valid``
==============  ========  ========  ========  ==================================

The unload outputs' outside part is 535.0 ps, 55.0 ps inside its budget of
590 ps. In run top-18, with the stations bound but hold repaired on the
global routes, it was 612.2 ps and failed, as did the halo transmit outputs
at 429.4 ps. The halo transmit outputs now hold 6.2 ps of their 400 ps
budget, the least of any group.

5. Not run
==========

No sign-off run was made on these layouts, nor ``make check-scan``,
``check-reset``, ``check-targets``, the GDS or the equivalence check. The
SLVT share of the top's own cells is 14.2% in the flow's report of run
top-20 (13.3% in run top-16). ``doc/bus_plan.rst`` and the pictures are
still those of run top-16. The partition was not run again, so its own
hold cells on the spine inputs (specification, section 13) are unchanged.
