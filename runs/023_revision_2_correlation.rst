Run 023: revision 2's slack correlation
=======================================

Runs 021 and 022 left one own check of revision 2 open: 3 of the 500 worst
endpoints lay beyond 20 ps between the ECO stage's routed estimate and
sign-off (largest 36.4 ps at ``u_context_pipe/issue_set_valid``, then 24.3
and 23.1 ps at two window allowances, each with the estimate the more
pessimistic). Run 023 finds the cause of each, makes three attempts, adopts
the last two together, rebuilds revision 2 from release 1.0's final database
(whose DEF is byte for byte that of run 017) and signs it off again. Release
1.0 is not touched.

Every figure here rests on the typical-only SRAM views and is an estimate.

The cause
---------

The same path was timed twice on the routed ECO layout of run 021, once on
the stage's estimate and once on the extraction, with each net's estimated
and extracted wire capacitance and its routed length per layer read from the
database:

- **The window allowances** (``g_entry[2]`` and ``g_entry[26]``
  ``allowance_reg[14]``) are release 1.0 logic whose nets the ECO did not
  touch. Timed from the same start point, the estimate gives 72.4 ps and the
  extraction 104.9 ps. The estimate reads several of its nets 10 to 25% high
  (``u_sched_window/_03504_``: 4.42 against 3.47 fF; ``net1255``: 6.89
  against 6.08 fF), and release 1.0's own estimate of those nets is the same:
  their global routes are 17 to 25% longer than the routed wires. On release
  1.0 these paths were not among the 500 worst; the patch's nine loads on
  ``_01154_``, the net at their start (0.3 fF of wire in release 1.0, 6.5 fF
  now), brought them in.
