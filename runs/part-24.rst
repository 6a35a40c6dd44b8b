=====================================================================
Run part-24: SRAM clock taps that leave the trunk's delay alone
=====================================================================

.. ------------------------------------------------------------------------
.. part-24.rst  SRAM clock lead bounded by the trunk's load
.. ------------------------------------------------------------------------

1. Change
=========

Each SRAM's aim is now taken from the registers' mean arrival before any
SRAM buffer is hung, and a tap that moves that mean by more than
``SRAM_TRUNK_RISE`` (1 ps) is passed over (``flow/cts.tcl``). In run
part-23 every buffer on the trunk raised the mean by about 5 to 10 ps,
and each later SRAM aimed at the raised mean.

2. Results
==========

==============================  ===============  ===============
figure                          part-23          part-24
==============================  ===============  ===============
registers' mean arrival, SS     about 232 ps     177.7 ps
frame SRAMs' clock, SS          108 to 164 ps    114 to 147 ps
line buffers' clock, SS         171 to 187 ps    188 to 202 ps
hold cells                      144              388
on scan paths only              23               17
on inputs                       10               11
elsewhere                       111              360
before SRAM inputs              about 80         267
setup at SS (flow)              +24.9 ps         +24.6 ps
hold at FF (flow)               +9.5 ps          +10.1 ps
cell area                       3,432.5 um2      3,456.3 um2
utilization                     53.01%           53.11%
==============================  ===============  ===============

The SRAMs keep a lead of 31 to 64 ps at SS over the registers' mean, and
the line buffers, on their own gated trees, lose theirs. The estimate
buffer's second and third macros take 78 and 54 hold cells, and 58 stand
before ``u_addr_ctrl.observed_lanes``. The partition gives up 244 hold
cells against run part-23 to keep its clock insertion at release 1.0's,
on which the top's tree depth, its port budgets and the flat timing rest.
Run part-24 was built again in the project's build folder with 8 threads,
and its final DEF is byte for byte the same.

3. Sign-off
===========

``signoff run signoff/dcv_part.toml --record`` on this layout ended in
SIGNOFF PASS, 28 checks (status lines in ``runs/signoff/part-24.txt``),
and its figures were recorded in ``runs/signoff.csv``, where run part-25's
later replaced them.

==========================  ===============  ===============
figure                      part-15 (1.0)    part-24
==========================  ===============  ===============
die area                    24,999.7 um2     24,777.1 um2
cell area                   3,556.9 um2      3,456.3 um2
wire length                 227,309 um       226,770 um
power at the workload, TT   66.9 mW          67.0 mW
setup at SS                 +29.3 ps         +35.7 ps
hold at FF                  +10.3 ps         +10.0 ps
verdict                     SIGNOFF PASS     SIGNOFF PASS
==========================  ===============  ===============

The shift mode's hold is judged with the func mode's in the same run.
