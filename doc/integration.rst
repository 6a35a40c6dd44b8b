==========================================
Itaipu-DCV deconvolver: integration notes
==========================================

.. ------------------------------------------------------------------------
.. integration.rst  placing, feeding, clocking and testing the block
.. ------------------------------------------------------------------------

The deconvolver (``dcv_top``) is delivered as a hard block of the ASAP7 PDK,
routed and signed off with its eight partitions (``dcv_part``) inside. The
chip carries four of them, one per camera. Each block takes its data on the
south edge from the image processor's ingest side, returns it on the same
edge to the egress side, and is fed from above on M9. The ports, registers
and access rules are given in "Itaipu-DCV deconvolver: interface", and the
design behind the figures below in "Itaipu-DCV deconvolver: specification".

These notes describe release 1.2, and section 8 gives what release 1.3
changes. Every figure names the run that made it.
The partition is that of run part-28 and the top that of run top-41, both
made again byte for byte and signed off by the clean build run clean-07
(specification, section 13). Release 1.1's figures stand in this document at commit
e6fce6c, and release 1.0's at commit 19f7211. Sign-off figures come from
the ``report.json`` of each level's sign-off run. The clock arrivals of
section 3 were measured by ``make check-clock-arrival`` on the routed
netlists of the same runs, with the SPEF that each sign-off run extracted
for the corner (``checks/README.rst``, section 7). The SRAMs have typical
Liberty views only, so every figure that rests on them is marked as an
estimate.

1. Outline and pins
===================

1.1 Outline
-----------

The block's physical figures are listed below.

================================  ==========================================  ==========
item                              value                                       run
================================  ==========================================  ==========
outline                           298.296 x 767.880 um, origin at the lower   top-41
                                  left corner
partitions inside                 8 ``dcv_part`` of 144.288 x 171.720 um      part-28
signal routing                    M2 to M7, over the whole outline            top-41
supply grid                       rails on M1 and M2, straps on M5 to M9,     top-41
                                  supply pins on M9
signal pins                       333, all on the south edge, on M5           top-41
pin shape                         0.024 um wide, 0.084 um deep, at y = 0      top-41
pin pitch                         0.480 um                                    top-41
SRAM macros                       81 (10 in each partition, the kernel        top-41
                                  bank in the top)
================================  ==========================================  ==========

The block's cell rows and its M4 and M6 tracks repeat every 8.64 um in y,
and its sites and M3 and M5 tracks every 0.432 um in x, from its origin
(specification, sections 7.1 and 7.2). An origin placed on those steps of
the chip's own grid keeps the south-edge pins on the chip's M5 tracks.

1.2 Pin sides and orders
------------------------

Every signal port sits on the south edge. The order and the place of every
bit are given in "Itaipu-DCV deconvolver: pin orders", section 2, which
``make pin-order`` writes from the routed top. The stretches of the edge
are listed below, with x in um from the block's west edge to the pin
centres (run top-41).

==========================  ===========================================  ==================
stretch                     ports                                        x (um)
==========================  ===========================================  ==================
ingest                      ``in_valid``, ``in_ready``, ``in_last``,     92.028 to 139.068
                            ``in_data``
resets and ring             ``rst_n``, ``ring_rst_n``, ``ring_in_*``,    139.548 to 148.668
                            ``ring_out_*``
clocks                      ``clk``, ``ring_clk``                        149.148, 149.628
scan                        ``scan_en``, ``scan_in``, ``scan_out``       150.108 to 188.508
egress                      ``out_valid``, ``out_ready``, ``out_last``,  188.988 to 251.388
                            ``out_data``
==========================  ===========================================  ==================

Both data buses run in lane order from west to east, lane 0 westmost, and
every bus rises in bit order to the east. Lane l of ``in_data`` is
``in_data[12l+11:12l]`` and lane l of ``out_data`` is
``out_data[16l+15:16l]`` (interface, sections 3 and 4). The ingest source
and the egress sink below the block must present their lanes in the same
west-to-east order, so that no lane crosses another under the block. A block
placed unrotated (R0) or mirrored about the x axis (MX) keeps lane 0 to the
west. Mirrored about the y axis (MY) or rotated by 180 degrees, it puts lane
0 to the east, and the neighbours must then reverse their own lane order.

