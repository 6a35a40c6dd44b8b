=====================================================================
Run top-25: chains along the tree, nearest subtree first
=====================================================================

.. ------------------------------------------------------------------------
.. top-25.rst  tree-ordered chains at the top
.. ------------------------------------------------------------------------

The scan order of run part-20 on the top, still on the partition views of
run part-15.

=====================  ===============  ===============  ===============
figure                 top-22 (1.0)     top-23           top-25
=====================  ===============  ===============  ===============
hold cells             2,557            1,189            1,041
on scan paths only     1,796            292              168
on inputs              46               43               34
elsewhere              715              854              839
scan links             21.4 mm          39.5 mm          22.5 mm
gcell edges over       116, up to 5     210, up to 5     311, up to 6
detailed route         0 markers        0 markers        0 markers
setup at SS (flow)     +37.9 ps         +20.3 ps         +27.9 ps
hold at FF (flow)      +11.5 ps         +15.2 ps         +14.7 ps
=====================  ===============  ===============  ===============

1. The rest of the hold cells
=============================

The hold cells elsewhere were read by their sinks and in the hold path
reports at FF:

- 229 stand before ``u_ingest.beat_data_q``, behind an AND gate from the
  ``in_data`` inputs. The inputs count from the top's reference register
  (``u_unload_station_low.out_data[101]``, 321.2 ps at FF early), and the
  beat registers sit behind a clock gate at 342.3 ps late.
- 190 stand before the junction 1 input registers and others before
  junctions 2 and 3. Their clock gates (ICGx1) drive their subtrees' first
  buffer 17 to 25 um away and took 55 to 70 ps at SS, so
  ``u_halo_switch.u_junction1.g_in[2]`` was clocked at 371.8 ps at FF,
  some 40 ps after the other registers.
- 110 stand before the low unload station, behind a gate of the same kind.
- 104 stand before outputs, whose minimum delays of 0 count from the
  reference register's late arrival (345.8 ps at FF against 300.4 ps
  early).
- 75 stand before the kernel bank's SRAM, which was clocked 20 ps ahead
  of the registers with 300 ps of setup to spare at its inputs.

Sign-off's reference register launched 0.1 ps earlier at FF than the
flow's on this layout, against the 15 ps that ``ECO_PORT_HOLD_MARGIN``
kept at the top.
