=====================================================================
Run top-35: every partition pin bounded; budgets held
=====================================================================

.. ------------------------------------------------------------------------
.. top-35.rst  check-port-budgets passes; one slew over at sign-off
.. ------------------------------------------------------------------------

Run top-34 with every partition pin bounded in both repair rounds, the
bound never looser than the pin's own check, and a first hold pass that
keeps every setup check (commit 76c2dd5).

==================  =====================  =====================  ====================
stage timed         late inputs            early inputs           outputs (late)
==================  =====================  =====================  ====================
5_2_drt             8 of 1,870, up to      139 of 1,862, up to    0 of 1,950
                    28.8 ps                25.0 ps
5_3_eco             0                      0                      0
6_final             0                      0                      0
==================  =====================  =====================  ====================

Each count is of the pins within 10 ps of their budgets. ``make
check-flat-timing check-port-budgets`` passed:

.. code-block:: text

   func   SS  setup WNS     28.8 TNS       0.0   hold WNS    26.4 TNS      0.0
   func   FF  setup WNS    263.2 TNS       0.0   hold WNS     7.1 TNS      0.0
   shift  SS  setup WNS    648.5 TNS       0.0   hold WNS    26.4 TNS      0.0
   shift  FF  setup WNS    777.9 TNS       0.0   hold WNS     7.1 TNS      0.0
   FLAT TIMING PASS
   load       in   late   SS          590.0    574.7    15.3  u_part0/ld_data[51]
   command    in   late   SS          590.0    575.7    14.3  u_part6/cmd_op[2]
   unload     out  late   SS          590.0    542.6    47.4  u_part3/ul_data[75]
   load       in   early  FF          35-85     59.1    14.1  u_part3/ld_data[52]
   halo_n_rx  in   early  FF          35-60     51.5    11.5  u_part3/halo_n_rx_data[56]
   PORT BUDGETS PASS

The flow's final report read +47.5 ps of setup and +7.1 ps of hold, with
19,498 own cells (1,283 hold cells: 55 on scan paths only, 75 on inputs,
1,153 elsewhere) and 3,063.0 um2 of cells. ``make check-scan check-reset
check-targets latency`` passed on these layouts.

The whole sign-off run (``signoff run signoff/dcv_top.toml -j 8
--record``) failed one check and was stopped in ``drc``, the last long
check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 364 s
           fail slew/func/SS: 1 pins over; worst _20747_/B 0.3204 ns (at most 0.32)

Net ``_04592_`` (``u_unload_valid_low.out_data`` to an OR2x6 and an INVx1)
read 10.2 fF in the first round's extraction and 19.7 fF after the second
round routed it again around its neighbours; the second round's slew
repair had timed it at 10.2 fF. Every other check that ran passed. A third
round repairs on the second round's own extraction (run top-36).
