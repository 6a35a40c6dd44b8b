====================================================
Run part-01: first placement of the partition RTL
====================================================

.. ------------------------------------------------------------------------
.. part-01.rst  straps timed into the ring domain, first utilization
.. ------------------------------------------------------------------------

The first synthesis of the complete partition RTL gave 19,256 cells with
4,471 registers, and the flow took it through global placement in the
146.016 x 171.720 um outline of the plan.

1. Failing paths
================

Only three endpoints failed, all in the ``ring_clk`` group. The worst is
quoted from the setup report below.

.. code-block:: text

   Startpoint: pos_col (input port clocked by clk)
   Endpoint: ring_position_q[0]$_DFF_P_
   Path Group: ring_clk
                            -260.4   slack (VIOLATED)

The position straps carried an input delay on ``clk`` and are captured by
the ring node's copy in the ring domain. The two clocks have no common
period within reach, so the tool timed the strap against the nearest pair
of edges. The straps are tied at the top and never change, so the path is
no crossing at all. The constraints now bound it to one core period with
``set_max_delay`` and drop its hold check, which needs no change in the
flow.

2. Results
==========

The following table compares the run with the same placement timed under
the corrected constraints (run part-03, which also carries the row fix of
run part-02).

================  =========  =========
figure            part-01    part-03
================  =========  =========
setup WNS (ps)    -260.4     14.5
setup TNS (ps)    -780.4     0.0
cell area (um2)   3,259.0    3,258.3
utilization       51.69 %    51.68 %
================  =========  =========

Hold is shown with ideal clocks before the clock tree and is not judged
at this stage. Nothing here was routed.
