=====================================================================
Run clean-03: make signoff from a clean checkout of 19f7211
=====================================================================

.. ------------------------------------------------------------------------
.. clean-03.rst  clean rebuild of part-15 and top-22, sign-off, release
.. ------------------------------------------------------------------------

A new clone of commit 19f7211 was given an empty ``build/`` and ran ``make
signoff SIGNOFF_CORES=8``. It built both levels from synthesis to GDS, ran
the whole ``signoff run`` of the partition and then of the top, and ran the
own checks and the latency bench. It exited 0 after 59 min 24 s.

1. Run clean-02
===============

The same make on a clean checkout of commit 0770971 (run clean-02), the
first with the give-back of run part-15, built the same layouts. Its
partition ended in SIGNOFF PASS. Its top passed 29 checks and failed the
record check alone, because ``runs/signoff.csv`` still held the figures of
run top-21::

  fail setup_slack_ns: 0.078955, recorded as 0.033805 (within 0.0178)
  SIGNOFF FAIL dcv_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The make stopped there. The record was renewed from copies of that run's
layouts, by the partition's whole sign-off and by the top's checks that
give figures (bench, size, placement, routing, power, slack, constrained
and exceptions), each with ``--record``, and committed as 19f7211.

2. Layouts and verdicts
=======================

Both layouts came out byte for byte equal to those of run clean-02, as the
following table shows with the main sign-off figures.

======================================  ==============  ==============
figure                                  dcv_part        dcv_top
======================================  ==============  ==============
GDS sha256                              7e385c72...     307e32c3...
DEF sha256                              c24a1605...     84e103a8...
run                                     part-15         top-22
verdict                                 SIGNOFF PASS        SIGNOFF PASS
setup slack, func, SS                   +29.3 ps        +79.0 ps
hold slack, FF                          +10.3 ps        +10.7 ps
power, workload, TT                     66.9 mW         545.8 mW
mutants caught, all                     29 of 30        28 of 30
mutants caught, control                 17 of 20        18 of 20
lines, branches                         100%, 99.4%     99.2%, 98.6%
======================================  ==============  ==============

The top's DEF is the one that ``doc/bus_plan.rst`` and
``doc/pin_order.rst`` name by checksum.

3. Own checks
=============

Every own check passed. The lines below are from the run's log.

::

   SCAN PASS: 5 chains of dcv_part
   SCAN PASS: 40 chains of dcv_top
   RESET PASS: dcv_part rtl, dcv_part netlist, dcv_top rtl, dcv_top netlist
   func   SS  setup WNS     28.3 TNS       0.0   hold WNS    27.3 TNS      0.0
   func   FF  setup WNS    255.2 TNS       0.0   hold WNS    10.3 TNS      0.0
   shift  SS  setup WNS    674.9 TNS       0.0   hold WNS    27.3 TNS      0.0
   FLAT TIMING PASS
   halo_n_tx  out  late   SS        400.0    371.5  u_part5/halo_n_tx_valid
   unload     out  late   SS        590.0    539.2  u_part3/ul_data[106]
   load       in   late   SS        590.0    548.1  u_part0/ld_tag[8]
   PORT BUDGETS PASS
   SLVT share, whole block             9.9% (20477 of 206608)      <= 32%        pass
   TARGETS PASS
   CLOCK ARRIVAL PASS
   FIGURE latency_ingest 3
   FIGURE latency_egress 4
   FIGURE latency_halo 3
   BENCH PASS

4. Hand-off and release
=======================

``make handoff`` in the same build, from a checkout of bd3cdab whose bus
plan and pin orders were made from these layouts, took 33 s. Its check
reported "17 views, 4 SDC files, 0 faults", and the manifest gives PASS
for both levels with 5 of 5 and 10 of 10 judged files unchanged. From the
checkout of 19f7211 itself the same make stopped as it must, because that
commit's bus plan and pin orders were still those of run top-21. The main
files and their checksums are listed below.

======================  ================  ===============
file                    sha256            size
======================  ================  ===============
dcv_top.gds             307e32c34b8b4fb9  156,550,868 B
dcv_part.gds            7e385c72e1bb758a  50,070,586 B
dcv_part.lef            51774602def134b8  120,905 B
dcv_part_slow.lib       2b6f675d0decea34  1,396,585 B
dcv_part_typical.lib    4780bebaaf98a498  1,442,136 B
dcv_part_fast.lib       7b7c6454333b8a54  1,439,093 B
dcv_top.v               2a92f07e3ae69cb0  2,586,478 B
dcv_part.v              dc2316fc3f10aff0  2,864,016 B
======================  ================  ===============

``signoff run signoff/NAME.toml --release`` ran on copies of run
clean-02's build folder, whose layouts equal this run's. The status lines
are in ``runs/signoff/release_dcv_part.txt`` (the second partition run)
and ``runs/signoff/release_dcv_top.txt``. The partition's first release run
compared its figures with the record of run part-14, and passed because
they lay within their bands. It ran again once the record held part-15's
figures.

=========  ==========================  ===========  ==============================
level      record compared             wall time    verdict
=========  ==========================  ===========  ==============================
dcv_part   part-14 (commit 0770971)    19 min 51 s  SIGNOFF PASS dcv_part: 29 passed
dcv_part   part-15 (commit bd3cdab)    21 min 21 s  SIGNOFF PASS dcv_part: 29 passed
dcv_top    top-22 (commit 19f7211)     42 min 13 s  SIGNOFF PASS dcv_top: 30 passed
=========  ==========================  ===========  ==============================

5. Not checked
==============

The DRC deck ran on the windows that the sign-off command draws, 54 of 270
at the partition and 478 of 2,387 at the top. Power and IR drop remain
estimates, because the SRAMs have typical views only. The release runs ran
on copies of run clean-02's build folder, whose layouts equal this run's.
