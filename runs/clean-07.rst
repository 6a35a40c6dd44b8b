=====================================================================
Run clean-07: make signoff from a clean checkout of 97be3ca
=====================================================================

.. ------------------------------------------------------------------------
.. clean-07.rst  clean rebuild of part-28 and top-41, release 1.2
.. ------------------------------------------------------------------------

A new clone of commit 97be3ca was given an empty ``build/`` and an empty
``HOME`` and ran ``make signoff SIGNOFF_CORES=8``. It built both levels from
synthesis to GDS, ran the whole ``signoff run`` of the partition and then
of the top, and ran the own checks and the latency bench. It exited 0
after 2 h 31 min 8 s. The machine also ran the top of run top-41, the
top's release run and a CI run beside it, up to 22 threads on 15 cores,
so the time is longer than an unshared run's.

1. Layouts and verdicts
=======================

Both layouts came out byte for byte equal to those of runs part-28 and
top-41 (partition DEF d8ee974f..., GDS d2cb0e71...; top DEF 37bb6851...,
GDS 871bb22d...), whose DEF checksums ``doc/pin_order.rst`` and
``doc/bus_plan.rst`` name. Each sign-off run compared its figures with
``runs/signoff.csv``, which still holds release 1.1's (runs part-26 and
top-37), and passed (record, 17 of 17 items). The file was not written
again. The status lines are in ``runs/signoff/clean-07_dcv_part.txt`` and
``runs/signoff/clean-07_dcv_top.txt``::

  SIGNOFF PASS dcv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dcv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``drc`` took 3,221 s of its run and the partition's 1,138 s.

2. Before and after
===================

Release 1.2 against release 1.1 (run clean-04). Slacks, areas, drop and
power come from each sign-off run's ``report.json``, counts from the
cell-class script on ``6_final``. Slacks are in ps.

====================================  ==============  ==============  ==============  ==============
figure                                part, 1.1       part, 1.2       top, 1.1        top, 1.2
====================================  ==============  ==============  ==============  ==============
run                                   part-26         part-28         top-37          top-41
die area, um2                         24,777.1        24,777.1        229,055.5       229,055.5
utilization                           53.12%          53.13%          88.07%          88.07%
cell area, um2                        3,458.3         3,463.0         3,065.8         3,059.6
own cells                             21,597          21,725          19,549          19,636
hold cells                            467             477             1,333           1,037
on scan paths only                    19              20              52              73
on inputs                             12              12              74              46
elsewhere                             436             445             1,207           918
wire length, um                       227,597         227,372         572,328         564,427
power, workload, TT, mW (estimate)    66.99           67.00           546.30          546.30
static drop, worst rail (estimate)    0.76%           0.74%           1.81%           1.81%
func setup SS / hold FF               +38.5 / +9.9    +44.0 / +9.9    +49.7 / +6.6    +59.2 / +8.4
shift setup SS / hold FF              +234.3 / +9.9   +235.3 / +9.9   +651.7 / +6.6   +685.0 / +8.4
verdict                               SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
====================================  ==============  ==============  ==============  ==============

The block's logic cells are 193,436 (192,325 in release 1.1) and its hold
cells 4,853 (5,069).

3. Own checks
=============

Every own check passed. The lines below are from the run's log.

::

   SCAN PASS: 5 chains of dcv_part
   SCAN PASS: 40 chains of dcv_top
   RESET PASS: dcv_part rtl, dcv_part netlist, dcv_top rtl, dcv_top netlist
   func   SS  setup WNS     28.8 TNS       0.0   hold WNS    27.3 TNS      0.0
   func   FF  setup WNS    263.4 TNS       0.0   hold WNS     8.6 TNS      0.0
   shift  SS  setup WNS    682.5 TNS       0.0   hold WNS    27.3 TNS      0.0
   shift  FF  setup WNS    792.2 TNS       0.0   hold WNS     8.6 TNS      0.0
   FLAT TIMING PASS
   load       in   late   SS          590.0    568.8    21.2  u_part0/ld_data[86]
   halo_n_tx  out  early  FF          15-60      9.7    10.3  u_part3/halo_n_tx_data[28]
   halo_s_tx  out  early  FF          10-75     15.1     9.9  u_part4/halo_s_tx_data[57]
   unload     out  early  FF           0-20    -10.0    10.0  u_part0/ul_data[85]
   PORT BUDGETS PASS
   SLVT share, whole block             10.8% (20804 of 193436)     <= 32%        pass
   partition utilization               53.1%                       53% +-1       pass
   TARGETS PASS
   CLOCK ARRIVAL PASS
   FIGURE latency_ingest 3
   FIGURE latency_egress 4
   FIGURE latency_halo 3
   BENCH PASS

The worst flat setup path at SS is ``in_valid`` to
``u_sequencer.state[1]`` (``runs/top-40.rst``), and the worst flat hold at
FF a scan path between two junction registers of ``u_junction2``. The
partitions' clock pins see ``clk`` at 308.6 to 319.9 ps at SS, each pin at
the mean of its early and late arrival.

4. Hand-off and release
=======================

``make handoff`` could not pass at commit 97be3ca itself, because the bus
plan and pin orders committed there were those of release 1.1's layouts,
and its check fails on documents not made from the routed layouts. In the
same build, after moving the checkout to commit a74f987, which adds only
the regenerated documents and run records, it took 51 s without
rebuilding anything. It reported "17 views, 4 SDC files, 0 faults", and
the manifest gives PASS for both levels with 5 of 5 and 10 of 10 judged
files unchanged. The standalone SDC files and their checks had been made
by the first attempt, whose check of the top's shift mode compared 1,986
port slacks within 0.0000 ps. The main files and their checksums
are listed below.

======================  ================  ===============
file                    sha256            size
======================  ================  ===============
dcv_top.gds             871bb22dc07e8108  156,853,154 B
dcv_part.gds            d2cb0e71b82e8cb8  49,084,424 B
dcv_part.lef            6b06ebafc4c23b50  123,330 B
dcv_part_slow.lib       288a1595f548b237  1,446,432 B
dcv_part_typical.lib    cad9c9141ca33b39  1,469,959 B
dcv_part_fast.lib       b9b2804a1eea338a  1,477,277 B
dcv_top.v               7f7702170c48c7c2  2,482,557 B
dcv_part.v              133b41e93310b867  2,750,736 B
dcv_part.port_budgets   2a75ed0be973aab4  17,095 B
======================  ================  ===============

``signoff run NAME.toml --release`` ran on the same layouts before this
run ended: the top's in the main checkout at 97be3ca on the layout of run
top-41, with the partition's sign-off of run part-28, and the partition's
on the layout of run part-28 in a checkout of b537ea2, whose partition
constraints and configuration equal 97be3ca's. The status lines are in
``runs/signoff/release-1.2_dcv_part.txt`` and
``runs/signoff/release-1.2_dcv_top.txt``.

=========  ===========================  ===========  ==============================
level      layout                       wall time    verdict
=========  ===========================  ===========  ==============================
dcv_part   part-28 (commit b537ea2)     about 40     SIGNOFF PASS dcv_part: 29 passed
                                        min
dcv_top    top-41 (commit 97be3ca)      about 79     SIGNOFF PASS dcv_top: 30 passed
                                        min
=========  ===========================  ===========  ==============================

5. Not checked
==============

The DRC deck ran on the windows that the sign-off command draws. Power and
IR drop remain estimates, because the SRAMs have typical views only. The
release runs did not run on this run's own build folders but on builds
whose layouts equal them byte for byte. ``runs/signoff.csv`` was not
renewed with ``--record``; release 1.2's figures lie within its bands.
