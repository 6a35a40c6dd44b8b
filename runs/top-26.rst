=====================================================================
Run top-26: the top on the 142.992 um partition (failed)
=====================================================================

.. ------------------------------------------------------------------------
.. top-26.rst  M7 straps on the spine edges, detailed route not closed
.. ------------------------------------------------------------------------

The top on the partition of run part-21, with ICGx3 clock gates, the
kernel bank's SRAM clocked 70 ps ahead and ``ECO_PORT_HOLD_MARGIN`` at
3 ps. The global route left 358 gcell edges up to 7 tracks over, and the
detailed route stopped with 1,750 markers after 12 rounds:

.. code-block:: text

   [WARNING DRT-9910] 1750 violations are left after 12 rounds; this call does not close the route.
   Error: detail_route.tcl, 36 detailed route left 1750 markers and 0 wiring faults

Of the markers, 1,547 are V6 cut spacing on the supply at x = 83.1 and
212.5 um, where the partitions' kept M6 area ends, and most of the rest are
shorts and spacing on M5 to M7 within 1.1 um of the spine's edges between
y = 180 and 225 um. The M7 straps (offset 2.0 um, pitch 10.8 um) had kept
their place against the block's origin while the partitions' edges moved
by 2.592 um, so they fell 0.6 um from both spine edges, where the top's
wires drop onto the partitions' pins. The offset now follows the
partitions' edge (``M7_STRAP_OFFSET``, run top-27).
