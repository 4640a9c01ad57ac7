Run 003: extraction at the final stage and the per-layer RC
===========================================================

In run 002 the final stage timed the block on the router's own extraction
and read 45 ps more setup slack than sign-off.

.. list-table::
   :header-rows: 1

   * - run 002, setup at SS
     - WNS (ps)
     - worst hold (ps)
   * - route stage, global-route estimate, platform RC, no stage margin
     - 26.3
     - 5.5
   * - final stage, the router's extraction
     - 72.4
     - -30.1
   * - OpenRCX with the kit's rules, timed in OpenROAD
     - 29.7
     -
   * - sign-off slack and electrical run
     - 27.4
     - -82 (shift, crossings)

The router's extraction also gave clock latencies some 50 ps shorter than
sign-off (130 to 156 ps against 198 to 217 ps), which made the scan-input
hold paths look 30 ps short. From run 003 the final stage extracts with
OpenRCX, with sign-off's via resistances, and the router times the block on
that SPEF. OpenRCX then agrees with sign-off within 2 ps, and the setup slack
of every endpoint agreed within 0.005 ps at all 20,036 endpoints of run 004.

With the platform's per-layer capacitances the route stage's estimate was
20 to 24% high on M2 to M6 (run 002):

::

    layer  length_um  setup_ff_per_um  openrcx_ff_per_um  error_pct
    M2     64056      0.1845           0.1541             +19.7
    M3     97968      0.1540           0.1274             +20.9
    M6     37044      0.1761           0.1418             +24.2

The RC correlation check first fitted OpenRCX's net capacitance to each net's
detailed-route length per layer and compared the fitted fF/um with the flow's
values. The route stage estimates on global routes, whose wire is 30% longer
in total (513,241 um against 395,995 um in run 004) and spread over other
layers, so from run 004 the route stage writes each net's estimated
capacitance and the check compares the estimate with OpenRCX. A least-squares
fit per layer moved by up to 5% between placements on M3 on the OpenRCX side
alone (+7.3% on run 008), so the check now shares each net's capacitance over
its layers by routed length and compares the sums. The fit stays in the
report as a column. Between runs each layer's value was scaled by OpenRCX over
the estimate (run 004 to 007), then set to the mean of the scalings of runs
004 and 007 (run 008).

.. list-table::
   :header-rows: 1

   * - estimate against OpenRCX
     - run 002, platform values
     - run 007
     - run 009
     - run 011
   * - M2
     - +19.7%
     - +2.6%
     - +3.4%
     - +2.9%
   * - M3
     - +20.9%
     - +5.8%
     - +1.6%
     - +1.5%
   * - M4
     - +19.6%
     - -2.0%
     - +0.8%
     - +0.9%
   * - M5
     - +22.7%
     - -1.7%
     - -1.0%
     - -0.2%
   * - M6
     - +24.2%
     - +2.4%
     - -0.7%
     - 0.0%
   * - M7
     - +4.5%
     - -0.9%
     - -2.2%
     - -2.0%
   * - block
     -
     - +1.3%
     - +0.8%
     - +1.0%

Run 007 is given in the earlier fitted form, runs 009 and 011 in the summed
form, against the 5% limit.

The slack correlation check compares the 500 worst endpoints of the route
stage's estimate, margin taken off, with their extracted slack, against a
20 ps limit.

.. list-table::
   :header-rows: 1

   * - run
     - mean (ps)
     - largest (ps)
     - beyond 20 ps
   * - 002 (platform RC)
     - -28.8
     - -47.1
     - 434
   * - 003
     - -6.8
     - -22.2, ``u_context_pipe/op_credits[2]``
     - 5
   * - 004
     - -10.5
     - -27.0
     - 3
   * - 007
     - -10.7
     - -57.6, ``ack_ready``
     - 30
   * - 008
     - -5.4
     - -19.6
     - 0
   * - 009
     - +1.1
     - -104.8, ``u_age_matrix/older_q[41]``
     - 87
   * - 011
     - -8.3
     - -37.9, ``descriptor_valid``
     - 9

Only run 008 passes. The outliers of runs 007 and 011 are port paths
(``ack_ready``, ``descriptor_valid`` and ``go_back_n`` entries fed from
``ack_data``), where the router's timer and OpenROAD treat the reference-pin
input delay of the constraints' mean-arrival helper differently. On one SPEF
``rst_core_n`` to ``ack_ready`` read 107.9 ps in the router and 147.9 ps in
OpenROAD. The other misses of run 011 are ``class_match`` and ``leave_line``
registers of the window, where global routing is most congested. Run 009 is
covered in its own record. The RC check in its summed form passes on runs
008, 009 and 011, but M3 does not follow its scaling, and the slack
correlation of run 011 fails.
