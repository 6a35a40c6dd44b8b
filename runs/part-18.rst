=====================================================================
Run part-18: the routed repair keeps each input's own minimum delay
=====================================================================

.. ------------------------------------------------------------------------
.. part-18.rst  minimum input delays honoured by the routed repair
.. ------------------------------------------------------------------------

1. Change
=========

The routed repair now reads each input's minimum delay from its hold
path report and lowers it by ``ECO_PORT_HOLD_MARGIN``, which goes from 10
to 6 ps (the larger of the measured reference-register differences, 5.4 ps
in run part-14 and 0.7 ps in run part-17). A path without an input
external delay stops the stage. The minimum input delays are derived again
with a margin of 15 ps.

2. Results
==========

=====================  ===============  ===============
figure                 part-17          part-18
=====================  ===============  ===============
hold cells             484              228
on scan paths only     64               62
on inputs              303              60
elsewhere              117              106
setup at SS (flow)     +27.6 ps         +27.6 ps
hold at FF (flow)      +10.7 ps         +9.1 ps
cell area              3,473.6 um2      3,453.1 um2
utilization            52.70%           52.62%
=====================  ===============  ===============

Of the 60 input cells, 48 are single HB cells on inputs whose slack
without the cell lies between -1.5 and +13 ps at FF, short of the 12 ps
that the repair keeps (``ECO_HOLD_MARGIN`` and the port margin). Run
part-19 tried an outline 142.884 um deep, off the 0.432 um step of sites
and M3 and M5 tracks, and was not judged.
