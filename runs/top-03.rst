=============================================
Run top-03: scan chain ends and scan ports
=============================================

.. ------------------------------------------------------------------------
.. top-03.rst  chain order by port edge, remaining failing paths
.. ------------------------------------------------------------------------

After run top-02 the only failing endpoints at the top were scan outputs,
which the functional constraints time on ``clk`` with a 100 ps output
delay.

1. Failing paths
================

Two kinds of path failed. The first started at a partition's scan output,
which left the partition 307 ps after the clock because its chain ended on
the far (east) side of the partition. The second ended at ``scan_out[38]``,
whose top chain ended in junction J3 at y = 590 um, 590 um from its port.

.. code-block:: text

   Startpoint: u_halo_switch.u_junction3.g_in[2].g_port.held[50]$_SDFF_PP0_
   Endpoint: scan_out[38] (output port clocked by clk)
                            -119.7   slack (VIOLATED)

2. Fix
======

``flow/scan_stitch.tcl`` now cuts each clock domain's flops into bands
along the edge that holds the scan ports, the west edge in the partition
and the south edge at the top, and walks each band away from the edge
along one half and back along the other. Both ends of every chain then lie
near their ports. The partition's scan outputs now leave 148 ps after the
clock.

=======================================  ==========  ==========
figure                                   top-02      top-03
=======================================  ==========  ==========
partition clock to ``scan_out[2]`` (ps)  307.2       148.5
worst path ending at ``scan_out[38]``    -119.7      met
setup WNS (ps)                           -105.2      -90.8
=======================================  ==========  ==========

3. Open items
=============

The remaining failures are the scan ports of the two partitions in row 3,
six outputs and one input, whose chains reach the south edge over
600 to 700 um of spine (-137.6 ps worst in run top-04). In the functional
mode ``scan_en`` is held at 0, so these ports carry no data, yet the
functional constraints give them 100 ps of port delay on the 888.9 ps
clock. The figure is handed to the constraints' owner, since a written
exception for the functional mode, or a station on the chains, is a
decision of the constraints and the RTL.

A second path, from the third core reset station ``u_core_reset_spine2`` to
``u_part7/rst_n``, reached -29.8 ps in run top-03 with ideal clocks. One
station drives the reset of all eight partitions over about 650 um of
spine, and placement left 14 buffers on the way. It met with 82.0 ps in
run top-04 and is reported to the RTL's owners as the next to fail.
