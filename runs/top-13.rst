======================================================================
Runs top-13 to top-16: the partition's jogs closed, repairs, M5 straps
======================================================================

.. ------------------------------------------------------------------------
.. top-13.rst  the abstract's own metal, the inputs' hold, the weak hold cell,
..              the spine's M5 straps
.. ------------------------------------------------------------------------

The whole sign-off of run top-12 (``runs/signoff/dcv_top.txt`` of commit
674163a) failed on 35 LVS shorts, two M6.S.2 markers and one hold path, and
stayed open on the mutant score. Run top-13 took the changes of commits
66a3d2c and 86adc3a, run top-14 those of commit 4943850, run top-15 a trial
that was not taken, and run top-16 the change of commit 6a6f3e5. All use
the partition of run part-13, whose layout is unchanged (GDS sha256
ed5a0393...).

1. Causes and changes
=====================

Shorts and M6.S.2
-----------------

A hierarchical trace of the merged GDS of run top-12 (KLayout's netlist
extraction over M1 to M7, with the partition's and the top's pin labels)
found twelve traced nets that reach the pins of more than one top net, all
at halo pins on M6. The partition's router had jogged on M6 between two halo
pins, 0.14 to 0.43 um long, inside the area that the abstract leaves open to
the top (``PARENT_RESERVE`` M6, the first 60 um from the spine edge): seven
pieces in each partition. The abstract said nothing of them, and the top's
wires on those tracks touched them. The two M6.S.2 markers at (144.75,
243.47) and (144.78, 243.47) lay at one of these jogs in ``u_part2``.

``flow/abstract.tcl`` now closes each wire segment and via enclosure of the
partition's own nets that reaches into an opened window, less the pin shapes
of its own net: 21 pieces on M6 (the seven jogs and their vias) and 173 on
M4 (inside areas that were closed already). Only the abstract changes.

Hold from the input ports
-------------------------

Port budgets count from the clock arrival of one register, the one nearest
the mean (``at_mean_arrival``). The flow loads both corners and picks the
register over both; sign-off loads one corner at a time and picks the fast
corner's own. At FF that launched ``scan_in[33]`` at least 11.8 ps earlier
than the flow read, and the path missed hold by 3.6 ps at sign-off while the
flow read +8.2 ps. During the routed repair, ``ECO_PORT_HOLD_MARGIN`` (15 ps
on the top) lowers the minimum delays of the 148 timed inputs.

Mutants
-------

The bench's ring run now sends frames with idle cycles between their bytes
(interface section 5.1). Survivor 3 of the top's draw, a stuck state bit of
the ring parser, fails it.

Slew of a hold cell (run top-14)
--------------------------------

The sign-off of run top-13 read 321.4 ps of slew at SS on ``hold16435``, the
hold cell that the global route's repair put on ``in_ready``, against the
320 ps of Liberty. The router's own extraction gave the net 6.2 fF of wire,
the final one 9.8 fF after the routed repair had wired its neighbours, and
the flow 317.6 ps. The routed repair now gives each hold cell over
``ECO_HOLD_SLEW`` (256 ps on the top) the next stronger hold cell, and a
second round of the same repair (stage ``5_4_eco``) reads the first round's
extraction. In run top-14 it changed ``hold14783`` and ``hold16435`` and
rerouted 16 nets.

Static drop (runs top-15 and top-16)
------------------------------------

The whole sign-off of run top-14 passed every check but the static drop:
2.08% on VDD (limit 2%) at ``clkbuf_5_2_0_clk`` (154.17, 240.03 um), in the
spine at its east edge. The drop along that cell row rose steadily from
x = 151.6 um to the row's end. The spine's rows run from x = 146.124 to
154.764 um, and the top's VDD straps on M5 (0.12 um every 5.4 um, offset
1.0 um) stood at 149.5 and 154.9 um: the second lay past the rows' end and
met the rails at 143 places along the block, against 1,422 for the first,
so the cells at the east edge drew their current along 5 um of M1 and M2
rail.

Run top-15 let the M6 straps cross the spine beside the halo pins, stopping
0.5 um short of the pins, in place of holding them back over the whole
channel there. Its drop was 2.09% at the same edge of the spine
(``clkbuf_7_2_0_clk``, 154.17, 195.75 um, ``signoff run --only ir``), so
the change was not taken. Run top-16 moves the M5 straps to an offset of
0.4 um (``M5_STRAP_OFFSET``): VSS at 146.2 and 151.6 um, VDD at 148.9 and
154.3 um, each meeting the rails 1,422 times.

2. Results
==========

The following table gives each stage of run top-16, with run top-14 for
comparison at its last stage.

==============  ============  ============  ===========  ========
stage           setup slow    hold fast     cell area    cells
                (ps)          (ps)          (um2)
