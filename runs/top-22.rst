========================================
Run top-22: the top on partition part-15
========================================

.. ------------------------------------------------------------------------
.. top-22.rst  the top rebuilt on the partition's hold give-back
.. ------------------------------------------------------------------------

Run top-22 is the top of run top-21 built on the partition of run part-15,
whose routed repair gives back the inputs' surplus hold cells
(``runs/part-15.rst``). The partition is the only change. The top's scripts
and settings are those of run top-21, and the top keeps ``ECO_HOLD_TRIM`` at
0, so its own inputs keep every cell that the repair put in. The run is the
top of ``make signoff`` on a clean checkout of commit 0770971 with an empty
build folder (run clean-02). The top was therefore synthesized again on the
partition's new timing views (12,187 own cells) and laid out from there at
8 layout threads, as run top-21 was.

1. Results
==========

The main figures of the flow are compared below with those of run top-21.
Setup and cell area are read from each run's ``6_final`` reports.

=========================================  ============  ============
figure                                     top-21        top-22
=========================================  ============  ============
setup at SS, ``6_final``                   +30.1 ps      +37.9 ps
hold at FF, ``6_final``                    +11.0 ps      +11.5 ps
cell area                                  3,146.4 um2   3,194.6 um2
utilization                                88.12%        88.14%
own cells                                  20,792        20,928
global route, gcell edges over capacity    273           116
detailed route markers                     0             0
hold at FF before the first routed repair  -60.7 ps      -48.9 ps
hold cells of the first routed repair      1,400         1,595
=========================================  ============  ============

The stages of run top-22 measured as listed below. The clock-tree and
global-route stages report the inputs' hold misses that they leave to the
routed repair.

==========  ============  ============  ===========  ========
stage       setup slow    hold fast     cell area    cells
            (ps)          (ps)          (um2)
==========  ============  ============  ===========  ========
4_1_cts     29.4          -61.8         2,987.0      18,643
5_1_grt     5.8           -49.8         3,074.5      19,118
5_2_drt     39.1          -48.9         3,074.5      19,118
5_3_eco     26.3          11.3          3,189.7      20,875
5_4_eco     37.9          11.4          3,194.6      20,928
6_final     37.9          11.5          3,194.6      20,928
==========  ============  ============  ===========  ========

Global route ended as follows (limits 400 edges and 8 tracks)::

  gcell edges over the adjusted capacity: 116, by up to 5 tracks

Detailed route and both routed repairs left no marker. The first routed
repair took 114 s and the second 68 s, against 307 s and 196 s in run
top-21. The setup slack of 5.8 ps after global route was read on the global
routes, and detailed route left 39.1 ps.

2. Cells by class
=================

``make -f flow/flow.mk LEVEL=dcv_top classes`` on the routed database gives
the counts below.

============================  ========  ========
class                         top-21    top-22
============================  ========  ========
synthesized logic             12,296    12,311
logic rebuilt by repair       371       334
repeaters                     4,474     4,594
hold cells                    2,353     2,557
clock buffers                 849       685
clock gates                   48        48
port buffers                  121       119
tie cells                     280       280
own cells                     20,792    20,928
============================  ========  ========

Of the 2,557 hold cells, 1,814 stand on the scan chains, 260 on the links
of J1, 256 on the load bus, 135 on the unload bus and 79 in the kernel bank.
The first routed repair reported::

  [INFO RSZ-0032] Inserted 1595 hold buffers.

The top holds 204 hold cells more than run top-21 and 164 clock buffers
fewer, 136 own cells more in all.

3. Flat timing and port budgets
===============================

Flat timing of the top with its eight partitions (``make
check-flat-timing``) passes, as listed below in ps.

========================  ==========  ==========
figure                    top-21      top-22
========================  ==========  ==========
func, setup at SS         +28.3       +28.3
func, hold at FF          +10.3       +10.3
shift, setup at SS        +659.9      +674.9
shift, hold at FF         +10.3       +10.3
========================  ==========  ==========

