=====================================================================
Run top-24: chains along the tree, latest subtree first (failed)
=====================================================================

.. ------------------------------------------------------------------------
.. top-24.rst  tree order by arrival, detailed route not closed
.. ------------------------------------------------------------------------

The chains followed the clock tree depth first, taking each net's flops
and subtrees latest clock first, on the partition views of run part-15.
The links came to 39 mm in all (21.4 mm stitched by place), and the
detailed route stopped with 41 markers after 9 rounds, at the passage
beside the partitions near (150.5, 196.1) um:

.. code-block:: text

   [WARNING DRT-9910] 41 violations are left after 9 rounds; this layout does not close.
   Error: detail_route.tcl, 36 detailed route left 41 markers and 0 wiring faults

The next run (top-25) takes the same tree order with the nearest subtree
first.
