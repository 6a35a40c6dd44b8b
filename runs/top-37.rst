=====================================================================
Run top-37: partition edges kept clear in the top's detailed route
=====================================================================

.. ------------------------------------------------------------------------
.. top-37.rst  budgets held; sign-off not finished when recorded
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
--record``) had passed every check but ``drc``, which was still running
when this record was written. Its verdict and the top's figures in
``runs/signoff.csv`` are therefore not recorded here. The top's rows in
``runs/signoff.csv`` are still those written by run top-36, whose sign-off
failed on one DRC marker.
