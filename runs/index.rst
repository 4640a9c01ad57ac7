Runs
====

Run 001 is the first synthesis. Runs 002 to 011 are the layout runs r1 to
r10, each taken from a netlist through floorplan, placement, clock tree,
routing and extraction to the final stage, and the whole sign-off runs carry
the number of the layout they checked. The reports of each layout run are kept
in ``build/flow/runs/rN`` and those of the latest in ``build/flow/layout``.

WNS, TNS and worst hold are those of the final stage, the router's timer at SS
on OpenRCX parasitics (on the router's own extraction in run 002), and carry
no stage margin. Every timing, power and IR figure rests on the typical-only
SRAM views and is an estimate. Global-route overflow is given in tracks over
the adjusted capacity, after the first pass and after repair. The cell area
is that of the routed block without fill.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 8 8 8 9 10 10

   * - run
     - what changed
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - router markers, DRC
     - cell area (um2)
   * - 001
     - first synthesis, window size set to 32 entries
     - synthesis
     -
     -
     -
     -
     -
     -
   * - 002 (r1)
     - first routed block of the 32-entry netlist, outline 173.29 x
       116.64 um, with the copied register-file abstract and the pin and
       rail-stack fixes
     - final
     - 72.4
     - 0
     - -30.1
     - 250, 171
     - 0
     - 7,950.7
   * - 003 (r2)
     - OpenRCX at the final stage, per-layer RC fitted to it, window cells
       padded
     - final
     - 20.2
     - 0
     - 16.9
     - 86, 60
     - 0
     - 7,932.9
   * - 004 (r3)
     - port buffers, crossings in both modes, line-state cells padded, hold
       margin 10 ps
     - final
     - 5.9
     - not kept
     - not kept
     - 102, 85
     - 0
     - not kept
   * - 005 (r4)
     - reports not kept
     -
     -
     -
     -
     -
     -
     -
   * - 006 (r5)
     - new synthesis, outline 174.42 x 116.64 um, reset bound to registers
       only
     - final
     - 5.9
     - 0
     - 29.9
     - 131, 109
     - 0
     - 8,091.0
   * - 007 (r6)
     - odd number of row pairs, outline 176.04 x 115.56 um, stage margins
       140, 30 and 20 ps
     - final
     - 47.5
     - 0
     - 27.5
     - 77, 59
     - 0
     - 8,109.8
   * - 008 (r7)
     - macro clock buffers renamed, port buffer nets kept, RC set to the
       mean of two scalings
     - final
     - 32.0
     - 0
     - 27.9
     - 68, 59
     - 0
     - 8,091.3
   * - 009 (r8)
     - M8 and M9 mesh at 10.8 um, macro straps of 0.216 um at 2.16 um
     - final
     - 38.9
     - 0
     - 26.3
     - 119, 119
     - 0
     - 8,128.4
   * - 010 (r9)
     - new synthesis, macro straps back to 4.32 um, reset bound as first
       written
     - final
     - -8.0
     - -8.0
     - 25.2
     - 225, 170
     - 0
     - 8,105.9
   * - 011 (r10)
     - new synthesis, outline 175.66 x 115.56 um, repair on OpenRCX
       parasitics after routing
     - final
     - 41.3
     - 0
     - 29.7
     - 183, 154
     - 0
     - 8,061.0
   * - 014
     - review fixes R16 to R18 in the RTL, pins off the rail stacks, rail
       stacks narrowed at the route stage, estimate taken after the repair
       stage
     - final
     - 43.0
     - 0
     - 29.6
     - 25, 16
     - 0
     - 8,247.0
   * - 015
     - M3 spines under the M7 straps (not adopted), on the run 016
       netlist
     - final
     - 41.2
     - 0
     - 26.0
     - 0, 0
     - 0
     -
   * - 016
     - descriptor carries the WQE page, retire fixes R20 and R21, reset
       off the data flops; estimate timed by the sign-off's timer
     - final
     - 26.7
     - 0
     - 28.4
     - 18, 7
     - 0
     - 8,207.4
   * - 008, sign-off
     - whole sign-off of the run 008 block
     - sign-off
     - 36.2
     - 0
     - 6.9 (FF)
     -
     - 0, DRC passed
     - 8,027.9
   * - 011, sign-off
     - whole sign-off of the run 011 block
     - sign-off
     - 45.6
     - 0
     - 9.0 (FF)
     -
     - 0, DRC passed
     - 7,997.6
   * - 012, sign-off
     - whole sign-off of the run 011 block after the repair stage, shift
       reset ports asynchronous
     - sign-off
     - 45.6 (func), -3290.8 (shift outputs)
     - 0 (func)
     - 9.0 (FF)
     -
     - 0, DRC passed
     - 8,000.8
   * - 013, slack
     - slack of the same block with the reset ports clocked in shift
     - sign-off slack
     - 45.6
     - 0
     - removal -25.8 (shift)
     -
     -
     -
   * - 014, sign-off
     - whole sign-off of the run 014 block
     - sign-off
     - 43.9
     - 0
     - 8.8 (FF)
     -
     - 0, DRC passed
     - 8,195.2
   * - 016, sign-off
     - whole sign-off of the run 016 block, SIGNOFF PASS
     - sign-off
     - 27.0
     - 0
     - 8.5 (FF)
     -
     - 0, DRC passed
     - 8,207.4
   * - 017
     - release 1.0 (commit 253c81c) from a clean checkout, ``make signoff``
       and the release bars, both SIGNOFF PASS
     - sign-off
     - 27.0
     - 0
     - 8.5 (FF)
     - 18, 7
     - 0, DRC passed
     - 8,207.4
   * - 018
     - the grid's failed-via report of run 017 read against its
       databases and sign-off's static drop, no layout
     - analysis
     -
     -
     -
     -
     -
     -
   * - 019
     - fan-out limit of 76 set in the constraints of both modes and judged
       by sign-off; release 1.0 rebuilt byte for byte the same
     - analysis, sign-off electrical
     -
     -
     -
     -
     -
     -

   * - 020
     - revision 2 as a functional ECO on release 1.0's final database: the
       series of ECO stages that found the patch, the load buffers, the
       clock leaves and the synthesis margin
     - ECO, sign-off partial
     - 28.2 (global route)
     - 0
     - 8.6 (global route)
     - 220 edges (ECO)
     - 0
     -
   * - 021
     - whole sign-off of release 1.0 and of revision 2, each with its own
       configuration, and every own check on both layouts
     - sign-off
     - 27.0 (release 1.0), 37.4 (revision 2)
     - 0
     - 8.5 (FF), 6.4 (FF)
     - 7 (release 1.0), 240 edges (revision 2)
     - 0, DRC passed
     - 8,207.4, 8,488.8
   * - 022
     - first candidate of release 1.1 (commit 71fe855) from a clean
       checkout: ``make signoff`` and the release bars of both
       configurations
     - sign-off
     - 27.0, 37.4
     - 0
     - 8.5 (FF), 6.4 (FF)
     - 7, 240 edges
     - 0, DRC passed
     - 8,207.4, 8,488.8
   * - 023
     - revision 2's slack correlation: the ECO times unchanged nets on the
       start's extraction, anneals its new cells and keeps its setup margin
       through hold repair; revision 2 signed off again
     - sign-off (revision 2)
     - 40.7
     - 0
     - 5.5 (FF)
     - 145 edges (ECO)
     - 0, DRC passed
     - 8,498.4
   * - 024
     - release 1.1 (commit 599ed88) from a clean checkout: ``make
       signoff`` and the release bars of both configurations
     - sign-off
     - 27.0, 40.7
     - 0
     - 8.5 (FF), 5.5 (FF)
     - 7, 145 edges
     - 0, DRC passed
     - 8,207.4, 8,498.4
   * - 025
     - compact derivative on 161.352 x 106.92 um with spare cells; three
       attempts at its overflow, M3 spines not adopted for the slack
       correlation
     - final
     - 42.1
     - 0
     - 27.3
     - 46 / 23
     - 0, not run
     - 8,338.5
   * - 026
     - sign-off of run 025's layout with ``--record`` and every own check
       (slack correlation misses by one endpoint); four more DRC draws on
       release 1.0 and the derivative
     - sign-off
     - 47.0
     - 0
     - 5.0 (FF)
     - 46 / 23
     - 0, DRC passed
     - 8,338.5
   * - 027
     - release 1.2 (commit 6b95975) from a clean checkout: ``make
       signoff`` of all three configurations and the derivative's release
       bars
     - sign-off
     - 27.0, 40.7, 47.0
     - 0
     - 8.5, 5.5, 5.0 (FF)
     - 7, 145 edges, 23
     - 0, DRC passed
     - 8,207.4, 8,498.4, 8,338.5
   * - 028
     - the derivative's adopted placement routed with three changes of the
       global route's reserves (M4 0.40; M4 0.40 and M6 0.15; M6 0.15),
       none adopted; eight more DRC draws on release 1.0 and the
       derivative, each passing
     - final
     - 42.2, 33.3, 31.9
     - 0
     - 26.5, 26.7, 29.8
     - 100 / 52, 39 / 16, 21 / 7
     - 0, not run
     - not measured
   * - 032
     - revision 5: six faults mended, laid out afresh on the derivative's
       floorplan with its pins; sign-off with ``--record`` and every own
       check (slack correlation misses, 11 endpoints)
     - sign-off
     - 49.4
     - 0
     - 8.5 (FF)
     - 61 / 41
     - 0, DRC passed
     - 8,442.0
   * - 033
     - revision 5 with a fill at the edge of its fetch request matching
       nothing, laid out afresh on the same floorplan and pins; sign-off
       with ``--record`` and every own check (slack correlation misses, 19
       endpoints)
     - sign-off
     - 33.1
     - 0
     - 8.6 (FF)
     - 46 / 25
     - 0, DRC passed
     - 8,437.5

The sign-off rows give setup at SS and hold at FF over every mode and corner,
and their DRC ran on 44 of the die's 216 windows (the derivative's, runs 026
and 027, on 38 of 187). None of them signed the
block off until run 016, which passes every check. Run 014 leaves only the
rtl check open, on the third static-context RAM (review row R13). Run 008 failed on the static drop (4.97% on VDD), which run 011 passes at
2.07%, and run 011 still fails on the rtl, crossings, constrained, mutants and
record checks and on 19 pins over the slew limit at SS. Run 004's figures come from
its timing reports of the time, which were not kept with the run. The
outline of run 011 is narrower than that of runs 007 to 010 because its
synthesis has less cell area.

