=====================================================================
Run top-40: slews repaired after the setup repair, hold aim of 8 ps
=====================================================================

.. ------------------------------------------------------------------------
.. top-40.rst  flat input setup below the floor; not taken
.. ------------------------------------------------------------------------

Run top-39 (``runs/top-39.rst``) again from its first repair round, with
commits bf11ef9 (slew and load repaired again after the setup repair) and
ef1590b (the top's routed hold aim raised from 6 to 8 ps), in the main
checkout at 8 threads. The partition's stages ran again on the changed
``flow/eco.tcl`` and gave the layout of run part-28 byte for byte (DEF
sha256 d8ee974f..., GDS d2cb0e71...), since its rounds never take the
setup repair.

1. Flow
=======

==========  ===============  ===============  ====================  ==========
round       setup SS before  hold FF before   hold cells inserted   own cells
                                                                    after
==========  ===============  ===============  ====================  ==========
5_3_eco     -1.4 ps          -40.6 ps         793 and 62            19,297
5_4_eco     +12.1 ps         +2.8 ps          66 and 3              19,367
5_5_eco     +28.2 ps         +7.7 ps          10                    19,377
==========  ===============  ===============  ====================  ==========

The output pins bounded for their promise were 101, 9 and 4 in the three
rounds. The final report read +54.4 ps of setup at SS and +8.7 ps of hold
at FF, with no slew or load over its limit (``6_final.limits.rpt``). The
cell-class script counts 19,377 own cells and 1,054 hold cells (74 on scan
paths only, 46 on inputs, 934 elsewhere; 414 before partition inputs, 59
after partition outputs).

2. Own checks
=============

``make check-port-budgets`` passed: every output pin within its promise by
at least 10.1 ps (``u_part1/ul_data[38]``), every input pin at least
13.0 ps after its minimum delay, the load bus at 578.8 of 590 ps and the
unload bus at 578.6 ps. ``make check-flat-timing`` passed, but its setup
at SS stands below the floor of +24 ps that every level and flat timing
must keep:

.. code-block:: text

   func   SS  setup WNS     23.0 TNS       0.0   hold WNS    27.3 TNS      0.0
   func   FF  setup WNS    257.1 TNS       0.0   hold WNS     8.7 TNS      0.0
   shift  SS  setup WNS    682.9 TNS       0.0   hold WNS    27.3 TNS      0.0
   shift  FF  setup WNS    792.4 TNS       0.0   hold WNS     8.7 TNS      0.0

The worst path runs from ``in_valid`` through twelve cells to
``u_sequencer.state[1]``. The flow's final report reads it at +54.4 ps,
the same cells and delays. The difference is the launch: the input budget
of 360 ps counts from the register nearest the mean clock arrival, which
the flow and the top's sign-off choose among the top's own registers
(``u_egress.g_entry[1].entry_data[95]``, 527.1 ps at SS) and flat timing
among both levels' (a junction register, 558.5 ps), since the partitions'
flops lie later in the tree. In run top-37 the gap was 21.4 ps (flat
+28.8 against the flow's +50.2 ps). Commit 97be3ca raises the top's
inputs' maximum delays by 30 ps in the repair's sessions
(``ECO_PORT_SETUP_MARGIN``), so that the repair keeps its margin against
the later reference too; run top-41 takes it.

3. Not run
==========

The top's sign-off was started (``--release``) and stopped after its first
checks, once flat timing had read +23.0 ps; its slack check had written
+52.2 ps of setup at SS (``timing/func/SS/sta.tsv``). A clean build of
commit ef1590b (run clean-06) was started and stopped in the partition's
sign-off for the same reason.
