=========================================================
Run part-14: the inputs' hold repaired on routed wires
=========================================================

.. ------------------------------------------------------------------------
.. part-14.rst  no hold padding on the inputs ahead of routing
.. ------------------------------------------------------------------------

The worst setup path of run part-13 at sign-off, ``ld_data[49]`` to its
port register (+4.4 ps at SS), held three hold cells and a buffer, 224 ps
at SS, while its routed hold slack at FF was +48.9 ps. The path holds no
logic, so its hold slack is the gap between the clock of the port
reference register (the one nearest the mean arrival, from which the
minimum input delay of 0 counts) and the clock of the port register, less
the hold time and the uncertainty. The table below gives that gap at FF as
each repair saw it and as the routed extraction gives it. The FF
arrivals were read from a copy of each stage's script that reports the
path before its repair, and from the sign-off's FF extraction.

===========================  ==============  ==============  ==============
figure at FF (ps)            clock tree      global route    routed,
                             (4_1_cts)       (5_1_grt)       sign-off
===========================  ==============  ==============  ==============
wires                        placement       global routes   extracted
reference register           ``ul_data[6]``  ``divisor``     ``window``
reference clock, early       94.4            89.4            89.8
port register clock, late    119.9           127.5           112.5
hold time                    7.5             7.0             8.1
uncertainty                  8.0             8.0             8.0
repair margin                10              10              (none)
slack found                  -39.7           +0.2            +48.9
cells added                  HB3, HB2        HB2, BUFx2      (none)
===========================  ==============  ==============  ==============

The reference registers are ``ul_data[6]``, ``u_divider.divisor[4][17]``
and ``u_conv.window[6][9]``. Both repairs ran on the fast corner's
figures with both corners loaded. The global route's estimate put the port
register's clock 15 ps later than the routed layout has it, and its repair
added two cells (35.5 ps at FF, 90 ps at SS) that the routed hold check
does not need: without them the routed slack would be about +13 ps. The
clock-tree stage's estimate was 7 ps late on the same clock.

1. Change
=========

With ``PORT_HOLD_ROUTED`` set, the clock-tree and global-route stages
leave the inputs' hold out of their repairs (a hold-only false path from
every input that is not a clock, taken off after the repair). The routed
repair (``5_3_eco``) mends it on the extraction, against the reference
register that both corners give, with ``ECO_HOLD_MARGIN`` (6 ps) and
``ECO_PORT_HOLD_MARGIN`` (10 ps) for sign-off's own choice of reference
register at FF.

2. Results
==========

Two more builds followed. In the first, sign-off failed the slew limit
on two pins (325.6 and 328 ps against 320 ps): the routed repair had
turned a halo input's port buffer into a hold cell, whose weak output
then drove 90 um of wire to its port register. The routed repair now keeps
a slew margin of 20 ps and strengthens weak hold cells, as at the top
(``ECO_SLEW_MARGIN``, ``ECO_HOLD_SLEW``), and leaves every port buffer as
it is while it repairs hold, so that its cells go in beside the register.
The third build is the run part-14 that was signed off.

The following table gives the 119 spine inputs (load, command) before and
after, read from each run's ``6_final`` database with its extraction in
the flow's two-corner session. The padding counts the hold cells. Each
input now has a port buffer of its own ahead of them (about 35 ps at SS),
where before a hold cell served as one.

=================================  ===============  ===============
spine inputs                       part-13          part-14
=================================  ===============  ===============
hold cells                         440              299
inputs with three or more          119              64
padding at SS, median              198.6 ps         142.8 ps
padding at SS, largest             224.4 ps         178.9 ps
hold at FF, least                  20.7 ps          22.2 ps
hold at FF, median                 35.8 ps          29.1 ps
setup at SS, least                 12.2 ps          22.8 ps
setup at SS, median                32.8 ps          53.5 ps
=================================  ===============  ===============

The partition holds 2,142 hold cells in place of 2,570 and 269 port
buffers. The following table gives each stage of the layout, from the RTL
of 327ba9c. The clock-tree and global-route stages report the inputs' hold
misses that they leave to the routed repair.

==========  ============  ============  ===========  ===========
stage       setup slow    hold fast     cell area    utilization
            (ps)          (ps)          (um2)        (%)
==========  ============  ============  ===========  ===========
4_1_cts     27.4          -48.2         3,456.5      52.64
5_1_grt     22.8          -60.0         3,505.0      52.83
5_2_drt     28.3          -51.5         3,505.0      52.83
6_final     22.8          10.3          3,567.6      53.08
==========  ============  ============  ===========  ===========

Global route ended with one edge one track over, detailed route and both
routed repairs with no marker.

The routed repair still pads past its aim. Before it, ``ld_data[93]``
read -35.5 ps of hold at FF with the inputs' minimum delays lowered by
``ECO_PORT_HOLD_MARGIN``, and the repair, aiming at +6 ps, put in an HB3,
an HB2 and an HB1 (67.8 ps at FF) where the HB3 and the HB1 would have
served. A copy of the stage with ``-hold_beyond 0`` gave the same cells.
The repair's choice of cells is not controlled by the flow, so the inputs
keep up to one small hold cell more than the check needs (about 15 ps at
FF and 37 ps at SS).

3. Sign-off
===========

The whole ``signoff run`` of run part-14 (``build/signoff/dcv_part``,
excerpt in ``runs/signoff/dcv_part.txt``) ends in SIGNOFF PASS. The
following table compares it with the sign-off of run part-13.

==========================  ===============  ===============
figure                      part-13          part-14
==========================  ===============  ===============
setup at SS                 +4.4 ps          +15.7 ps
hold at FF                  +9.6 ps          +10.3 ps
worst setup path            ``ld_data[49]``  ``ld_data[93]``
``ld_data[49]`` hold at FF  +48.9 ps         +38.8 ps
``ld_data[93]`` hold at FF  (not read)       +44.5 ps
cell area                   3,575.4 um2      3,567.6 um2
static drop, VDD            0.87%            0.86%
power at TT                 66.9 mW          66.9 mW
mutants, all and control    29/30, 17/20     29/30, 17/20
==========================  ===============  ===============

The hold figures of single inputs come from a timing session at FF on the
sign-off's own database and extraction, with the constraints read as the
sign-off reads them. Sign-off's own reference register at FF launches the
inputs 5.4 ps later than the flow's two-corner one, so
``ECO_PORT_HOLD_MARGIN`` of 10 ps is more than the partition needs; it was
kept for this run.

The worst setup path is still a spine input: ``ld_data[93]`` carries its
port buffer and three hold cells, 212 ps at SS. At FF its port register
is clocked 23 ps after the reference register, and at SS 23 ps before it,
because the gated branches of the tree, where most registers and so the
mean lie, are slower against the ungated trunk at SS than at FF.
