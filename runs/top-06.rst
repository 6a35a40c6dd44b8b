=========================================================
Run top-06: unload joins by row, junction congestion
=========================================================

.. ------------------------------------------------------------------------
.. top-06.rst  row joins placed by region, global route still over
.. ------------------------------------------------------------------------

The top was run again through global route with the partition of run
part-11 (outline 300.888 x 767.880 um), the func constraints without setup
checks on the scan data ports, and the RTL that joins each partition row's
unload buses beside its own pins. The clock tree met setup and hold, and
global route cut the overflow of run top-05 from 23,035 to 13,733 tracks,
but did not converge. Nothing was routed in detail.

1. Unload joins
===============

Synthesis flattens every module and rebuilt the row joins and the OR of
the two rows as one ``OR4x1`` a bit, exactly as in run top-05, so the
netlist held no ``u_unload_row<N>`` instance. The top's floorplan now
splits each OR4 whose four inputs come from two partition rows into one
OR2 a row (``u_unload_row<N>.join_<n>``) and one OR2 that joins the rows
(``unload_low_join_<n>``, ``unload_high_join_<n>``): 258 gates. The
equivalence check of the stitched top against its RTL (``make top-equiv``)
passed with the split in place. A kept hierarchy in synthesis would make
the split unnecessary.

Each row's joins take a region in the spine along its partitions' unload
pins (93.94 to 143.11 um up each partition). The low station joins row 0's
region and the high station row 2's. The following table gives the unload
nets that cross each junction channel, counted on the clock-tree layout
with repeater chains taken as one net.

==========  ===========  ==============================================
junction    unload nets  buses
==========  ===========  ==============================================
J1          258          row 1's joined bus, the high station's output
J2          129          the high station's output
J3          129          row 3's joined bus
==========  ===========  ==============================================

Two earlier placements of the stations failed. Regions are closed to all
other cells, and regions over the whole spine beside each row left the
top's own logic 502 um2 of rows for 920 um2 of cells (GPL-0301). Stations
in 20 um boxes at the junction ends of the spine, as first planned, stood
on the halo pins of both rows and raised the overflow to 58,621 tracks
(304% at (155.0, 438.9) um, beside J2).

The floorplan check also found that scan chain 39, spliced in ahead of the
``scan_out[39]`` port, left the port's name on the net that now enters the
chain. A DEF reader joins a net and a port of one name, which would short
the chain's input to its output. ``flow/scan_stitch.tcl`` now renames that
net, and ``flow/check_floorplan.py`` passes on the placed top.

2. Clock tree
=============

The following table gives the clock tree stage of the adopted run.

=================================  ===============
figure                             value
=================================  ===============
setup WNS, slow (ps)               61.3
hold WNS, slow / fast (ps)         20.0 / 10.1
TNS, both corners (ps)             0.0
cell area (um2)                    3,007.6
clock latency, clk, slow (ps)      228.5 to 489.6
=================================  ===============

3. Global route
===============

The lines below are quoted from the congestion summary of the adopted run.

.. code-block:: text

   M3      1035186   244809   23.65%   0 / 8 / 2051
   M6      1497755   256300   17.11%   5 / 0 / 4886
   M7      3722214   391179   10.51%   0 / 5 / 2307
   Total   8564289  1282951   14.98%  13 / 19 / 13733
   Tightest area (155.0, 246.2) (157.3, 248.5) um: 160% of what detailed
   routing can fill; 1.3% of the die is above 100%.

The following table gives the overflow by area of the die.

=========================================  ==========  ==========  ==========
area                                       horizontal  vertical    total
=========================================  ==========  ==========  ==========
J1 and 25 um of spine either side          2,162       2,551       4,713
south strip, x = 153 to 160 um             3,797       14          3,811
partition rows, elsewhere                  1,426       1,545       2,971
J2 and 25 um either side                   392         991         1,383
J3 and 25 um either side                   173         682         855
=========================================  ==========  ==========  ==========

Each junction is a crossbar of 544 registers and about 850 gates on four
64-bit links, and it gathers where the spine crosses its channel, because
every halo pin is reached from the spine on M4. In a 13.5 x 14 um window at
the J1 crossing a trial global route put 1,465 nets: 614 of junction 1,
598 of repeaters and gates, and about 90 clock nets of the junctions'
gated registers. In the south strip the unload and load buses turn out of
the spine into the egress and ingest regions at the spine's foot.

4. Trials
=========

Every trial below ran from placement through global route, or from the
same clock tree where only the share held back changed. The following
table gives the overflow of each, with a quarter of every layer held back
unless stated.

=================================================================  ==========
trial                                                              overflow
=================================================================  ==========
stations with rows 0 and 2, placement density 0.60                 16,860
the same, a tenth of every layer held back                         4,644
the same, a twentieth held back                                    3,304
the same, halo pins 5 tracks apart, bus pins 7 (trial partition)   17,721
placement density 0.40 (adopted)                                   13,733
the same, a tenth of every layer held back                         3,189
the same, a tenth of M7 and a quarter of M2 to M6 held back        11,533
density 0.40, cells padded by two sites either side                 23,782
density 0.40, unload regions as 2.2 and 3.2 um columns             19,204
the same, halo pins 2 tracks apart (trial partition)               18,223
density 0.40, junction regions in the channel arms, crossing cut   29,996
density 0.40, junction regions reaching 20 um into the spine       82,834
density 0.40, spine kept free 20 um either side of each junction   91,406
=================================================================  ==========

Holding back less only moves the count nearer the real capacity, and the
tightest crossing stays at 160 to 180% of what detailed routing can fill,
so the adopted run keeps the quarter. Taking spine rows from the top's own logic
makes it worse at once. A spread or packed halo cluster on M4 changed the
overflow by under 10%.

A detailed route was tried once outside the flow, on the trial with a
tenth held back and global route allowed to end congested, for eight
rounds (203 s with eight threads). It began with 84,466 markers and left
20,686, so the layout was not taken further.

5. Open items
=============

The specification puts each halo cluster within 8 um of its row end on M4
and M6. The partition places all 130 pins of a cluster on M4 over 19.6 um,
which the top can reach only through the spine. M6 pins could be reached
from M7 over the partition's kept M6 strip, and are the next step. They
need the partition's own route opened around them, and the top's M6
straps taken out of the spine beside them, because those straps fall at a
different height on each partition row. Detailed route, repair, fill, the
final layout, the GDS merge and the top's sign-off were not run.
