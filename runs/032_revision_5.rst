Run 032: revision 5, six faults mended and laid out afresh
==========================================================

Revision 5 mends six faults that every earlier configuration has and reads
ID 0x5458_5305 (Interface specification, section Registers, Revision 5;
Plan, section Revision 5). This run builds it from revision 4's RTL with
``eco/rev5`` on top, lays it out on the compact derivative's floorplan with
the derivative's settings and pins, signs it off with
``signoff/txsched_compact_rev5.toml`` and runs every own check on it. Every
timing, power and drop figure rests on the typical-only SRAM views and is an
estimate.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - fault
     - cause
     - mend
   * - class turns when a cycle has no pick
     - the class arbiter chose the next class as if the current cycle's pick
       took a packet, also while CONTROL[0] or a full descriptor buffer held
       the picks, so the remainder was carried into the next turn
     - the choice stays on the last packet while the chosen class cannot be
       picked, from the registered pick enable, the bank flags and a new
       per-bank class flag register
   * - a waiting operation costs two picks
     - the bank block was registered again in the cycle after the blocked
       pick, while the operation still sat behind the pick before it
     - one block when the wait count reaches 7, and the count starts again
   * - a fill matched before its fetch moved
     - a fetch was marked as sent when its request was loaded into the fetch
       output register
     - marked at the edge at which the request moves, with the request's
       entry kept beside the register
   * - a write cut by a reset of master and block
     - the bridge raised its request at the edge that sampled the write
       data, before the synchronized reset could drop it
     - the request waits three fabric edges after the sample
   * - an access taken while the block alone is in fabric reset
     - the bridge held its whole fabric half in reset, and the ready flop's
       reset value ended the data phase with OKAY
     - the bridge follows the bus in reset, holds the address phase and
       performs the access after the reset, or answers ERROR

Release 1.0's two listed faults, the event queue that stops after
INFLIGHT_LIMIT is lowered and the drop counters' backlog, were mended by
revisions 2 and 4, whose RTL revision 5 carries with their tests
(``limit_lowered_resends`` and ``drop_stream``). Release 1.0, revision 2, the
derivative and revisions 3 and 4 are no longer offered.

Each case has a directed test in the bench patch, inside an existing run
(Verification plan, section Revision 5), written against revision 4's RTL,
on which each fails. ``make rev5-faults`` takes each mend out of revision 5's
RTL again and runs the bench::

    bridge_address_lost_in_reset: caught by the fabric_reset run: ERROR ... case reset_alone_access: write of
      00000200 to INFLIGHT_LIMIT, address phase taken 3 fabric edges after the block alone entered its fabric reset ...
    bridge_write_before_reset_seen: caught by the fabric_reset run: ERROR ... case master_reset_write: INFLIGHT_LIMIT
      reads 00001eff after a write of 00000100 ...
    dwrr_turn_without_pick: caught by the classes run: ERROR ... case turns_after_pause: classes 1 and 5 at quantum 1
      must alternate after the pause, 1 of 39 descriptors repeat the class before them (first 24: 1 1 5 1 5 1 5 ...
    dwrr_turn_without_pick: caught by the classes run: ERROR ... case turns_under_backpressure: 26 of 70 turns of
      class 2 differ from QUANTUM2 = 1, lengths seen 1 (44 turns), 2 (26 turns)
    fill_matched_before_move: caught by the miss run: ERROR ... case fill_before_fetch_moved: qp 2036 sent 3
      descriptors from psn 720e0e while its refetch waited on the fetch link ...
    wait_blocks_two_picks: caught by the workload run: ERROR ... case ack_beside_busy_bank: 6 descriptor slots lost
      for 3 ACKs that wait for the busy bank 0, expected one after each ACK ...

``make rev5-earlier-faults`` runs revision 3's and 4's fault patches on
revision 5's RTL: 18 of 20 and 11 of 12 caught. The resend counts and the
retire left out of STATUS[2] stay uncaught, as on revisions 3 and 4, and the
patch that leaves ID at 0x5458_5303 does not apply, since revision 5 changed
that line.

With the mends, the pause case alternates 1 5 1 5 from the first pick, the
back-pressure case judges 198 turns, all exact, and the ACKs cost one
descriptor slot each, 14 edges after their beats. The first version of the
waiting-operation mend blocked the bank only in the cycle in which the count
first reached 7, so an operation held longer for resend room would never
block again; the count now starts again after each block.

Layouts
-------

The first layout, of revision 4's RTL on the new flow files, checked the
flow: setup +45.3 ps at the final stage, and the slack correlation 0 beyond
20 ps (largest 19.4 ps). The first sign-off of revision 5 then failed
crossings: 3,578 crossings from ``rst_core_n`` had no entry, because
synthesis had merged the reset synchronizers' scan bypass into an OA222 with
a redundant consensus term, whose arc from the port the case analysis of
``test_mode`` does not cut. The bypass is now an ``INVx1`` and an ``AO22x1``
of the kit, and the next layout passed every sign-off check but the record,
which had no rows yet (28 passed). That layout had placed its pins afresh,
and 576 of the 693 signal pins had moved by up to 48 um against the
derivative's, which revisions 3 and 4 kept. The pin script now places every
signal pin at the derivative's position, written by
``scripts/pin_positions.py`` from the derivative's final DEF, rebuilt at
commit 8a13518 with md5 499683bd0baee4a50abe70c1dc367907.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layout
     - final WNS (ps)
     - final hold (ps)
     - slack correlation
     - sign-off
   * - revision 4's RTL, pins free
     - +45.3
     - +28.2
     - 0 beyond, 19.4 ps
     - not run
   * - revision 5, pins free
     - +52.0
     - +26.7
     - not run
     - 28 passed, record failed (no rows)
   * - revision 5, the derivative's pins (adopted)
     - +48.9
     - +28.1
     - 11 beyond, 28.5 ps
     - PASS, 28 passed

The adopted layout's stages are in the Plan, section Revision 5. Its final
DEF has md5 a6a7534c332eb3f0efac73d1fe5eae2, and all 696 pins of its DEF and
its LEF, supplies included, equal the derivative's.

Sign-off
--------

``signoff run signoff/txsched_compact_rev5.toml --record --out
build/signoff/rev5``, at commit 04280a4 with the build of that commit::

    SIGNOFF PASS txsched_compact_rev5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +49.4 ps at SS (``u_context_pipe/u_hot_ram_1`` write data) and
+869.6 ps in shift; hold +8.5 ps at FF, +16.6 ps at TT and +28.1 ps at SS;
IR drop 1.69% on VDD and 1.46% on VSS; power 62.3 mW; 29 of 30 mutants and
19 of 20 in control logic caught (survivors 8 and 106), 99.1% of lines and
98.4% of branches covered; DRC and LVS clean. The bench's twelve runs took
72 s together on the loaded machine. The record check wrote its 16 figures
to ``runs/signoff.csv``.

Own checks
----------

``make rev5-own-checks`` after the sign-off::

    clock_tree: clk_core at final, 9698 sinks, insertion 222.7 ps (limit 350) ..., skew 20.2 ps (limit 80)
    slvt_share: 1766 of 60712 cells are SLVT (2.9%, limit 25%), LVT 58946, RVT 0
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference -7.3 ps, largest -28.5 ps at
      u_sched_window/class_match[2]$_DFF_P_/D, 11 beyond 20 ps
    slack_correlation: FAIL estimate and sign-off disagree
    layout_check: final, 0 misses, utilization 69.5%, 9767 flops on 16 chains, 589 spares in 31 clusters, ...
    SCAN SHIFT PASS: 16 chains, 1348 cycles
    RESET X CHECK PASS: 425 samples, no unknown control output after reset (RTL, synthesized and final netlist)
    views-check: PASS
    own checks: FAIL final-checks

``make rev5-own-check-cases`` then saw each own check fail on its bad input
on revision 5's layout (clock register on a port, SLVT over the limit, M4
capacitance high, an optimistic sign-off, an optimistic stage margin).

