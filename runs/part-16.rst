=====================================================================
Run part-16: scan chains reordered by clock arrival after the tree
=====================================================================

.. ------------------------------------------------------------------------
.. part-16.rst  first reorder of the chains at the tree stage
.. ------------------------------------------------------------------------

Release 1.0 (run part-15) carries 1,963 hold cells, and the project's
cell-class script (``flow/cell_classes.tcl``, now with hold cells by kind)
reads 919 of them on scan paths only, 350 on inputs (206 on the 119 spine
inputs) and 694 elsewhere, 422 of those before SRAM inputs. The chains were
stitched by place after global placement, before any clock tree existed,
so 830 of chain 1's 1,171 steps changed leaf net, and a step whose capture
clock arrives later than its launch needs padding in shift at FF.

1. Change
=========

``flow/scan_order.tcl`` runs in the tree stage, after the tree is built
and before any repair. It traces each chain from its flops' SI pins,
keeps the chain's flops, ports and length, and orders them again: the
flops of one leaf net together, latest clock first, and the leaf groups in
5 ps bands of clock arrival at FF, latest band first, in serpentine order
of place within a band. The groups of the chain's first and last flops stay
at the ends. ``reports/scan_chains.txt`` is written again with the new
order, and ``make check-scan`` shifts through it.

2. Results
==========

Rises of clock arrival over 5 ps along the four core chains fell from
351 to 7, and the links grew from 12.0 to 13.2 mm. The table compares the
routed partition with release 1.0.

==========================  ===============  ===============
figure                      part-15 (1.0)    part-16
==========================  ===============  ===============
hold cells                  1,963            1,096
on scan paths only          919              32
on inputs                   350              358
elsewhere                   694              706
of which before SRAMs       422              491
setup at SS (flow)          +28.3 ps         +33.3 ps
hold at FF (flow)           +10.3 ps         +11.1 ps
cell area                   3,556.9 um2      3,503.7 um2
utilization                 53.04%           52.82%
==========================  ===============  ===============

The scan-only cells are gone. The inputs and the SRAMs are the next
causes (runs part-17 and part-18). The top built with the same ordering
doubled its links (run top-23).