The partition's pins, for a reuse of its abstract, lie on its spine edge
(x = 0 in the abstract) in the order of "Itaipu-DCV deconvolver: pin
orders", section 1. The load, unload and control ports sit on M4 in the
middle, and the two halo clusters on M6 at the ends.

2. Power
========

2.1 Supply grid and feed points
-------------------------------

The block has one supply, VDD with VSS, on one domain. Its grid and feed
points are listed below (run top-41).

================================  ==========================================
item                              value
================================  ==========================================
supply pins                       every M9 strap of VDD and VSS, with
                                  stubs at most 0.04 um deep where the
                                  M1, M2, M6 and M8 shapes meet the west
                                  and east edges
M9 straps                         vertical, 1.6 um wide, full height, each
                                  net every 5.4 um (VSS at x = 2.0 + 5.4k
                                  um, VDD at x = 4.7 + 5.4k um), 55 of
                                  each
M8 straps                         horizontal, 1.6 um wide, full width, each
                                  net every 5.4 um (VSS at y = 2.0 + 5.4k
                                  um, VDD at y = 4.7 + 5.4k um), 142 of each
gap between neighbouring straps   1.1 um on M8 and on M9
M7 straps                         vertical, 0.544 um every 10.8 um, down to
                                  the partitions' M6 pins
feed points of the sign-off       90 for each net, on a 50 um grid starting
                                  25 um in from the south-west corner, each
                                  on the M9 strap of its net nearest to the
                                  grid point
================================  ==========================================

The feed points stand for the chip's bumps above the block. They are listed
in ``signoff/dcv_top.toml`` (``[power.sources]``), which
``flow/power_sources.py`` writes from the routed top. The chip must connect
its supply to the M9 straps at least as densely, because the drop below was
computed with ideal supplies at exactly these points.

2.2 Drop budget and power
-------------------------

The static drop limit is 3% on each rail, from the feed points to every
cell and macro. The chip's own drop up to the feed points is not part of
it. The limit is split between the levels as listed below, with the drop
that each level's sign-off computed. Drop and power rest on the SRAMs'
typical views and on stated macro power (2.5 mW for each
``fakeram_256x128``, 1.5 mW for each ``fakeregfile_128x64`` and 1.0 mW for
the ``fakeregfile_64x64``), so they are estimates.

=============  ===========  ===============================  ====================  ==========
level          share        path                             VDD, VSS (estimate)   run
=============  ===========  ===============================  ====================  ==========
``dcv_part``   1.0%         M6 supply pins to its cells      0.67%, 0.74%          part-28
                            and macros
``dcv_top``    2.0%         feed points to the partitions'   1.81%, 1.78%          top-41
                            M6 pins and the top's own cells
total          3.0%
=============  ===========  ===============================  ====================  ==========

The supply figures of one block are listed below. The supply is that of the
corners' Liberty views, and the currents are the TT power divided by the TT
supply.

=====================================  ==================================  ==========
figure                                 value                               run
=====================================  ==================================  ==========
supply at SS, TT and FF                0.63, 0.70 and 0.77 V
power, workload test, TT               546.3 mW (estimate)                 top-41
of which the partitions and the        543.2 mW (estimate)                 top-41
kernel bank
supply current, TT                     about 780 mA (estimate)             top-41
four blocks, power and current, TT     about 2.19 W and 3.1 A (estimate)   top-41
=====================================  ==================================  ==========

The workload activity comes from a simulation without cell delays, so
glitch power is left out. Each partition counts in the top's power with
the 67.0 mW of its own sign-off (run part-28).

2.3 Blockages
-------------

The block uses every layer over its whole outline. M1 to M7 carry its cells,
rails and signal wires, and M8 and M9 its grid. No signal of the block runs
on M8 or M9 (the sign-off of run top-41 finds no wire on either layer), and
the gaps between the straps are empty. The chip must route no signal over
the block, on M8 and M9 included, because the block was timed and checked
with no metal above M7 other than its own grid. Only the chip's supply
connections to the M9 straps may enter the outline from above.

