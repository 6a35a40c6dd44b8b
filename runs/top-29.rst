=====================================================================
Run top-29: sign-off setup short on the top's inputs (failed)
=====================================================================

.. ------------------------------------------------------------------------
.. top-29.rst  ICGx3 gates, reference register after the ports
.. ------------------------------------------------------------------------

Run top-28 with ``ECO_PORT_HOLD_MARGIN`` at 15 ps and the final report
read on the extraction. The layout routed with no marker, but its timing
missed the release margins, read by the flow's final report, by flat
timing and by ``signoff run signoff/dcv_top.toml --only slack``:

==========================  ===============  ===============  ===============
figure                      flow, final      flat             sign-off
==========================  ===============  ===============  ===============
setup at SS                 -1.3 ps          +24.2 ps         +4.4 ps
hold at FF                  -4.8 ps          -5.5 ps          -1.8 ps
==========================  ===============  ===============  ===============

The worst setup path runs from ``out_ready`` to the egress occupancy
count. Its 360 ps budget counts from sign-off's reference register, a
junction register behind a clock gate
(``u_halo_switch.u_junction3.g_out[2].g_port.held[6]``, 546.7 ps at SS),
and the egress register takes the clock at 478.3 ps. The junctions' gated
registers are nearly half of the top's, so they set the mean clock
arrival. In release 1.0 the port registers stood 15 ps before the mean at
SS; here 68 ps. The worst hold path is a partition's halo output into
junction 1 (``u_part3/halo_s_tx_data[63]``), left after the second
repair's route. The ICGx3 gates of runs top-26 to top-29 go back to the
ICGx1 that synthesis maps (run top-30).

The flow's final report now reads within 6 ps of sign-off on both paths,
where in release 1.0 it read setup 41 ps below sign-off.
