=====================================================================
Run top-31: the top on part-25, equivalence lost at the scan exit
=====================================================================

.. ------------------------------------------------------------------------
.. top-31.rst  budgets closer, one register's function changed
.. ------------------------------------------------------------------------

The top on the partition of run part-25, whose SRAM clocks lead by 20 ps
again. Both routes closed (314 gcell edges up to 5 tracks over at the
global route), and the flow's final report read +53.8 ps of setup at SS
and +8.1 ps of hold at FF.

==========================  ===============  ===============  ===============
figure                      top-22 (1.0)     top-30           top-31
==========================  ===============  ===============  ===============
hold cells                  2,557            2,337            1,210
on scan paths only          1,796            160              51
on inputs                   46               29               73
elsewhere                   715              2,148            1,086
own cells                   20,928           20,651           19,537
flat setup SS / hold FF     +28.3 / +10.3    +24.6 / +10.1    +24.5 / +8.1
load budget (590 ps)        548.1 ps         653.0 ps         605.0 ps
command budget (590 ps)     507.5 ps         under 590 ps     614.8 ps
unload budget (590 ps)      539.2 ps         617.6 ps         587.2 ps
==========================  ===============  ===============  ===============

The whole sign-off run failed ``equiv`` and was stopped:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 150 s
           fail registers: 1 of 4638 registers' next states differ from the synthesised netlist: u_ingest.ld_data[48]

The scan reorder moved a chain's exit as the first buffer after the last
flop's QN, on the way to the ``scan_out`` port. Where the placement's
repair had put a buffer on that QN net that also drove the flop's
functional loads, those loads moved with it to the new last flop. The
reorder now moves only the last cell before the ``scan_out`` port, and
stops on an odd number of inverters ahead of it (``flow/scan_order.tcl``).
The partition's tree stage gives the same database with the fix, so its
runs stand. The flow's equivalence check runs through placement only, so
only sign-off saw this. Run top-32 builds the top again from its tree.

The load and command buses still exceed their budgets, by 15.0 and
24.8 ps, with 161.8 ps of flat setup slack from the high stations to rows
2 and 3.
