==========================================================
Run top-21: the top on partition part-14, inputs' hold routed
==========================================================

.. ------------------------------------------------------------------------
.. top-21.rst  bound stations, placement-estimate hold, routed input hold
.. ------------------------------------------------------------------------

Run top-21 joins the changes of runs part-14 and top-17 to top-20: the
partition of run part-14, the stations bound to their places, the hold
repair behind the global route on the placement estimate, and the inputs'
hold left to the routed repair (``PORT_HOLD_ROUTED``) with the port buffers
held in it. It was made with ``make -f flow/flow.mk LEVEL=dcv_top final``
at 8 threads, the stages of ``make top-final`` without the partition's
targets, while the partition's sign-off read its build. A later ``make
part-final`` on the merged scripts rebuilt the partition from its global
route and gave the same DEF, GDS, LEF and Liberty files, byte for byte.

A first try of the same top on the partition of run part-14, before the
stations and the placement-estimate hold repair were merged, stopped at
global route with 403 gcell edges over the reduced capacity (limit 400).
Its synthesis had given one cell more than run top-16 on the partition's
new Liberty view, and the congestion sat in the spine between rows 0 and 1
(y = 150 to 250 um).

1. Inputs' hold
===============

The top's inputs took hold cells ahead of routing as the partition's did
(run part-14). The following table gives the 96 bits of ``in_data``, read
from each run's ``6_final`` database with its extraction in the flow's
two-corner session. The padding counts the hold cells at SS.

================================  ===============  ===============
``in_data``                       top-16           top-21
================================  ===============  ===============
hold cells                        435              235
padding at SS, median             221.4 ps         162.1 ps
padding at SS, largest            282.8 ps         198.6 ps
hold at FF, least                 30.3 ps          30.7 ps
hold at FF, median                68.2 ps          53.6 ps
setup at SS, least                40.6 ps          92.7 ps
setup at SS, median               92.2 ps          134.2 ps
================================  ===============  ===============

All 109 timed inputs together hold 246 hold cells in place of 452. The
routed repair aims at 6 ps with the inputs' minimum delays lowered by
15 ps (``ECO_PORT_HOLD_MARGIN``), that is 21 ps in this table's terms, and
overshoots by one cell or two, as in the partition.

2. Cells by class
=================

``make -f flow/flow.mk LEVEL=dcv_top classes`` on the routed database
gives the counts below, beside those of runs top-16 and top-20 (run
record top-17).

============================  ========  ========  ========
class                         top-16    top-20    top-21
============================  ========  ========  ========
synthesized logic             12,237    12,337    12,296
logic rebuilt by repair       379       289       371
repeaters                     4,801     4,797     4,474
hold cells                    4,150     1,413     2,353
clock buffers                 734       818       849
clock gates                   48        48        48
port buffers                  90        98        121
tie cells                     280       280       280
own cells                     22,719    20,080    20,792
============================  ========  ========  ========

Of the 2,353 hold cells, 1,786 stand before a register's scan input and
471 before a data input. The scan inputs take one cell each at the median
(at most five), over some 1,400 registers, because neighbours of a chain
sit on different branches of the clock tree; 1,400 of all the hold cells
came from the first routed repair, which read them on the extraction (hold
-60.7 ps at FF before it). The chains are stitched by place before the tree
is built, and that order was not changed.

3. Results
==========

The stages measured as listed below. The clock-tree and global-route
stages report the inputs' hold misses that they leave to the routed repair.

==========  ============  ============  ===========  ========
stage       setup slow    hold fast     cell area    cells
            (ps)          (ps)          (um2)
==========  ============  ============  ===========  ========
4_1_cts     29.9          -53.3         3,012.5      18,823
5_1_grt     34.3          -68.1         3,041.7      19,186
5_2_drt     71.0          -60.7         3,041.7      19,186
5_3_eco     32.4          10.6          3,144.0      20,765
5_4_eco     30.1          11.0          3,146.4      20,792
6_final     30.1          11.0          3,146.4      20,792
==========  ============  ============  ===========  ========

Global route ended 273 gcell edges over the reduced capacity, by up to 5
tracks (limits 400 and 8). Detailed route and both routed repairs left no
marker. The first routed repair took 307 s and the second 196 s.

Flat timing of the top with its eight partitions (``make
check-flat-timing``) passes: setup +28.3 ps at SS and hold +10.3 ps at FF
in the functional mode, and +659.9 ps and +10.3 ps in shift mode. The
partition's port budgets hold (``make check-port-budgets``); the top's
shares at SS are listed below in ps, from the partition's mean clock
arrival.

==========  ========  ==========  ==========
group       budget    top-16      top-21
==========  ========  ==========  ==========
load        590       511.3       517.5
command     590       534.5       476.8
reset       620       513.5       542.3
halo in     440       387.0       413.8
unload      590       572.8       506.8
done        590       434.8       417.6
halo out    400       383.3       356.6
==========  ========  ==========  ==========

The unload bus's outside part is 506.8 ps, 83.2 ps inside its budget,
against 572.8 ps in run top-16. No budget was changed.

4. Sign-off
===========

The whole ``signoff run`` of run top-21 (``build/signoff/dcv_top``, excerpt
in ``runs/signoff/dcv_top.txt``) ends in SIGNOFF PASS, with the partition
judged by its own run part-14. The following table compares it with the
sign-off of run top-16.

==============================  ===============  ===============
figure                          top-16           top-21
==============================  ===============  ===============
setup at SS                     +26.9 ps         +33.8 ps
hold at FF                      +5.9 ps          +10.4 ps
port registers from the mean    38.3 ps          22.0 ps
static drop, VDD and VSS        1.64%, 1.70%     1.64%, 1.70%
power at TT                     545.7 mW         545.9 mW
cell area                       3,294.2 um2      3,146.4 um2
DRC (478 of 2,387 windows)      0 markers        0 markers
LVS                             pass             pass
==============================  ===============  ===============

The bench, coverage and mutants checks of this run read the testbench
while the tests for the mutant survivors were being merged (commit
ff675d6), so their figures (mutants 26 of 30 and 18 of 20) are not taken.
The sign-off of a clean checkout gives them (specification, section 13).
