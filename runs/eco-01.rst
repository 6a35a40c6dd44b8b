=====================================================================
Run eco-01: ECO 1 on the routed layouts of release 1.2
=====================================================================

.. ------------------------------------------------------------------------
.. eco-01.rst  ECO 1 (estimate floor), release 1.3
.. ------------------------------------------------------------------------

ECO 1 holds the update's result at one LSB (specification, section 16).
The run applied it to the routed partition of release 1.2 in the main
checkout, whose ``build/`` held the frozen layouts of run clean-07 byte
for byte (partition DEF d8ee974f..., top DEF 37bb6851...; ``make`` found
every frozen stage up to date by its stamps). ``make part-eco1`` and ``make
top-eco1`` ran the ECO at 8 threads, and then both ECO levels were signed
off with ``--record`` and the own checks ran on the ECO layouts
(``make checks-eco1``, ``make part-eco1-equiv``).

1. Cone
=======

The patched RTL was synthesized with the frozen rule and settings (19,403
cells against the frozen 19,196: the change moved the critical path from
the divider to the convolver, and 342 registers came out in another flavour
or drive). ``flow/eco_cone.py`` then compared the two netlists at every
cone end (``build/dcv_part_eco1/reports/eco1_cone.txt``)::

  registers, clock gates and macros  4745
  cone ends                          11179
  alike by structure                 9473
  proved equal                       1685
  changed                            1
    u_correlator.out_estimate[0]$_DFF_P_: pin D differs, ...
  cone                               7 cells to add, 1 pins to move

The first version compared registers alone and took each change of a
register's flavour for a change of logic (343 registers reported); the
comparison now pairs registers by function, and also compares the SRAMs'
inputs. Proving each differing cone alone took 8 minutes; one simulation of
the whole netlist per pattern set and one batched proof take 80 s.

2. Patch and route
==================

Stage ``5_6_patch`` restored 89 blockages of the parent's reserve (88 on
M6, 1 on M5, the counts of the frozen global route), added the seven cells,
moved the D pin of ``out_estimate[0]`` and removed the one gate left driving
nothing, ``_23834_`` (NAND2x1). Legalization with every other cell locked
moved the new cells by 0.6 um at most. Stage ``5_7_route`` routed the 24
nets left without wires with no marker and no wiring fault; the 25th net of
the sign-off's count is the old D net, which went with its gate. Fill,
final stage, views and GDS took under a minute each.

The changed stage, ``rounded_1`` to ``out_estimate[0]``, read the slacks
below in a timing session of each final layout with its own extraction
(``report_checks -to u_correlator.out_estimate[0]$_DFF_P_/D``).

===================  ==================  ==================
endpoint D           release 1.2         ECO 1
===================  ==================  ==================
setup at SS          +595.2 ps           +501.9 ps
hold at FF           +31.5 ps            +51.4 ps
===================  ==================  ==================

The flow's final report read the same worst slacks as the frozen
``6_final``: +36.9 ps of setup at SS and +10.0 ps of hold at FF. No repair
was needed.

The abstract equals the frozen one (``flow/lef_compare.py``)::

  layer    frozen      new
  M4          712      712
  M5            3        3
  M6           98       98
  pins        547      547
  LEF PASS: the abstract equals the frozen one

The timing views differ from the frozen ones in the area (12,819.396 to
12,819.921 um2) and by up to 0.04 ps in the clock-to-pin and constraint
tables of some ports, which the extraction's coupling to the new wires
moves. The top's GDS was merged again with the ECO partition's GDS.

3. Sign-off
===========

``signoff run signoff/dcv_part_eco1.toml -j 8 --record`` passed
(``runs/signoff/eco-01_dcv_part_eco1.txt``)::

  PASS  frozen       7 of 7 items passed, 129 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dcv_part_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check measured 7 cells added, 1 removed, 0 resized, 0 moved and
25 nets rerouted, within the goals of 30, 30, 30, 0 and 200.

``signoff run signoff/dcv_top_eco1.toml -j 8 --record``, with the
partition's run above as its level report, passed
(``runs/signoff/eco-01_dcv_top_eco1.txt``)::

  PASS  frozen       ...
  PASS  drc          3 of 3 items passed, 2915 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dcv_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check, started from the frozen top's routed netlist, found no
cell added, removed or resized, and ports, netlist and clock tree as they
were. The top read +59.2 ps of setup at SS and +8.4 ps of hold at FF,
546.3 mW and 1.81% of drop, as release 1.2's top did.

4. Own checks
=============

``make checks-eco1`` on the ECO folders (``build/checks-eco1``) passed
scan shift (5 chains of the partition, 40 of the top, the ECO netlist in
all eight places), the four reset runs on the patched RTL and netlists,
flat timing, port budgets, targets and the top layout::

  func   SS  setup WNS     28.8 TNS       0.0   hold WNS    27.3 TNS      0.0
  func   FF  setup WNS    263.4 TNS       0.0   hold WNS     8.6 TNS      0.0
  shift  SS  setup WNS    682.5 TNS       0.0   hold WNS    27.3 TNS      0.0
  shift  FF  setup WNS    792.2 TNS       0.0   hold WNS     8.6 TNS      0.0
  FLAT TIMING PASS
  PORT BUDGETS PASS
  SLVT share, dcv_part                10.5% (2280 of 21731)       <= 32%        pass
  partition utilization               53.1%                       53% +-1       pass
  latency ingest (cycles)             3                           <= 6          pass
  TARGETS PASS
  ECO final.def       frozen 6_final.def              pass    build/dcv_top_eco1/final.def
  TOP LAYOUT PASS

