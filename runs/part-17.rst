=====================================================================
Run part-17: SRAM clocks ahead of the registers, minimum input delays
=====================================================================

.. ------------------------------------------------------------------------
.. part-17.rst  SRAM clock lead and the first minimum input delays
.. ------------------------------------------------------------------------

The SRAM models hold every input for 50 ps after the clock, and setup
needs 50 ps before it. With their clocks aimed 20 ps ahead of the
registers, 491 hold cells stood before SRAM inputs in run part-16, while
every SRAM input kept over 300 ps of setup at SS in release 1.0.

1. Change
=========

- ``SRAM_CLOCK_LEAD`` goes from 20 to 70 ps. Each SRAM's clock buffer is
  now also tried beside the driver of the tree net that it taps, so that
  the buffer's own strong output takes the long wire to the SRAM.
- The spine and halo inputs take a minimum input delay of their own,
  derived from flat timing of release 1.0 at FF less 25 ps
  (``checks/min_budgets.py``, specification section 7.6.1).

2. Results
==========

The hold cells before SRAM inputs fell from 491 to 14, and all hold cells
from 1,096 to 484. The inputs kept 303. The hold path report of
``ld_data[93]`` showed why: its minimum delay read -10 ps, not its new
65 ps. The routed repair (``flow/eco.tcl``) set every input's minimum
delay to minus ``ECO_PORT_HOLD_MARGIN``, which dropped the constraints'
budgets (fixed in run part-18).

=====================  ===============  ===============
figure                 part-16          part-17
=====================  ===============  ===============
hold cells             1,096            484
on scan paths only     32               64
on inputs              358              303
elsewhere              706              117
before SRAMs           491              14
setup at SS (flow)     +33.3 ps         +27.6 ps
hold at FF (flow)      +11.1 ps         +10.7 ps
cell area              3,503.7 um2      3,473.6 um2
=====================  ===============  ===============

The SRAM buffers that tap the tree's first levels load its trunk, and the
registers' mean arrival moved with them, so the trunk is now part of the
SRAMs' timing. The flow's setup fell by 5.7 ps.

3. Reference registers
======================

The flow and sign-off time the inputs from the register nearest the mean
clock arrival. Read on this layout with its extraction, sign-off's choice
(fast corner alone) launches at 114.2 ps at FF and the flow's (both
corners) at 113.4 ps, so sign-off reads an input's hold 0.7 ps better.
