=====================================================================
Run top-32: the top after the scan-exit fix (failed global route)
=====================================================================

.. ------------------------------------------------------------------------
.. top-32.rst  global route over its limit beside junction 1
.. ------------------------------------------------------------------------

Run top-31 again from the tree stage with the scan reorder's exit fixed
(``runs/top-31.rst``). The partition's tree stage gives the same database
with the fix, so the partition of run part-25 stands. The top's chains
changed at their ends, and with them the repairs and the placement that
follows. The global route stopped over its limit:

.. code-block:: text

   [INFO GRT-9010] 583 gcell edges exceed the adjusted capacity by 630 tracks; all have free tracks.
   gcell edges over the adjusted capacity: 479, by up to 6 tracks
   Error: global_route.tcl, 136 global route leaves 479 gcell edges over capacity, by up to 6 tracks

Of the congestion report's 479 entries, 404 lie in the spine between y = 180
and 240 um, beside junction 1, where runs top-26 and top-24 also stopped,
and where junction 1's links carry 213 to 463 hold cells in runs top-30 and
top-31. Release 1.0 left 116 edges over in all. The flow's limit (400 edges up to 8
tracks over) is not raised. The top is not routed on the current flow,
and this stands in ``signoff/pending``.
