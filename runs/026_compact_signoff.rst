Run 026: the compact derivative signed off
==========================================

The adopted layout of run 025 (the flow of commit 4b403dc) was signed off
with its own configuration, with ``--record``, which wrote the
derivative's rows of ``runs/signoff.csv``, and every own check was run on
it. The same run draws the sign-off DRC windows of four further seeds on
release 1.0's and on the derivative's final layouts, rebuilds release 1.0
and revision 2 with the changed flow library, and records why five compare
points of the rtl check stay unproved. Every timing, power and drop figure
rests on the typical-only SRAM views and is an estimate.

Sign-off
--------

``signoff run signoff/txsched_compact.toml --record`` took 28 minutes and the
own checks 6 more (34 minutes in all, beside DRC draws)::

    SIGNOFF PASS txsched_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=50771 die_area_um2=17252 core_area_um2=17252 cell_area_um2=8338.5 wire_length_um=3.869e+05
      power_mw=62.63 period_ns=1.2 setup_slack_ns=0.046964 hold_slack_ns=0.005024 ...
    PASS  ir  drop/VDD | 1.6929 % (at most 3), 11.8 mV at u_context_tags/u_tag_ram/u_macro (42.54, 93)
              drop/VSS | 1.4609 % (at most 3), 10.2 mV at u_context_tags/u_tag_ram/u_macro (42.54, 93)
    PASS  mutants  30 of 30 caught; control 17 of 20
    PASS  coverage lines 99.466 %, branches 98.562 %

The record check is not applicable in a recording run; the release run
compares with the rows written here.

.. list-table::
   :header-rows: 1

   * - check, mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +47.0 (hot RAM 1 read data to ``r1_hot``)
     - +27.4
   * - func, TT
     - +244.4
     - +12.6
   * - func, FF
     - +303.3
     - +5.0 (``fill_data[133]`` to ``fill_word[133]``)
   * - shift, SS
     - +894.8
     - +27.4
   * - shift, FF
     - +1,037.5
     - +5.0

The clocks check found the port registers of ``clk_core`` within 11.2 ps at
SS, the worst clock slew 28.0 ps, and 9,755 clock pins in each mode.

Own checks
----------

::

    clock_tree: clk_core at final, 9681 sinks, insertion 231.6 ps (limit 350), earliest 211.2 ps, skew 20.5 ps (limit 80)
    slvt_share: 1457 of 58870 cells are SLVT (2.5%, limit 25%), LVT 57413, RVT 0
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference -7.5 ps, largest -23.3 ps at u_context_pipe/op_credits[2]$_DFFE_PP_/D, 1 beyond 20 ps
    slack_correlation: FAIL estimate and sign-off disagree
    correlation_record: wrote runs/txsched_compact_correlation.rst; rc block +0.1%, slack mean -7.5 ps, 1 beyond 20 ps, final WNS 47.0 ps
    layout_check: final, 0 misses, utilization 68.9%, 9747 flops on 16 chains, 589 spares in 31 clusters, widest 8.694 um in 1 row, every cell within 18.2 um
    SCAN SHIFT PASS: 16 chains, 1346 cycles
    RESET X CHECK PASS (RTL, synthesized and final netlists)
    views-check: PASS
    own checks: FAIL final-checks

Every own check passes but the slack correlation, whose miss, cause and
attempts are in run 025 and ``signoff/pending``. The correlation's reference
is the sign-off's own timing of this layout, which equals the flow's
OpenRCX timing to 0.01 ps at every one of the 500 endpoints. The stage
margins hold: no stage predicts a better WNS than the final 47.0 ps
(``runs/txsched_compact_correlation.rst``). The placed cells are 58,870 with
the spares and 58,281 without, against 57,888 in release 1.0.

Before this run, two whole sign-off runs were made on earlier layouts of the
derivative. The first, with movable spares and no spines, failed only the
record check, as the derivative had no rows in ``runs/signoff.csv``. The
second, on the layout with spines (commit 43d709d), gave SIGNOFF PASS, and
its own checks found the correlation miss of 99 endpoints that run 025
describes.

DRC draws
---------

The sign-off's DRC deck checks a random draw of 10 um windows: 44 of release
1.0's 216 and 38 of the derivative's 187. Each further draw ran alone
(``signoff run CONFIG --only drc --seed N --out build/signoff/drc_NAME_seedN``),
on release 1.0's final layout (its DEF byte for byte that of run 017) and on
the derivative's of this run. ``scripts/drc_windows.py`` names the windows
that each draw checked, from the clips it leaves, as column and row from the
southwest corner.

