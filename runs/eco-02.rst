=====================================================================
Run eco-02: ECO 2 on the routed top of release 1.3
=====================================================================

.. ------------------------------------------------------------------------
.. eco-02.rst  ECO 2 (status crossing through a core reset), release 1.4
.. ------------------------------------------------------------------------

ECO 2 keeps the core's status sender running through a core reset
(specification, section 17). The run applied it to the routed top of
release 1.2 in the main checkout, whose ``build/`` had been rebuilt from
an empty folder at 8237e91 in this session. Every frozen and ECO 1 layout
came out byte for byte as in runs clean-07 and eco-01 (partition DEF
d8ee974f, top DEF 37bb6851 and GDS 871bb22d, ECO 1 partition DEF cba68134,
GDS 9cd6fb8c, LEF 6b06ebaf, ECO 1 top GDS 6caaef2d). ``make top-eco2``
then ran the ECO at 8 threads, both levels were signed off (the top with
``--record``), and the own checks ran on the ECO layouts.

1. Fault
========

The bench's new run, core_reset_status, applies a core reset alone of 60
``ring_clk`` periods or more at 16 points over two send periods, after
tiles that set ``TILES`` and ``ERROR`` bits 1 and 3, and reads ``STATUS``,
``ERROR`` and ``TILES`` back to back through it. On the RTL of release 1.3
it failed at 6 of the 16 points, in both simulators::

  STATUS reads 02 on a data byte 24.8 ring periods after the reset acted, the value from before the reset
  offset   0: never reads 0, 11 of 20 reads past 24 ring periods, 11 wrong
  offset  60: reads 0 from 3.8 ring periods, 11 of 20 reads past 24 ring periods, 0 wrong
  BENCH FAIL core-side bits wrong through a core reset at 6 of 16 offsets (...)

At the failing points the sender's toggle was low when the reset came, and
the reset held it low, so no flip reached the ring until after the
release. On the patched RTL the run passes at every point, with the first
0 read 9.2 to 16.0 ring periods after the reset acts. Every other run of
the bench passes on the patched RTL in both simulators, in 15.7 s for all
twelve in the two-state one.

2. Cone
=======

The patched top was synthesized with the frozen rule and settings (12,201
cells and 4,640 registers, against 12,202 and 4,638). The first comparison stopped at once: the twelve
flops of the held value, which lose the core reset, are renamed by
synthesis after their new cell type (``$_SDFFE_PP0P_`` to ``$_DFFE_PP_``),
and the two synchronizer flops are new. ``flow/eco_cone.py`` now pairs
registers by name without the cell type and takes new registers with a
peer whose routed clock net they take (commit 9a43acd). The comparison of
``build/dcv_top_eco2/reports/eco2_cone.txt`` then read::

  registers, clock gates and macros  4695
  cone ends                          11920
  alike by structure                 10703
  proved equal                       1197
  changed                            20
  renamed                            12
  new                                2
  cone                               27 cells to add, 20 pins to move

3. Patch and route
==================

The first patch stage stopped on a net that two moved pins had freed and
that was destroyed before its second turn (``dbNet_getBTerms: the object
was destroyed``); the stage now frees nets by name. Stage ``5_6_patch``
then added the 27 cells, moved 20 D pins and removed 27 cells left driving
nothing: 24 gates of the old next state, 2 hold cells (``hold9662``,
``hold9110``) and 1 repair inverter (``rebuffer481``) on those nets. With
every other cell locked, the legalizer found no free site near
``dcv_top_regs`` for ten of the new cells (DPL-9537), and moved
``eco2_cell11`` by 74.6 um. Stage ``5_7_route`` routed the 78 nets left
without wires, the clock leaf ``clknet_leaf_50_clk`` among them, with no
marker and no wiring fault. The flow's final report read:

==================  ====================  ====================
figure              frozen top            ECO 2 top
==================  ====================  ====================
setup at SS         +60.3 ps              +46.5 ps
hold at FF          +8.6 ps               +8.6 ps
standard cells      19,636                19,636
utilization         88.07%                88.07%
==================  ====================  ====================

The new worst path runs from ``core_send_phase[0]`` to
``core_send_phase[6]`` through ``eco2_cell11``, which drives 14.5 fF at
231 ps of slew. Sign-off reads it at +60.2 ps, 1.0 ps above the top's
worst path, so no repair was made.

4. Sign-off and checks
======================

Both runs passed (``runs/signoff/eco-02_dcv_part_eco1.txt``,
``runs/signoff/eco-02_dcv_top_eco2.txt``)::

  SIGNOFF PASS dcv_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dcv_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

A first run of the top, without ``--record``, had passed every check but
record, which found no row for the new level. The frozen check measured 27
cells added, 27 removed, 0 resized, 0 moved and 122 nets rerouted. The
crossings check found seven schemes, the new synchronizer of the ring
reset among them.

=================================  ==================  ==================
figure                             release 1.3         release 1.4
=================================  ==================  ==================
top setup at SS, func and shift    +59.2, +685.0 ps    +59.2, +643.2 ps
top hold at FF, func and shift     +8.4, +8.4 ps       +8.4, +8.4 ps
top power, IR drop                 546.3 mW, 1.81%     546.3 mW, 1.81%
top coverage, lines and branches   99.2%, 98.6%        99.2%, 98.6%
top mutants, all and control       28 of 30, 18 of 20  27 of 30, 18 of 20
flat timing, setup SS and hold FF  +28.8, +8.6 ps      +28.9, +8.6 ps
=================================  ==================  ==================

The worst shift setup path is the new crossing, bounded by 888.9 ps as
every crossing. The mutant draw changed with the RTL. Its survivors are
16 and 24 (proved equivalent; 16 again on the ECO 2 RTL), 100, 108 (107
before) and 25, the status receiver's warm-up one edge shorter. With the
sender reset by the ring too, no bench run can tell 25 apart, and its
module-level proof finds a difference with the clocks ticking in any
order, so it is listed in ``signoff/pending``.

``make checks-eco2`` passed every check (scan of 5 and 40 chains, the
four-state reset of both levels on RTL and netlist, flat timing, port
budgets, targets and clock arrival). The equivalence checker proved the
ECO top's final netlist against the patched RTL in mode reset (exit 0),
gave no answer in mode replace (exit 2), and found the frozen top's final
netlist different from the patched RTL (exit 1); excerpts are in
``tools/logs/``. ``make eco2-cone-check`` with
``tests/eco/eco2_count_sender.patch`` ended in CONE FAIL, naming
``sent_count``. ``make handoff`` wrote 17 views with 0 faults.

5. Not done
===========

* ``eco2_cell11`` stays 74.6 um from its target. A nearer place needs
  frozen cells to move, which the ECO's goals forbid.
* The checker proves the ECO top only from a reset of both domains.
* Survivor 25 is neither caught nor proved equivalent.