A parent that reuses the partition's abstract finds M1 to M6 closed over
its outline (``dcv_part.lef``, run part-28), with two windows left to the
parent. M6 is open over the 60 um next to the spine edge, where the parent
reaches the halo pins from M7, and M5 over the 0.9 um beside the M4 pins
(y = 33 to 144.5 um), from which the parent drops onto them. Wires and vias
of the partition's own nets inside those windows are closed in the abstract
as well (run top-13). The partition's supply pins are its M6 straps
(0.288 um every 5.4 um), which the parent reaches from M7.

3. Clocks
=========

3.1 Clock ports
---------------

The block has two clocks, both entering at the south edge, each with its
own tree. Their settings are listed below.

=============  =====================================  ==============================
clock          period                                 ports
=============  =====================================  ==============================
``clk``        888.9 ps (1.125 GHz) in ``func``,      ingest and egress, scan chains
               10 ns in ``shift``                     0 to 38
``ring_clk``   10 ns in both modes, asynchronous to   register ring, scan chain 39
               ``clk``
=============  =====================================  ==============================

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty, with 5%
on-chip variation on cells and wires (10% on the SRAMs' own delays). The
constraints drive every input, the clocks included, from a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF, and the figures
below assume that driver. The worst clock slew at a register of the top is
50.3 ps at TT (limit 60 ps, run top-41), at
``u_egress.g_entry[3].entry_data[115]``.

3.2 Insertion delay
-------------------

Every port budget counts from the mean clock arrival over all flip-flops of
the port's clock, which is the convention of the sign-off timing check. The
neighbours' registers that launch into the block or capture from it must
therefore see their clock edge at that mean, measured from the same edge at
the block's clock pin. A neighbour's clock that arrives later than the mean
takes that much from the setup budgets of the block's inputs and adds it to
those of its outputs, and moves the hold margins the other way. A register's arrival is taken midway between
its early and late arrival, as the sign-off takes the mean. The mean over
all flip-flops and the spread over the port registers of each clock are
listed below (run top-41, ``make check-clock-arrival``), in ps from the
clock pin.

=====================  ============  ======  ======  ======
figure                 clock         SS      TT      FF
=====================  ============  ======  ======  ======
mean, all flip-flops   ``clk``       494.9   396.4   345.0
(budget reference)
early mean             ``clk``       459.9   369.2   322.0
late mean              ``clk``       529.9   423.5   368.1
port registers,        ``clk``       472.0   379.3   330.5
earliest
port registers,        ``clk``       490.7   397.6   349.8
latest
mean, all flip-flops   ``ring_clk``  348.0   289.9   260.3
(budget reference)
port registers,        ``ring_clk``  345.8   288.0   258.6
earliest
port registers,        ``ring_clk``  354.6   295.3   265.2
latest
=====================  ============  ======  ======  ======

The means equal the sign-off's ``clock_arrival`` figures of run top-41 at
each corner. The mean runs over 4,567 flip-flops of ``clk`` and 71 of
``ring_clk``. The port registers are the 300 flip-flops of ``clk`` and the
37 of ``ring_clk`` that an input port reaches or that reach an output port.
The sign-off check holds them within 44.4 ps of the mean, and the farthest
lies 22.9 ps from it (``u_egress.out_data[20]``, SS, run top-41).

The spread over the port registers of each group of ``clk`` is listed
below, in ps from the clock pin (run top-41). A register that both takes an
input and drives an output counts in both of its groups.

========================================  ======  ================  ================  ================
group                                     flops   SS                TT                FF
========================================  ======  ================  ================  ================
ingest inputs (``in_valid``,              138     475.2 to 490.5    384.0 to 397.4    335.3 to 349.7
``in_last``, ``in_data``)
``in_ready``                              1       476.3             388.8             343.6
``out_ready``                             38      475.7 to 490.7    387.9 to 397.6    342.2 to 349.8
egress outputs (``out_valid``,            130     472.0 to 485.7    379.3 to 391.3    330.5 to 344.7
``out_last``, ``out_data``)
========================================  ======  ================  ================  ================

The trees also drive the SRAMs' clock pins, whose capacitance comes from the
typical view at every corner. Its share of the figures at SS and FF was not
measured, and they are estimates to that extent.

3.3 Partition insertion delay
-----------------------------

A parent that reuses the partition balances its own clocks against the
partition's mean arrival, counted from the partition's clock pin. The
partition's Liberty views carry the delay of its tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. Its figures are
listed below, in ps (run part-28, ``make check-clock-arrival``).

=====================  ============  ======  ======  ======
figure                 clock         SS      TT      FF
=====================  ============  ======  ======  ======
mean, all flip-flops   ``clk``       166.1   121.7   98.4
port registers         ``clk``       158.5   118.4   94.1
earliest
port registers         ``clk``       175.0   131.5   109.0
latest
mean, all flip-flops   ``ring_clk``  41.9    31.2    25.5
port registers         ``ring_clk``  41.0    30.3    24.7
earliest
port registers         ``ring_clk``  42.4    31.6    25.9
latest
=====================  ============  ======  ======  ======

The means equal the sign-off's ``clock_arrival`` figures of run part-28.
The mean runs over 4,687 flip-flops of ``clk`` and 31 of ``ring_clk``, of
which 513 and 28 are port registers. The latest port register of ``clk`` is
a load register at SS, TT and FF (``ld_data_q[84]``). In the top of run
top-41 the eight partitions' clock pins see ``clk`` 308.6 to 319.9 ps after
the block's clock pin at SS, each pin midway between its early and late
arrival (the clock-arrival check, group ``partitions``, specification,
section 7.5).

4. Resets
=========

Both resets are active low and asynchronous at the port. Each clears a
two-stage synchronizer in the south strip, and the domain then enters and
leaves reset on one edge of its clock (interface, section 2.1). The resets
are listed below.

================  ============  =====  ==============================================
reset             clock         depth  effect of this reset alone
================  ============  =====  ==============================================
``rst_n``         ``clk``       8      abandons any tile in progress, lowers
                                       ``in_ready`` and ``out_valid``, returns every
                                       partition to idle and clears the core's sticky
                                       error bits. ``ITER_COUNT``,
                                       ``count_refused`` and the partitions'
                                       ``SCRATCH`` keep their values, and the
                                       core-side bits of ``STATUS``, ``ERROR``
                                       and ``TILES`` read 0 within 24
                                       ``ring_clk`` periods.
``ring_rst_n``    ``ring_clk``  6      returns every ring register to its reset
                                       value (``ITER_COUNT`` = 4) and drops any ring
                                       frame in flight. The core keeps running.
================  ============  =====  ==============================================

With its clock running, a domain is in reset from edge D-1 after its port
falls, and runs again from edge D + 1 after its port rises, where edge 1 is
the first rising edge after the port changes. Each domain's clock must run
while its reset is applied, because the reset reaches the registers through
clocked stages. The reset check of the project (``make check-reset``)
holds both resets low together for 12 ``ring_clk`` periods and releases
them together, and that is the only pulse checked on the netlists.

The interface sets no order between the two resets. After the core reset
is released, ``in_ready`` stays low until the core has received the ring's
held registers, which takes at most 24 ``ring_clk`` periods after the later
of the two releases, and the first tile then runs with the iteration count
that the ring holds. After the ring reset is released, the
first ring byte taken is the one sampled on ``ring_clk`` edge 7, and within
24 ``ring_clk`` periods the core's copy of the iteration count follows the
reset value. A tile already started keeps the count it captured. The bench
runs ``core_reset`` and ``ring_reset`` (specification, section 12.1) apply
each reset alone.

Inside the block the partitions' ``rst_n`` and ``ring_rst_n`` are
synchronous and taken by each partition's port register, with budgets of
620 ps and 5 ns (section 5.2).

5. Port budgets
===============

5.1 Block
---------

An input budget is the time that the outside takes from the reference edge
of section 3.2 to the port, and an output budget the time that it needs
from the port to the neighbour's register, its setup included. The block's
budgets, from ``constraints/dcv_top.func.sdc`` and
``constraints/dcv_top.shift.sdc``, are listed below.

============================  =====  ============  =============  ==============================
ports                         dir    ``func``      ``shift``      clock
============================  =====  ============  =============  ==============================
``in_valid``, ``in_last``,    in     360 ps        360 ps         ``clk``
``in_data``, ``out_ready``
``in_ready``, ``out_valid``,  out    400 ps        400 ps         ``clk``
``out_last``, ``out_data``
``ring_in_valid``,            in     5 ns          5 ns           ``ring_clk``
``ring_in_data``
``ring_out_valid``,           out    5 ns          5 ns           ``ring_clk``
``ring_out_data``
``scan_in[38:0]``             in     100 ps, hold  4 ns           ``clk``
                                     only
``scan_out[38:0]``            out    100 ps, hold  4 ns           ``clk``
                                     only
``scan_in[39]``,              both   5 ns          5 ns           ``ring_clk``
``scan_out[39]``
``rst_n``, ``ring_rst_n``     in     888.9 ps      888.9 ps       none, asynchronous
                                     bound         bound
``scan_en``                   in     constant      constant       none
============================  =====  ============  =============  ==============================

The minimum delay is 0 on every timed port, so an input may change at the
reference edge and no earlier, and an output holds its value up to that
edge. The neighbours' hold must be met on their side with their clocks
balanced as in section 3.2. Inside, a core input keeps 501.9 ps and a core
output 461.9 ps of the 888.9 ps period after the 27 ps of uncertainty
(specification, section 7.6). With these budgets the top's sign-off reads
+59.2 ps of setup at SS and +8.4 ps of hold at FF (run top-41).

In ``func`` the scan data ports carry nothing, since ``scan_en`` is held at
0, so their setup is not checked and only their hold is timed. The resets
reach only their synchronizers' clear pins and are bounded to one core
period with no hold check. ``scan_en`` is a case-analysis constant in both
modes (0 in ``func``, 1 in ``shift``).

5.2 Partition
-------------

The partition's own budgets, for a parent that reuses its abstract and
timing views, are listed below. They stand in ``constraints/dcv_part.*.sdc``
and in ``signoff/dcv_part.toml``, count from the partition's mean arrival of
section 3.3, and hold in both modes. The flat figures are what the routed
top of run top-41 takes of each budget, measured by ``make
check-port-budgets`` with the partition of run part-28 (specification,
section 7.6). An input's early figure is the earliest arrival of any of its
pins over the eight instances, and an output's the most that the top's
hold asks of any of its pins. For an output, the minimum column gives X of
its ``-min -X``: the pin promises no change earlier than X after the mean.

=================================  ===========  =======  ==========  ============
ports                              minimum      maximum  flat, late  flat, early
                                                         (SS)        (FF)
=================================  ===========  =======  ==========  ============
``ld_*``                           35 to 85 ps  590 ps   568.8 ps    62.1 ps
``cmd_*``                          70 to 80 ps  590 ps   559.8 ps    102.1 ps
``rst_n``                          0            620 ps   545.7 ps    95.1 ps
``halo_n_rx_*``                    35 to 60 ps  440 ps   343.2 ps    53.2 ps
``halo_s_rx_*``                    25 to 50 ps  440 ps   366.7 ps    47.3 ps
``ul_*``                           X 0 to 20    590 ps   544.9 ps    -0.4 ps
                                   ps
``sts_done``                       X 5 ps       590 ps   433.4 ps    -56.3 ps
``halo_n_tx_*``                    X 15 to 60   400 ps   361.9 ps    27.1 ps
                                   ps
``halo_s_tx_*``                    X 10 to 75   400 ps   370.7 ps    25.4 ps
                                   ps
``pos_*``, ``scan_*[3:0]``         0            400 ps   -           -
``ring_*``, ``scan_*[4]``          0            5 ns     -           -
=================================  ===========  =======  ==========  ============

Each load, command and halo receive pin has a minimum delay of its own,
written by ``checks/min_budgets.py``: its earliest arrival at FF over the
eight instances in flat timing of release 1.0's top (run top-22, with the
partition of run part-15, clean build clean-03), less 5 ps, rounded down to
a multiple of 5 ps (specification, section 7.6.1). Each unload, done and
halo transmit pin promises a minimum delay of its own, written by the same
script: its earliest departure at FF over the eight instances in flat
timing of release 1.1's top (run top-37, with the partition of run part-26,
clean build clean-04), less the hold uncertainty of 8 ps and 10 ps,
rounded down to a multiple of 5 ps (specification, section 7.6.3). The
per-pin values stand in the generated blocks of the partition's
constraints and in the ``[[timing.port]]`` tables of
``signoff/dcv_part.toml`` (``input_ns`` for the inputs; ``output_ns`` of
``[-X, maximum]`` for the outputs). A parent must deliver no input pin
earlier than its minimum delay at FF, and its hold may ask no more of an
output pin than X; ``make check-port-budgets`` fails on any pin that
breaks either. The least margin per group is listed below (run top-41).