Clock arrival at the port registers, read from the SPEF of both ECO
sign-off runs, passed at SS, TT and FF (``make checks-eco1
CHECKS_ECO1=check-clock-arrival``, CLOCK ARRIVAL PASS).

The equivalence checker proved the ECO partition's final netlist equal to
the patched RTL (``make part-eco1-equiv``, exit 0), and the same job on the
frozen final netlist ended not equivalent (exit 1), as it must
(``tools/logs/eco1_equiv.txt``, ``tools/logs/eco1_equiv_frozen.txt``).

5. Seen to fail
===============

Each new check was run once on a bad input.

* ``make eco1-cone-check ECO1_PATCH=tests/eco/two_registers.patch
  ECO1_SRC=build/eco1-two/src ECO1_BUILD=build/dcv_part_eco1_two``, a patch
  that also changes the saturated value of ``out_estimate[15:1]``::

    changed                            2
      u_correlator.out_estimate[0]$_DFF_P_: pin D differs, ...
      u_correlator.out_estimate[1]$_DFF_P_: pin D differs, ...
    CONE FAIL

* ``flow/lef_compare.py`` on the frozen LEF with one M5 rectangle added::

    only in the new abstract: obstruction M5 RECT 10 10 10.5 10.5 (1)
    LEF FAIL

* ``checks/top_layout.py`` on a copy of the ECO top whose ``final.def``
  had line 2000 changed::

    ECO final.def       frozen 6_final.def (line 2000)  FAIL
    TOP LAYOUT FAIL: 1 faults

* The patched bench on the frozen RTL and on the frozen partition netlists
  (``synth.v`` and ``6_final.v``, the kit's cell models), in the simulator's
  four-state mode: dark failed on the floor assertion, kernels and edges on
  their regenerated outputs, and stalls passed on both netlists::

    BENCH FAIL egress beat 0 (tile 0, row 0, beat 0) lane 4 is 0, below the floor of 1
    BENCH FAIL egress beat 7 (tile 0, row 0, beat 7) differs, got/want: lane 6 0181/017f lane 7 0331/0326
    BENCH FAIL egress beat 887 (tile 0, row 55, beat 7) differs, got/want: lane 5 5284/5282

``make handoff`` then collected the views of the ECO layouts::

  dcv_part   PASS   build/signoff/dcv_part_eco1/report.json  judged files unchanged: 33 of 33
  dcv_top    PASS   build/signoff/dcv_top_eco1/report.json  judged files unchanged: 39 of 39
  17 views, 4 SDC files, 0 faults
  PASS

The partition's LEF in the hand-off is release 1.2's byte for byte
(6b06ebaf...), as are the top's netlist, SPEF and constraints.

6. Before and after
===================

Release 1.2 (run clean-07's sign-off of both frozen levels) against ECO 1 (run eco-01's sign-off of both ECO levels).
Slacks are in ps.

==================================  ==============  ==============
figure                              release 1.2     ECO 1
==================================  ==============  ==============
cells added, removed, resized       -               7, 1, 0
cells moved, nets rerouted          -               0, 25
placed cells                        21,725          21,731
cell area, um2                      3,463.0         3,463.5
utilization                         53.13%          53.14%
setup func SS / hold func FF        +44.0 / +9.9    +44.0 / +9.9
setup shift SS / hold shift FF      +235.3 / +9.9   +235.3 / +9.9
flat setup SS / hold FF (func)      +28.8 / +8.6    +28.8 / +8.6
flat setup SS / hold FF (shift)     +682.5 / +8.6   +682.5 / +8.6
power at the workload, mW           67.00           67.00
static IR drop                      0.74%           0.74%
LEF                                 -               equal
lines, branches covered             100, 99.4%      100, 99.4%
mutants, all and control            29/30, 17/20    29/30, 17/20
sign-off                            PASS            PASS
top setup func SS / hold func FF    +59.2 / +8.4    +59.2 / +8.4
top setup shift SS / hold shift FF  +685.0 / +8.4   +685.0 / +8.4
top power, IR drop                  546.3, 1.81%    546.3, 1.81%
top cells added, removed, resized   -               0, 0, 0
top sign-off                        PASS            PASS
==================================  ==============  ==============

7. Checks of every landing
==========================

``.ci/run`` on a new clone of commit 6a74f53, with
an empty ``HOME``, passed in 577 s (release 1.2's took 1,714 to 1,836 s).
The function checks of ``dcv_top_eco1`` on the patched copy (484 s, mutants
28 of 30 and 18 of 20) ran beside the flow steps; the top was synthesized
on the placed partition's views in 26 s, where the routed partition's took
700 s. That clone had no locked files beside it, so the lock check read N/A
there. A second run, on a clone of 2f77fae beside the locked files, passed
in 505 s with ``lock`` passing in every sign-off step (function checks
418 s, cone check 89 s).

8. Not done or open
===================

* The mutants of the top's bench on the patched RTL drew no mutant in the
  floor logic; the floor is caught by the dark case, which fails with the
  floor removed (the frozen RTL).
* Survivors 100 and 107 of the top's control draw survived in release 1.2
  as well. No test was found for them and they are not proved equivalent;
  they are listed in ``signoff/pending``.
