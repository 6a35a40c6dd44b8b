=====================================================================
Run top-41: inputs' setup repaired against the flat reference
=====================================================================

.. ------------------------------------------------------------------------
.. top-41.rst  release 1.2's top; SIGNOFF PASS
.. ------------------------------------------------------------------------

Run top-40 (``runs/top-40.rst``) again from its first repair round with
commit 97be3ca: each repair round raises the top's 109 inputs' maximum
delays by 30 ps for its setup repair (``ECO_PORT_SETUP_MARGIN``), because
flat timing launches them from a later reference register than the flow.
The partition is that of run part-28, byte for byte. Main checkout, 8
threads.

1. Flow
=======

==========  ===============  ===============  ====================  ==========
round       setup SS before  hold FF before   cells inserted        own cells
                                                                    after
==========  ===============  ===============  ====================  ==========
5_3_eco     -1.4 ps          -40.6 ps         792 and 63 hold       19,297
5_4_eco     -11.4 ps         +2.6 ps          57 and 5 hold         19,365
5_5_eco     +23.4 ps         +8.7 ps          270 setup buffers     19,636
==========  ===============  ===============  ====================  ==========

Setup figures before a round include the raised input delays. The output
pins bounded for their promise were 101, 5 and 0. The final report read
+60.3 ps of setup at SS and +8.6 ps of hold at FF, with 19,636 own cells
and 3,059.6 um2 of cells. It lists one slew over the limit,
``unload_low_join_99/B`` at 323.95 ps against 320 ps, driven by
``rebuffer2231`` (INVx1) of the last round's setup repair. The top's
sign-off reads it within the limit (``electrical`` passes, below), so no
further round was added.

The cell-class script counts 1,037 hold cells: 73 on scan paths only, 46
on inputs and 918 elsewhere, 416 of them before partition inputs and 49
after partition outputs.

2. Own checks
=============

.. code-block:: text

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

Flat setup is back above the floor of +24 ps (+23.0 ps in run top-40),
and flat hold is +8.6 ps (+5.1 ps in run top-39).

3. Sign-off
===========

``signoff run signoff/dcv_top.toml --release -j 6 --out
build/signoff-release/dcv_top``, with the partition's sign-off of run
part-28 in ``build/signoff/dcv_part``, passed ``electrical`` (13 of 13)
and ``slack`` (42 of 42): +59.2 ps of setup at SS and +8.4 ps of hold at
FF (``timing/func/*/sta.tsv``). Its verdict and the clean build of this
commit are recorded in ``runs/clean-07.rst``.

=================================  ===========  ===========  ===========  ===========
figure                             top-37       top-39       top-40       top-41
=================================  ===========  ===========  ===========  ===========
own cells                          19,549       19,628       19,377       19,636
hold cells                         1,333        1,050        1,054        1,037
flow setup SS / hold FF, ps        +50.2/+7.1   +57.5/+5.1   +54.4/+8.7   +60.3/+8.6
flat setup SS / hold FF, ps        +28.8/+7.1   +27.3/+5.1   +23.0/+8.7   +28.8/+8.6
sign-off setup SS / hold FF, ps    +49.7/+6.6   +57.1/+5.03  +52.2/-      +59.2/+8.4
port budgets, check of b537ea2     fail         pass         pass         pass
=================================  ===========  ===========  ===========  ===========

Run top-37's port-budget result is that of the check of commit b537ea2 on
its layouts (8 halo_s_tx pins over their promise). Run top-40's sign-off
stopped before its fast-corner slack was written.
