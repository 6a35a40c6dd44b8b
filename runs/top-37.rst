=====================================================================
Run top-37: partition edges kept clear in the top's detailed route
=====================================================================

.. ------------------------------------------------------------------------
.. top-37.rst  budgets held; SIGNOFF PASS
.. ------------------------------------------------------------------------

Run top-36 with 40 nm routing blockages on M3 and M4 along the top and
bottom edges of every partition (commit a789b75, 32 strips), from the
detailed route on. The router left no marker. The flow's final report
read +50.2 ps of setup and +7.1 ps of hold, with 19,549 own cells and
3,065.8 um2 of cells. ``make check-flat-timing check-port-budgets``
passed:

.. code-block:: text

   func   SS  setup WNS     28.8 TNS       0.0   hold WNS    26.4 TNS      0.0
   func   FF  setup WNS    263.4 TNS       0.0   hold WNS     7.1 TNS      0.0
   FLAT TIMING PASS
   load       in   late   SS          590.0    573.8    16.2  u_part6/ld_data[88]
   command    in   late   SS          590.0    573.5    16.5  u_part6/cmd_op[2]
   unload     out  late   SS          590.0    569.2    20.8  u_part3/ul_data[75]
   halo_n_rx  in   early  FF          35-60     51.7    11.7  u_part2/halo_n_rx_data[54]
   PORT BUDGETS PASS

The whole sign-off run (``signoff run signoff/dcv_top.toml -j 10
--record``) gave **SIGNOFF PASS**: 29 checks passed, ``drc`` last (3 of 3
items, 2,055 s); frozen, antenna, rebuilt, faults and record were not
applicable (record: the 15 figures were written to ``runs/signoff.csv``,
not compared). The whole summary is in ``runs/signoff/top-37.txt``; its
figures line:

.. code-block:: text

   die_area_um2=2.2906e+05 cell_area_um2=3065.8 wire_length_um=5.7233e+05
   power_mw=546.3 period_ns=0.8889 setup_slack_ns=0.049726
   hold_slack_ns=0.006551 timed_endpoints=22938

Sign-off's setup (+49.7 ps) and hold (+6.6 ps) are within 0.5 ps of the
flow's final report. The own checks (``make check-scan check-reset
check-targets latency``) were not run on this layout; they ran on top-35,
whose logic differs only by the repair round and the route, and run again
in the release's clean build.