.. list-table::
   :header-rows: 1

   * - layout, draw
     - windows
     - verdict
     - judged markers
     - markers in the stock rules
   * - release 1.0, default draw
     - 44
     - PASS
     - 0
     - 27,436
   * - release 1.0, seed 1
     - 44
     - PASS
     - 0
     - 28,264
   * - release 1.0, seed 2
     - 44
     - PASS
     - 0
     - 30,103
   * - release 1.0, seed 3
     - 44
     - PASS
     - 0
     - 28,211
   * - release 1.0, seed 4
     - 44
     - PASS
     - 0
     - 28,859
   * - derivative, default draw
     - 38
     - PASS
     - 0
     - 26,047
   * - derivative, seed 1
     - 38
     - PASS
     - 0
     - 26,763
   * - derivative, seed 2
     - 38
     - PASS
     - 0
     - 27,182
   * - derivative, seed 3
     - 38
     - PASS
     - 0
     - 26,134
   * - derivative, seed 4
     - 38
     - PASS
     - 0
     - 26,667

The five draws together checked 125 of release 1.0's 216 windows (58%) and
106 of the derivative's 187 (57%), less than the two thirds that five
independent draws would give on average, because the draws overlap. No
draw found a marker, so nothing was fixed in the derivative or listed for
release 1.0; the other windows of each die have not been checked by the
deck. The windows of each draw, from ``scripts/drc_windows.py``::

    full: 44 windows, 27436 markers (stock rules included)
      0,2 1,3 1,6 2,1 2,3 3,5 3,6 3,8 4,0 4,4 4,5 5,4 5,6 5,8 6,4 6,8 6,9 6,11 7,0 7,1 7,2 7,6 7,8 7,10 8,4 8,6 8,9 9,2 9,7 10,1 10,2 10,6 11,4 12,6 13,2 13,5 13,6 13,7 14,1 15,1 15,7 16,0 16,5 16,6
    drc_release_seed1: 44 windows, 28264 markers (stock rules included)
      0,1 0,3 0,10 1,1 1,2 1,3 1,4 2,6 2,7 3,3 3,4 3,8 4,2 4,5 4,6 5,2 5,5 5,7 5,8 6,2 6,3 6,6 7,1 7,4 7,10 8,5 9,6 9,7 10,1 10,3 11,0 11,2 13,2 13,3 13,5 13,6 13,7 14,4 15,3 16,0 16,4 16,6 17,2 17,6
    drc_release_seed2: 44 windows, 30103 markers (stock rules included)
      0,2 1,4 1,6 1,8 1,9 1,10 2,4 3,4 4,5 4,6 4,7 5,0 5,4 5,6 5,9 6,2 6,3 6,11 7,0 7,11 8,2 8,3 8,4 8,8 8,9 8,11 9,3 9,5 9,6 10,3 10,7 11,0 11,1 11,2 11,6 11,7 12,2 12,3 13,1 13,2 13,6 14,5 15,1 15,4
    drc_release_seed3: 44 windows, 28211 markers (stock rules included)
      0,4 0,8 1,6 2,2 2,3 3,0 3,4 3,6 3,8 4,1 4,7 5,3 5,7 6,0 6,1 6,2 6,6 7,2 7,3 7,7 7,10 8,3 8,4 8,5 9,3 9,4 9,6 9,7 10,1 10,8 12,3 12,4 12,6 13,0 13,2 14,3 14,4 14,5 14,6 15,4 16,5 16,6 17,5 17,6
    drc_release_seed4: 44 windows, 28859 markers (stock rules included)
      0,2 0,8 0,9 0,10 1,4 1,5 1,9 1,10 3,3 3,5 3,6 4,3 5,0 5,3 5,4 5,5 6,3 6,4 7,0 7,2 7,9 8,1 8,3 8,4 8,5 8,6 8,8 8,10 9,0 10,1 10,3 10,5 12,0 12,3 12,4 12,6 13,1 13,3 13,6 14,2 14,5 15,2 15,3 17,6
    together: 125 of 216 windows (58%), columns and rows of 9.76 x 9.63 um from the southwest corner

    compact: 38 windows, 26047 markers (stock rules included)
      0,2 0,7 1,3 1,6 2,1 2,3 3,5 3,6 4,0 4,5 5,0 5,4 5,6 6,4 6,8 6,9 7,0 7,1 7,2 7,6 7,8 7,10 8,1 8,4 8,6 9,2 9,7 10,2 10,6 11,4 13,2 13,5 13,6 14,1 15,1 16,0 16,5 16,6
    drc_compact_seed1: 38 windows, 26763 markers (stock rules included)
      0,3 0,10 1,1 1,2 1,3 1,4 2,5 2,7 3,2 3,3 3,4 4,2 4,5 4,6 5,2 5,5 5,7 6,2 6,6 7,1 7,4 7,8 7,10 8,5 9,6 10,1 10,3 10,5 11,0 11,2 13,2 13,3 13,5 13,6 14,4 15,3 16,0 16,4
    drc_compact_seed2: 38 windows, 27182 markers (stock rules included)
      0,2 1,4 1,6 1,8 1,9 1,10 2,4 3,4 4,5 4,6 4,7 5,0 5,4 5,6 6,2 6,3 7,0 7,1 7,9 8,2 8,3 8,4 9,3 9,5 9,6 10,3 10,5 10,7 11,0 11,1 11,2 12,2 12,3 13,2 13,5 14,5 15,1 15,4
    drc_compact_seed3: 38 windows, 26134 markers (stock rules included)
      0,4 1,0 1,6 2,2 2,3 2,5 3,0 3,2 3,4 3,6 4,1 4,7 5,1 5,3 5,7 6,0 6,1 6,2 7,2 7,7 7,10 8,3 8,4 8,5 9,3 9,4 9,6 10,1 12,0 12,3 12,4 13,0 14,3 14,4 14,5 14,6 15,4 16,5
    drc_compact_seed4: 38 windows, 26667 markers (stock rules included)
      0,2 0,8 0,9 0,10 1,4 1,5 1,9 1,10 3,3 3,5 3,6 5,0 5,3 5,4 5,5 6,3 6,4 7,0 7,8 7,9 8,1 8,3 8,4 8,5 8,6 9,0 10,1 10,3 10,5 12,0 12,3 12,4 13,1 13,3 13,6 14,2 14,5 16,4
    together: 106 of 187 windows (57%), columns and rows of 9.49 x 9.72 um from the southwest corner

