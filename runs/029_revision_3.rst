Run 029: revision 3 as a metal-only change on the compact derivative
====================================================================

Revision 3 adds STATUS[2] (quiescent) and ID 0x5458_5303 to the compact
derivative (Interface specification, section Registers, Revision 3; Plan,
section Revision 3). This run builds it from the derivative's final routed
database, whose DEF is that of runs 026 and 027 (md5 499683bd...), signs it
off with ``signoff/txsched_compact_rev3.toml`` and runs every own check on
it. Every timing, power and drop figure rests on the typical-only SRAM views
and is an estimate.

Function
--------

The RTL patch registers the OR of 34 existing flops in one new flop. The
bench patch checks STATUS[2] against the model at every STATUS read and adds
the directed cases of the Verification plan, section Revision 3, at the end of
the ``latency`` run, so the design file keeps its twelve runs (33.8 s of
simulation together in sign-off's bench check). The bench fails every run on
revision 2's RTL.

``make rev3-faults`` applies each of the 19 fault patches of
``eco/rev3/faults`` and runs the bench run that it names. Sixteen are caught.
Three are not, and stay as listed misses of the bench: the resend counts, the
retire and the window's rejected inserts left out of the bit. Under the
specification's rules each of these is always accompanied by another tapped
source in the cycles that a read can see, and a copy of the bench that read
STATUS back to back saw no read differ with any of the three, so the bench
cannot show them. No proof of that was made.

ECO stage
---------

``make rev3-eco`` (about 25 s) synthesized the change onto the spare masters
(57 gates: 31 ``NAND2x1``, 17 ``NOR2x1``, 7 ``INVx1``, 2 ``AOI21x1``; the
synthesis self-check proved), assigned them and the new flop to spares within
40 um, added 13 spare buffers on long nets, and routed the 156 changed nets
with every other wire held::

    spare_assign: 57 gates and 1 new flop(s) on spares, 0 tap buffer(s), 13 buffer(s) of long nets, reach 40 um
    cells added 0, cells removed 0, start cells moved 0, spares used 71, nets routed again 156, other nets moved 0
    layers allowed M2-M7
    shapes added and taken off  +M2 539, -M2 314, +M3 534, -M3 69, +M4 486, -M4 20, +M5 232, -M5 3, +M6 3, +M7 3,
      -M7 1, +VIA12 296, -VIA12 226, +VIA23 520, -VIA23 85, +VIA34 426, -VIA34 19, +VIA45 445, +VIA56 4, +VIA67 2
    routing violations 0
    block wns start 42.1 ps, at global route 42.1 ps; block hold start 7.1 ps, at global route 7.1 ps

Spares used, of 589: 31 ``NAND2x1`` (of 62), 17 ``NOR2x1`` (62), 7
``INVx1`` (62), 2 ``AOI21x1`` (31), 8 ``BUFx4`` (31), 5 ``BUFx2`` (31) and 1
``SDFHx1`` (62), in 18 of the 31 clusters. The farthest pin of any used spare
lies 38.9 um from it. ``make rev3-eco-cases`` shows the stage failing on its
four bad inputs (a change that needs an ``XOR2x1`` beyond reach, a change held
to M2 and M3, neighbours not held, and an applied change that lost a tap).

Without the hold on the other nets' wires, the same change moved 9 neighbours
during the detailed route. The stage's own global route reports no overflow
of its own. ``make rev3-groute-overflow`` closes the stored routes again and
finds the 18 congestion markers of the derivative's final global route (23
edges over the adjusted capacity by one track), in a report byte for byte the
derivative's, and no new one.

Sign-off
--------

