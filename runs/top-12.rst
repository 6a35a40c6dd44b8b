=========================================================
Run top-12: the top's grid, shorts at the partition edges
=========================================================

.. ------------------------------------------------------------------------
.. top-12.rst  static drop, LVS shorts, trials of run top-11
.. ------------------------------------------------------------------------

The whole sign-off of run top-10 failed three checks besides the open
mutant score: static drop, LVS and one DRC rule. The following lines are
quoted from its report.

.. code-block:: text

   fail drop/VDD: 2.7831 % (at most 2), 19.5 mV at u_part7 (229.655, 683.674)
   fail drop/VSS: 2.3257 % (at most 2), 16.3 mV at u_part6 (71.232, 680.917)
   fail shorts: 36 shorts: _07933_ to scan_in[15], _07239_ to scan_out[24],
        _07254_ to _09838_, _05332_ to _07358_, _07607_ to net1745 and 31 more
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        at (156.26, 414.70) in dcv_top

A run with only the layout checks had read 1.9% of drop. With the bench's
activity every partition draws its own 66.9 mW, and the drop rises to 2.8%
at the partitions of row 3.

1. Static drop
==============

The drop lies mostly in the thin top layers between the feed points (M9
reads 0.4 ohm a square in sign-off). The top's M8 and M9 straps now run
every 5.4 um in place of 10.8 um, at 1.6 um. Straps of 2 um would leave
less than the 1 um of spacing that wide M8 needs (283 router markers in a
trial), and M7 straps every 5.4 um took the tracks over the partitions that
the spine's buses use (global route 520 edges short of tracks, run top-11).
The feed points follow the new straps; ``flow/power_sources.py`` writes them
into ``signoff/dcv_top.toml`` from the routed top, and on the layout of run
top-10 it gives the committed points exactly.

2. Shorts
=========

Sign-off traces the GDS's metal to every pin, a partition's pins included
with all its metal that joins them. A trace in KLayout of the merged GDS
from the wire of ``scan_in[15]`` (M6 at 156.5, 61.84 um) reached the pin
of ``u_part1/halo_s_rx_data[27]`` through M5 and M4 shapes that cross the
partition's outline at x = 155.3 um, between y = 57.2 and 62.0 um. The top's
router lays its wires against a partition's obstruction, at the outline,
and the partition's own wires run on its first tracks there, so the two
touch. The partition's abstract was not the cause: it holds no M6 wire in
the area that it leaves to the top, other than its pins (read from the
partition's DEF).

Two cures were tried in run top-11 and neither was taken:

=======================================================  =================================
trial                                                    result
=======================================================  =================================
abstract closed over the runs of halo pins, except       global route 290 to 411 edges
each pin's window                                        short of tracks
blockages 0.05 um wide outside every partition edge,     detailed route 2,384 markers, most
on the layers along that edge, open at each pin          at the pins' gaps (spacing and
                                                         end of line to the blockages)
=======================================================  =================================

The shorts are therefore open (``signoff/pending``). A cure needs the
partition to keep its own wires off its first tracks at the outline, which
means another partition run and its sign-off.

3. Results
==========

The following table gives each stage of run top-12.

==========  ============  ============  ===========
stage       setup slow    hold fast     cell area
            (ps)          (ps)          (um2)
==========  ============  ============  ===========
4_1_cts     36.1          10.0          3,040.3
5_1_grt     29.6          1.7           3,448.2
5_2_drt     54.4          8.5           3,448.2
5_3_eco     35.0          8.2           3,465.7
6_final     48.3          8.2           3,465.7
==========  ============  ============  ===========

Global route ended with 209 edges up to 4 tracks over the reduced capacity,
and detailed route and the repair's route with no marker. The repair made
28 clock buffers stronger, buffered 98 ports and inserted 87 buffers on
slew and load. Flat timing passes (+26.7 ps setup at SS, +7.3 ps hold at
FF). The partition's unload budget is exceeded by 13.7 ps
(``u_part7/ul_data[85]``, 603.7 of 590 ps, ``make check-port-budgets``),
while the path itself meets timing in flat timing.
