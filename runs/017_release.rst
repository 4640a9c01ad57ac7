Run 017: release 1.0 from a clean checkout
==========================================

Release 1.0 is commit 253c81c. It was cloned into an empty folder beside the
reference documents, given an empty build folder, and built and signed off
with ``make signoff RECORD_RUN=017``, which rebuilt the technology set-up,
synthesis and every layout stage to GDS with the project's thread counts,
ran the whole sign-off and then every own check. ``signoff run
signoff/txsched.toml --release`` followed on the same build.

::

    make signoff                     (1,729 s)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)

    signoff run signoff/txsched.toml --release   (996 s)
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out the same as that of run 016, stage by stage (final WNS
26.7 ps on the router's timer, 18 and 7 global-route edges over), and the
sign-off figures equal the recorded ones, so the record check passes on all
18 items. The own checks of the release build:

::

    clock_tree: clk_core at final, 9522 sinks, insertion 226.3 ps (limit 350) ..., skew 16.9 ps (limit 80)
    slvt_share: 1528 of 57888 cells are SLVT (2.6%, limit 25%), LVT 56360, RVT 0
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference -5.2 ps, largest -16.6 ps ..., 0 beyond 20 ps
    correlation_record: ... final WNS 27.0 ps
    layout_check: final, 0 misses, utilization 57.9%, 9588 flops on 16 chains
    SCAN SHIFT PASS: 16 chains, 1326 cycles
    RESET X CHECK PASS: 425 samples, no unknown control output after reset   (RTL, synthesized, final)
    view_lef: PASS, view_liberty: PASS at SS, TT and FF, chains traced, delivered netlist proved equal
    views-check: PASS

``runs/txsched_correlation.rst`` was written by this build and names it.

Tried as a new user
-------------------

Before the release, a fresh clone of commit 5705084 was used as a new user
would use it: the README was read, continuous integration was run through
``.ci/run`` with an empty home folder, and ``make views`` was run in an empty
build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - outcome
   * - ``.ci/run`` (``make test``)
     - passed in 642 s. An earlier try at commit d3991ce failed in the
       equivalence step, because the job still took the third static RAM
       out of the netlist and stopped on finding it read; fixed in
       5705084
   * - ``make views``, empty build folder
     - passed in 317 s, with every view of the Integration notes
   * - missing or unclear in the README
     - it did not say that ``make views`` runs the whole flow first, nor how
       long each command takes; it named Liberty per corner where the views
       are per mode and corner; it named no command that checks the views;
       it did not say that ``build/`` may be a plain folder. The README's
       Building and testing section now says each of these.

What stays open is in ``signoff/pending``: the global-route overflow, 7
edges one track over after the repair stage, which detailed routing closes
with no marker (runs 015 and 016).
