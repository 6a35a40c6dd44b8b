=====================================================================
Run top-30: the top on part-24 with ICGx1 gates, budgets missed
=====================================================================

.. ------------------------------------------------------------------------
.. top-30.rst  the partition's early SRAM clocks move the top's tree
.. ------------------------------------------------------------------------

Run top-29 with the clock gates left as ICGx1. The global route left 305
gcell edges up to 5 tracks over, and both routes closed. The top's inputs
now keep their setup, but its links into gated registers took many more
hold cells than in release 1.0, and two port budgets were missed.

==========================  ===============  ===============
figure                      top-22 (1.0)     top-30
==========================  ===============  ===============
partition                   part-15          part-24
hold cells                  2,557            2,337
on scan paths only          1,796            160
on halo links J0 to J3      262              1,467
on the unload bus           135              388
own cells                   20,928           20,651
top registers' mean, SS     474.9 ps         509.3 ps
partitions' registers, SS   164.1 ps         162.3 ps
setup at SS, flow / sign-   +37.9 / +79.0    +20.8 / +14.2
off (``--only slack``)      ps               ps
hold at FF, flow / sign-    +11.5 / +10.7    +13.3 / +14.2
off                         ps               ps
flat setup SS / hold FF     +28.3 / +10.3    +24.6 / +10.1
                            ps               ps
load budget, late (590 ps)  548.1 ps         653.0 ps
unload budget, late (590)   539.2 ps         617.6 ps
==========================  ===============  ===============

A whole sign-off run was started and stopped after its first checks. It
failed ``electrical`` on one slew, 345.3 ps at ``unload_low_join_97/B``
against 320 ps, and ``lvs``, because the top's GDS had not been made again
after the layout (``make -f flow/flow.mk LEVEL=dcv_top final`` leaves the
GDS alone). It was stopped for run top-31. ``make check-scan`` passed on
both levels, and ``make check-targets`` passed (partition utilization
53.1%, SLVT 9.8%, 17.5% and 10.6%, channels 9.72 um).

The partition's timing view of run part-24 states a clock tree path of
86 ps at SS on ``clk`` where release 1.0's stated 120 ps, since its SRAMs
are clocked up to 64 ps ahead of its registers. The top's tree then put
its own registers 34 ps later against the partitions' than in release
1.0, so the partitions' outputs reach the top's gated registers early
(hold cells on the halo links and the unload bus) and the stations launch
the load bus late. The partition's SRAM clock lead goes back to 20 ps
(run part-25).
