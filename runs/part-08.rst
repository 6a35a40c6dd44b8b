======================================================
Run part-08: line-buffer pin column in detailed route
======================================================

.. ------------------------------------------------------------------------
.. part-08.rst  router markers at two line buffers, macro moved east
.. ------------------------------------------------------------------------

The first detailed route of the partition ended with 657 markers, all
within 0.1 um of the west edge of the two line buffers at a depth of 0.30
(``u_conv.u_older_lines`` and ``u_correlator.u_filter.u_older_lines``),
and the count had stopped falling. The lines below are quoted from the
marker report.

.. code-block:: text

   violation type: Short
        srcs: net:_05301_ net:_05303_
        bbox = (20.7840, 1.1890) - (20.8080, 1.2590) on Layer M5

1. Cause
========

The regfile's pins are 24 nm long on M4 and stand three M4 tracks apart.
At x = 20.790 um an M5 track (centre 20.796 um) ran over the whole pin
column, so the router dropped a via onto every pin from that one track,
and the short M5 stubs of neighbouring pins shorted or broke spacing. The
second pair, at x = 45.090 um, has its pins between M5 tracks and routed
clean.

2. Fix
======

The depth of the first pair is 0.3015 in place of 0.30, which puts it at
x = 20.898 um. That is 0.432 um, the common step of sites and M3 and M5
tracks, short of the second pair's x, so both pairs see the tracks alike.

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
router markers after detailed route    657         0
detailed route, wall time              15 s        14 s
=====================================  ==========  ==========

The floorplan script places line buffers by a share of the logic depth.
Snapping them to the 0.432 um step there would keep the fix under any
change of outline.
