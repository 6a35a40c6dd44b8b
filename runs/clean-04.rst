=====================================================================
Run clean-04: make signoff from a clean checkout of 3cd27c5
=====================================================================

.. ------------------------------------------------------------------------
.. clean-04.rst  clean rebuild of part-26 and top-37, release 1.1
.. ------------------------------------------------------------------------

A new clone of commit 3cd27c5 was given an empty ``build/`` and an empty
``HOME`` and ran ``make signoff SIGNOFF_CORES=8``. It built both levels from
synthesis to GDS, ran the whole ``signoff run`` of the partition and then
of the top, and ran the own checks and the latency bench. It exited 0 after
2 h 4 min 57 s. The machine also ran the partition's release run, most of
the top's release run and the rebuild of release 1.0 (run rebuild-10,
section 5) beside it, up to 20 threads on 15 cores, so the time is longer
than an unshared run's (about 60 min in run clean-03).

1. Layouts and verdicts
=======================

Both layouts came out byte for byte equal to those of runs part-26 and
top-37, whose checksums ``doc/pin_order.rst`` and ``doc/bus_plan.rst``
name. Each sign-off run compared its figures with ``runs/signoff.csv``
(record, 17 of 17 items) and passed. The status lines are in
``runs/signoff/clean-04_dcv_part.txt`` and
``runs/signoff/clean-04_dcv_top.txt``::

  SIGNOFF PASS dcv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dcv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``drc`` took 3,513 s of its run, the rest 1,309 s.

2. Before and after
===================

The table below sets release 1.1 (this run) against release 1.0 (run
clean-03, layouts of runs part-15 and top-22). Slack, area, wire length,
power, drop and clock figures come from each sign-off run's
``report.json``; the slacks of release 1.0 in both modes and at each
corner come from ``signoff run --only slack`` on its layouts rebuilt by
run rebuild-10, and its other figures from ``runs/signoff.csv`` of commit
19f7211. Cell counts come from the cell-class script (``make -f
flow/flow.mk LEVEL=<level> classes``) on ``6_final`` of each layout. Slacks
are in ps.

====================================  ==============  ==============  ==============  ==============
figure                                part, 1.0       part, 1.1       top, 1.0        top, 1.1
====================================  ==============  ==============  ==============  ==============
run                                   part-15         part-26         top-22          top-37
die area, um2                         24,999.7        24,777.1        231,046.0       229,055.5
outline, um                           145.584 x       144.288 x       300.888 x       298.296 x
                                      171.720         171.720         767.880         767.880
utilization                           53.04%          53.12%          88.14%          88.07%
cell area, um2                        3,556.9         3,458.3         3,194.6         3,065.8
own cells                             23,210          21,597          20,928          19,549
synthesized logic                     18,383          18,294          12,311          12,323
logic rebuilt by repair               659             693             334             244
repeaters                             1,266           1,175           4,594           4,392
hold cells                            1,963           467             2,557           1,333
on scan paths only                    919             19              1,796           52
on inputs                             350             12              46              74
elsewhere                             694             436             715             1,207
clock buffers                         348             376             685             813
clock gates, port buffers, ties       17, 269, 305    17, 270, 305    48, 119, 280    48, 115, 281
wire length, um                       227,309         227,597         569,869         572,328
power, workload, TT, mW (estimate)    66.93           66.99           545.79          546.30
static drop, worst rail (estimate)    0.86%           0.76%           1.70%           1.81%
func setup SS / hold SS               +29.3 / +27.2   +38.5 / +22.2   +79.0 / +35.7   +49.7 / +28.9
func setup FF / hold FF               +147.1 /        +156.5 /        +259.8 /        +251.0 /
                                      +10.3           +9.9            +10.8           +6.6
shift setup SS / hold SS              +226.5 /        +234.3 /        +678.2 /        +651.7 /
                                      +27.2           +22.2           +35.7           +28.9
shift setup FF / hold FF              +342.8 /        +347.0 /        +790.8 /        +779.2 /
                                      +10.3           +9.9            +10.8           +6.6
