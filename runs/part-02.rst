==================================================
Run part-02: taps under the pin-access keep-outs
==================================================

.. ------------------------------------------------------------------------
.. part-02.rst  end caps in hard keep-outs, rows cut under them
.. ------------------------------------------------------------------------

The first detailed placement of the partition stopped in its legality
check. The lines below are quoted from the stage's log.

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (2419).
   [WARNING DPL-9532] 2419 of them are fixed and lie under a placement
   blockage, first PHY_EDGE_ROW_322_2_Right_0.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

1. Cause
========

The 5 um pin-access gaps in front of every macro and the strip between
the two macro tiers are hard placement blockages. The rows under them were
left in place, so the tap cell insertion put end caps and taps at the row
ends inside the blockages, and the legality check then refused those cells.

2. Fix
======

Every hard keep-out is now made by ``cut_rows`` in ``flow/common.tcl``,
which places the blockage and cuts the rows under it. Taps and end caps then
stop at the keep-out's edge, and no cell can land in it. The channels
between macro columns stay soft blockages with their rows, so that repair
buffers may still be legalized there.

================================  ==========  ==========
figure                            before      after
================================  ==========  ==========
cells refused by the check        2,419       0
taps and end caps                 5,201       5,160
stage reached                     3_2_stitch  3_3_dpl
================================  ==========  ==========
