Run 021: whole sign-off of both revisions
=========================================

Run 021 signs off release 1.0 and revision 2 in one build, each with its own
configuration, and runs every own check on both layouts. Release 1.0 was
rebuilt by make from this checkout: its synthesized netlist and final DEF are
byte for byte those of run 017, with the fan-out limit of 76 now in the
constraints of both modes (run 019). Revision 2's layout is the ECO stage of
commit ea64175, which spreads the new flops over the scan chains, seven at
most a chain, and clocks each from its chain predecessor's leaf where the leaf
has room. Before that change the stage of run 020 put 48 new flops into one
chain and left a new scan path 0.7 ps of hold at the ECO's estimate, from 33
ps of skew between two leaves.

::

    signoff run signoff/txsched.toml --out build/signoff/full
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make own-checks RECORD_RUN=021
    own checks: PASS (7 checks)

    signoff run signoff/txsched_rev2.toml --record --out build/signoff/rev2
    SIGNOFF PASS txsched_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make rev2-own-checks RECORD_RUN=021
    own checks: FAIL final-checks layout-check-final

The revision-2 run wrote its figures into ``runs/signoff.csv`` (``--record``),
so its record check had nothing to compare in this run. The layout check
failed because revision 2's build held the floorplan record of a stray
floorplan run of the revised netlist, which the equivalence target had
started through its old prerequisite, global placement. The ECO stage now
copies release 1.0's floorplan record, whose outline it keeps, and the
equivalence target waits only for its netlist. The second run of the own
checks then failed the scan shift on 6 of 16 chains: the chain report still
named global placement as the stage that writes it, so make placed the
revised netlist again and stitched new chains over the ECO's report. The
report of an ECO build now comes from the ECO stage. With both mended, the
third run gives:

::

    layout_check: final, 0 misses, utilization 59.3%, 9685 flops on 16 chains
    SCAN SHIFT PASS: 16 chains, 1340 cycles

The slack correlation misses, and stands in ``signoff/pending``::

    slack_correlation: 500 worst endpoints, mean difference -1.9 ps, largest -36.4 ps
      at u_context_pipe/issue_set_valid$_DFF_P_/D, 3 beyond 20 ps
    slack_correlation: FAIL estimate and sign-off disagree

On that path, 30 stages of the patch from ``u_ahb_regs/inflight_limit``,
the ECO stage's global-route estimate reads each net's capacitance 10 to 20%
above OpenRCX (16.3 against 13.4 fF on a load buffer's net), and the arrival
grows by 52 ps over the path. Every one of the three is pessimistic.

The frozen check
----------------

::

    PASS  frozen       7 of 7 items passed
            ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            placement 0 changes, clock_tree 0 changes, listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 946 changes
            note: clock_tree: frozen.except allows 97 changes
    PASS  goals        cells_moved 0 (at most 0), cells_added 3395 (at most 6006),
                       nets_rerouted 7580 (at most 9746)
    figures: cells_added=3395 cells_removed=946 cells_resized=0 cells_moved=0 nets_rerouted=7580

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - revision 2
   * - setup at SS, functional (sign-off)
     - +27.0 ps
     - +37.4 ps
   * - setup in shift
     - +904.4 ps
     - +903.9 ps
   * - hold at FF (sign-off)
     - +8.5 ps
     - +6.4 ps
   * - worst path
     - hot RAM 1 to hot RAM 0
     - hot-RAM forwarding path
   * - clock insertion and skew (own check)
     - 226.3 ps, 16.9 ps
     - 237.4 ps, 26.4 ps
   * - clock slew, TT (sign-off)
     - 29.3 ps
     - 51.2 ps (limit 60), at a new flop
   * - SLVT share
     - 2.6%
     - 3.5%
   * - static IR drop
     - 2.07% VDD, 1.83% VSS
     - 2.07% VDD, 1.83% VSS
   * - placed cells, cell area
     - 57,888, 8,207.4 um2
     - 60,337, 8,488.8 um2
   * - flops, chains
     - 9,588; 634 or 635
     - 9,685; 635 to 642
   * - scan shift
     - 1,326 cycles, pass
     - 1,340 cycles, pass
   * - wire capacitance, estimate against OpenRCX
     - within 5% (+0.8% over the block)
     - within 2.5% (-0.6% over the block)
   * - slack correlation, 500 endpoints
     - 0 beyond 20 ps, largest 16.6 ps
     - 3 beyond 20 ps, largest 36.4 ps (miss)
   * - global-route overflow
     - 7 edges
     - 240 edges, 249 tracks (miss)
   * - mutants, coverage
     - 30 of 30, 18 of 20; 99.6%, 98.7%
     - 30 of 30, 17 of 20; 99.5%, 98.6%
   * - power, TT workload (estimate)
     - 62.7 mW
     - 63.2 mW

Release 1.0's mutant figure is that of its committed bench, which gained the
directed cases of this release; mutant 104 now survives on it (Verification
plan). Every timing, power and drop figure rests on the typical-only SRAM
views and is an estimate.

Also run: the views of revision 2 (``make rev2-views``), whose LEF pins equal
the placed pins and release 1.0's, whose models meet every port figure at SS,
and whose delivered netlist the equivalence checker proves equal to the final
netlist. Not run here: the release bars (run 022).
