=====================================================================
Run top-36: a third repair round; one DRC marker at a partition edge
=====================================================================

.. ------------------------------------------------------------------------
.. top-36.rst  sign-off fails DRC on one corner spacing
.. ------------------------------------------------------------------------

Run top-35 with a third repair round (``5_5_eco``) on the second round's
own extraction (commit cf8995a). The round inserted 3 buffers and routed 6
nets again. The flow's final report read +47.5 ps of setup and +7.1 ps of
hold, with 19,501 own cells and 3,063.2 um2 of cells, and ``make
check-flat-timing check-port-budgets`` passed with the figures of run
top-35 (flat +28.8 / +7.1 ps, load 574.7, command 575.7 and unload
542.5 ps).

The whole sign-off run (``signoff run signoff/dcv_top.toml -j 8
--record``, 37 min) passed every check but ``drc``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   FAIL  drc          3 of 4 items passed, 2224 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (154.96, 586.46) in dcv_top; stock blocks have none
           note: the deck ran on 462 of the die's 2310 windows; --seed draws others
   SIGNOFF FAIL dcv_top (not signed off): 28 passed; failed: drc

The marker lies at ``u_part5``'s top edge (y = 586.44 um). The partition's
grid puts a via stack on the rail that runs along that edge, and its M3
pad reaches to y = 586.457 um, 17 nm past the outline (its M4 pad 12 nm).
The partition's abstract shows no shape there, so the top's router landed a
via with its M3 pad corner at (154.962, 586.471) um, 14 nm from the
partition's pad corner. The top's detailed route now keeps 40 nm strips
on M3 and M4 along the partitions' top and bottom edges (commit a789b75,
run top-37). The sign-off figures of this run were written to
``runs/signoff.csv`` by ``--record`` and are replaced by those of the next
run.
