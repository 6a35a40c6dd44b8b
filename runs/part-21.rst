=====================================================================
Run part-21: port hold margin and minimum delays set from measurement
=====================================================================

.. ------------------------------------------------------------------------
.. part-21.rst  inputs' hold margins from the measured references
.. ------------------------------------------------------------------------

1. Change
=========

The inputs' hold was repaired with 12 ps in hand above their minimum
delays, 6 ps of ``ECO_HOLD_MARGIN`` and 6 ps of ``ECO_PORT_HOLD_MARGIN``,
while sign-off's reference register launched within 0.7 ps of the flow's
in runs part-17 and part-20. ``ECO_PORT_HOLD_MARGIN`` goes to 3 ps. The
minimum input delays take a margin of 5 ps below the flat arrivals of
release 1.0 (specification, section 7.6.1), because the top's repair
times the partition's inputs from its timing views and pads its own side
wherever an arrival falls short.

2. Results
==========

=====================  ===============  ===============
figure                 part-20          part-21
=====================  ===============  ===============
hold cells             226              173
on scan paths only     19               19
on inputs              69               16
elsewhere              138              138
setup at SS (flow)     +31.9 ps         +31.9 ps
hold at FF (flow)      +10.4 ps         +8.8 ps
cell area              3,439.7 um2      3,436.6 um2
utilization            53.52%           53.51%
=====================  ===============  ===============

Of the 16 input cells, 5 stand on ``halo_s_rx_data`` and ``ld_data``, 5
on scan inputs and 6 on the reset and position inputs, whose minimum
delays stay at 0. Run part-21 ran with 6 threads. Its detailed route was
run again with the project's 8 threads as run part-22.