A run without ``--seed`` draws the same windows each time: release 1.0's
default draw here is that of its last whole sign-off in this build folder,
and run 027's sign-off from a clean checkout drew the same 44 windows. The
derivative's default draw is that of this run.

Release 1.0 and revision 2 unchanged
------------------------------------

The derivative changed shared flow files: the M6 strap offset became a
setting (24 rows for release 1.0), the grid's error message names the rail's
span, global placement calls the spare cells when a block sets them, and
the layout stamps count a derivative's base scripts. With the flow library
of commit 1a0185e, which these files still equal, ``make gds`` redid release
1.0's floorplan, global placement, tree, route, ECO and final stages (its
placement stage had been redone just before, with the same DEF), and ``make
rev2-gds`` revision 2's ECO and final stages.
Both final DEFs are byte for byte those of runs 017 and 023 (md5
``24b9ffd7...`` and ``5d40c55c...``).

Equivalence of ``free_entries``
-------------------------------

The rtl check of release 1.0, revision 2 and the derivative leaves five
compare points, ``u_sched_window.free_entries[0..4]``, to 20,000 random
cycles. The registers keep their names, and the checker pairs them. The
register holds 32 less the window entries in use and the insert of the
cycle, a sum of 33 bits. The check's reference, built by Yosys, makes it a
carry-save tree of its own, and synthesis makes a compressor tree ordered
by timing, whose full adders are built from majority and AO cells because
the kit's adder cells are barred. The two trees share no inner points, and
SAT sweeping with the check's conflict limit cannot prove sums grouped so
differently. On a small copy of the logic, checked with the same reference
and ABC commands, synthesis's tree proved equal up to 12 inputs and failed
from 16, and even a ripple chain written as the RTL reads failed; a tenfold
conflict limit left the five points open, as did 10 minutes of ``iprove``.

Two synthesis settings were tried on revision 2's RTL and judged by the rtl
check alone, on scratch configurations under ``build/``: the synthesis's
provable mode (50,923 cells) and the free count kept as a net (50,894
cells). Both left the same five points to random cycles. Synthesis has no
setting that picks the form of an adder, so the derivative keeps release
1.0's synthesis settings, and the points are listed in the README.
