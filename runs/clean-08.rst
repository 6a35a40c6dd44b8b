=====================================================================
Run clean-08: make signoff of release 1.3 from an empty build folder
=====================================================================

.. ------------------------------------------------------------------------
.. clean-08.rst  clean rebuild of release 1.2 and ECO 1, release 1.3
.. ------------------------------------------------------------------------

A new clone of the main line was given an empty ``build/`` (a link to a new
folder under ``/var/cache``) and an empty ``HOME``, and built release 1.3 in
three calls, at 8 threads, beside the sign-off runs of run eco-01:

==========  =======  =============================================  ============  ======
call        commit   target                                         time          result
==========  =======  =============================================  ============  ======
1           b33ecaa  ``part-final part-gds part-views eco1-src``,   538 + 2,388   stop
                     then ``top-gds part-eco1``                     s
2           1a733c4  ``top-eco1``                                   306 s         pass
3           0c0dcaf  ``signoff SIGNOFF_CORES=8``                    5,943 s       pass
==========  =======  =============================================  ============  ======

The first call built both frozen levels from synthesis to GDS and stopped
at the ECO's patch stage: the stamp of ``5_6_patch`` reads the cone file,
which no rule made first in an empty folder (``stamp.py: input
build/dcv_part_eco1/eco1_cone.tcl is missing``). Commit 1a733c4 makes the
cone a prerequisite of that stamp, and the second call built the ECO
partition and the top's GDS. The commits between b33ecaa and 0c0dcaf change
no stage script, constraint, RTL or setting of the frozen stages, so the
third call found every layout stage up to date by its stamps and ran the
sign-off runs and the own checks. ``make signoff`` at 0c0dcaf ran the
partition's sign-off twice, because the top's sign-off target repeated it;
commit 2f77fae removes the repeat and changes nothing else.

1. Layouts
==========

Every layout came out byte for byte equal to those of run eco-01 and, for
the frozen levels, of run clean-07:

================================  ========  ==================
file                              sha256    as in
================================  ========  ==================
``dcv_part/6_final.def``          d8ee974f  clean-07, part-28
``dcv_part/final.gds``            d2cb0e71  clean-07, part-28
``dcv_top/6_final.def``           37bb6851  clean-07, top-41
``dcv_top/final.gds``             871bb22d  clean-07, top-41
``dcv_part_eco1/final.def``       cba68134  eco-01
``dcv_part_eco1/final.gds``       9cd6fb8c  eco-01
``dcv_part_eco1/dcv_part.lef``    6b06ebaf  eco-01, part-28
``dcv_top_eco1/final.gds``        6caaef2d  eco-01
================================  ========  ==================

The ECO partition's netlist, SPEF and three timing views equal run
eco-01's too.

2. Sign-off and own checks
==========================

Both sign-off runs passed, with every figure of their ``report.json``
equal to run eco-01's (``runs/signoff/clean-08_dcv_part_eco1.txt``,
``runs/signoff/clean-08_dcv_top_eco1.txt``)::

  SIGNOFF PASS dcv_part_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dcv_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone stood in ``/var/cache``, where no locked files lie beside it,
so ``lock`` read N/A there; it passed in the main checkout's runs (eco-01
and the release runs below). Both runs compared their figures with the
committed ``runs/signoff.csv`` and passed ``record``. The equivalence check
of the ECO partition (EQUIVALENT, exit 0), the top layout check and every
own check on the ECO layouts passed::

  TOP LAYOUT PASS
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

``signoff run --release`` of both ECO levels ran in the main checkout at
0c0dcaf, on the layouts of run eco-01, which equal clean-08's by checksum,
at 4 threads each beside clean-08's call 3
(``runs/signoff/release-1.3_dcv_part_eco1.txt``,
``runs/signoff/release-1.3_dcv_top_eco1.txt``)::

  SIGNOFF PASS dcv_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dcv_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

They took 42 and 97 minutes. ``make handoff`` in the same checkout wrote 17
views with 0 faults (run eco-01).

4. Not done
===========

* No single call of ``make signoff`` ran from an empty folder to the end:
  the first call stopped at the fault above, and the third reused the
  first two calls' stages.
* ``make handoff`` ran in the main checkout, not in the clone.
