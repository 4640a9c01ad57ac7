Run 027: release 1.2 from a clean checkout
==========================================

Release 1.2 is commit 6b95975 (tag ``release-1.2``): release 1.0 and
revision 2 as release 1.1 left them, and the compact derivative of runs 025
and 026. It was cloned into an empty folder, given an empty build folder,
and built and signed off with ``make signoff``, which rebuilt the technology
set-up, synthesis and every layout stage of release 1.0, signed it off and
ran its own checks, then built revision 2 on release 1.0's final database,
signed it off and ran its own checks, then synthesized revision 2's RTL
afresh, laid out the derivative, signed it off and ran its own checks. One
sign-off ran at a time. The derivative's release bars ran on the same build
after ``make signoff`` had ended. Release 1.0's and revision 2's release
bars passed at release 1.1 (run 024); their rebuilt DEFs here are byte for
byte those of runs 017 and 023, so those verdicts and this run's ``make
signoff`` stand for them.

::

    make signoff                                           (5,546 s, exit 2)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: FAIL final-checks                          (the derivative's slack correlation)

    signoff run signoff/txsched_compact.toml --release     (1,468 s, exit 0)
    SIGNOFF PASS txsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the derivative, from ``make signoff``::

    clock_tree: clk_core at final, 9681 sinks, insertion 231.6 ps (limit 350), skew 20.5 ps (limit 80)
    slvt_share: 1457 of 58870 cells are SLVT (2.5%, limit 25%), LVT 57413, RVT 0
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference -7.5 ps, largest -23.3 ps at u_context_pipe/op_credits[2]$_DFFE_PP_/D, 1 beyond 20 ps
    slack_correlation: FAIL estimate and sign-off disagree
    correlation_record: rc block +0.1%, slack mean -7.5 ps, 1 beyond 20 ps, final WNS 47.0 ps
    layout_check: final, 0 misses, utilization 68.9%, 9747 flops on 16 chains, 589 spares in 31 clusters, widest 8.694 um in 1 row, every cell within 18.2 um
    SCAN SHIFT PASS: 16 chains, 1346 cycles
    RESET X CHECK PASS (RTL, synthesized and final netlists)
    views-check: PASS

The derivative's figures equal those of run 026 (setup +47.0 ps, hold +5.0
ps, 62.63 mW, 8,338.5 um2 of cells), and its record check passed against
the rows that run 026 wrote. ``make signoff`` exits with an error because
the derivative's own checks fail on the slack correlation, the open item
of ``signoff/pending``.

Release 1.0's own checks gave the figures of run 016 (insertion 226.3 ps,
skew 16.9 ps, SLVT 2.6%, slack correlation 0 beyond 20 ps with the largest
16.6 ps, layout check 0 misses, 16 chains of 1,326 shift cycles, views
PASS), and revision 2's those of run 023 (237.5 ps, 27.2 ps, 3.4%, 0
beyond with the largest 14.5 ps, 0 misses, 1,340 cycles, views PASS; the
frozen check passes with the except list's 946 removed cells and 97 new
sinks).

Rebuilt layouts
---------------

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF against
     - result
   * - release 1.0
     - run 017
     - byte for byte equal
   * - revision 2
     - run 023
     - byte for byte equal
   * - derivative
     - run 026
     - byte for byte equal

The sign-off's DRC of release 1.0 drew the same 44 windows as in run 026's
default draw.

A new user's build
------------------

A second clone of commit 6b95975, with an empty build folder, ran the one
command that the README gives for the derivative's hand-off views, beside
``make signoff``::

    make compact-views            (326 s, exit 0)
    view_lef: PASS
    view_liberty: PASS            (slow, typical and fast functional models)
    views-check: PASS

It patched revision 2's copy, synthesized it, laid the derivative out,
wrote the GDS, LEF, Liberty of both modes at three corners, netlist, SPEF,
SDC and scan-chain file into ``build/compact/views`` and checked them. Its
final DEF is byte for byte that of run 026.

Continuous integration
----------------------

``.ci/run`` in a third clone of commit 6b95975 with an empty HOME passed in
876 s, beside ``make signoff``. Besides release 1.0's flow it now runs the
derivative's flow through global placement with its layout check
(``layout_check: global_place, 0 misses, utilization 66.4%, 9747 flops on
16 chains, 589 spares in 31 clusters``), its early sign-off run, and the
three spare-cell cases, each caught by the layout check.

Later commits
-------------

The commits after 6b95975 change documents and records only, except commit
8fb203f, which adds two comments to the derivative's settings; rebuilt with
it, the derivative's final DEF is byte for byte that of run 026.
