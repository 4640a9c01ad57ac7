Run 033: revision 5, a fill at the edge of its fetch request
=============================================================

Revision 5 as laid out in run 032 matched a fill that moved at the same edge
as the fetch request of its QP to that request. A context DMA cannot answer
a request at the edge at which it takes it, so such a fill is a duplicate or
an old image, and matching it installs a stale context (Interface
specification, section Misses, fills and parked doorbells). This run mends
the miss handler, adds a test and a fault patch, lays revision 5 out again on
the same floorplan, settings and pins, signs it off with
``signoff/txsched_compact_rev5.toml`` and runs every own check on it. Its
layout replaces run 032's. ID stays 0x5458_5305: no release had been cut from
revision 5. Every timing, power and drop figure rests on the typical-only
SRAM views and is an estimate.

Fault and mend
--------------

The case: QP 0x7D4 (set 20) misses, its fill with next and oldest PSN
0x52F079 is applied, it sends 21 packets, all acknowledged, and four other
QPs of set 20 evict it with a write-back of PSN 0x52F08E. One of the four is
retired, which frees a way. With ``fetch_ready`` low, a doorbell for 0x7D4
misses and its fetch request is offered. At one core edge the request moves
and a second copy of the first fill moves on the fill port.

Cause: the miss handler set the entry's fetched flag at the edge at which
the request moved, loaded the fill into its fill register at that same edge,
and compared it in the next cycle, when the flag was already set. The fill
matched, the old image was installed and 0x7D4 sent PSN 0x52F079 again.

Mend (``eco/rev5/rtl.patch``, commit f8573fc): the handler loads the fetched
flags into ``fill_fetched`` (16 flops) with the fill word, and a fill matches
only an entry flagged there, so the comparison uses the fetched state of the
fill's own edge. The model (``eco/rev5/model.patch``) matches a fill only to
a fetch whose request moved at an earlier edge.

Test: the case ``fill_at_fetch_edge`` at the end of the miss run
(``eco/rev5/tb.patch``; Verification plan, section Revision 5) drives the
case above, checks that the fill and the request moved at one edge, holds
the refetch's own fill back 200 cycles, and requires FILLS_UNMATCHED + 1,
ERROR_STATUS[1], no descriptor before the own fill and a first descriptor at
PSN 0x52F08E. On the mended RTL::

    case fill_at_fetch_edge: qp 2004 evicted after 4 misses of set 20, qp 3988 retired, old fill moved with the
      refetch at edge 64609 and dropped, 1562 core cycles

``eco/rev5/faults/fill_matched_at_fetch_edge.patch`` takes the mend out
again, and ``make rev5-faults`` then reports::

    fill_matched_at_fetch_edge: caught by the miss run: ERROR ... case fill_at_fetch_edge: qp 2004 sent 3 descriptors
      from psn 52f079 before the fill of its refetch, so the fill of psn 52f079 that moved at the edge of the request ...
    fill_matched_at_fetch_edge: caught by the miss run: ERROR ... case fill_at_fetch_edge: FILLS_UNMATCHED reads 0 after
      a fill of qp 2004 that moved at the edge of its refetch, expected 1

``fill_matched_before_move.patch`` was written again on the new lines, with
the same change. All six fault patches are caught with each of their eight
messages, and all twelve bench runs pass on the mended copy. On revision 4's
RTL the miss run fails in ``fill_before_fetch_moved`` and does not reach the
new case. ``make rev5-earlier-faults`` gives 18 of revision 3's 20 and 11 of
revision 4's 12, as before.

Layout
------

``make rev5-gds`` from an empty build folder at four threads took about five
minutes to GDS on an idle machine. Synthesis gives 53,196 cells and 9,721
registers (run 032: 52,992 and 9,705); the 16 new flops and their
comparison moved the placement, so every figure below is of a new layout.
The stages are in the Plan, section Revision 5. The final DEF has md5
6cd4add006c23baf446243fab07edfab, and ``scripts/pin_positions.py`` run on it
writes the same 694 ``place_pin`` lines as
``flow/txsched_compact/pin_positions.tcl``, so every signal pin stands at the
derivative's position; the views check found the LEF's 694 signal pins at
the placed ones.

Sign-off
--------

``signoff run signoff/txsched_compact_rev5.toml -j 10 --record --out
build/signoff/rev5``, at commit f8573fc with the build of that commit, in 16
minutes 43 seconds::

    SIGNOFF PASS txsched_compact_rev5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +33.1 ps at SS, from ``u_sched_window/u_class_arbiter/choice_q[1]``
to ``deficit_q[81]``, and +833.6 ps in shift; hold +8.6 ps at FF, +15.9 ps
at TT and +28.6 ps at SS; IR drop 1.69% on VDD and 1.54% on VSS; power 62.5
mW; 29 of 30 mutants and 19 of 20 in control logic caught (survivors 8 and
106, as in run 032), 99.1% of lines and 98.4% of branches covered; DRC (38
windows) and LVS clean. The rtl check leaves six compare points to 64 random
runs of 20,000 cycles: five of ``u_sched_window.free_entries`` and
``u_context_pipe.resend_free[1]``. The bench's twelve runs took 32.5 s
together. The record check wrote its 16 figures to ``runs/signoff.csv``.

