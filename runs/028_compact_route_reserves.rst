Run 028: the derivative's global-route reserves
===============================================

Release 1.2 left two own targets of the compact derivative open: 23 gcell
edges over the adjusted capacity after the repair stage, and one of the 500
worst endpoints of the slack correlation beyond 20 ps
(``u_context_pipe/op_credits[2]``, 23.3 ps). Run 025 had changed the global
route's reserves only on the layout with M3 spines. This run tries three
changes of the reserves on the adopted layout, each a line added to the
derivative's route settings, with everything else as at commit 6b95975. It
also records eight more DRC draws on release 1.0 and on the derivative, and
the view check added for the corners' timing models.

Every timing figure here rests on the typical-only SRAM views and is an
estimate.

The attempts
------------

The reserves are read by the global router alone. Global placement,
placement and the clock tree came out byte for byte those of the adopted
layout (``cts.def`` equal), so each attempt differs from it only from the
route stage on. Each was laid out to the final stage with four threads and
detailed routing with eight, and ``final-checks`` ran on it. An attempt is
rebuilt by adding its lines to ``flow/txsched_compact/route.tcl`` after the
line that sources release 1.0's settings, for example attempt 2::

    set_global_routing_layer_adjustment M4 0.40
    set_global_routing_layer_adjustment M6 0.15

The reference of the slack correlation is the own extraction, which equals
sign-off's timing of the same layout to 0.01 ps (run 025). None of the
attempts was signed off.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow, route stage and after repair
     - WNS route, eco, final (ps)
     - final hold (ps)
     - beyond 20 ps
     - mean, largest (ps)
   * - adopted (M4 to M6 reserve 0.25)
     - 46, 23
     - 21.7, 41.6, 42.1
     - 27.3
     - 1
     - -7.5, -23.3
   * - 1. M4 reserve 0.40
     - 100, 52
     - 18.0, 38.0, 42.2
     - 26.5
     - 1
     - -8.3, -22.4
   * - 2. M4 0.40 and M6 0.15
     - 39, 16
     - 12.2, 32.2, 33.3
     - 26.7
     - 1
     - -8.7, -20.3
   * - 3. M6 reserve 0.15
     - 21, 7
     - 13.9, 25.7, 31.9
     - 29.8
     - 1
     - -5.5, -21.6

Attempt 1 follows run 025's finding that the global routes put long window
nets on M4 where the detailed router takes M6. A tighter M4 sends more of
them up, but it doubles the overflow, since the strap columns' M4 pads
already take tracks there. Attempt 3 gives M6 back the tracks that its
reserve held for pin access, which M6 does not need. It takes the overflow
from 23 edges to 7, in two strap columns (x 110.6 um, y 6 to 9 um and x
121.4 um, y 34 to 37 um), and costs 10 ps of final slack. Attempt 2 lies
between them. Every layout routed with no marker, and every other own check
of ``final-checks`` passed (clock tree, SLVT share, RC correlation within 5%
on every layer). The same endpoint misses the correlation in all four, by
0.3 to 3.3 ps.

The endpoint
------------

On the adopted layout the path to ``op_credits[2]`` starts at
``u_sched_window/grant_q[0]``, crosses to the context pipeline, and has 37
stages. Its data arrival is 1,286.9 ps on the estimate and 1,263.4 ps on the
extraction, while both clock arrivals agree within 0.4 ps. About half the
difference lies at the drivers of four nets that the estimate reads high::

    net (driver)                     estimate   extraction   routed length
    _01141_ (grant_q[0]/QN)           5.27 fF      4.25 fF     29.6 um
    net4446 (rebuffer4446, 15 loads) 20.00 fF     16.85 fF    108.4 um, M5 and M6
    _08343_ (_12950_)                 1.52 fF      1.13 fF      7.2 um
    net5716 (rebuffer5716)            4.38 fF      3.24 fF     21.5 um, 18.7 on M6

The global route of ``net5716`` stays on M1 to M4 while its wire runs on M6.
Over all 59,139 nets the estimate is unbiased: its wire capacitance is 0.3%
over the extraction's in all, and within 2% for nets of every pin count from 2
to over 10. The check ranks the 500 endpoints by the estimate, which picks out the
ones whose nets it reads high, so the mean is 7.5 ps on the pessimistic side.
``op_credits[2]`` is 401st by the estimate and 902nd by the extraction.
Ranked by the extraction instead, the 500 worst endpoints would all be
within 17.5 ps. The check was not changed. It ranks by the estimate, as it
has since release 1.0, and the miss stands.

No change of the reserves brings that path within 20 ps, since its error
comes from several nets whose global routes differ from their wires in layer
and length. The adopted layout stays as released. Both misses stay in
``signoff/pending``. The overflow row gives attempt 3's 7 edges as the best
figure, which was not adopted because it misses the target too and costs
10 ps of final slack.

Further DRC draws
-----------------

Run 026 drew the sign-off DRC windows of four further seeds on each final
layout. Seeds 5 to 12 were drawn here in the same way (``signoff run CONFIG
--only drc --seed N --out build/signoff/drc_NAME_seedN``), on release 1.0's
final layout (its DEF byte for byte that of run 017) and on the derivative's
of run 026. Each of the 16 runs gave ``PASS drc 3 of 3 items passed``, with
no marker judged. Seeds 5 and 6 ran four at a time and took about 650 s
each, the others one at a time and 190 to 240 s each.

The draws seldom fall on windows that lie mostly under a macro. With
``--def`` and the macros' LEF files, ``scripts/drc_windows.py`` now counts
the windows away from the macros that the draws have checked::

    release 1.0, sign-off draw and seeds 1 to 12
    together: 164 of 216 windows (76%), columns and rows of 9.76 x 9.63 um from the southwest corner
    away from the 8 macros: 160 of 181 windows (88%); 35 windows lie more than half under macros, 4 of them checked
      unchecked: 0,11 1,0 1,11 2,0 3,2 3,9 3,10 3,11 5,11 10,4 11,10 11,11 12,5 12,7 15,8 15,9 15,11 16,7 17,0 17,3 17,4

    derivative, sign-off draw and seeds 1 to 12
    together: 145 of 187 windows (78%), columns and rows of 9.49 x 9.72 um from the southwest corner
    away from the 8 macros: 137 of 151 windows (91%); 36 windows lie more than half under macros, 8 of them checked
      unchecked: 2,0 3,8 3,9 3,10 4,4 10,8 10,9 10,10 12,5 14,7 14,8 14,9 14,10 15,2

The windows left unchecked have not been checked by the deck.

View check of the corners
-------------------------

The timing models are written one corner to a session, so that a fast model
cannot take the slow corner's clock-to-output. ``checks/view_corners.py``
now holds that in ``make views-check``: in each mode, every clock-to-output
and clock tree arc must read lower in the fast model than in the typical
one, and lower there than in the slow one. On the views of the release
clone of run 027 it passed for release 1.0, revision 2 and the derivative,
498 arcs in each mode, the fast model at 72 to 75% of the slow one at its
closest. Given the slow model as the fast one, it failed as
``views-check-cases`` expects::

    view_corners: FAIL ack_ready clk_core rising_edge (early) reads 585.0, 414.3 and 585.0 ps at fast, typical and slow

The model check ``checks/view_liberty.py`` now takes its Liberty reader
from ``checks/liberty.py``. Its output on the derivative's slow and fast
models and on both of its cases is byte for byte what it was.
