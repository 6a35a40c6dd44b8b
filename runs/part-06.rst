==========================================
Run part-06: SRAM clocks and hold repair
==========================================

.. ------------------------------------------------------------------------
.. part-06.rst  SRAM clock buffers from a timed choice, delay cells
.. ------------------------------------------------------------------------

The first clock tree of the partition took the SRAM clock pins off the
net, built the register tree, and then hung each SRAM pin on the nearest
leaf net. Setup met, but hold repair at both corners could not close.

1. Cause
========

The far macro columns stand up to 138 um from the nearest leaf buffer, so
their clock pins hung on bare wire behind a BUFx4f that also drove its
registers. The lines below are quoted from the fast-corner hold report
before repair.

.. code-block:: text

   Endpoint: u_observed_buffer.g_macro[2].u_sram.u_macro
    91.3   91.3   clock network delay (propagated)      (launching register)
   376.1  376.1   clock network delay (propagated)      (SRAM clock pin)
                  -195.9   slack (VIOLATED)

Before repair 704 SRAM input pins failed hold. Hold repair put in 5,206
buffers, reached its cap of a fifth of the cells and stopped with hold
still failing at both corners.

2. Fix
======

``flow/cts.tcl`` now gives each SRAM a BUFx12f of its own beside its clock
pins, since two regfile clock pins load it with 50 fF. The buffer is fed
from the tree net that brings the SRAM's arrival nearest to the registers'
mean less 20 ps. The three nearest nets of each tree level are tried and
timed. An early SRAM clock costs nothing here, because every SRAM path
keeps over 550 ps of setup slack. Hold repair may also use the kit's HB
delay cells, which the platform bars elsewhere.

The following table gives the clock tree stage before and after the fix.

=================================  ===============  ===============
figure                             part-06          part-07
=================================  ===============  ===============
setup WNS, slow (ps)               7.7              27.9
hold WNS, slow / fast (ps)         -21.2 / -18.4    28.0 / 10.0
hold buffers inserted              5,316            767
cell area (um2)                    3,919.4          3,487.9
utilization                        53.37 %          51.68 %
=================================  ===============  ===============

The remaining hold buffers sit mostly at the inputs (input delay 0 from
the mean arrival against a late capture, with 5% derates) and on the scan
inputs of flops, which the functional mode still times.
