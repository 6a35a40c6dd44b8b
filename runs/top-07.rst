=========================================================
Run top-07: the first routed top
=========================================================

.. ------------------------------------------------------------------------
.. top-07.rst  spine congestion traced and routed, first sign-off reading
.. ------------------------------------------------------------------------

Run top-06 ended global route 13,733 tracks over capacity. This run traced
the overflow to its cells, tried the cures at global route and in one
detailed route, and routed the top to GDS with the partition of run part-12.

1. Cause
========

In the spine just above J1 (x = 144.8 to 155.6 um, y = 233.7 to 275.9 um)
the clock-tree layout of run top-06 held about 1,800 cells in some 450 um2:
256 ``AO32x1``, 255 ``AO221x1``, 152 ``AND2x2`` and 354 ``INVx1`` of the
junction's crossbar, and 468 repair buffers. 1,763 nets crossed the edge of
that box, against 1,420 tracks. Synthesis names registers and clock gates
after their module but not the gates between them, so the junction regions
held J1's 544 registers while its crossbar went to the spine. The egress
queue's read multiplexers did the same in the south strip: 1,510 nets ran
from the spine column into the egress region at x = 155.3 um.

2. Trials
=========

Each trial ran from synthesis or placement through global route, with a
quarter of every layer held back unless stated. The following table gives
the overflow of each.

======================================================================  ==============
trial                                                                   global route
======================================================================  ==============
top-06 as it stood                                                      13,733
junction gates claimed by their regions, regions over the whole arm     51,582
the same, junction regions 40 um either side of the spine               7,143
also egress and ingest gates claimed                                    1,019 first,
                                                                        18,963 after
                                                                        repair
halo pins on M6 (trial partition), all gates claimed                    1,305 first,
                                                                        7,272 after
                                                                        repair
the same, crosstalk repair off                                          540 edges by
                                                                        up to 9
the same, placement density 0.60                                        496 edges by
                                                                        up to 8
density 0.40, egress gates not claimed                                  3,175 edges by
                                                                        up to 10
density 0.60, 15% held back                                             182 edges by
                                                                        up to 4
======================================================================  ==============

With the egress gates claimed at density 0.40, the queue spread over
120 um of the strip and its output paths missed setup by 216 to 516 ps at
the clock tree stage. At 0.60 they met it (+7.1 ps).

The repair at global route put 7,668 buffers on 7,431 nets, most of them
nets into or over the partitions that the layout tool buffers against
crosstalk (RSZ-9972). No sign-off limit asks for that. With it turned off
(``NOISE_REPAIR = 0``, ``tools/layout_settings.tcl``), the same repair put
in 264.

3. Pin access
=============

The trial with 496 edges over went on to detailed route and ended with
4,130 markers after five rounds. The following lines are quoted from its
report, counted by kind.

.. code-block:: text

   1553 Short          M5  inst net  at the partitions' spine edges
    782 Metal Spacing  M4  inst net  at the partitions' spine edges
    672 Metal Spacing  M4  inst net  in the spine
    491 Cut Spacing    V6  net

The router reached the 0.084 um M4 bus pins from M5 above them, where the
partition's abstract closed M5. Run part-12 made the bus pins 0.5 um deep
and left M5 over the 0.9 um beside them to the top. With that partition the
same trial routed with no marker, at a quarter held back (351 edges up to
8 tracks over, +73.0 ps setup, +8.5 ps hold) and at 15% (164 edges up to 4
tracks over, +77.8 ps, +4.3 ps).

4. Adopted
==========

The following changes were adopted (commit 98d075f).

- Unnamed gates whose cells all belong to one unit, or to partitions, join
  that unit's region: 1,068 a junction, and the egress and ingest
  multiplexers. Junction regions reach 40 um either side of the spine.
- Placement density 0.60; 15% of every layer held back in global route,
  which may leave up to 400 edges up to 8 tracks over before detailed route.
- No M6 strap across the spine beside the partitions' M6 halo pins.
- Crosstalk repair off at the top.

5. Results
==========

The following table gives each stage of the routed top, with the partition
of run part-12.

==========  ============  ============  ===========
stage       setup slow    hold fast     cell area
            (ps)          (ps)          (um2)
==========  ============  ============  ===========
4_1_cts     22.0          9.8           2,995.6
5_1_grt     -5.1          6.6           3,425.8
5_2_drt     19.3          10.3          3,425.8
5_3_eco     12.6          10.3          3,437.1
6_final     12.6          10.3          3,437.1
==========  ============  ============  ===========

Global route ended with 160 gcell edges up to 5 tracks over the reduced
capacity, detailed route and the repair's route with no marker. The first
repair gave 79 ports a buffer after its timing had met, which took
``out_ready`` from +19.3 to -25.9 ps. The repair now times again after the
port buffers.

6. Sign-off reading
===================

A sign-off run of the layout checks only
(``--only parasitics,slack,clocks,electrical,sdc,...,ir``, into
build/signoff/dcv_top.quick) read the following misses.

.. code-block:: text

   fail setup/func/SS: -0.014409 ns (at least 0), in_valid to u_sequencer.state[1]
   fail slew/func/SS: 16 pins over; worst rebuffer117/A 0.366 ns (at most 0.32)
   fail slew/func/TT: 64.856 ps (at most 60), u_egress.g_entry[0].entry_data[126]/CLK
   fail drop/VDD: 3.4443 % (at most 2), 24.1 mV at u_kernel_bank.u_ram.u_macro
   fail drop/VSS: 2.3137 % (at most 2), 16.2 mV at u_kernel_bank.u_ram.u_macro

The flow had read +12.6 ps of setup and no slew over its limit. Sign-off's
extraction reads these wires slower. The fixes are in run top-09.
