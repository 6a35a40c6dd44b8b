=====================================================================
Run part-20: chains along the clock tree, outline 142.992 um deep
=====================================================================

.. ------------------------------------------------------------------------
.. part-20.rst  tree-ordered chains and the smaller outline
.. ------------------------------------------------------------------------

1. Changes
==========

- **Scan order.** Ordering by clock arrival alone left the top with 252
  padded shift paths, 169 of them between leaf nets whose arrivals differ
  by under 5 ps (run top-23). Two flops on different branches share less
  of the tree, and the 5% derates of the part that they do not share take
  the hold margin, however equal their arrivals. The chains now follow
  their clock tree depth first: at each tree net the flops and subtrees
  are taken nearest first from where the chain stands, so neighbours share
  all but the last stages and the links stay short. Taking the subtrees
  latest clock first instead doubled the top's links, and its detailed
  route left 41 markers (run top-24).
- **Outline.** With the hold cells out, the outline is derived again in
  the specification (section 7.2) and is 142.992 um deep, 331 steps of
  0.432 um, in place of 145.584 um. The macros, keep-outs, pins and
  height stay.
- **Minimum input delays** are derived again with a margin of 10 ps.

2. Results
==========

=====================  ===============  ===============
figure                 part-18          part-20
=====================  ===============  ===============
outline                145.584 x        142.992 x
                       171.720 um       171.720 um
hold cells             228              226
on scan paths only     62               19
on inputs              60               69
elsewhere              106              138
before SRAMs           14               63
scan links             13.2 mm          8.5 mm
setup at SS (flow)     +27.6 ps         +31.9 ps
hold at FF (flow)      +9.1 ps          +10.4 ps
cell area              3,453.1 um2      3,439.7 um2
utilization            52.62%           53.52%
=====================  ===============  ===============

The chains' links are now 30% shorter than stitched by place (12.2 mm),
with 76 to 104 leaf changes a core chain in place of 560 to 830. The SRAM
clock buffers found other taps in the new outline, and 63 hold cells came
back before SRAM inputs. Sign-off's reference register launched 0.1 ps
earlier at FF than the flow's on this layout.
