=====================================================================
Run part-25: SRAM clock lead back to 20 ps
=====================================================================

.. ------------------------------------------------------------------------
.. part-25.rst  the partition's clock view kept near release 1.0's
.. ------------------------------------------------------------------------

Run part-24 with ``SRAM_CLOCK_LEAD`` at 20 ps, release 1.0's value. An
earlier SRAM clock saved hold cells in the partition, but its timing view
then stated a shorter clock tree path, and the top built on it (run
top-30) clocked its own registers 34 ps later against the partitions'
than in release 1.0.

==============================  ===============  ===============  ===============
figure                          part-15 (1.0)    part-24          part-25
==============================  ===============  ===============  ===============
SRAM_CLOCK_LEAD                 20 ps            70 ps            20 ps
view's clock tree path, clk,    120.3 ps         86.0 ps          98.2 ps
min, SS, first index
hold cells                      1,963            388              423
on scan paths only              919              17               21
on inputs                       350              11               11
elsewhere                       694              360              391
before SRAM inputs              422              267              280
setup at SS (flow)              +28.3 ps         +24.6 ps         +24.5 ps
hold at FF (flow)               +10.3 ps         +10.1 ps         +10.0 ps
cell area                       3,556.9 um2      3,456.3 um2      3,456.1 um2
utilization                     53.04%           53.11%           53.11%
==============================  ===============  ===============  ===============

With the trunk kept free (run part-24), the lead gains only 35 hold cells
over release 1.0's value, because few taps reach far ahead of the
registers without loading the trunk.
