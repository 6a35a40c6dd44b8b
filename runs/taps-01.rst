=================================================
Run taps-01: kernel size from counted cells
=================================================

.. ------------------------------------------------------------------------
.. taps-01.rst  partition cell counts at 5, 7 and 9 taps
.. ------------------------------------------------------------------------

The kernel size is chosen from the partition's counted cells, against the
requirements' estimate of 26,000 cells a partition as placed (the block's
224,000 cells and 81 SRAMs are figures as placed). The partition was
synthesized at each allowed size from the same RTL, with only
``KERNEL_TAPS`` changed in a copy of ``dcv_pkg``, by the flow's synthesis
step (``make -f flow/flow.mk LEVEL=dcv_part synth`` with ``BUILD`` and
``RTL_SOURCES`` pointed at the copy, 3 threads).

1. Counts
=========

The following table gives the synthesis figures. Cells include the
macros and the clock gates.

=============  ========  ==========  ===========  ========  =============
taps           cells     registers   area (um2)   SRAMs     tile cycles
=============  ========  ==========  ===========  ========  =============
5              17,092    4,372       11,385.3     10        estimate only
7              19,706    4,718       12,292.7     10        34,027
9              21,854    5,068       15,374.1     12        estimate only
=============  ========  ==========  ===========  ========  =============

At seven taps the placed partition (run part-04, 146.016 um outline) held
26,203 instances: 21,033 standard cells, 5,160 taps and end caps and ten
macros. After routing (run part-06) it holds 23,110 standard cells and the
same taps.

2. Choice
=========

``KERNEL_TAPS`` stays at 7. Counted as placed, taps and end caps included,
seven taps gives 26,203 cells, within 1% of the estimate. Nine taps would
add about 2,150 cells at synthesis and, with a core about a quarter larger
for its four-macro frame buffers, some 1,300 more taps, which puts it near
29,600 as placed. It would also need 97 SRAMs instead of 81. Counted
without taps, nine taps (about 23,300 placed) would lie nearer 26,000 than
seven (21,033); that count is not the one the block's estimate uses, and
it is recorded here so that the choice can be revisited.

The tile cycle figure at seven taps is the bench's ``workload`` run
(``FIGURE tile_cycles``) on the RTL of this run.
