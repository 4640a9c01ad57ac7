Run 024: release 1.1 from a clean checkout
==========================================

Release 1.1 is commit 599ed88 (tag ``release-1.1``), which holds revision 2
as run 023 closed it. The tag ``release-1.1`` had marked the first candidate,
commit 71fe855, which was never signed off as a whole; that commit is now
tagged ``release-1.1-rc1``. It was cloned into an empty folder, given an empty
build folder, and built and signed off with ``make signoff``, which rebuilt
the technology set-up, synthesis and every layout stage of release 1.0, signed
it off and ran its own checks, then applied the revision-2 patches,
synthesized them, ran the ECO stage on release 1.0's final database, signed
revision 2 off with its own configuration and ran its own checks. The
release bars of both configurations ran on the same build.

The first ``make signoff`` (3,151 s) ran beside the two release runs, and the
kernel's out-of-memory killer stopped revision 2's sign-off run inside it,
and the first release run of revision 2, each at a sign-off process of about
7 GB, with three sign-off runs on the machine's 47 GB. Release 1.0's
sign-off and the own checks of both layouts had passed in it. A second
release run of revision 2, beside a second ``make signoff``, was stopped the
same way after 383 s. The second ``make signoff`` ran on the same build, in
which make found every stage up to date, and the release run of revision 2
ran after its sign-off runs, beside only its last own checks. Both
revisions are signed off: SIGNOFF PASS from one ``make signoff``, every own
check passing on both layouts, and SIGNOFF PASS under the release bars.
Revision 2's frozen check gives the figures of run 023 (cells added 3,456,
removed 946, resized 0, moved 0, nets rerouted 7,614).

::

    make signoff                                      (first, 3,151 s, exit 2)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    signoff run signoff/txsched_rev2.toml: Killed (out of memory)
    own checks: PASS (7 checks)

    make signoff                                      (second, 3,114 s, exit 0)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)

    signoff run signoff/txsched.toml --release        (1,540 s)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/txsched_rev2.toml --release   (980 s, alone)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of both layouts:

::

    release 1.0
    clock_tree: clk_core at final, 9522 sinks, insertion 226.3 ps (limit 350), skew 16.9 ps (limit 80)
    slvt_share: 1528 of 57888 cells are SLVT (2.6%, limit 25%)
    slack_correlation: 500 worst endpoints, mean difference -5.2 ps, largest -16.6 ps, 0 beyond 20 ps
    layout_check: final, 0 misses, utilization 57.9%, 9588 flops on 16 chains
    SCAN SHIFT PASS: 16 chains, 1326 cycles
    RESET X CHECK PASS (RTL, synthesized and final netlists)
    views-check: PASS
    revision 2
    clock_tree: clk_core at final, 9619 sinks, insertion 237.5 ps (limit 350), skew 27.2 ps (limit 80)
    slvt_share: 2037 of 60398 cells are SLVT (3.4%, limit 25%)
    slack_correlation: 500 worst endpoints, mean difference +3.7 ps, largest +14.5 ps, 0 beyond 20 ps
    layout_check: final, 0 misses, utilization 59.4%, 9685 flops on 16 chains
    SCAN SHIFT PASS: 16 chains, 1340 cycles
    RESET X CHECK PASS (RTL, synthesized and final netlists)
    views-check: PASS

Release 1.0's final DEF came out byte for byte that of runs 017, 021 and
022, and revision 2's that of run 023, so the record check of each
configuration passes against ``runs/signoff.csv``. ``make signoff`` was run
without ``RECORD_RUN``, so the correlation tables that it wrote in the clone
name no run; the committed tables are those of runs 017 and 023, from the
same layouts.

Tried as a new user
-------------------

A fresh clone of the release commit, with an empty build folder, built
revision 2's views with the one command that the README gives for them::

    make rev2-views                                    (667 s, exit 0)
    views-check: PASS

It ran release 1.0's flow to its final database, the revision-2 synthesis,
patch and ECO stage, the final stage and every view, and its revision-2 DEF
is byte for byte that of run 023. Continuous integration (``.ci/run``, which
runs ``make test`` with the revision-2 bench) passed in 465 s at the release
commit, with an empty home folder.
