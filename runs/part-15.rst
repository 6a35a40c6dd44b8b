=====================================================================
Run part-15: unneeded input hold cells given back after the repair
=====================================================================

.. ------------------------------------------------------------------------
.. part-15.rst  give-back of the inputs' surplus hold cells
.. ------------------------------------------------------------------------

Run part-14 repaired the inputs' hold on the routed wires alone, but the
repair still padded past its aim. It chooses from a few fixed cell delays,
so ``ld_data[93]``, aiming at +6 ps from -35.5 ps at FF, took an HB3, an
HB2 and an HB1 (67.8 ps) where the HB3 and the HB1 would have served
(``runs/part-14.rst``, section 2). The repair has no setting that changes
that choice, and ``-hold_beyond 0`` gave the same cells.

1. Change
=========

After the routed hold repair (``5_3_eco`` and again in ``5_4_eco``), each
input's chain of hold cells is walked from the port through its port
buffer to the first pin that is not a hold cell of a single load. The
repair's own buffers count as hold cells, since one input (``ld_data[87]``)
took a BUFx2 ahead of its port buffer. Largest first, every cell whose
delay at the fast corner the chain's hold slack can spare, above
``ECO_HOLD_MARGIN`` (6 ps) with ``ECO_HOLD_TRIM`` (2 ps) in hand, is
removed. The hold slack is read with the inputs' minimum delays lowered by
``ECO_PORT_HOLD_MARGIN`` (10 ps), as the repair reads it. Nets whose pins
changed are routed again in the same stage. An input without a hold check
keeps its cells. The top keeps ``ECO_HOLD_TRIM`` at 0 (section 4).

2. Results
==========

The give-back took 175 cells out in ``5_3_eco`` (2,632 ps at FF in all)
and four more in ``5_4_eco`` (59.1 ps), and both routes ended with no
marker. The following table gives the 119 spine inputs (load and command)
before and after, read from each run's ``6_final`` database with its
extraction in the flow's two-corner session and the committed constraints.
The padding sums the hold cells' delays at SS.

=================================  ===============  ===============
spine inputs                       part-14          part-15
=================================  ===============  ===============
hold cells                         296              206
inputs with three or more          64               0
padding at SS, median              142.0 ps         113.5 ps
padding at SS, largest             178.3 ps         139.5 ps
hold at FF, least                  22.2 ps          11.6 ps
hold at FF, median                 29.1 ps          19.9 ps
setup at SS, least                 22.8 ps          35.1 ps
setup at SS, median                53.5 ps          80.7 ps
=================================  ===============  ===============

The part-14 column counts the repair's buffers too, so it reads 296 hold
cells where ``runs/part-14.rst`` counted 299 by another walk. Every hold
cell that stays on a spine input is one whose removal would take the
input under the repair's margin.

The following table gives each stage of the layout. The stages up to
``5_2_drt`` are unchanged from run part-14.

==========  ============  ============  ===========  ===========
stage       setup slow    hold fast     cell area    utilization
            (ps)          (ps)          (um2)        (%)
==========  ============  ============  ===========  ===========
4_1_cts     27.4          -48.2         3,456.5      52.64
5_1_grt     22.8          -60.0         3,505.0      52.83
5_2_drt     28.3          -51.5         3,505.0      52.83
5_3_eco     28.3          7.6           3,557.2      53.04
5_4_eco     28.3          7.6           3,556.9      53.04
6_final     28.3          10.3          3,556.9      53.04
==========  ============  ============  ===========  ===========

The ECO stages' hold at FF is read with the inputs' minimum delays
lowered, and the final stage's without. The partition holds 23,210 cells
in place of 23,389, 1,963 hold cells in place of 2,142, and its worst
setup path in the flow is no longer an input (``u_correlator``, +28.3 ps).

3. Sign-off
===========

The whole ``signoff run`` of the partition in run clean-02 ended in
SIGNOFF PASS, and so did a copy of it with ``--record`` (excerpt in
``runs/signoff/dcv_part.txt``) and the release run. The following table
compares it with the sign-off of run part-14.

==========================  ===============  ===============
figure                      part-14          part-15
==========================  ===============  ===============
setup at SS                 +15.7 ps         +29.3 ps
hold at FF                  +10.3 ps         +10.3 ps
worst setup path            ``ld_data[93]``  ``ld_valid``
cell area                   3,567.6 um2      3,556.9 um2
wire length                 227,448 um       227,309 um
static drop, VDD and VSS    0.86%, 0.79%     0.86%, 0.79%
power at TT                 66.9 mW          66.9 mW
mutants, all and control    29/30, 17/20     29/30, 17/20
==========================  ===============  ===============

The worst setup path now runs from ``ld_valid`` through its port buffer
and an AND gate, then an HB3 and an HB1 (112.1 ps at SS). The give-back
walks only chains of buffers from a port, so cells behind the gate stay.
The next paths are ``rst_n`` (+32.3 ps) and one inside the divider
(+33.8 ps). The worst hold path is unchanged, a scan input in the divider.

The top built on this partition (run top-22, ``runs/top-22.rst``) reads
+79.0 ps of setup at SS in place of +33.8 ps. Its worst path starts at its
own input ``out_ready`` in both runs. The partition's new timing views
changed the top's synthesis (12,187 cells in place of 12,189) and so its
whole layout, and the gain comes from that layout, not from the
partition's cells.

4. The top's inputs
===================

The same reading was taken of the top's inputs on the routed top of run
top-22 (built on this partition in run clean-02), with their minimum
delays lowered by the top's ``ECO_PORT_HOLD_MARGIN`` (15 ps) as its repair
reads them. Of 148 timed inputs, 25 carry a chain of hold cells, 39 cells
in all (18 inputs of ``in_data`` and 7 of ``scan_in``). Most are a single
HB4 (about 43 ps at FF) on an input with 17 to 28 ps to spare. The
give-back would take out 7 cells (115.2 ps at FF in all), one each on
``in_data[6]``, ``in_data[51]``, ``in_data[95]`` and ``scan_in[35]`` to
``scan_in[38]``. The three data inputs keep 73.8 ps or more of setup
slack at SS, and the scan inputs are timed for setup only in the shift
mode at 100 MHz, so the cells cost the top no margin that it needs. The
give-back therefore stays off at the top (``ECO_HOLD_TRIM`` = 0). Most of the top's hold cells lie elsewhere,
before registers' scan inputs (specification, section 10).

5. Not checked
==============

The padding table was read in the flow's two-corner session, whose
reference register at FF launches the inputs about 5 ps earlier than
sign-off's. The give-back trusts the fast corner's delays as the session
reads them and keeps 2 ps for the reroute. An input whose chain of hold
cells ends on a net with several loads is not walked, so its cells are
neither counted nor given back.
