=========================================================
Run handoff-01: hand-off folder of part-13 and top-16
=========================================================

.. ------------------------------------------------------------------------
.. handoff-01.rst  standalone constraints and the folder check
.. ------------------------------------------------------------------------

The hand-off views of the signed-off layouts of runs part-13 and top-16 were
collected by ``make handoff PNR_THREADS=4`` on a copy of those runs' build
folder and their sign-off reports. Every layout stage was up to date by its
stamp. The partition's abstract and timing views and both GDS files were
made again, because the scripts that make them were newer than the copy,
and came out byte for byte the same as the signed-off files (the manifest
counts 5 of 5 and 10 of 10 judged files unchanged). The whole run took
2 min 53 s, most of it the two GDS merges (31 s and 88 s).

1. Folder
=========

The folder holds the following files, 302 MB in all.

============================================  ===============  ===========
file                                          from             size
============================================  ===============  ===========
dcv_top.gds                                   top-16           155.4 MB
dcv_part.gds                                  part-13          50.2 MB
dcv_part.lef                                  part-13          124 kB
dcv_part_slow.lib, _typical.lib, _fast.lib    part-13          1.45 to 1.49 MB
dcv_top.v, dcv_part.v                         top-16, part-13  2.7, 2.9 MB
dcv_top.spef, dcv_part.spef                   top-16, part-13  65.9, 33.5 MB
dcv_top.func.sdc, dcv_top.shift.sdc           top-16           150, 147 kB
dcv_part.func.sdc, dcv_part.shift.sdc         part-13          232 kB each
dcv_part.port_budgets.toml                    signoff/         809 B
bus_plan.rst, pin_order.rst                   doc/             25, 10 kB
MANIFEST                                                       2 kB
============================================  ===============  ===========

The manifest gives PASS for both levels. The ASAP7 platform has one
extraction rule set, so each level has one SPEF, which the manifest names
for the slow, typical and fast corners alike.

2. Standalone constraints
=========================

Each SDC was written back from a timing session of the final layout at SS,
TT and FF, and read again in a second session with ``source`` refused. The
table below gives the port slacks compared (worst setup and hold of every
data port at every corner) and the reference registers in the files.

=========  =========  ==========  =================================  ===============================
level      slacks     largest     clk reference                      ring_clk reference
                      difference
=========  =========  ==========  =================================  ===============================
dcv_part   3,258      0.0000 ps   u_conv.row_pipe[10][1]             ring_rst_n_q
dcv_top    1,986      0.0000 ps   u_load_station_high.out_data[13]   u_regs.ring_tiles[4]
=========  =========  ==========  =================================  ===============================

Both modes of a level give the same figures and registers. Sign-off chooses
a register at each corner in a session of its own, and chose others (at
the top, u_load_station_high.out_data[107] at SS and FF and
u_ingest.beat_data_q[25] at TT). On the flow's extraction of the top, the
hand-off register's clock arrives 0.78, 0.50 and 1.11 ps after the mean at
SS, TT and FF, and sign-off's registers 1.51, -0.79 and 0.56 ps, so the
hand-off budgets of the core ports lie up to 1.3 ps from those that
sign-off timed.

The partition's func file was also read under a mount namespace with an
empty ``/opt/signoff``, and gave the same 3,258 slacks. OpenSTA's ``sta``
read it on the routed netlist and SPEF at SS alone without error, and gave
the slacks of eight port checks within 0.22 ps of the committed
constraints read by ``sta`` itself, the difference coming from the
reference register that a single-corner session chooses.

3. Checks seen to fail
======================

Each check was run once on a bad input.

- The read-back session on ``constraints/dcv_part.func.sdc``
  (``CHECKED_SDC=...``) stopped at line 40: "the standalone constraints
  source /opt/signoff/sdc.tcl".
- The read-back session on a copy of the partition's func file with the
  maximum input delay of ld_data[3] raised from 590 to 600 ps failed with
  3 slacks over 0.1 ps, each 10.0000 ps apart.
- ``make handoff`` without ``build/signoff/dcv_top/report.json`` stopped
  before copying, naming the report.
- ``flow/handoff_check.py`` on a copy of the folder with the committed top
  func SDC, one MY partition removed from the top GDS and an empty LEF
  reported 6 faults and FAIL. "dcv_top.gds: dcv_part instances in dcv_top:
  3 MY, 4 R0, not 4 MY, 4 R0" was one of them.

4. Not checked
==============

The hand-off SDCs were not read by the sign-off command. The SPEF files are
the flow's own extraction and not sign-off's, and no second rule set
exists to check the fast and slow corners' wires against. The bus plan's
freshness check is the one that ``make handoff`` had before.