Records
-------

The full table of figures of each configuration is in the `Results
<../doc/results.rst>`__ document.

* ``001_first_synthesis.rst``: the window size from four syntheses.
* ``002_power_grid_m6_straps.rst``: M6 straps centred on rails of their own
  net and the rail stacks under them.
* ``002_register_file_pins.rst``: router markers at the hot-state register
  files and the copied abstract.
* ``002_clock_tree_macro_clocks.rst``: the trunk and a buffer of its own
  for each macro clock pin.
* ``003_extraction_and_rc.rst``: OpenRCX at the final stage and the
  per-layer RC values.
* ``003_global_route_overflow.rst``: cell padding and the remaining
  overflow.
* ``004_signoff_slack_runs.rst``: the slack and electrical runs between
  layouts and the reset bound.
* ``007_floorplan_north_row.rst``: the north row flush with the edge.
* ``008_first_whole_signoff.rst``: the first whole sign-off run, what was
  done about each failing check, and the whole run on the block of run 011.
* ``009_ir_drop_and_eco.rst``: the static drop at the register files, the
  denser mesh and the first repair after routing.
* ``012_final_signoff.rst``: the whole sign-off of the repaired block, with
  26 checks passed and rtl and slack failed.
* ``013_shift_reset_ports.rst``: three forms of the reset ports' shift
  constraints and what each left open.
