=====================================================================
Runs part-28 and top-39: output promises and the bound on their hold
=====================================================================

.. ------------------------------------------------------------------------
.. top-39.rst  port budgets pass; top sign-off fails two slews
.. ------------------------------------------------------------------------

The first build of both levels with the fix of commit b537ea2: every
unload, done and halo transmit pin of the partition promises a minimum
output delay of its own (specification, section 7.6.3), and the top's
routed repair bounds the hold side of each output pin that must gain
(section 7.6.2). The partition was built on a scratch clone (``/work/p28``)
of that commit's content; the top in the main checkout, on a copy of that
partition's build folder. Both ran at 8 threads.

1. Partition (run part-28)
==========================

The constraints changed, so every stage ran again, synthesis included.
The flow's final report read +36.9 ps of setup at SS and +10.0 ps of hold
at FF, with 21,725 own cells (21,597 in run part-26) and 53.13%
utilization. ``signoff run signoff/dcv_part.toml -j 4`` gave **SIGNOFF
PASS**, 29 checks passed (not applicable: frozen, antenna, rebuilt,
levels, faults):

.. code-block:: text

   figures: bench_tile_cycles=34027 bench_cycles=68056 synth_cells=19196
   die_area_um2=24777 core_area_um2=24777 cell_area_um2=3463
   wire_length_um=2.2737e+05 power_mw=66.997 period_ns=0.8889
   setup_slack_ns=0.044036 hold_slack_ns=0.009917 timed_endpoints=21652

The cell-class script counts 477 hold cells: 20 on scan paths only, 12 on
inputs and 445 elsewhere, 16 of them before output ports (none in run
part-26) and 281 before SRAM inputs. ``signoff run
signoff/dcv_part.toml --release -j 4 --out
build/signoff-release/dcv_part`` on the same build was started for the
release (section 4).

2. Top (run top-39)
===================

The top ran from synthesis on that partition. Before each repair round the
guard read the figures below (``5_2_drt.guard.log`` to
``5_4_eco.guard.log``), and each round's repair bounded the output pins
that must gain (``partition budget bounds, out_early`` in the stage logs):
101, 6 and 1 pins.

===========  ==========================  ==========================  ==========================
before       inputs within 10 ps of      inputs within 10 ps of      outputs within 10 ps of
             their minimum delay         their late budget           their promise
===========  ==========================  ==========================  ==========================
5_3_eco      90, most to gain 27.1 ps    14, most to gain 31.4 ps    101, most to gain 14.8 ps
5_4_eco      0                           0                           6, most to gain 7.9 ps
5_5_eco      0                           0                           1, most to gain 0.8 ps
===========  ==========================  ==========================  ==========================

The flow's final report read +57.5 ps of setup at SS and +5.1 ps of hold
at FF, with 19,628 own cells (19,549 in run top-37) and 1,050 hold cells
(71 on scan paths only, 52 on inputs, 927 elsewhere; 427 before partition
inputs and 48 after partition outputs). ``make check-flat-timing
check-port-budgets`` passed:

.. code-block:: text

   func   SS  setup WNS     27.3 TNS       0.0   hold WNS    27.3 TNS      0.0
   func   FF  setup WNS    264.4 TNS       0.0   hold WNS     5.1 TNS      0.0
   shift  SS  setup WNS    682.5 TNS       0.0   hold WNS    27.3 TNS      0.0
   shift  FF  setup WNS    792.2 TNS       0.0   hold WNS     5.1 TNS      0.0
   FLAT TIMING PASS
   done       out  early  FF              5    -56.4    61.4  u_part4/sts_done
   halo_n_tx  out  early  FF          15-60      8.5     6.5  u_part0/halo_n_tx_data[11]
   halo_s_tx  out  early  FF          10-75     14.3     5.7  u_part3/halo_s_tx_data[25]
   unload     out  early  FF           0-20    -10.3    10.3  u_part0/ul_data[85]
   PORT BUDGETS PASS

The same check on the layouts of release 1.1 (runs part-26 and top-37),
with the promises of commit b537ea2, failed on 8 halo_s_tx pins by up to
11.6 ps (``u_part4/halo_s_tx_data[46]``), where the check of commit c5fded0
had failed 99 halo transmit pins by up to 52.9 ps against a minimum of 0.

3. Top sign-off: two slews over the limit
=========================================

``signoff run signoff/dcv_top.toml --release -j 4 --out
build/signoff-release/dcv_top``, with the partition's sign-off of section 1
in ``build/signoff/dcv_part``, failed ``electrical`` on two pins, in both
modes at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 734 s
         fail slew/func/SS: 2 pins over; worst unload_low_join_56/B 0.3863 ns (at most 0.32), rebuffer2149/Y 0.374 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 740 s

Its slack check read +57.1 ps of setup at SS and +5.03 ps of hold at FF
(``timing/func/*/sta.tsv``). The run was stopped there, before ``drc``.

The flow's own report of ``5_5_eco`` shows the same two pins (402.4 and
390.2 ps). That round began at +29.6 ps of setup, 0.4 ps short of the
repair's 30 ps margin, and the setup repair put in 258 buffers
(``RSZ-0040``); ``rebuffer2149`` is one of them, an INVx1 driving the
unload row join. The repair of design rules had run before the setup
repair only. Commit bf11ef9 runs it again after the setup repair. The
hold of +5.03 ps at sign-off stood 0.03 ps above the floor of +5 ps, so
commit ef1590b raises the top's routed hold aim (``ECO_HOLD_MARGIN``) from
6 to 8 ps. Both are taken by run top-40.

4. Not run
==========

The top's ``drc``, ``record`` and the rest of its release run, its other
own checks (scan, reset, targets, clock arrival, latency) and a clean
build were not run on this layout. The partition's release run went on
beside run top-40, whose partition is this one if its checksums match
(``runs/top-40.rst``).