===============  ==================================  ========  ========
group            pin of least margin                 flat      margin
===============  ==================================  ========  ========
load             ``u_part2/ld_data[43]``             68.8 ps   13.8 ps
command          ``u_part5/cmd_op[1]``               106.5 ps  31.5 ps
reset            ``u_part1/rst_n``                   95.1 ps   95.1 ps
halo north in    ``u_part3/halo_n_rx_data[63]``      57.6 ps   12.6 ps
halo south in    ``u_part4/halo_s_rx_valid``         65.7 ps   15.7 ps
unload           ``u_part0/ul_data[85]``             -10.0 ps  10.0 ps
done             ``u_part4/sts_done``                -56.3 ps  61.3 ps
halo north out   ``u_part3/halo_n_tx_data[28]``      9.7 ps    10.3 ps
halo south out   ``u_part4/halo_s_tx_data[57]``      15.1 ps   9.9 ps
===============  ==================================  ========  ========

Every other port has a minimum delay of 0. The junctions' registers that
capture the halo transmit outputs take their clock after the partitions'
mean (specification, section 10.1, cause 4), so a parent that reuses the
partition must pad its own side of those links until its hold asks no
more than each pin's X, as the top's repair does (specification, section
7.6.2). Release 1.1 had no output promises, and its top asked up to
52.9 ps of ``u_part4/halo_s_tx_data[14]`` beyond a minimum delay of 0.

