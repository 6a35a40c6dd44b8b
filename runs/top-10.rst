=========================================================
Run top-10: the top's sign-off misses closed
=========================================================

.. ------------------------------------------------------------------------
.. top-10.rst  routed repair to sign-off's reading, runs top-08 to top-10
.. ------------------------------------------------------------------------

The routed top of run top-07 met timing in the flow (+12.6 ps setup,
+10.3 ps hold), but sign-off's own extraction read it slower: setup
-14.4 ps on ``in_valid``, slews up to 366 ps (limit 320) on the scan
enable's buffers, 64.9 ps of clock slew (limit 60) at TT on 16 registers
of the egress queue, and 3.4% of IR drop at the kernel bank. Runs top-08
to top-10 closed these one cause at a time, and run part-13 changed the
partition's port budgets in between.

1. Causes and fixes
===================

The following table gives each miss, its cause and the fix that stands.

=====================  ==========================================  ==========================================
miss                   cause                                       fix
=====================  ==========================================  ==========================================
setup on ``in_valid``  the routed repair ran only below 0 ps, and  repair to a 30 ps margin
(-14.4 ps)             sign-off reads 27 ps slower here            (``ECO_SETUP_MARGIN``)
scan enable slews      the functional constraints hold scan_en     case analysis lifted while slew and load
(366 ps, then 456 ps   at 0, so the flow's timer gave its nets     are repaired, 20% margin
on 228 pins)           no slew (189 ps where sign-off read 456)    (``ECO_SLEW_MARGIN``, ``ECO_CASE_PORTS``)
clock slew at TT       leaves of the egress queue's gated clocks   clock buffers whose registers read over
(64.9 ps)              drive up to 14 fF of wire (75 ps at SS)     60 ps at SS take ``BUFx12f``
                                                                   (``ECO_CLOCK_SLEW``)
IR drop at the         two M5 straps of VDD and one of VSS         the bank's M5 straps every 1.08 um
kernel bank (3.4%)     crossed the bank's M4 supply bars
=====================  ==========================================  ==========================================

Run top-08 first tried a slew target in the clock tree builder (45 ps).
It left the egress leaves at 65.5 ps, because their slew comes from wire
rather than load, and its deeper tree put the ingest registers 56 ps after
the reference register of the input budgets: sign-off then read -12.1 ps
of hold at FF on ``in_last``. That setting was dropped for the repair on
routed wires. Raising the routed repair's hold margin from 6 to 25 ps in a
trial put in 3,366 hold buffers and was not taken.

2. Flat timing
==============

The first flat run of run top-07 counted the top's port budgets from the
mean clock arrival of every register, the partitions' included, and read
the top's port paths up to 28 ps worse than the top's own sign-off. The
flat session now takes the mean over the top's own registers, as the
top's sign-off does with the partitions as blocks. The figures of this
run are listed below (``make check-flat-timing``).

.. code-block:: text

   func   SS  setup WNS     26.7 TNS       0.0   hold WNS    17.2 TNS      0.0
   func   FF  setup WNS    245.2 TNS       0.0   hold WNS     7.2 TNS      0.0
   shift  SS  setup WNS    674.8 TNS       0.0   hold WNS    17.2 TNS      0.0
   shift  FF  setup WNS    789.9 TNS       0.0   hold WNS     7.2 TNS      0.0
   FLAT TIMING PASS

The worst setup path lies inside partition 1 (``u_conv``), and the worst
hold path is a scan shift path between two egress queue registers. The
port budgets of run part-13 hold with the figures of the specification's
section 7.6 (``make check-port-budgets``, PORT BUDGETS PASS).

3. Results
==========

The following table gives the flow's figures of the three runs at the
final stage.

==========  ============  ============  ===========  ===============
run         setup slow    hold fast     cell area    global route
            (ps)          (ps)          (um2)        edges over
==========  ============  ============  ===========  ===============
top-07      12.6          10.3          3,437.1      160, up to 5
top-08      29.7          6.7           3,115.0      328, up to 5
top-09      41.4          7.4           3,324.4      240, up to 4
top-10      41.3          7.2           3,328.9      240, up to 4
==========  ============  ============  ===========  ===============

Detailed route and the repair's route left no marker in any of them.