The worst setup path lies inside a partition
(``u_part0/u_correlator.product_low[23]``), and the worst hold path in a
partition's divider, on a scan input
(``u_part4/u_divider.remainder[8][2]``).

The partition's port budgets hold (``make check-port-budgets``). The top's
shares at SS are listed below in ps, from the partition's mean clock
arrival.

==========  ========  ==========  ==========
group       budget    top-21      top-22
==========  ========  ==========  ==========
load        590       517.5       548.1
command     590       476.8       507.5
reset       620       542.3       510.4
halo in     440       413.8       374.1
unload      590       506.8       539.2
done        590       417.6       389.5
halo out    400       356.6       371.5
==========  ========  ==========  ==========

The halo transmit outputs are now the closest to their budget, 28.5 ps
inside it (``u_part5/halo_n_tx_valid``). The load inputs follow at
548.1 ps (``u_part0/ld_tag[8]``), and the unload outputs at 539.2 ps
(``u_part3/ul_data[106]``), 32.4 ps more than in run top-21. No budget was
changed.

4. Sign-off
===========

The top's ``signoff run`` in run clean-02 (build/signoff/dcv_top there)
passed 29 checks and failed one, the record check, with the partition
judged by its own run part-15, which ended in SIGNOFF PASS. The record
check compares each figure with ``runs/signoff.csv``, which still holds
those of run top-21::

  FAIL  record       15 of 17 items passed, 0 s
          fail setup_slack_ns: 0.078955, recorded as 0.033805 (within 0.0178)
          fail wire_length_um: 5.6987e+05, recorded as 5.8217e+05 (within 1.16e+04)
  SIGNOFF FAIL dcv_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Both misses are moves of the layout, a setup slack 45.2 ps better and
2.1% less wire, and every other check passed. The record was renewed from
copies of these layouts (commit 19f7211). Run clean-03 then built the same
layouts byte for byte from a clean checkout of that commit and ended in
SIGNOFF PASS at both levels, with every own check passed
(``runs/clean-03.rst``), so run top-22 is signed off. The following table
compares the two sign-offs. Power and drop
rest on the SRAMs' typical views and are estimates.

==============================  ===============  ===============
figure                          top-21           top-22
==============================  ===============  ===============
setup at SS                     +33.8 ps         +79.0 ps
hold at FF                      +10.4 ps         +10.7 ps
clock latency, mean, SS         492.8 ps         474.9 ps
clock skew                      60.7 ps          70.8 ps
port registers from the mean    22.0 ps          26.6 ps
clock slew at TT                50.3 ps          52.6 ps
static drop, VDD and VSS        1.64%, 1.70%     1.64%, 1.70%
power at TT                     545.9 mW         545.8 mW
cell area                       3,146.4 um2      3,194.6 um2
wire length                     582,170 um       569,870 um
DRC (478 of 2,387 windows)      0 markers        0 markers
LVS                             pass             pass
mutants, all and control        not taken        28 of 30, 18 of 20
lines and branches              not taken        99.2%, 98.6%
verdict                         SIGNOFF PASS     SIGNOFF PASS
==============================  ===============  ===============

The worst setup path at sign-off runs from ``out_ready`` to
``u_sequencer.tiles[6]``. The surviving mutants are 16 and 24, both listed
in ``signoff/pending`` with the proofs of specification section 13.
The top's clock-arrival figures (``make check-clock-arrival`` on the
sign-off's SPEF) put the mean arrival of ``clk`` at 474.9, 379.3 and
329.7 ps at SS, TT and FF, equal to the sign-off's, and the partitions'
clock pins at 307.3 to 324.5 ps at SS on the flow's extraction.

5. Not checked
==============

The make of run clean-02 stopped at the top's sign-off, so the own checks
did not run there. They ran on copies of the same layouts, and again in
run clean-03, and passed both times. The scan chains shift through at the lengths
of run top-21. The inputs' hold table of run top-21 (section 1 there) was
not read again on this top. The give-back was read on the top's own inputs
but not applied there (``runs/part-15.rst``, section 4).
