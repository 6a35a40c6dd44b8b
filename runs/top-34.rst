=====================================================================
Run top-34: budget bounds on the pins near their budgets
=====================================================================

.. ------------------------------------------------------------------------
.. top-34.rst  late inputs and early inputs held, unload not
.. ------------------------------------------------------------------------

Run top-33 again from the first repair round (``5_3_eco``), with each round
given bounds on the partition pins that flat timing of its input stage put
within 10 ps of their budgets (``flow/budget_guard.py``, ``flow/eco.tcl``;
an early form of commit 76c2dd5 that wrote only those pins). Counts are
those of ``flow/budget_guard.py`` on each stage, in the sessions of ``make
check-port-budgets``.

==================  =====================  =====================  ====================
stage timed         late inputs            early inputs           outputs (late)
==================  =====================  =====================  ====================
5_2_drt             8, up to 28.8 ps       139, up to 25.0 ps     none
5_3_eco             6, up to 7.2 ps        4, up to 0.4 ps        8, up to 93.5 ps
6_final             none                   none                   8, up to 46.1 ps
==================  =====================  =====================  ====================

The inputs were brought inside their budgets. The unload outputs, well
inside at ``5_2_drt`` and so without bounds, took hold cells in the first
round at the high unload station's data pins, on the path that rows 2 and
3 share: ``u_part3/ul_data[75]`` went to 673.5 ps. The second round's
bounds on them could not take those cells back, and ``6_final`` left
``u_part2/ul_data[44]`` at 619.2 ps. The final layout read +47.8 ps of
setup and +7.1 ps of hold in the flow, with 19,220 own cells. Every pin is
now bounded, and the hold repair first keeps setup (run top-35).
