=========================================================
Run part-12: halo pins on M6, bus pins open from above
=========================================================

.. ------------------------------------------------------------------------
.. part-12.rst  pins the top can reach without the spine
.. ------------------------------------------------------------------------

The top could neither route its junction crossings nor reach the
partition's pins (runs top-06 and top-07). Every halo pin lay on M4 at the
spine edge, so each of the 520 halo wires at a junction had to enter the
spine, and the bus pins on M4 were 0.084 um deep under a partition
obstruction that closed all of M5. In a trial detailed route of the top,
1,553 of 4,130 markers were M5 shorts with that obstruction at the bus
pins, and 1,454 were M4 spacing faults there.

1. Changes
==========

- The 260 halo pins lie on M6, on every other M6 track that keeps clear of
  the partition's supply straps (0.128 um apart), 1 um deep. The top drops
  onto them from M7 over the partition. The clusters take y = 1.28 to
  21.41 um and 150.53 to 170.66 um.
- The 285 bus pins stay on M4 at the 0.384 um pitch, now 0.5 um deep.
- The partition leaves M5 over the 0.9 um next to its M4 pins (y = 33 to
  144.5 um) to the top (``PARENT_RESERVE``), and the abstract opens it. The
  halo clusters keep that M5 for the partition's own way to their pins.
- The reserve keeps the level's own pins on its layer free.

A first try with the M5 reserve over the whole edge left the partition's
own route at 14,636 markers. The reserve's ``carve`` opened spans past the
outline wherever a window lay beside it, so the blockage covered most of
M5 (global-route resources fell from 2.20 to 1.81 million tracks). Windows
outside the outline are now skipped, and the reserve is kept to the bus
pins.

2. Results
==========

The following table gives each stage, from the RTL of 327ba9c.

==========  ============  ============  ===========  ===========
stage       setup slow    hold fast     cell area    utilization
            (ps)          (ps)          (um2)        (%)
==========  ============  ============  ===========  ===========
4_1_cts     25.1          10.0          3,500.0      52.81
5_1_grt     20.7          9.3           3,553.4      53.02
5_2_drt     30.6          10.6          3,553.4      53.02
6_final     30.6          10.6          3,554.6      53.03
==========  ============  ============  ===========  ===========

Detailed routing left no marker. The whole sign-off
(``signoff run signoff/dcv_part.toml -j 4``) ended in SIGNOFF PASS with
+37.5 ps of setup and +10.4 ps of hold. It was not recorded, because the
port budgets changed next (run part-13).
