Run 030: release 1.3 from a clean checkout
==========================================

Release 1.3 is commit f76601d: release 1.0, revision 2 and the compact
derivative as release 1.2 left them, and revision 3 of run 029. It was cloned
into an empty folder, given an empty build folder, and built and signed off
with ``make signoff``, which rebuilt and signed off release 1.0, revision 2
and the derivative as in run 027, then built revision 3 on the derivative's
final database, signed it off and ran its own checks. One sign-off ran at a
time. Revision 3's release bars ran on the same build after ``make signoff``
had ended. The release bars of release 1.0 and revision 2 (run 024) and of
the derivative (run 027) stand, since their rebuilt DEFs here are byte for
byte those of runs 017, 023 and 026.

::

    make signoff                                           (8,841 s, exit 2)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: FAIL final-checks                          (the derivative's slack correlation)
    SIGNOFF PASS txsched_compact_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)

    signoff run signoff/txsched_compact_rev3.toml --release
    SIGNOFF PASS txsched_compact_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                                           (1,642 s, exit 0)

The derivative's own checks fail on its slack correlation as in run 027
(1 of 500 endpoints, 23.3 ps), which stays in ``signoff/pending``. Revision
3's whole run compared its figures with the rows that run 029 wrote (record,
18 of 18 items) and so counts 30 checks where run 029 counted 29.

Revision 3's own checks, from ``make signoff``::

    slvt_share: 1457 of 58870 cells are SLVT (2.5%, limit 25%), LVT 57413, RVT 0
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference +0.1 ps, largest +1.2 ps at u_context_pipe/r1_hot[1][13]$_DFFE_PP_/D, 0 beyond 20 ps
    layout_check: final, 0 misses, utilization 68.9%, 9747 flops on 16 chains, 589 spares in 31 clusters, ..., 71 of them used
    SCAN SHIFT PASS: 16 chains, 1346 cycles
    RESET X CHECK PASS: 425 samples, no unknown control output after reset (RTL and both netlists)
    views-check: PASS

The final DEFs of the clean build against the signed-off ones:

.. list-table::
   :header-rows: 1

   * - layout
     - md5 of the final DEF
     - same as
   * - release 1.0
     - 24b9ffd7fc0abd2f81d443aa27266536
     - run 017
   * - revision 2
     - 5d40c55ce014d8831081c01bad4d8d30
     - run 023
   * - compact derivative
     - 499683bd0baee4a50abe70c1dc367907
     - runs 026 and 027
   * - revision 3
     - c51b256df02dfffcb9d5dbdb24f242c5
     - run 029

A new user's build
------------------

A clone of the release commit with an empty build folder ran the one command
that the README gives for revision 3's views, ``make rev3-views``. It
synthesized revision 2's RTL, laid out the derivative, checked that its DEF is
the signed-off one, synthesized revision 3's RTL, ran the ECO stage, extraction
and the final stage, and wrote and checked the views in 27 minutes 36 seconds
at the lowest priority beside this run's ``make signoff``::

    views-check: PASS
    md5 of the derivative's final DEF    499683bd0baee4a50abe70c1dc367907 (runs 026 and 027)
    md5 of revision 3's final DEF        c51b256df02dfffcb9d5dbdb24f242c5 (run 029)

Continuous integration
----------------------

``.ci/run`` with an empty HOME in a fresh clone failed at the release commit
f76601d: the layout check's ``check-cases`` loop took the ECO stage's two
setting files in ``tests/cases`` for cases of its own and found them not
caught. Every sign-off function check, the flows through global placement and
the early runs had passed. Commit c88e047 marks the two files with their own
kind. On that commit ``.ci/run`` passed in 26 minutes 31 seconds beside this
run's sign-off of revision 3, and on commit 16c41e2, on an idle machine, in
20 minutes 50 seconds, of which revision 3's function checks took 1,222 s.
Over the budget of 20 minutes, they take six threads from commit 0789042,
where ``.ci/run`` passed in 16 minutes 10 seconds on an idle machine
(revision 3's function checks 943 s).
