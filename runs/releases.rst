Releases
========

RTL freeze
----------

The RTL was frozen at commit 5900917 with ``WINDOW_ENTRIES`` at 32, and the
outline was fixed from that netlist at 175.662 x 115.56 um (the Plan, section
RTL freeze). A second reading of the plan then found three faults, review
rows R16 to R18, which changed the RTL after the freeze: the RETIRE command,
the start bit after a core reset, and reset ports sampled by a plain two-flop
synchronizer (commits 518d214 and 24c0d4f). The whole sign-off then failed
the rtl check on the third static-context RAM, which nothing read (R13). The
descriptor now carries the WQE page from that RAM (commit 262e5bc), the
review of that change added the retire fixes R20 and R21 (commit a4ae1e0),
and the reset came off the data flops whose value no behaviour depends on
(commit 3973dc8). The outline did not change. Later RTL changes need a reason
from a report, a review or a failing test.

Release 1.0
-----------

Release 1.0 is the routed and signed-off block with everything needed to
rebuild and check it: the RTL and its testbench and reference model, the
constraints of each mode, the flow library with its technology set-up and the
block's floorplan, clock, power, route and ECO settings, the sign-off
configuration and limits, the specification, plan, integration notes, design
review and verification plan, and the run records with the correlation and
margin tables (``runs/txsched_correlation.rst``). The release commit is
253c81c, and its run from a clean checkout (run 017) gave::

    make signoff
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)

    signoff run signoff/txsched.toml --release
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run and a new user's first steps are recorded in ``runs/017_release.rst``. Nothing built is in
the repository: ``make signoff`` rebuilds the block from the RTL to GDS and
signs it off, and ``make views`` then writes the hand-off views into
``build/views`` (Integration notes, section Hand-off views).

Release 1.1
-----------

Release 1.1 holds release 1.0 unchanged and adds revision 2: the patches in
``eco/rev2``, the ECO stage and its settings, revision 2's sign-off
configuration with its frozen table and goals, and the verification gaps of
release 1.0 closed (the retire and the resend room in the message model, the
in-flight limit lowered in traffic, late doorbells of a retired QP, the
lookup turn under a continuous event stream), together with the fan-out limit
in the constraints of both modes. ``make signoff`` rebuilds release 1.0,
signs it off, builds revision 2 on its final database and signs that off,
and runs every own check on both layouts; ``make rev2-views`` writes
revision 2's hand-off views into ``build/rev2/views``.

The first candidate, commit 71fe855 (tag ``release-1.1-rc1``), was run from a
clean checkout in run 022::

    make signoff
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: FAIL final-checks          (revision 2's slack correlation)

    signoff run signoff/txsched.toml --release
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/txsched_rev2.toml --release
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision 2 was not signed off there, since its slack correlation missed.
Run 023 closed it, which changed revision 2's layout; release 1.0's is
unchanged. The release commit is 599ed88 (tag ``release-1.1``), and its run
from a clean checkout (run 024) gave::

    make signoff
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)

    signoff run signoff/txsched.toml --release
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/txsched_rev2.toml --release
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions are signed off. A first ``make signoff`` of that run, beside
both release runs, lost revision 2's sign-off run to the out-of-memory
killer and was run again alone. The run, a new user's build of revision 2's
views and continuous integration at the release commit are recorded in
``runs/024_release_1_1.rst``.

Release 1.2
-----------

Release 1.2 holds release 1.0 and revision 2 unchanged and adds the compact
derivative: its configuration and locked limits, its settings in
``flow/txsched_compact``, the spare cells and their checks, and its views
through ``make compact-views``. ``make signoff`` rebuilds and signs off all
three, one sign-off at a time, with every own check on each layout. The
release commit is 6b95975 (tag ``release-1.2``), and its run from a clean
checkout (run 027) gave::

    make signoff
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: FAIL final-checks          (the derivative's slack correlation)

    signoff run signoff/txsched_compact.toml --release
    SIGNOFF PASS txsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 and revision 2 rebuilt byte for byte as in runs 017 and 023, so
their release bars of release 1.1 (run 024) stand. The derivative is signed
off, and every own check passes on it but the slack correlation, which
misses by one endpoint (README, section Open items). A new user's ``make
compact-views`` from an empty build folder and continuous integration at the
release commit passed; both are recorded in ``runs/027_release_1_2.rst``.

Release 1.3
-----------

Release 1.3 holds release 1.0, revision 2 and the compact derivative
unchanged and adds revision 3: its patches in ``eco/rev3``, the metal-only
ECO stage and its settings, its configuration, and its views through ``make
rev3-views``. ``make signoff`` rebuilds and signs off all four, one sign-off
at a time, with every own check on each layout. The release commit is
f76601d (tag ``release-1.3``), and its run from a clean checkout (run 030)
gave::

    make signoff
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)
    SIGNOFF PASS txsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: FAIL final-checks          (the derivative's slack correlation)
    SIGNOFF PASS txsched_compact_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)

    signoff run signoff/txsched_compact_rev3.toml --release
    SIGNOFF PASS txsched_compact_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0, revision 2 and the derivative rebuilt byte for byte as in runs
017, 023 and 026, so their release bars of runs 024 and 027 stand, and
revision 3's final DEF is byte for byte that of run 029. A new user's ``make
rev3-views`` from an empty build folder passed, and continuous integration
passed at commit 0789042 in 16 minutes on an idle machine, after commit
c88e047 mended a case that the release commit's continuous integration
failed on; both are recorded in ``runs/030_release_1_3.rst``.

After release 1.3
-----------------

Revision 4 was signed off in run 031, and its release run from a clean
checkout was not made. Revision 5 (run 032) then mended six faults that
every configuration up to revision 4 keeps, and it is the only configuration
offered; the earlier ones build and sign off at commit 8a13518. Run 033
mended revision 5's fill match at the edge of the fetch request and laid it
out again, which replaces the layout of run 032. No release has been cut
from revision 5 yet.