The position straps are tied by the parent and bounded to 888.9 ps into
the ``ring_clk`` domain. The partition's constraints drive each input from
a ``BUFx4_ASAP7_75t_R`` and load each output with 4 fF, and its timing views
are written without that driver. Its sign-off reads +44.0 ps of setup at SS
and +9.9 ps of hold at FF (run part-28). In the top of run top-41 the
unload outputs are the closest output to their budget, at 544.9 of 590 ps
(``u_part2/ul_data[120]``), and the load and command inputs the closest
inputs, at 568.8 and 559.8 of 590 ps (``u_part0/ld_data[86]``,
``u_part7/cmd_op[0]``).

6. Scan and test mode
=====================

6.1 Chains
----------

Every flip-flop is on a chain except the eight of the top's two reset
synchronizers, each two stages with asynchronous clear and two plain
retiming stages (run top-41). Each chain's flops and length are fixed
when it is stitched by location after global placement, and its order is
then set again along the clock tree (specification, section 9.1). The
chains at the block's ports are listed below with their lengths as
stitched in runs part-28 and top-41 (``build/dcv_part/reports`` and
``build/dcv_top/reports``, ``scan_chains.txt``), which ``make check-scan``
shifted through on the routed netlists of those runs in run clean-07. A chain of odd length returns its input inverted at
``scan_out``, because every ``SDFH`` stage inverts.

