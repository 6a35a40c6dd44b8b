=====================================================================
Run clean-09: make signoff of release 1.4 from an empty build folder
=====================================================================

.. ------------------------------------------------------------------------
.. clean-09.rst  clean rebuild of release 1.4
.. ------------------------------------------------------------------------

A new clone of the main line was given an empty ``build/`` (a link to a new
folder under ``/var/cache``) and an empty ``HOME``, and ran ``make signoff
SIGNOFF_CORES=6``. The first two calls stopped on faults of the flow's
make rules, and the third, from an empty folder again, ran to the end:

==========  =======  ==============================================  ==============  ======
call        commit   stop                                            time            result
==========  =======  ==============================================  ==============  ======
1           8086a23  ``No rule to make target                        7 min           stop
                     build/dcv_top/guard/5_2_drt.guard.tcl``
2           1b29062  ``stamp.py: input build/dcv_top/5_2_drt.spef    31 min          stop
                     is missing``
3           5b58cce  none                                            4,319 s         pass
==========  =======  ==============================================  ==============  ======

A start at 7862a4a had been stopped by hand after three minutes, because
that commit did not yet hold the sign-off record of ``dcv_top_eco2``.

The guard's pattern rule needs the stage's SPEF, which no rule named, so
under ``make -j 2`` the rule was judged before ``5_2_drt`` had run and did
not apply. Commit 1b29062 ties the SPEF to its database with an empty
rule. Make then took the SPEF files for intermediate files and deleted
them at the end of the call that built the frozen top, and the ECO's call
stopped on the missing file; commit 5b58cce makes them precious. Neither
commit changes a stage script, a setting or a stamp, and run eco-02's
layouts came from the main checkout, whose top had been built before
either rule existed.

1. Layouts
==========

Every layout came out byte for byte equal to those of run eco-02 and, for
the frozen levels and ECO 1, of runs clean-07 and eco-01 (sha256, first
eight digits). The frozen top's GDS is not built by ``make signoff`` of
release 1.4.

================================  ========  ==================
file                              sha256    as in
================================  ========  ==================
``dcv_part/6_final.def``          d8ee974f  clean-07, part-28
``dcv_part/final.gds``            d2cb0e71  clean-07, part-28
``dcv_top/6_final.def``           37bb6851  clean-07, top-41
``dcv_part_eco1/final.def``       cba68134  eco-01
``dcv_part_eco1/final.gds``       9cd6fb8c  eco-01
``dcv_part_eco1/dcv_part.lef``    6b06ebaf  eco-01, part-28
``dcv_top_eco2/final.def``        8d35cfb1  eco-02
``dcv_top_eco2/final.gds``        d309bc68  eco-02
``dcv_top_eco2/6_final.v``        5bdd93ae  eco-02
``dcv_top_eco2/6_final.spef``     0b22e7fd  eco-02
================================  ========  ==================

2. Sign-off and own checks
==========================

Both sign-off runs passed, with every figure of their ``report.json``
equal to run eco-02's but the simulators' own run times::

  SIGNOFF PASS dcv_part_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dcv_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone stood in ``/var/cache``, where no locked files lie beside it,
so ``lock`` read N/A there; it passed in the main checkout's runs (eco-02
and the release runs). Both runs compared their figures with the committed
``runs/signoff.csv`` and passed ``record``. The equivalence checks of the
ECO partition (mode replace) and of the ECO top (mode reset) ended
EQUIVALENT (exit 0), and every own check passed::

  SCAN PASS: 5 chains of dcv_part
  SCAN PASS: 40 chains of dcv_top
  RESET PASS: dcv_part rtl
  RESET PASS: dcv_part netlist
  RESET PASS: dcv_top rtl
  RESET PASS: dcv_top netlist
  FLAT TIMING PASS
  PORT BUDGETS PASS
  TARGETS PASS
  CLOCK ARRIVAL PASS

3. Release runs
===============

``signoff run --release`` of both levels ran in the main checkout at
7862a4a, on the layouts of run eco-02, which equal clean-09's by
checksum, at 4 threads each
(``runs/signoff/release-1.4_dcv_part_eco1.txt``,
``runs/signoff/release-1.4_dcv_top_eco2.txt``)::

  SIGNOFF PASS dcv_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dcv_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

They took 22 and 31 minutes. ``make handoff`` in the same checkout wrote
17 views with 0 faults.

4. Not done
===========

* ``make handoff`` ran in the main checkout, not in the clone.
* The release runs ran before the flow's two make-rule fixes, which change
  no layout.
