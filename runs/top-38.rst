=====================================================================
Runs part-27 and top-38: halo transmit minimum output delays, a probe
=====================================================================

.. ------------------------------------------------------------------------
.. top-38.rst  per-pin minimum output delays tried, not taken
.. ------------------------------------------------------------------------

The corrected port-budget check (commit c5fded0) fails the halo transmit
outputs' minimum side on the layouts of release 1.1 (``runs/clean-04.rst``,
section 5). This probe gave each halo transmit pin a minimum output delay
of its own, as section 7.6.1 of the specification does for the inputs, and
built both levels again on a scratch checkout of commit 6592bad. The
constraint lines were not committed.

Each pin took minus the most that the top's hold asked of it over the
eight instances in run clean-04's FF session, plus 5 ps, rounded up to a
multiple of 5 ps, where that is above 0. The lines were added after the
``core_outputs`` minimum delay of ``constraints/dcv_part.func.sdc`` and
``dcv_part.shift.sdc``, one ``set_output_delay {*}$core_clock -min -X
[get_ports {...}]`` for each value. 120 of the 130 pins took one:

========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
X, ps     5     10    15    20    25    30    35    40    45    50    55    60
pins      21    29    22    16    6     6     9     3     4     1     1     2
========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The partition (run part-27) met them with 21 more hold cells, 13 of them
before ports. The top built on it (run top-38) routed. Flat timing passed,
but ``make check-port-budgets`` still failed, and for two reasons.

============================  ==============  ==============  ==============
figure                        part-26/top-37  part-27/top-38  run
============================  ==============  ==============  ==============
partition hold cells          467             488             classes
partition own cells           21,597          21,689          classes
partition hold WNS, FF        +9.9            +10.1           sign-off, flow
top own cells                 19,549          19,793          classes
top hold cells                1,333           1,600           classes
top setup SS / hold FF, flow  +50.2 / +7.1    +65.8 / +11.5   6_final
flat setup SS / hold FF       +28.8 / +7.1    +33.4 / +10.1   check-flat-timing
halo_s_tx early (worst)       52.9            38.8            check-port-budgets
halo_n_tx early (worst)       22.2            33.5            check-port-budgets
done early (worst)            0.0             4.3             check-port-budgets
============================  ==============  ==============  ==============

First, the check judges an output group against its single ``-min`` delay
of 0 and does not read per-pin output minimums. Second, and deciding, the
top's asks moved with its new layout. The worst pins are now others
(``u_part3/halo_s_tx_data[17]`` at 38.8 ps, ``u_part3/halo_n_tx_valid``
at 33.5 ps), and ``sts_done`` of ``u_part3`` asks 4.3 ps. A minimum output
delay derived from one top layout therefore does not hold for the next,
unless the top is also bound to meet it. The fix needs the top's repair to
take the output pins' early side into its budget bounds (specification,
section 7.6.2), as it does for the inputs' minimum delays, or junction
clocks that arrive no later than the partitions' mean. Neither was tried.
No sign-off ran on these layouts.