==============  ============  ============  ===========  ========
4_1_cts         46.3          10.0          3,041.3      19,135
5_1_grt         20.5          5.4           3,278.0      22,515
5_2_drt         21.4          5.8           3,278.0      22,515
5_3_eco         30.7          6.2           3,294.1      22,718
5_4_eco         30.7          6.2           3,294.2      22,719
6_final         30.7          6.2           3,294.2      22,719
top-14 final    34.1          7.7           3,345.4      23,692
==============  ============  ============  ===========  ========

Global route ended with 213 edges up to 4 tracks over the reduced capacity,
and detailed route and both repair routes with no marker. The first repair
made 14 clock buffers stronger, buffered 90 ports, inserted 75 buffers on
slew and load and 38 hold buffers, and rerouted 571 nets; the second made
three hold cells stronger and rerouted 10 nets. Each top run took about
seven minutes of wall time on 8 threads, synthesis to GDS.

The project's own checks on run top-16 (``make check-flat-timing
check-port-budgets check-scan check-targets``) pass:

==============================  ==============================================
check                           result
==============================  ==============================================
flat timing, func               setup +26.7 ps at SS, hold +6.2 ps at FF
flat timing, shift              setup +679.6 ps at SS, hold +6.2 ps at FF
port budgets                    all within; unload 572.8 of 590 ps
                                (``u_part3/ul_data[79]``), reset 513.5 of 620
scan shift                      40 chains of the top, 5 of the partition
SLVT share                      partition 8.3%, top 13.3%, block 8.9%
==============================  ==============================================

The bus plan of run top-16 (``doc/bus_plan.rst``) gives one bit of the
unload segment from the stations to the collector a length of 2,097.5 um,
against a span of 586.6 um for that segment. It is the sum of 34 nets that
its repeaters and the collector's gates join as the bit fans out (read with
``flow/bus_plan.py``'s own functions); the next longest bits of the
segment measure 807.2 and 796.7 um.

The sign-off of run top-13 passed LVS (no short), DRC (478 of 2,387
windows), hold, and the mutant score (26 of 30), and failed only on the
slew above. Its ``levels`` check and its power read the partition's
sign-off folder while the partition's own run of that hour was rewriting
it, so its power (10.4 mW) and drop are not figures of the block and were
not recorded. The sign-off of run top-14 is in ``runs/signoff/dcv_top.txt``
of commit 20257bb.

3. Sign-off of run top-16
=========================

The whole sign-off of run top-16 (``signoff run signoff/dcv_top.toml -j 8
--record``, output build/signoff/dcv_top) ended in SIGNOFF PASS: 29 checks
passed and five had nothing to judge (frozen, antenna, rebuilt, faults,
record). Its excerpt is ``runs/signoff/dcv_top.txt``, and its figures are
recorded in ``runs/signoff.csv``. Its main figures are listed below.

=====================================  ======================  ===============
figure                                 value                   limit
=====================================  ======================  ===============
setup slack, func, SS                  +26.9 ps                0
setup slack, shift, SS                 +681.7 ps               0
hold slack, func and shift, FF         +5.9 ps                 0
clock latency, mean, SS                494.9 ps
clock skew                             88.8 ps
port registers from the mean, SS       38.3 ps                 44.4 ps
clock slew, TT                         49.2 ps                 60 ps
static drop, VDD and VSS               1.64% and 1.70%         2%
power, workload, TT (estimate)         545.7 mW
DRC markers (478 of 2,387 windows)     0                       0
LVS shorts and opens                   0                       0
mutants, all and control               26 of 30, 18 of 20      85%, 70%
coverage, lines and branches           99.2% and 98.6%         90%
=====================================  ======================  ===============

The partition under it is judged by its own run (SIGNOFF PASS,
``runs/signoff/dcv_part.txt``), which the ``levels`` check found for the
same GDS and RTL.

4. Rebuild and trials after the sign-off
========================================

The layouts were rebuilt from the committed files of commit c5f77a5 with 8
threads: the partition's GDS came out as sha256 ed5a0393... and the top's as
17ef7be1..., the files that the sign-off of run top-16 read.

A partition run with the unload budget at 620 ps (constraints and
``signoff/dcv_part.toml`` changed, flat timing having read 603.7 ps in run
top-12) met timing in the flow (+9.5 ps at SS) but read +2.5 ps of setup at
sign-off (``signoff run --only slack``) on ``ld_data[19]``; a routed repair
with 15 ps of setup margin could not improve that path. The change was not
taken, and the budget stays at 590 ps (specification, section 7.6). That
path, like ``ld_data[49]`` in run part-13, runs through three hold cells and
a buffer that the clock-tree stage's hold repair added, while its routed
hold slack at FF is +42.8 ps.
