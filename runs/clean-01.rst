=====================================================================
Run clean-01: make signoff from a clean checkout of bfd48a5
=====================================================================

.. ------------------------------------------------------------------------
.. clean-01.rst  clean rebuild, sign-off, hand-off and release runs
.. ------------------------------------------------------------------------

A new clone of commit bfd48a5 was given an empty ``build/`` (a link to an
empty folder) and ran ``make signoff SIGNOFF_CORES=8``. It built both levels
from synthesis to GDS, ran the whole ``signoff run`` of the partition and
then of the top, and ran the own checks and the latency bench. It exited 0
after 55 min 27 s. ``make handoff`` followed in the same clone, and the
release runs in a second clone of the same commit, on a copy of this run's
build folder.

1. Time
=======

The table gives the wall time of each part of the run, from the stage
timers in ``build/<level>/logs/*.time`` and the sign-off logs. Synthesis
has no timer of its own.

======================================  ===========  =============
part                                    dcv_part     dcv_top
======================================  ===========  =============
layout stages, floorplan to GDS         4 min 13 s   7 min 26 s
of which the routed ECO stages          3 min 0 s    4 min 53 s
whole sign-off (-j 8)                   624 s        1,826 s
own checks and latency bench            about 2 min  (both levels)
======================================  ===========  =============

2. Layouts and verdicts
=======================

Both layouts came out byte for byte equal to those of the signed-off runs
part-14 and top-21, and both sign-off runs gave the same figures, as the
table below shows.

======================================  ==============  ==============
figure                                  dcv_part        dcv_top
======================================  ==============  ==============
GDS sha256                              b7ceba2e...     45eca916...
DEF sha256                              c6b968d6...     749616aa...
equal to run                            part-14         top-21
verdict                                 SIGNOFF PASS    SIGNOFF PASS
setup slack, func, SS                   +15.7 ps        +33.8 ps
hold slack, FF                          +10.3 ps        +10.4 ps
power, workload, TT                     66.9 mW         545.9 mW
mutants caught, all                     29 of 30        28 of 30
mutants caught, control                 17 of 20        18 of 20
lines, branches                         100%, 99.4%     99.2%, 98.6%
======================================  ==============  ==============

The top's DEF is the one that ``doc/bus_plan.rst`` and
``doc/pin_order.rst`` name by checksum. The top's surviving mutants are 16
and 24, both proved equivalent (specification, section 13).

3. Own checks
=============

Every own check passed. The lines below are from the run's log.

::

   SCAN PASS: 5 chains of dcv_part
   SCAN PASS: 40 chains of dcv_top
   RESET PASS: dcv_part rtl, dcv_part netlist, dcv_top rtl, dcv_top netlist
   func   SS  setup WNS     28.3 TNS       0.0   hold WNS    27.3 TNS      0.0
   func   FF  setup WNS    253.3 TNS       0.0   hold WNS    10.3 TNS      0.0
   shift  SS  setup WNS    659.9 TNS       0.0   hold WNS    27.3 TNS      0.0
   FLAT TIMING PASS
   unload     out  late   SS        590.0    506.8  u_part3/ul_data[115]
   halo_s_rx  in   late   SS        440.0    413.8  u_part3/halo_s_rx_data[5]
   PORT BUDGETS PASS
   SLVT share, whole block             9.5% (19659 of 207904)      <= 32%        pass
   TARGETS PASS
   CLOCK ARRIVAL PASS
   FIGURE latency_ingest 3
   FIGURE latency_egress 4
   FIGURE latency_halo 3
   BENCH PASS

4. Hand-off
===========

``make handoff`` took 52 s. Every view was up to date, so the flow built
nothing again, and the check of the folder reported "17 views, 4 SDC files,
0 faults". The manifest gives PASS for both levels, with 5 of 5 and 10 of
10 judged files unchanged. The main files and their checksums are listed
below.

======================  ================  ===============
file                    sha256            size
======================  ================  ===============
dcv_top.gds             45eca916d9e72a77  157,608,202 B
dcv_part.gds            b7ceba2e87f6c2a7  50,124,082 B
dcv_part.lef            cde7950e6251eb4f  121,162 B
dcv_part_slow.lib       e0bfdff017f60d49  1,407,271 B
dcv_part_typical.lib    69efa7f00173e048  1,447,642 B
dcv_part_fast.lib       38b7bc1fef35b119  1,431,171 B
dcv_top.v               55cfcecebc3c0a89  2,579,675 B
dcv_part.v              b52f53db1b9ce4be  2,877,797 B
======================  ================  ===============

Each timing view was written in a session of its own. The partition's
``sts_done`` output in these views rises 240.2 ps (SS), 176.4 ps (TT) and
141.3 ps (FF) after the clock at the smallest load, so the fast view
carries the fast corner's delays.

5. Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on both levels, the
partition with ``-j 4`` while the top's normal sign-off ran in the first
clone, and the top with ``-j 6`` after it. The status lines are in
``runs/signoff/release_dcv_part.txt`` and
``runs/signoff/release_dcv_top.txt``.

=========  ===========  ==========================================
level      wall time    verdict
=========  ===========  ==========================================
dcv_part   19 min 58 s  SIGNOFF PASS dcv_part: 29 passed
dcv_top    37 min 39 s  SIGNOFF PASS dcv_top: 30 passed
=========  ===========  ==========================================

The release runs gave the same figures as the normal runs. The two
equivalent mutants in ``signoff/pending`` did not keep either from passing,
because both levels' mutant checks pass their bars.

6. Not checked
==============

The DRC deck ran on the windows that the sign-off command draws, 54 of 270
at the partition and 478 of 2,387 at the top, in both the normal and the
release runs. Power and IR drop remain estimates, because the SRAMs have
typical views only. ``make release`` itself was not run, since it repeats
``make signoff``, and its two release steps were run by hand as above.