clock latency, mean, SS               164.1 ps        165.7 ps        474.9 ps        496.2 ps
clock skew                            27.8 ps         22.5 ps         70.8 ps         74.6 ps
port registers from the mean          16.5 ps         11.8 ps         26.6 ps         18.4 ps
mutants, all and control              29/30, 17/20    29/30, 17/20    28/30, 18/20    28/30, 18/20
lines, branches                       100%, 99.4%     100%, 99.4%     99.2%, 98.6%    99.2%, 98.6%
verdict                               SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
====================================  ==============  ==============  ==============  ==============

The block's logic cells fell from 206,608 to 192,325, and its hold cells
from 18,261 to 5,069 (eight partitions and the top's own). The top's
hold cells elsewhere rose, because the top now pads its own side of the
partitions' minimum input delays: 670 of them drive partition inputs
(621 behind gates, 49 behind registers). By bus, 745 stand on the halo
links (253 and 305 at junctions 1 and 2) and 341 on the load bus
(specification, section 10.1).
The partition's own hold cells before SRAM inputs stay at 293.

3. Own checks
=============

Every own check passed. The lines below are from the run's log.

::

   SCAN PASS: 5 chains of dcv_part
   SCAN PASS: 40 chains of dcv_top
   RESET PASS: dcv_part rtl, dcv_part netlist, dcv_top rtl, dcv_top netlist
   func   SS  setup WNS     28.8 TNS       0.0   hold WNS    26.4 TNS      0.0
   func   FF  setup WNS    263.4 TNS       0.0   hold WNS     7.1 TNS      0.0
   shift  SS  setup WNS    648.1 TNS       0.0   hold WNS    26.4 TNS      0.0
   shift  FF  setup WNS    777.7 TNS       0.0   hold WNS     7.1 TNS      0.0
   FLAT TIMING PASS
   load       in   late   SS          590.0    573.8    16.2  u_part6/ld_data[88]
   command    in   late   SS          590.0    573.5    16.5  u_part6/cmd_op[2]
   unload     out  late   SS          590.0    569.2    20.8  u_part3/ul_data[75]
   halo_n_rx  in   early  FF          35-60     51.7    11.7  u_part2/halo_n_rx_data[54]
   PORT BUDGETS PASS
   SLVT share, dcv_part                9.8% (2123 of 21597)        <= 32%        pass
   SLVT share, dcv_top own cells       12.7% (2482 of 19549)       <= 32%        pass
   SLVT share, whole block             10.1% (19466 of 192325)     <= 32%        pass
   partition utilization               53.1%                       53% +-1       pass
   spine channel, widest of 4          9.720 um (u_part0-u_part1)  <= 10 um      pass
   row channel, widest of 6            9.720 um (u_part2-u_part4)  <= 10 um      pass
   TARGETS PASS
   CLOCK ARRIVAL PASS
   FIGURE latency_ingest 3
   FIGURE latency_egress 4
   FIGURE latency_halo 3
   BENCH PASS

Flat timing of release 1.0 (run clean-03) read +28.3 ps of setup at SS and
+10.3 ps of hold at FF. The bench's tile takes 34,027 cycles at both
releases. The worst flat hold path at FF is a scan path in the egress
buffer (``u_egress.g_entry[6].entry_data[33]`` to ``g_entry[4]``), and the
worst flat setup path a divider stage inside ``u_part6``.

The partitions' clock pins see ``clk`` at 294.1 to 333.8 ps at SS, the
mean of early and late arrival, from ``checks/clock_arrival.py`` of commit
feaf546 (the check behind ``make check-clock-arrival``) on this run's
sign-off SPEF (group ``partitions``). The spread is
that of the top's tree to the eight pins, against the partitions' own
means.

4. Hand-off and release
=======================

``make handoff`` in the same build, from the same checkout, took 91 s. Its
check reported "17 views, 4 SDC files, 0 faults", both standalone SDC
checks compared every port slack within 0.0000 ps, and the manifest gives
PASS for both levels with 5 of 5 and 10 of 10 judged files unchanged. The
main files and their checksums are listed below.

======================  ================  ===============
file                    sha256            size
======================  ================  ===============
dcv_top.gds             a09b75517e5b6778  155,683,668 B
dcv_part.gds            b9a28ca995122699  49,040,820 B
dcv_part.lef            9d7195a19eff3849  122,243 B
dcv_part_slow.lib       4feebbeeac219c26  1,446,776 B
dcv_part_typical.lib    00218d804ec70d41  1,483,686 B
dcv_part_fast.lib       61431b1a7e697a13  1,484,986 B
dcv_top.v               8472940e27ec5d44  2,475,425 B
dcv_part.v              dfccb161121aae94  2,741,290 B
dcv_part.port_budgets   af704b6e2feb37a6  8,757 B
======================  ================  ===============

``signoff run signoff/NAME.toml --release`` ran on copies of this run's
build folders, in a second checkout of 3cd27c5. The top's level check read
the partition's whole sign-off of this run. The status lines are in
``runs/signoff/release-1.1_dcv_part.txt`` and
``runs/signoff/release-1.1_dcv_top.txt``.

=========  ==========================  ===========  ==============================
level      record compared             wall time    verdict
=========  ==========================  ===========  ==============================
dcv_part   part-26 (commit 3cd27c5)    41 min 31 s  SIGNOFF PASS dcv_part: 29 passed
dcv_top    top-37 (commit 3cd27c5)     75 min 10 s  SIGNOFF PASS dcv_top: 30 passed
=========  ==========================  ===========  ==============================

The top's release run took 4,500 s in ``drc`` with the machine shared.

5. The corrected port-budget check
==================================

The budget check of commit 3cd27c5 took the smallest early figure of each
output group, which is its best pin: an output's early figure is the most
that the top's hold asks of the partition, and it may not exceed 0. Commit
c5fded0 judges outputs at their largest early figure, with a test whose
one late-clocked capture register the old check passed. Run on this run's
layouts (``make check-port-budgets`` with ``FLAT_*`` set to this build's
routed netlists and SPEF), it fails::

   done       out  early  FF           -0.0      0.0    -0.0  u_part2/sts_done
   halo_n_tx  out  early  FF           -0.0     22.2   -22.2  u_part4/halo_n_tx_valid  OVER BUDGET
   halo_s_tx  out  early  FF           -0.0     52.9   -52.9  u_part4/halo_s_tx_data[14]  OVER BUDGET
   unload     out  early  FF           -0.0     -4.1     4.1  u_part0/ul_data[118]
   PORT BUDGETS FAIL: 2 faults

Every other line equals the run's own. On the layouts of release 1.0 (run
rebuild-10) the same check fails the south halo transmit outputs by
41.0 ps (``u_part3/halo_s_tx_data[32]``). The junctions' registers take
their clock after the partitions' mean arrival, behind their clock gates
(specification, sections 7.6 and 10.1). Hold is met flat (+7.1 ps at FF)
and in the top's sign-off (+6.6 ps), because the partition's clock to
output is longer than its contract promises. The contract is not met, and
the check stays failing until the halo transmit pins get minimum output
delays of their own or the top meets the present ones. ``make signoff``
from commit c5fded0 on stops at this check.

A probe printed every output pin's early figure from the same FF session
(a scratch copy of ``checks/flat_timing.tcl`` with one more print, not
committed). Taking each pin at its worst instance, 99 of the 130 halo
transmit pins exceed 0 (58 south, 41 north), the worst eight of them in
``u_part4`` at 35.9 to 52.9 ps. No unload or done pin exceeds it. Flat
hold at FF is +7.1 ps or more on every one of these paths, so minimum
output delays near these figures would leave the partition as routed
within them.

6. Release 1.0 rebuilt
======================

A clean checkout of commit 19f7211 with an empty ``build/`` ran ``make
part-final part-gds part-views top-final top-gds`` (run rebuild-10, 27 min
31 s beside this run). Its GDS and DEF files equal those of release 1.0
byte for byte (partition GDS 7e385c72..., top GDS 307e32c3..., top DEF
84e103a8...), so release 1.0 stays buildable from its commit. Only its
slack check (``signoff run --only slack``) and the cell-class script ran on
it, for the table of section 2.

7. Not checked
==============

The DRC deck ran on the windows that the sign-off command draws. Power and
IR drop remain estimates, because the SRAMs have typical views only. The
release runs ran on copies of this run's build folders, not on a third
build.
