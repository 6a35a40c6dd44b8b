===================================================
Run top-01: south-strip units drawn up the spine
===================================================

.. ------------------------------------------------------------------------
.. top-01.rst  unit regions for ingest, egress and the junctions
.. ------------------------------------------------------------------------

The first placement of the top put the partitions, the kernel bank and the
ports as planned, but left every top unit free. Setup failed by up to
350.6 ps, and the worst paths ended inside the egress collector.

1. Failing paths
================

The worst path ran from the core reset's local station through the egress
collector's entry logic to its output register. The lines below are quoted
from the setup report after detailed placement.

.. code-block:: text

   Startpoint: u_core_reset_local3.out_data$_DFF_P_
   Endpoint: u_egress.out_data[103]$_SDFF_PP0_
     7   18.5  115.1   88.5  572.2 v load_slew8212/Y (BUFx2_ASAP7_75t_R)
     1   21.6  337.5  159.9 1029.9 ^ _20446_/Y (INVx1_ASAP7_75t_R)
                            -350.6   slack (VIOLATED)

Nine buffers inserted for slew on one path pointed at long wires rather
than logic. A query of the placed cells showed the collector's 1,838 cells
spread from y = 29 um to y = 405 um, with their median at 227 um, inside
the spine channel next to partition row 1. The unload buses pull the
collector towards the partitions, and nothing held it in the south strip.

2. Fix
======

``flow/top_floorplan.tcl`` now puts the ingest distributor in a region over
the west half of the south strip, the egress collector over the east half,
and each halo junction J1 to J3 in the channel between the partition rows
that it joins. The regions bind only their members, so stations and repair
buffers still go where timing takes them. Two faults of the first try were
mended on the way. The scan flop swap made new cells outside their group,
so it now adds each new flop to its predecessor's group. A region over the
whole strip for the sequencer and registers overlapped the other two and
stopped detailed placement (DPL-0036 on 2,684 cells), so those units are
left to follow their ports into the strip.

3. Results
==========

The following table gives the figures after detailed placement.

=====================  ===========  ===========
figure                 top-01       top-02
=====================  ===========  ===========
setup WNS (ps)         -350.6       -105.2
setup TNS (ps)         -60,608.9    -156.8
buffers                7,347        4,584
cell area (um2)        3,023.5      2,809.0
=====================  ===========  ===========

After the fix every failing endpoint is a scan output of a far partition
(run top-03). Hold is shown with ideal clocks and is not judged here.
