=====================================================================
Run top-33: the top on part-26, routed, over two budgets
=====================================================================

.. ------------------------------------------------------------------------
.. top-33.rst  routed; load and unload over their budgets
.. ------------------------------------------------------------------------

The top on the partition of run part-26, with the scan reorder's exit fix
(``runs/top-31.rst``), the kernel bank's SRAM buffer tried beside the SRAM
and beside each tap (``SRAM_CLOCK_PLACES = sram tap``), commit 263cff5.
Built from an empty ``build/``. The global route left 169 gcell edges over
the adjusted capacity (479 in run top-32), the detailed route left no
marker, and the GDS was written.

==========================  ===============  ===============  ===============
figure                      top-22 (1.0)     top-31           top-33
==========================  ===============  ===============  ===============
global route, edges over    116              314              169
hold cells                  2,557            1,210            775
on scan paths only          1,796            51               57
on inputs                   46               73               83
elsewhere                   715              1,086            635
own cells                   20,928           19,537           18,990
cell area                   -                3,038.7 um2      3,033.2 um2
setup SS / hold FF (flow)   -                +53.8 / +8.1     +47.7 / +7.2
flat setup SS / hold FF     +28.3 / +10.3    +24.5 / +8.1     +28.8 / +7.2
load budget (590 ps)        548.1 ps         605.0 ps         608.7 ps
command budget (590 ps)     507.5 ps         614.8 ps         573.7 ps
unload budget (590 ps)      539.2 ps         587.2 ps         612.9 ps
==========================  ===============  ===============  ===============

``make check-port-budgets`` failed with 15 faults: the load inputs at
608.7 ps (``u_part6/ld_data[13]``) and the unload outputs at 612.9 ps
(``u_part7/ul_data[116]``) over their 590 ps budgets, and 13 load, command
and halo receive inputs before their minimum delays, by up to 15.0 ps
(``u_part2/ld_data[93]``, 70.0 against 85 ps).

The late paths meet flat timing by far. ``u_part6/ld_data[13]`` keeps
150.8 ps of flat setup slack: the high load station at junction 2 (y =
402.8 um) reaches the pin near the top of row 3 (y = 625.9 um) through a
BUFx2, a BUFx3 and two INVx1, 611 ps from the station's clock to the
partition's register. ``u_part7/ul_data[116]`` keeps 90.1 ps: its path
runs 217 um from the row 3 join to the high unload station (y = 517.9 um)
and ends on an HB1 hold cell of 119 ps at the station's data pin, shared
with row 2's nearer path. The top times these paths through the
partitions' views, whose slack is ample, so its repair has no cause to
make them faster, and the budgets are held nowhere in the top's flow.
The minimum delays were derived from release 1.0's top (run top-22), and
the new top's arrivals moved earlier at a few pins. The top's repair is
given bounds on the partition pins (run top-34).
