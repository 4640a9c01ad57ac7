Run 022: release 1.1 from a clean checkout
==========================================

Release 1.1 is commit 71fe855 (tag ``release-1.1``). It was cloned into an
empty folder beside the reference documents, given an empty build folder,
and built and signed off with ``make signoff RECORD_RUN=022``, which rebuilt
the technology set-up, synthesis and every layout stage of release 1.0, signed
it off and ran its own checks, then applied the revision-2 patches,
synthesized them, ran the ECO stage on release 1.0's final database, signed
revision 2 off with its own configuration and ran its own checks. The release
bars of both configurations followed on the same build, side by side with
each other and with the end of ``make signoff``, which slowed all three.

::

    make signoff RECORD_RUN=022                       (4,901 s, exit 2)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: FAIL final-checks

    signoff run signoff/txsched.toml --release        (2,404 s)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/txsched_rev2.toml --release   (1,456 s)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` exits 2 because revision 2's slack correlation misses, as
in run 021 and listed in ``signoff/pending``::

    slack_correlation: 500 worst endpoints, mean difference -1.9 ps, largest -36.4 ps
      at u_context_pipe/issue_set_valid$_DFF_P_/D, 3 beyond 20 ps

Every other own check passes on both layouts:

::

    release 1.0
    clock_tree: clk_core at final, 9522 sinks, insertion 226.3 ps (limit 350), skew 16.9 ps (limit 80)
    slack_correlation: 500 worst endpoints, mean difference -5.2 ps, largest -16.6 ps, 0 beyond 20 ps
    layout_check: final, 0 misses, utilization 57.9%, 9588 flops on 16 chains
    SCAN SHIFT PASS: 16 chains, 1326 cycles
    views-check: PASS
    revision 2
    clock_tree: clk_core at final, 9619 sinks, insertion 237.4 ps (limit 350), skew 26.4 ps (limit 80)
    slvt_share: 2103 of 60337 cells are SLVT (3.5%, limit 25%)
    layout_check: final, 0 misses, utilization 59.3%, 9685 flops on 16 chains
    SCAN SHIFT PASS: 16 chains, 1340 cycles
    RESET X CHECK PASS (RTL, synthesized and final netlists)
    views-check: PASS

Release 1.0's layout came out byte for byte that of runs 017 and 021, and
revision 2's that of run 021, so the record check of each configuration
passes against ``runs/signoff.csv``. The correlation tables
``runs/txsched_correlation.rst`` and ``runs/txsched_rev2_correlation.rst``
were written by this build and name it.

Tried as a new user
-------------------

A fresh clone of the release commit, with an empty build folder and an empty
home folder, built revision 2's views with the one command that the README
gives for them::

    make rev2-views                                    (656 s, exit 0)
    views-check: PASS

It ran release 1.0's flow to its final database, the revision-2 synthesis,
patch and ECO stage, the final stage and every view, and its revision-2 DEF
is byte for byte that of run 021. Continuous integration (``.ci/run``, which
runs ``make test`` with the revision-2 bench) passed in 437 s at the release
commit.

This commit was the first candidate of release 1.1 (tag ``release-1.1-rc1``).
Run 023 closed revision 2's slack correlation, and run 024 is the release
run of the commit that holds it.