Own checks
----------

The first ``make rev5-own-checks`` failed final-checks with
``slack_correlation: FAIL 2 endpoints have no extracted slack, first
descriptor_valid``: the check read only the registers' setup rows of
sign-off's timing record, and two output ports now ranked among the 500
worst by the estimate. The check and the correlation record now read the
output setup rows too (commit c4b54db), and the new case
``slack_signoff_output_optimistic`` must fail with the port named. The run
after that::

    clock_tree: clk_core at final, 9714 sinks, insertion 227.0 ps (limit 350) ..., skew 16.0 ps (limit 80)
    slvt_share: 1506 of 60684 cells are SLVT (2.5%, limit 25%), LVT 59178, RVT 0
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference -9.9 ps, largest -38.2 ps at fill_ready, 19 beyond 20 ps
    slack_correlation: FAIL estimate and sign-off disagree
    layout_check: final, 0 misses, utilization 69.4%, 9783 flops on 16 chains, 589 spares in 31 clusters, ...
    SCAN SHIFT PASS: 16 chains, 1352 cycles
    RESET X CHECK PASS: 425 samples, no unknown control output after reset (RTL, synthesized and final netlist)
    views-check: PASS
    own checks: FAIL final-checks

``make rev5-own-check-cases`` then saw each own check fail on its bad input
on this layout, the new output-port case included.

The slack correlation misses as in run 032 and stays in ``signoff/pending``.
Every one of the 19 endpoints beyond 20 ps reads more pessimistic by the
estimate. The worst, the output ``fill_ready`` (64.0 against 102.2 ps), runs
from the core reset's synchronizer through its scan bypass and a chain of
buffers over the reset's fan-out: the estimate reads those nets' capacitance
6 to 10% above the extraction (arrival +43 ps) and the wire from the output
buffer to the pin 20.7 against 12.0 ps. ``descriptor_valid`` is the other
port among the 19 (22.4 ps); the other 17 are the class choice's
``class_match`` and the window's ``allowance_reg`` bits (20.2 to 25.9 ps),
paths of the same kind as run 032's worst. Over all nets the estimate reads
0.7% high and every layer within 4.2%. ``runs/txsched_rev5_correlation.rst``
holds the tables.

``make rev5-groute-overflow`` closes the stored global routes again: 25
tracks over the adjusted capacity (21 markers), 18 of them in the M7 strap
column at x = 142 to 143 um beside the window's cells (run 032: 41 tracks,
37 markers; the derivative: 23 and 18). The route stage left 46 tracks on
44 edges. Detailed routing closes with no marker.

Views
-----

``make rev5-views`` wrote the views and proved the delivered netlist equal
to the final one (views-check PASS). The tightest port slack at SS is
``descriptor_valid``'s, 52.7 ps (run 032: 106.0 ps), then ``fill_ready``'s,
79.3 ps, both within their budgets. The port slacks were not compared one by
one with the derivative's models in this run.

DRC draws
---------

``make rev5-drc`` ran the sign-off's DRC with seeds 1 to 10, one at a time
(27 minutes), and each passed with no marker judged. With the sign-off draw
they checked 136 of the 187 windows (73%) and 132 of the 151 that lie mostly
away from the macros (87%). Unchecked away from the macros: 2,0 2,6 3,7 3,8
3,9 3,10 10,4 10,8 10,9 10,10 11,3 12,5 13,1 14,7 14,8 14,9 14,10 15,2 and
16,2; of the 36 windows mostly under macros, 4 were checked.

Continuous integration
----------------------

``.ci/run`` in a clone of commit 77aafd9, with an empty HOME and build
folder, passed in 10 minutes 7 seconds: revision 5's design, bench,
coverage and mutant checks (the lock check reported itself not applicable
in the clone), its flow through global placement with the layout check, the
equivalence of the placed netlist with the RTL (EQUIVALENT) and the early
sign-off run, then the layout check's five cases, the reset X check and its
case, and the bridge's spacing proof and its refuted case. The bench's
twelve runs took 32.1 s together there. At commit 80dcebc, after the
documents and the new user's build, it passed again in 9 minutes 21
seconds.

A new user's build
------------------

In a new clone of commit 8fe83a6 with an empty build folder, ``make
rev5-views`` built revision 5 and wrote and checked its views in 3 minutes
41 seconds on an idle machine (views-check PASS). Its final DEF has the md5
of this run's, 6cd4add006c23baf446243fab07edfab.

Unchecked
---------

The stale fill at the edge of a request is placed once, with one request on
the link; the same fill while another entry is allocated or freed is not
placed. No release run from a clean checkout was made.
