=====================================================
Run part-09: routed timing and the partition's ports
=====================================================

.. ------------------------------------------------------------------------
.. part-09.rst  extracted wires reach the timer by SPEF, port buffers
.. ------------------------------------------------------------------------

Two faults showed once the partition was routed, one in the flow's own
timing and one at sign-off.

1. Routed timing
================

The detailed-route stage extracted its wires and reported 77.8 ps of
setup and -9.6 ps of hold, and the repair stage behind it warned that it
found no parasitics and estimated them from the placement.

The layout tool hands an extraction to the timer only through a SPEF
file, so the first figures were timed without wires. Every routed stage
now writes its SPEF and reads it back (``read_extracted`` in
``flow/common.tcl``). The repair stage reads the routed stage's SPEF
rather than extracting again, because extraction drops the router's
patches from the layout that the stage saves.

================================  ================  ================
figure, routed partition          no wires          extracted (SPEF)
================================  ================  ================
setup WNS, slow (ps)              77.8              36.2
hold WNS, fast (ps)               -9.6              9.9
clock latency, fast (ps)          38 to 83          79 to 113
================================  ================  ================

2. Ports
========

The sign-off run on that layout failed one electrical item:

.. code-block:: text

   fail port_buffers 15 ports meet logic with no buffer or pad between:
        cmd_valid, halo_n_rx_valid, halo_s_rx_valid, ld_valid, pos_col and 10 more

Most ports meet a hold buffer or a repair buffer by the end of the flow,
but a few still drive gates or registers directly. A buffer put on every
port ahead of the clock tree took 270 cells and was partly undone by later
repair. The repair stage on the routed layout (``flow/eco.tcl``) now gives
each port that still meets logic a buffer of its own, and routes the
touched nets again: 17 ports, 34 nets, no router markers.