==========  ============================  ============  ======  ==========
chains      contents                      clock         flops   polarity
==========  ============================  ============  ======  ==========
4p + 0      partition p, core             ``clk``       1,171   inverting
4p + 1 to   partition p, core             ``clk``       1,172   true
4p + 3
32          top core                      ``clk``       651     inverting
33 to 38    top core                      ``clk``       652     true
39          the eight partitions' ring    ``ring_clk``  315     inverting
            chains, then the top's 67
            ring flip-flops
==========  ============================  ============  ======  ==========

Here p runs from 0 to 7. The longest chain takes 1,172 shift cycles, 11.72
us at 100 MHz.

6.2 Test mode
-------------

The chains are loaded and unloaded as follows.

1. Both clocks run at 10 ns, the period that the ``shift`` constraints
   time. Chain 39 shifts on ``ring_clk`` and every other chain on ``clk``.
2. ``rst_n`` and ``ring_rst_n`` are held high. The reset synchronizers and
   their retiming stages are off the chains, so the reset state of the
   logic comes only from the ports.
3. ``scan_en`` high shifts every chain by one bit on each rising edge of its
   clock and holds every clock gate open through its test enable.
4. The tester has 4 ns of each 10 ns cycle on either side, counted from
   the reference edge of section 3.2. Each ``scan_in`` must arrive within
   4 ns of it, and each ``scan_out`` is valid 4 ns before the next one.
   Chain 39 has 5 ns on either side of its ``ring_clk`` cycle.