- **issue_set_valid** ends a 30-stage path of the patch from
  ``u_ahb_regs/inflight_limit``. Over its 25 nets the estimate reads 61.3
  fF, the routed lengths times each layer's set_layer_rc value 59.9 fF and
  OpenRCX 54.0 fF. The global routes are not longer than the wires; the
  extraction of the long nets that the ECO routed on M5 to M7 reads 10 to 20%
  below their layer's mean per micron (``eco_rev2_net_1543``, 32 um, mostly
  M5: 0.133 against 0.155 fF/um), and their x1 drivers turn each femtofarad
  into 3 to 6 ps. Over all 3,028 new nets of run 021 the estimate is 6.5%
  *below* the extraction, so the error is not a bias of the patch's nets:
  the estimate's worst endpoint is the one path whose long nets it reads
  highest.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - attempt
     - beyond 20 ps (of 500)
     - largest
     - result
   * - 1. estimate from a fresh, whole global route of the routed ECO
       database (run 022)
     - 3
     - -36.4 ps
     - same figures: the incremental route's detours are not the cause
   * - checks of the cause, not attempts: the router's estimate from the
       extraction rules; its estimate through gcell centres
     - 38; 215
     - -67.8; -31.1 ps
     - both further off; not used
   * - 2. the ECO times each net that kept its pins and wires on the start's
       extraction, and every other net on the global-route estimate
     - 1
     - -37.4 ps
     - the allowances now within 8 ps; issue_set_valid unchanged; layout
       unchanged (the ECO's DEF byte for byte that of run 021)
   * - 3a. as 2, and the new cells annealed after legalization with every
       start cell locked
     - 0
     - +14.6 ps
     - worst setup +14.5 ps at ``u_hot_ram_1/wdata_in[63]``: hold repair had
       put two buffers on the hot-RAM forwarding path
   * - 3b. as 3a, and hold repair keeps the ECO's 50 ps setup margin
     - 0
     - +14.5 ps
     - adopted: worst setup +40.7 ps, better than run 021's +37.4 ps

Attempts 3a and 3b were judged on the own extraction, which sign-off's
timing then confirmed for 3b. On the adopted layout the estimate alone,
without attempt 2, still puts the two allowances 24.5 and 22.3 ps off, so
both changes are needed: attempt 2 for the unchanged nets, attempt 3 for the
patch's long nets. Annealing shortened the nets of the added cells from 89.6
to 84.3 mm, moved ``issue_set_valid`` from +86.2 to +103.9 ps at extraction,
and left 145 global-route edges over the adjusted capacity by 154 tracks,
against 240 by 249.

Attempt 2 is how an ECO is timed: a net whose pins and wires the ECO left
alone keeps the parasitics that the signed-off extraction gave it. The ECO
stage compares every net's pins and routed shapes before and after, keeps
54,464 nets so, and writes their part of the start's SPEF
(``scripts/spef_select.py``). The coupling of new wires to those nets is not
in that SPEF; the check measures what that leaves out. The RC correlation
still reads the global-route estimate of every net.

The adopted ECO
---------------

::

    eco: 1868 nets of the start database feed the patch, 238 of them through a buffer
    eco: 3672 cells added (427 by repair), 946 removed, 0 start cells moved, 0 resized, 5823 nets routed again
    eco: 54464 nets keep their pins and wires
    eco_rev2: wns 44.6 ps, tns 0.0 ps, worst hold 4.3 ps

The counters' increment paths at placement are +209.0 ps (RESENDS_SENT) and
+184.2 ps (REWINDS), op_room +166.9 ps, against +21.5 ps for the hot-RAM
forwarding path, which setup repair then takes to +43.8 ps before routing.

Sign-off and own checks
-----------------------

::

    make rev2-signoff
    SIGNOFF PASS txsched_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (7 checks)

    slack_correlation: 500 worst endpoints, mean difference +3.7 ps, largest +14.5 ps
      at u_context_pipe/r1_hot[0][21]$_DFFE_PP_/D, 0 beyond 20 ps
    rc_correlation: every layer within 5%      (M2 +2.4% to M5 -2.2%, block -0.4%)
    clock_tree: clk_core at final, 9619 sinks, insertion 237.5 ps (limit 350), skew 27.2 ps (limit 80)
    slvt_share: 2037 of 60398 cells are SLVT (3.4%, limit 25%)
    layout_check: final, 0 misses, utilization 59.4%, 9685 flops on 16 chains
    SCAN SHIFT PASS: 16 chains, 1340 cycles

The whole run took 25 minutes 44 seconds (sign-off and own checks). The
tables of ``runs/txsched_rev2_correlation.rst`` come from this build. The
record check passed within its 2%; runs with ``--record`` on the slack,
size, power, parasitics and routing checks and on the placement and
structure checks then wrote this layout's figures into ``runs/signoff.csv``
(setup 0.040697 ns, hold 0.005541 ns, power 63.16 mW, cell area 8,498.39
um2, wire length 463,498 um).

The frozen check
----------------

::

    PASS  frozen       7 of 7 items passed
            ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            placement 0 changes, clock_tree 0 changes, listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 946 changes
            note: clock_tree: frozen.except allows 97 changes
    PASS  goals        cells_moved 0 (at most 0), cells_added 3456 (at most 6006),
                       nets_rerouted 7614 (at most 9746)
    figures: cells_added=3456 cells_removed=946 cells_resized=0 cells_moved=0 nets_rerouted=7614

The except list, written from the patch and the stage's removed cells
(``make rev2-except``), is unchanged. The 3,456 added cells are 2,893 gates
of the patch, 97 registers, 39 load buffers and 427 cells of repair, as
sign-off counts them (the stage counts every cell it made, 3,672, of which
repair took out 216 again). The goals were set before the first ECO run and
are not changed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0 (run 017)
     - revision 2, run 021
     - revision 2, run 023
   * - setup at SS, functional (sign-off)
     - +27.0 ps
     - +37.4 ps
     - +40.7 ps
   * - setup in shift
     - +904.4 ps
     - +903.9 ps
     - +904.3 ps
   * - hold at FF (sign-off)
     - +8.5 ps
     - +6.4 ps
     - +5.5 ps
   * - clock insertion and skew (own check)
     - 226.3 ps, 16.9 ps
     - 237.4 ps, 26.4 ps
     - 237.5 ps, 27.2 ps
   * - clock slew (sign-off)
     - 29.3 ps
     - 51.2 ps
     - 52.5 ps (limit 60)
   * - SLVT share
     - 2.6%
     - 3.5%
     - 3.4%
   * - static IR drop
     - 2.07% VDD, 1.83% VSS
     - 2.07%, 1.83%
     - 2.07%, 1.83%
   * - placed cells, cell area
     - 57,888, 8,207.4 um2
     - 60,337, 8,488.8 um2
     - 60,398, 8,498.4 um2
   * - scan shift
     - 1,326 cycles, pass
     - 1,340 cycles, pass
     - 1,340 cycles, pass
   * - wire capacitance, estimate against OpenRCX
     - within 5% (+0.8%)
     - within 2.5% (-0.6%)
     - within 2.4% (-0.4%)
   * - slack correlation, 500 endpoints
     - 0 beyond 20 ps, largest 16.6 ps
     - 3 beyond, largest 36.4 ps (miss)
     - 0 beyond, largest 14.5 ps
   * - global-route overflow
     - 7 edges
     - 240 edges, 249 tracks (miss)
     - 145 edges, 154 tracks (miss)
   * - routed wire length
     - 
     - 469,589 um
     - 463,498 um
   * - mutants, coverage
     - 30 of 30, 18 of 20; 99.6%, 98.7%
     - 30 of 30, 17 of 20; 99.5%, 98.6%
     - 30 of 30, 17 of 20; 99.5%, 98.6%
   * - power, TT workload (estimate)
     - 62.7 mW
     - 63.2 mW
     - 63.2 mW

Also run: the views of revision 2 as part of the own checks (views-check
passes) and ``make rev2-image``, which redrew ``runs/txsched_rev2_eco.png``.
Not run here: the release bars, which the release run does from a clean
checkout (run 024).
