=====================================================================
Run part-26: SRAM clock buffers beside the SRAMs, signed off
=====================================================================

.. ------------------------------------------------------------------------
.. part-26.rst  the partition of release 1.1
.. ------------------------------------------------------------------------

Run part-25 with each SRAM's clock buffer tried beside the SRAM only
(``SRAM_CLOCK_PLACES = sram``) and no tap passed over for what it adds to
the registers' mean arrival (``SRAM_TRUNK_RISE`` empty), commit 263cff5.
Built from an empty ``build/`` after the global route's congestion report
fix (commit bb10c2a); the layouts equal those of the same settings built
before the fix. Cell counts are from ``make -f flow/flow.mk LEVEL=dcv_part
classes`` on ``6_final``, timing from the flow's final report and from
``signoff run signoff/dcv_part.toml -j 4 --record`` (25 min).

==============================  ===============  ===============  ===============
figure                          part-15 (1.0)    part-25          part-26
==============================  ===============  ===============  ===============
view's clock tree path, clk,    120.3 ps         98.2 ps          106.6 ps
min, SS, first index
hold cells                      1,963            423              467
on scan paths only              919              21               19
on inputs                       350              11               12
elsewhere                       694              391              436
before SRAM inputs              422              280              293
own cells                       23,210           21,608           21,597
setup at SS (flow)              +28.3 ps         +24.5 ps         +28.8 ps
hold at FF (flow)               +10.3 ps         +10.0 ps         +10.0 ps
cell area                       3,556.9 um2      3,456.1 um2      3,458.3 um2
utilization                     53.04%           53.11%           53.12%
die area                        24,999.7 um2     24,777.1 um2     24,777.1 um2
sign-off setup SS / hold FF     +29.3 / +10.3    +35.5 / +10.0    +38.5 / +9.9
sign-off wire length            -                -                227,600 um
sign-off power (workload, TT)   -                -                66.99 mW
sign-off verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
==============================  ===============  ===============  ===============

The view's clock tree path comes nearer release 1.0's, and the top built
on it routes (run top-33). The cost is 44 hold cells, 13 of them before
SRAM inputs. The sign-off status lines are in ``runs/signoff/part-26.txt``.