* ``014_review_fixes.rst``: the review fixes R16 to R18 through layout and
  sign-off, and the attempts at the global-route overflow.
* ``015_rail_spines.rst``: the grid-side attempt at the overflow, which
  removes it but moves the slack correlation out of its limit.
* ``016_wqe_page_signoff.rst``: the WQE page change rebuilt and signed off,
  with the violation classes before and after.
* ``017_release.rst``: release 1.0 rebuilt from a clean checkout and signed
  off, with the release bars, and a new user's first steps.
* ``018_power_grid_vias.rst``: where the grid's 272 failed via stacks of
  release 1.0 lie, the stacks that the flow lays in their place, and the
  static drop around them.
* ``019_fanout_limit.rst``: sinks per net of release 1.0, the derived
  fan-out limit, why synthesis and layout hold it off, and release 1.0
  rebuilt unchanged with the limit in the constraints.
* ``020_functional_eco.rst``: revision 2's ECO stage found step by step,
  and the renamed nets that the sign-off's equivalence caught.
* ``021_revision_2_signoff.rst``: the whole sign-off and own checks of both
  revisions, with the frozen check's figures and a before-and-after table.
* ``022_release_1_1.rst``: the first candidate of release 1.1 from a clean
  checkout, both configurations with ``make signoff`` and the release bars,
  and a new user's build of revision 2's views.