5. ``scan_en`` low returns the flip-flops to their functional inputs for the
   capture edge, which the ``func`` constraints time at up to 1.125 GHz.

The scan check drives both resets high and ``ring_clk`` 2.5 ns after
``clk`` in every cycle. Because ``scan_en`` is a constant in both modes, no
path from it is timed, and its change between shift and capture was not
analysed. Fault coverage was not computed.

7. Hand-off views
=================

``make handoff`` collects the views below into ``build/handoff/``. The
SRAMs' typical-only Liberty views make the marked figures estimates.

===========================  ==========================================  ===============================
view                         contents                                    estimates
===========================  ==========================================  ===============================
top GDS                      ``dcv_top`` with its eight ``dcv_part``     none
                             instances, the SRAMs and the grid (run
                             top-41)
partition GDS                ``dcv_part`` alone (run part-28)            none
LEF abstract                 the partition's outline, pins, supply pins  none
                             and closed layers with the parent's
                             windows (section 2.3)
Liberty, SS, TT and FF       the partition's port timing against its     minimum period at SS and FF,
                             clocks, clock tree paths and minimum        which internal paths to and
                             period, at 0.63, 0.70 and 0.77 V            from the SRAMs can set
netlists                     routed netlists of both levels              none
SPEF, SS, TT and FF          extracted wires of both levels. The kit     none
                             has one set of RC rules, so the three
                             corners hold the same extraction
SDC, each level and mode     clocks, uncertainty, derates, mode,         the SRAMs' 10% derate stands
                             drivers, loads and port budgets of          in for their missing slow and
                             ``func`` and ``shift`` (section 5)          fast views
bus plan                     "Itaipu-DCV deconvolver: spine bus plan",   none
                             spine buses as routed in run top-41
pin orders                   "Itaipu-DCV deconvolver: pin orders",       none
                             pins of both levels (section 1.2)
===========================  ==========================================  ===============================

The hand-off holds no abstract or Liberty view of ``dcv_top`` itself. The
SRAMs' typical views also make these figures estimates: the timing at SS
and FF of every path that starts or ends at an SRAM, the power and drop of
section 2.2, and the clock figures of section 3 as far as the SRAMs' clock
pins load the trees.

8. Release 1.3
==============

Release 1.3 is release 1.2 with ECO 1, which holds every new estimate at 1
or more (interface, section 6). Inside each partition the correlator's
saturation stage gains 7 cells and loses 1, and the top's own layout is
that of release 1.2 (specification, section 16). From release 1.3 on,
every pixel that leaves the block after one or more iterations is at least
1, where release 1.2 could return 0. Expected egress data that a chip's
tests took from release 1.2 must be generated again for release 1.3.

Ports, registers, the register ring and the tile's cycles are those of
release 1.2. The partition keeps its pins, outline, clock tree and every
placed cell, and no register is added, removed or renamed. The views that
change, and those that an integrator keeps, are listed below.