``signoff run signoff/txsched_compact_rev3.toml --record`` took 28 minutes,
beside DRC draws, and wrote revision 3's rows of ``runs/signoff.csv``::

    SIGNOFF PASS txsched_compact_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=51118 die_area_um2=17252 cell_area_um2=8338.5 wire_length_um=3.8914e+05 power_mw=62.641
      period_ns=1.2 setup_slack_ns=0.046955 hold_slack_ns=0.00501 ...
    PASS  frozen   11 of 11 items passed (ports, pins, pin_order, outline, placement, base_layers, clock_tree,
                   layer/M8, layer/M9, layer/V7, layer/V8: 0 changes each)
    PASS  goals    cells_moved 0, cells_added 0, cells_removed 0, cells_resized 0 (at most 0), nets_rerouted 156
                   (at most 312), die_area_um2 17252 (at most 17252)
    PASS  ir       drop/VDD 1.6929 % (at most 3), drop/VSS 1.4609 %
    PASS  mutants  29 of 30 caught (3 others proved equivalent, 2 set aside); control 18 of 20
    PASS  coverage lines 99.466 %, branches 98.562 %

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +47.0 (hot RAM 1 read data to ``r1_hot``)
     - +27.3
   * - func, TT
     - +243.3
     - +12.7
   * - func, FF
     - +302.6
     - +5.0 (``fill_data[133]`` to ``fill_word[133]``)
   * - shift, SS
     - +894.3
     - +27.3
   * - shift, FF
     - +1,037.2
     - +5.0

Every figure equals the derivative's of run 026 within 1.1 ps: the change's
paths are not among the worst. The clocks check found the port registers of
``clk_core`` within 11.3 ps at SS, the worst clock slew 28.1 ps, and 9,755
clock pins in each mode. Mutant 8 survived (the retire request stuck at 0 in
the busy OR), which is the retire fault that the bench does not catch, and
mutants 98 and 107 survived as on the derivative.

Own checks
----------

``make rev3-own-checks``::

    clock_tree: clk_core at final, 9681 sinks, insertion 231.7 ps (limit 350), earliest 211.2 ps, skew 20.6 ps (limit 80)
    slvt_share: 1457 of 58870 cells are SLVT (2.5%, limit 25%), LVT 57413, RVT 0
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference +0.1 ps, largest +1.2 ps at u_context_pipe/r1_hot[1][13]$_DFFE_PP_/D, 0 beyond 20 ps
    layout_check: final, 0 misses, utilization 68.9%, 9747 flops on 16 chains, 589 spares in 31 clusters, ..., 71 of them used
    scan shift of build/rev3/flow/layout/final.v: exit 0
    RESET X CHECK PASS: 425 samples, no unknown control output after reset (RTL and both netlists)
    views-check: PASS

The slack correlation compares the ECO stage's routed timing before
extraction, which takes the derivative's extraction for every net that kept
its pins and wires, with the own extraction, so it is close by construction,
as for revision 2 (``runs/txsched_rev3_correlation.rst``). The derivative's
own correlation miss (run 025) is not touched by revision 3 and stays listed.

The views' first equivalence run, delivered netlist against the RTL, ended
undecided after 849 s, as revision 2's did. The delivered netlist is proved
equal to the final netlist instead (``EQUIVALENCE_GOLDEN``), which the
sign-off's equiv and rtl checks prove equal to the synthesized netlist and to
the RTL.

DRC draws
---------

``make rev3-drc`` ran the sign-off DRC alone with seeds 1 to 10, each into
its own folder, one at a time. Seeds 8 to 10 first stopped when the disk
filled with earlier builds, and were run again once it was cleared. Every draw
gave PASS. ``make rev3-drc-windows`` counts them with the sign-off draw::

    together: 139 of 187 windows (74%), columns and rows of 9.49 x 9.72 um from the southwest corner
    away from the 8 macros: 135 of 151 windows (89%); 36 windows lie more than half under macros, 4 of them checked
    crossed by the 156 named nets: 125 of 136 windows checked
      unchecked: 0,5 0,6 2,0 2,6 2,8 3,8 4,4 4,8 11,3 12,5 15,2

Unchecked
---------

- The bench does not catch three of the 19 faults (above).
- The stage's timing of the new paths is functional mode only. The shift
  path through the used spare flop is timed by sign-off's shift mode.
- The DRC deck samples windows. After ten draws, 11 of the 136 windows that the
  changed nets cross stay unchecked: four lie mostly under macros (0,5 and
  0,6 at the bitmap RAM, 2,8 and 4,8 under the parked RAM and the tag RAM)
  and seven away from them.
