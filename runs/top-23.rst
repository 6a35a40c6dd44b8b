=====================================================================
Run top-23: the top's chains reordered by clock arrival
=====================================================================

.. ------------------------------------------------------------------------
.. top-23.rst  first reorder of the top's chains
.. ------------------------------------------------------------------------

The top of release 1.0 (run top-22) carries 2,557 hold cells, and the
cell-class script reads 1,796 of them on scan paths only, 46 on inputs
and 715 elsewhere. This run takes the scan order of run part-16 (leaf
groups in 5 ps bands of clock arrival) into the top's tree stage, on the
partition views of run part-15, with the rest of the top's flow unchanged.

=====================  ===============  ===============
figure                 top-22 (1.0)     top-23
=====================  ===============  ===============
hold cells             2,557            1,189
on scan paths only     1,796            292
on inputs              46               43
elsewhere              715              854
scan links             21.4 mm          39.5 mm
gcell edges over       116, up to 5     210, up to 5
setup at SS (flow)     +37.9 ps         +20.3 ps
hold at FF (flow)      +11.5 ps         +15.2 ps
=====================  ===============  ===============

Of the 252 shift paths that still took cells, 169 crossed between leaf
nets with a rise of clock arrival under 5 ps. At the top, two leaves can
part high in a tree some 300 ps deep at FF, and the derates of the
unshared part outweigh a small rise. The links grew by 18 mm, since each
band sweeps the chain's area again. Both faults led to the tree order of
run part-20.