===========================  ===========================================  ===============
view                         release 1.3                                  run
===========================  ===========================================  ===============
top GDS                      merged again, with the ECO partition's GDS   eco-01
                             in the eight ``dcv_part`` instances, from a
                             copy of release 1.2's top DEF. ``make
                             check-top-layout`` holds it different only
                             in the ``dcv_part`` cell
partition GDS                changed                                      eco-01
partition netlist            changed, 7 cells added and ``_23834_``       eco-01
                             removed
partition SPEF               changed, 24 nets routed again and one        eco-01
                             removed with its gate
Liberty, SS, TT and FF       written again from the ECO partition: area   eco-01
                             12,819.921 um2 (12,819.396 in release 1.2),
                             arcs within 0.04 ps of release 1.2's
LEF abstract                 unchanged, equal to release 1.2's shape for  eco-01, part-28
                             shape, the own metal in the parent's
                             windows included
top DEF, netlist and SPEF    unchanged                                    top-41
SDC of both levels, port     unchanged; the partition's standalone SDC    eco-01
budgets                      is written again from the ECO layout and
                             differs only in the layout named in its
                             header
pin orders                   unchanged                                    part-28, top-41
===========================  ===========================================  ===============

An integrator must therefore take again the partition's GDS, netlist, SPEF
and timing views, and the top's GDS. The outline and pins of section 1,
the supply grid, feed points and blockages of section 2, the clocks and
resets of sections 3 and 4, the port budgets and promises of section 5 and
the chains and test mode of section 6 stay as they are. The figures of
sections 1 to 7 were measured on release 1.2.

Release 1.3 is judged by the sign-off runs of ``dcv_part_eco1`` and
``dcv_top_eco1`` in run eco-01, with the specification's limits, as
release 1.2 was. The flow's own report of the ECO partition reads +36.9 ps
of setup at SS and +10.0 ps of hold at FF (run eco-01), as the frozen
partition's final stage did, and no timing repair was needed. The
partition's sign-off figures, its power and drop, and the top's and flat
figures of release 1.3 are not given in these notes.

9. Release 1.4
==============

Release 1.4 is release 1.3 with ECO 2 in the top. Through a core reset the
ring's copies of ``STATUS``, ``ERROR`` and ``TILES`` now read 0 within 24
``ring_clk`` periods, where release 1.3 could keep the values from before
the reset up to its release (interface, section 2.2, and specification,
section 17). Ports, registers, the register ring, the tile's cycles and the
egress data are those of release 1.3, and the partition is the ECO 1
partition of release 1.3.

The top keeps its pins, outline, clock tree and every placed cell. The
ECO adds 25 gates and 2 flops (``u_regs.u_sender_reset_sync``) in the
status sender of ``dcv_top_regs`` and removes 27 gates, and 122 nets are
routed again. The two new flops have no reset and are on no scan chain, so
the chains and their lengths are those of release 1.2. The views that
change are listed below.

===========================  ===========================================  ===============
view                         release 1.4                                  run
===========================  ===========================================  ===============
top GDS                      changed, with the ECO 1 partition's GDS in   eco-02
                             the eight ``dcv_part`` instances
top netlist                  changed, 27 cells added and 27 removed       eco-02
top SPEF                     changed, 78 nets routed again                eco-02
top standalone SDC           written again from the ECO 2 top             eco-02
partition views              those of release 1.3                         eco-01
bus plan, pin orders         written again from the ECO 2 top, the same   eco-02
                             pins, lengths within 1 um
===========================  ===========================================  ===============

An integrator must therefore take again the top's GDS, netlist, SPEF and
standalone constraints. Everything of sections 1 to 7 stays as it is. The
new crossing, from the ring reset register into the new synchronizer, is
bounded by the same maximum delay of 888.9 ps as the block's other
crossings, and reads +643.2 ps of setup at SS. Release 1.4 is judged by
the sign-off runs of ``dcv_part_eco1`` and ``dcv_top_eco2`` in run eco-02,
with the specification's limits.