The estimate is that of the ECO stage's global routes for every net, as the
requirement asks, and is the more pessimistic at all 11 endpoints beyond 20
ps. On the worst path, the class choice into ``class_match[2]``, the
estimate reads the data nets 5 to 24% above the extraction (+20 ps of delay)
and the capture clock's branch 6.5 ps early. Over all nets it reads 0.8%
high, so the check's ranking by the estimate picks out the paths that it
reads high. The miss stays in ``signoff/pending`` with the derivative's
seven attempts on the same floorplan. ``runs/txsched_rev5_correlation.rst``
holds the tables.

``make rev5-groute-overflow`` closes the stored global routes again: 41 tracks
over the adjusted capacity (37 markers), against the derivative's 23 (18)
measured the same way on its rebuilt layout. The route stage left 61 tracks
on 60 edges (the derivative: 46). Detailed routing closes with no marker.

Equivalence and views
---------------------

The flow's own equivalence job proved the placed netlist equal to revision
5's RTL, in this run and again in continuous integration, and ``make rev5-views`` wrote the views and proved the delivered
netlist equal to the final one (views-check PASS). Against the derivative's
views, rebuilt at commit 8a13518 in this run, the LEF's size and pins are
equal, and the port slacks at SS moved by -115.9 to +72.5 ps, each within its
budget.

A new user's build
------------------

In a new clone of commit 1929134 with an empty build folder, ``make
rev5-views`` built revision 5 and wrote and checked its views in 448 s
(views-check PASS). Its final DEF has the md5 of this run's,
a6a7534c332eb3f0efac73d1fe5eae2.

Continuous integration
----------------------

``.ci/run`` in a clone of commit 1929134, with an empty HOME and build
folder, passed in 954 s on a machine with nothing else running: revision 5's
lock, design, bench, coverage and mutant checks, its flow through global
placement with the layout check, the equivalence of the placed netlist and
the early sign-off run, then the layout check's five cases, the reset X check
and its case, and the bridge's spacing proof and its case. The bench's twelve
runs took 56 s together there. At commit 9d5f7d3, after the documents and
the DRC draws, it passed again in 952 s.

DRC draws
---------

``make rev5-drc`` ran the sign-off's DRC with seeds 1 to 10, each in its own
folder, one at a time (55 minutes), and each passed with no marker judged.
``make rev5-drc-windows`` counts the windows that they and the sign-off draw
checked: 138 of the 187 windows of 9.49 x 9.72 um (74%), and 134 of the 151
that lie mostly away from the macros (89%). Unchecked away from the macros:
2,0 2,6 3,7 3,8 3,9 3,10 10,4 10,8 10,9 10,10 11,3 12,5 14,7 14,8 14,9 14,10
and 15,2; of the 36 windows mostly under macros, 4 were checked.

Unchecked
---------

The first
layout's checks were made on revision 4's RTL and the second's sign-off on a
layout that was then replaced; neither figure stands for the delivered block.
No release run from a clean checkout was made.
