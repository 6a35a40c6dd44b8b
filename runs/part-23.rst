=====================================================================
Run part-23: outline derived at 53% utilization, 144.288 um deep
=====================================================================

.. ------------------------------------------------------------------------
.. part-23.rst  outline from the recovered cell area
.. ------------------------------------------------------------------------

Runs part-20 to part-22 used an outline 142.992 um deep, 53.5%
utilization. Derived from the cell area of run part-21 at the
specification's 53% (section 7.2), the depth is 144.36 um, and 144.288 um
on the 0.432 um step. This run takes that outline with the flow of run
part-21.

=====================  ===============  ===============
figure                 part-21          part-23
=====================  ===============  ===============
outline                142.992 x        144.288 x
                       171.720 um       171.720 um
die area               24,554.6 um2     24,777.1 um2
hold cells             173              144
on scan paths only     19               23
on inputs              16               10
elsewhere              138              111
setup at SS (flow)     +31.9 ps         +24.9 ps
hold at FF (flow)      +8.8 ps          +9.5 ps
cell area              3,436.6 um2      3,432.5 um2
utilization            53.51%           53.01%
=====================  ===============  ===============

The SRAMs' clock buffers in this run, as in runs part-17 to part-22, tap
the tree's first two levels with a long wire to each SRAM. The registers'
mean clock arrival at SS is then 232.5 ps (run part-21) against 180.2 ps
in release 1.0. The top built on run part-21 (top-27) made its own tree
80 ps deeper to match, and its setup in the flow fell to +4.1 ps. Run
part-24 keeps the trunk free.