* ``023_revision_2_correlation.rst``: the causes of revision 2's slack
  correlation miss, three attempts, the adopted ECO and its sign-off, with
  the frozen check's figures and a before-and-after table.
* ``025_compact_layout.rst``: the compact derivative's first layouts, the
  attempts at its overflow and slack correlation, the spare-cell fix and the
  adopted layout.
* ``026_compact_signoff.rst``: the derivative's sign-off and own checks,
  four further DRC draws on release 1.0 and on the derivative, release 1.0
  and revision 2 rebuilt unchanged, and the unproved ``free_entries``
  compare points.
* ``027_release_1_2.rst``: release 1.2 from a clean checkout, the three
  configurations with ``make signoff`` and the derivative's release bars, a
  new user's build of the derivative's views, and continuous integration.
* ``028_compact_route_reserves.rst``: three changes of the global route's
  reserves on the derivative's adopted placement, against its overflow and
  slack correlation, the cause of the one endpoint beyond 20 ps, eight more
  DRC draws on release 1.0 and the derivative, and the view check of the
  corners' models.
* ``030_release_1_3.rst``: release 1.3 from a clean checkout, the four
  configurations with ``make signoff`` and revision 3's release bars, a new
  user's build of revision 3's views, and continuous integration.
* ``releases.rst``: the RTL freeze and the notes of releases 1.0 to 1.3,
  each with its commit and the verdicts of its run from a clean checkout.
* ``033_revision_5_fill_edge.rst``: revision 5's fill at the edge of its
  fetch request, its mend and test, the new layout, its whole sign-off, own
  checks and DRC draws, and the output ports that the slack correlation now
  reads.
* ``032_revision_5.rst``: revision 5, its six faults, causes, mends and
  fault runs, its layouts on the derivative's floorplan with the pins held,
  its whole sign-off and own checks, and the slack correlation and overflow
  that it misses.
* ``txsched_rev5_layout.png``, ``txsched_rev5_routed.png``: revision 5's
  placed cells by unit with its spare clusters, and its signal routing
  (``make rev5-image``).
* ``txsched_rev5_correlation.rst``: per-layer wire capacitance, endpoint
  slack and stage margins of revision 5 (run 033), written by ``make
  rev5-own-checks``.
* ``031_revision_4.rst``: revision 4 as a second metal-only change, on
  revision 3, the steps of its ECO stage, its whole sign-off, own checks,
  fault runs, equivalence attempt and ten DRC draws, and revision 3's mended
  bench.
* ``txsched_rev4_eco.png``: revision 4's used spares, the spares still free
  and the routing of its changed nets (``make rev4-image``).
* ``txsched_rev4_correlation.rst``: per-layer wire capacitance and endpoint
  slack of revision 4 (run 031), written by ``make rev4-own-checks``.
* ``029_revision_3.rst``: revision 3 as a metal-only change on the
  derivative, its ECO stage, whole sign-off, own checks, fault runs and ten
  DRC draws.
* ``txsched_rev3_eco.png``: revision 3's used and unused spares and the
  routing of its changed nets (``make rev3-image``).
* ``txsched_rev3_correlation.rst``: per-layer wire capacitance and endpoint
  slack of revision 3 (run 029), written by ``make rev3-own-checks``.
* ``txsched_compact_layout.png``, ``txsched_compact_routed.png``: the
  derivative's placed cells by unit with its spare clusters, and its signal
  routing (``make compact-image``).
* ``txsched_compact_correlation.rst``: per-layer wire capacitance, endpoint
  slack and stage margins of the derivative (run 026), written by ``make
  compact-own-checks``.
* ``024_release_1_1.rst``: release 1.1 from a clean checkout, both
  configurations signed off with ``make signoff`` and the release bars, the
  runs that the out-of-memory killer stopped, and a new user's build of
  revision 2's views.
* ``txsched_rev2_eco.png``: revision 2's layout with the added cells, the
  places of the removed ones and the wiring of the added cells' nets
  (``make rev2-image``).
* ``txsched_rev2_correlation.rst``: the same tables for revision 2, from its
  ECO stage's routed timing before extraction (run 023), written by ``make
  rev2-own-checks``.
* ``txsched_correlation.rst``: per-layer wire capacitance, endpoint slack and
  stage margins of run 017 (the layout of run 016), written by ``make
  correlation-record``.
