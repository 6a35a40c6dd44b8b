======================================================
Run top-05: global route of the top stops at the spine
======================================================

.. ------------------------------------------------------------------------
.. top-05.rst  spine over capacity, unload bus joined two rows apart
.. ------------------------------------------------------------------------

The top took its clock tree with the routed partition's views and met
setup and hold there (64.9 ps at the slow corner, 10.0 ps of hold at the
fast one). Global route then stopped, and the top was not routed further.

1. Clock tree
=============

The tree balances the top's registers against the partitions' clock
insertion from their views, with the kernel bank's clock pins hung on
the register tree as in the partition. The tree builder gave a latency of
255.4 to 471.0 ps at the slow corner and a largest slew of 58.4 ps at a
register. The lower latency is that of the partitions' clock pins, to
which each partition adds its own 169 to 187 ps.

The skew of the port registers against the mean was not checked, since
the check needs a routed layout.

2. Global route
===============

Global route ended with 23,035 tracks of overflow, and 1.9% of the die
asking for more than detailed routing can fill, up to 233% at
(158.5, 596.2) um. The lines below are quoted from its congestion report,
at its worst edge.

.. code-block:: text

   violation type: Vertical congestion
        comment: capacity:26 usage:59 congestion:33
        bbox = (148.7700, 595.6500) - (149.3400, 596.2200) on Layer -

A count of the nets that cross a horizontal line, on the placed top, gave
340 to 670 across the middle of the partition rows and 1,090 to 1,470
just above the junction channels. The spine channel holds about 470
vertical tracks on M3, M5 and M7 after the router's reserve. Over the
partitions the top has M7, but reaches it only through M6, which the
partition's first routed abstract closed. The congestion map put nearly all overflow
in the spine from J1 to 60 um above it, and around J3.

3. Cause in the RTL
===================

The unload bus joins four partitions by one OR4 gate per bit
(``rtl/dcv_top.sv``, unload bus), which synthesis keeps as ``OR4x1``.

==========  ==============================================================
item        value
==========  ==============================================================
start       ``u_part0/ul_data[*]`` to ``u_part3/ul_data[*]`` (rows 0, 1),
            ``u_part4/ul_data[*]`` to ``u_part7/ul_data[*]`` (rows 2, 3)
end         ``u_unload_station_low``, ``u_unload_station_high``
logic       one OR4x1 per bit and half, 256 gates
placement   low gates at y = 300 to 340 um (row 1), high at 520 to 560 um
            (row 2); the stations at 320 to 360 um and 460 to 500 um
==========  ==============================================================

Row 0's two unload buses (256 wires) cross J1 up to the low gates, and the
low station's output (128) crosses J1 again on its way south, beside the
high station's output. Row 3's buses cross J3 down to the high gates in
the same way. Joining each row pair at its own row and passing one
128-bit result down the spine, with the stations where the bus plan puts
them, would take about 256 wires off J1 and 128 off J3.

4. Fix so far
=============

The partition leaves M6 over the first 60 um of its logic region to the
top (run part-10). The following table gives the top's global route.

==========================================  ===========  ===========  ===========
figure                                      none         0 to 45 um   0 to 60 um
==========================================  ===========  ===========  ===========
overflow (tracks)                           147,805      32,451       23,035
share of the die over capacity              6.8 %        2.1 %        1.9 %
worst area                                  748 %        281 %        233 %
==========================================  ===========  ===========  ===========

What is left is for the RTL and the floorplan, as above. The top's
stages after global route (detailed route, repair, fill, GDS with the
partitions merged from their own GDS) are in the flow but have not run
on the top. The GDS merge alone was tried on the top's clock-tree DEF, and
brought in the partition's GDS whole (572,615 cell instances).
