=================================================
Run part-05: partition outline from synthesis
=================================================

.. ------------------------------------------------------------------------
.. part-05.rst  outline sized for 53% routed, divider path
.. ------------------------------------------------------------------------

The partition's outline is sized so that standard cells, taps and macros
fill 53% of the core once the partition is routed. This run replaced the
plan's 146.016 um depth by the depth that the synthesized RTL asks for.

1. Derivation
=============

The height holds two tiers of 84 um frame-buffer macros. It is the least
whole number of cell rows for which a partition plus one 9.72 um channel
is a multiple of 8.64 um, the step on which the top's cell rows and M4 and
M6 tracks repeat, so that every partition instance lands on the top's
tracks. That gives 636 rows, 171.720 um.

The following table gives the areas from the LEF views and the netlists.

=========================================  ===========  ============
item                                       count        area (um2)
=========================================  ===========  ============
``fakeram_256x128``, 16.72 x 84.00 um      6            8,426.9
``fakeregfile_128x64``, 8.36 x 33.60 um    4            1,123.6
cells after synthesis                      19,696       2,936.3
cells after the scan flop swap             19,696       3,280.2
growth to the routed partition, 16%                     524.8
taps and end caps                          5,160        150.5
total at routing                                        13,506.0
=========================================  ===========  ============

The growth is the middle of the 8 to 24% that ASAP7 blocks showed from the
scan netlist to routing. At 53% the core is 25,483 um2, or 148.40 um deep
at 171.720 um. The depth is rounded up to a multiple of 0.432 um, which
holds whole sites (0.054 um) and M5 tracks (0.048 um): 148.608 um. Growth
of 8% would give 51.9% and growth of 24% would give 54.0%.

2. Results
==========

The following table compares the two outlines on the same RTL.

================================  ====================  ====================
figure                            part-04               part-05
================================  ====================  ====================
outline (um)                      146.016 x 171.720     148.608 x 171.720
logic region depth (um)           66.82                 69.41
utilization at placement          52.19 %               51.28 %
utilization expected routed       53.9 %                52.9 %
setup WNS at placement (ps)       27.0                  12.0
setup TNS at placement (ps)       0.0                   0.0
top outline (um)                  301.752 x 767.880     306.936 x 767.880
================================  ====================  ====================

The largest unknown is hold repair at the macros' inputs, which needs
about 50 ps at every corner. Two hold buffers (BUFx2, 0.073 um2) at each of
the 1,404 macro data, address and enable inputs would add about 205 um2 and
take the routed figure to 53.7%.

A trial global route of the placed partition, outside the flow, ended
with no overflow. Its report names 1.8% of the die as above what detailed
routing can fill, the tightest at (74.1, 60.4) um, in the pin-access gap of
the near column's south macro, so the placement density of 0.70 stands.

3. Long path in the RTL
=======================

The worst path at placement is one stage of the divider, 22 cells deep,
with ideal clocks. It is reported to the divider's owners because the
clock tree and routed wires will take more than the 12 ps left.

================  ===========================================================
item              value
================  ===========================================================
start             ``u_divider.shifted[6][15]``
end               ``u_divider.remainder[7][0]``
logic             two full adders and a carry tree, then the quotient bit
                  (fan-out 21) selecting the new remainder, 22 cells
arrival           821.7 ps against 833.7 ps required
================  ===========================================================
