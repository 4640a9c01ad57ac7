Results
=======

txsched is delivered as revision 5, laid out afresh on the compact
derivative's outline and pins and signed off with
``signoff/txsched_compact_rev5.toml``, which includes the derivative's
limits. Its figures are in section Revision 5. The earlier configurations
are no longer offered, because each keeps faults that revision 5 mends, and
their sections give the figures of their last runs, made at the commits
that they name: release 1.0 (``signoff/txsched.toml``), revision 2
(``signoff/txsched_rev2.toml``, a functional ECO held to release 1.0's final
DEF), the compact derivative (``signoff/txsched_compact.toml``, with the
specification's limits at a die area of at most 18,269 um2 and its own goal
of 17,252 um2), and revisions 3 and 4 (``signoff/txsched_compact_rev3.toml``
and ``signoff/txsched_compact_rev4.toml``, metal-only changes held to the
derivative's and to revision 3's final DEF). They build and sign off at
commit 8a13518.

Each figure names the run that made it; the runs are in ``runs/``. Every
timing, power and drop figure rests on the typical-only SRAM views and is an
estimate.

Release 1.0
-----------

These are release 1.0's figures, from run 016 at commit d3991ce, whose
layout runs 017, 021, 022, 024, 026, 027 and 030 rebuilt unchanged.

.. image:: ../runs/txsched_layout.png
   :width: 480
   :alt: placed cells of txsched shaded by unit, the eight macros labelled by function, clk_core at the southwest corner

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - target
     - limit
     - measured
     - run
   * - setup at SS 0.63 V 100 C, 5% OCV, 36 ps, functional
     - slack >= 0
     - +27.0 ps
     - 016, sign-off
   * - setup in scan shift
     - slack >= 0
     - +904.4 ps
     - 016, sign-off
   * - hold at SS, TT and FF, every mode
     - slack >= 0
     - +8.5 ps (FF)
     - 016, sign-off
   * - placed WNS at SS before the tree, 140 ps stage margin
     - within 60 ps of the period
     - -36.5 ps
     - 016, placement
   * - clock insertion from the corner pin, SS
     - <= 350 ps
     - 226.3 ps
     - 016, own check
   * - clock skew, SS
     - <= 80 ps
     - 16.9 ps (own check), 13.9 ps (sign-off)
     - 016
   * - SLVT share of cells
     - <= 25%
     - 2.6%
     - 016, own check
   * - static IR drop per rail
     - <= 3%
     - 2.07% VDD, 1.83% VSS
     - 016, sign-off
   * - wire capacitance, routed estimate against OpenRCX
     - within 5% per layer
     - within 3.6% on M2 to M7
     - 016, own check
   * - slack of the 500 worst endpoints, routed estimate against sign-off
     - within 20 ps
     - none beyond, largest 16.6 ps
     - 016, own check
   * - stage margins
     - no stage predicts a better WNS than the final
     - none does
     - 016, own check
   * - descriptors per cycle, sustained workload
     - >= 0.99
     - 1.000
     - 016, bench
   * - doorbell to descriptor on a resident hit
     - <= 12 cycles
     - 10 cycles
     - 016, bench
   * - placed cells
     - about 50,000 (requirement), about 58,000 (corrected plan)
     - 57,888 at the smallest window, 50,108 synthesized
     - 016, sign-off
   * - outline, 3:2 at 50% starting utilization
     - fixed at RTL freeze, 20,299 to 20,300 um2
     - 175.662 x 115.56 um, 20,299.5 um2
     - 016, sign-off
   * - global-route overflow
     - none
     - 18 edges over the adjusted capacity by one track each at the route
       stage, 7 after the repair stage (miss), with free tracks on each
     - 016, global route
   * - router violations, DRC, LVS
     - none
     - 0, 0, clean
     - 016, sign-off
   * - mutants caught
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20
     - 016, sign-off
   * - RTL line and branch coverage
     - >= 90%
     - 99.6%, 98.7%
     - 016, sign-off

The requirements asked for about 50,000 placed cells, an estimate made before
the design. At the smallest window that the architecture allows the block
places 57,888, so the plan is corrected to about 58,000 (Plan, section Sizes
and margins). Nothing is padded or cut. Also measured, with no limit: one QP
streaming alone reaches 0.861 descriptors per cycle, and the block draws
62.7 mW on the bench's workload at TT (run 016, sign-off). Not measured by
sign-off: the split of the static drop between the rails below M6 and the
straps above it, which the plan budgets at 1.5% each.

Revision 2
----------

Revision 2 adds RESENDS_SENT (0x058) and REWINDS (0x05C), reads ID
0x5458_5302, and gives a line's resend room at least its packets still to
resend, which mends release 1.0's hang after a lowered INFLIGHT_LIMIT
(Interface specification, sections Registers and Window, allowance and
issue). Its RTL, model and bench changes are patches in ``eco/rev2`` that
make applies to a copy under ``build/rev2``, so the committed RTL and scripts
still build release 1.0. It is laid out as a functional ECO on release 1.0's
final database (Plan, section Revision 2): the resynthesized cones of the new
and changed registers go into free sites with every start cell locked, and
only the changed nets are routed again. ``runs/txsched_rev2_eco.png`` shows
where the ECO landed and how far its nets run, ``runs/020_functional_eco.rst``
how the stage was found, and ``runs/023_revision_2_correlation.rst`` how its
slack correlation was closed.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - target
     - limit
     - measured
     - run
   * - start cells moved (frozen placement)
     - 0
     - 0
     - 023, sign-off
   * - cells added
     - <= 6,006 (twice the patch)
     - 3,456: 2,893 gates of the patch, 97 registers, 39 load buffers, 427 cells of repair
     - 023, sign-off
   * - cells removed, resized
     -
     - 946, 0
     - 023, sign-off
   * - nets routed again
     - <= 9,746
     - 7,614
     - 023, sign-off
   * - ports, pins, pin order, outline, clock tree (frozen)
     - unchanged
     - unchanged, 97 new sinks listed
     - 023, sign-off
   * - setup at SS, functional
     - slack >= 0
     - +40.7 ps (hot-RAM forwarding path)
     - 023, sign-off
   * - setup in scan shift
     - slack >= 0
     - +904.3 ps
     - 023, sign-off
   * - hold at SS, TT and FF, every mode
     - slack >= 0
     - +5.5 ps (FF)
     - 023, sign-off
   * - counters' increment paths, placed
     - not the block's worst
     - +184.2 ps (REWINDS) and +209.0 ps (RESENDS_SENT), against +21.5 ps for the hot-RAM forwarding path
     - 023, ECO stage
   * - clock insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 237.5 ps, skew 27.2 ps (own check); skew 25.4 ps (sign-off)
     - 023, own check
   * - SLVT share of cells
     - <= 25%
     - 3.4%
     - 023, own check
   * - static IR drop per rail
     - <= 3%
     - 2.07% VDD, 1.83% VSS
     - 023, sign-off
   * - wire capacitance, ECO estimate against OpenRCX
     - within 5% per layer
     - within 2.4% on every layer
     - 023, own check
   * - slack of the 500 worst endpoints, routed estimate against sign-off
     - within 20 ps
     - not measured: the figure of run 023 (0 beyond, largest 14.5 ps) took
       release 1.0's signed-off extraction for every net that the ECO left
       unchanged, so it is not the estimate of every net that the target
       asks for
     - 023, own check
   * - scan chains, shift through every chain
     - every chain shifts
     - 16 chains of 74 and 635 to 642 flops, 1,340 cycles
     - 023, own check
   * - global-route overflow
     - none
     - 145 edges over by 154 tracks after the ECO stage (miss), with free tracks on each
     - 023, ECO stage
   * - router violations, DRC, LVS
     - none
     - 0, 0, clean
     - 023, sign-off
   * - mutants caught, coverage
     - 26 of 30, 14 of 20; >= 90%
     - 30 of 30, 17 of 20; 99.5%, 98.6%
     - 023, sign-off
   * - placed cells, cell area
     -
     - 60,398 placed, 8,498.4 um2 of cells; 52,291 synthesized
     - 023, sign-off
   * - power on the bench's workload, TT (estimate)
     -
     - 63.2 mW
     - 023, sign-off

Compact derivative
------------------

The compact derivative implements revision 2's RTL unchanged on 161.352 x
106.92 um, 85.0% of release 1.0's outline, as a new layout on all layers
with the release flow and the settings in ``flow/txsched_compact`` (Plan,
section Compact derivative). It leaves the 50% starting utilization on
purpose, and release 1.0 keeps it. ``make compact-gds`` builds it in
``build/compact``, and ``make compact-views`` writes and checks its hand-off
views in ``build/compact/views``. It carries 589 spare cells in 31 clusters
of 19 (gates of the usual fix mix, tied low and held, and two scan flops on
the clock tree and the chains), fixed in one row each, with every logic
cell within 18.2 um of a cluster. ``runs/txsched_compact_layout.png`` shows
them in magenta.

.. image:: ../runs/txsched_compact_layout.png
   :width: 480
   :alt: placed cells of the compact derivative shaded by unit, the eight macros labelled, spare-cell clusters in magenta

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - target
     - limit
     - release 1.0 (run 016)
     - derivative
     - derivative's run
   * - die area and outline
     - <= 18,269 um2 (specification), <= 17,252 um2 (own goal)
     - 20,299.5 um2, 175.662 x 115.56 um
     - 17,251.8 um2, 161.352 x 106.92 um
     - 026, sign-off
   * - placed utilization of the die, final
     - <= 70% (release), <= 74% (derivative)
     - 57.9%
     - 68.9%
     - 026, own check
   * - placed cells, with and without spares
     -
     - 57,888
     - 58,870 and 58,281 (50,575 synthesized, sign-off's count)
     - 026, own check
   * - total wire length
     -
     - 412,639 um
     - 386,900 um
     - 026, sign-off
   * - global-route overflow after the repair stage
     - none
     - 7 edges (18 at the route stage)
     - 23 edges, one track each, all with free tracks (46 at the route
       stage); miss
     - 025, global route
   * - setup at SS, functional and shift
     - slack >= 0
     - +27.0 ps, +904.4 ps
     - +47.0 ps, +894.8 ps
     - 026, sign-off
   * - hold, every mode, worst corner
     - slack >= 0
     - +8.5 ps (FF)
     - +5.0 ps (FF, both modes; SS +27.4, TT +12.6)
     - 026, sign-off
   * - clock insertion and skew from the corner pin, SS
     - <= 350 ps, <= 80 ps
     - 226.3 ps, 16.9 ps
     - 231.6 ps, 20.5 ps
     - 026, own check
   * - static IR drop per rail
     - <= 3%
     - 2.07% VDD, 1.83% VSS
     - 1.69% VDD, 1.46% VSS, at the tag RAM
     - 026, sign-off
   * - power on the bench's workload, TT (estimate)
     -
     - 62.7 mW
     - 62.6 mW
     - 026, sign-off
   * - SLVT share of cells
     - <= 25%
     - 2.6%
     - 2.5%
     - 026, own check
   * - router violations, DRC, LVS
     - none
     - 0, 0, clean
     - 0, 0, clean
     - 026, sign-off
   * - wire capacitance, routed estimate against OpenRCX
     - within 5% per layer
     - within 3.6%
     - within 5% on every layer
     - 026, own check
   * - slack of the 500 worst endpoints, routed estimate against sign-off
     - within 20 ps
     - 0 beyond, largest 16.6 ps
     - 1 beyond, largest 23.3 ps (miss)
     - 026, own check
   * - descriptors per cycle, hit latency
     - >= 0.99, <= 12 cycles
     - 1.000, 10
     - 1.000, 10
     - 026, bench
   * - mutants caught, coverage
     - 26 of 30, 14 of 20; >= 90%
     - 30 of 30, 17 of 20; 99.6%, 98.7%
     - 30 of 30, 17 of 20; 99.5%, 98.6%
     - 026, sign-off

The smaller outline cost no timing: the derivative's wires are 6% shorter,
and its functional setup slack is 20 ps better than release 1.0's. It cost
routing: the rows are 69% full instead of 55%, the padded window cells fill
the rows at global placement to within a point of the placer's target, and
the global route leaves three times release 1.0's overflow in the M7 strap
columns, most of them beside the window in the southeast quarter of the
layout picture above.
The grid change that removes the overflow (M3 spines under the straps) is not
adopted, because on this placement it puts 99 of the 500 worst endpoints of
the slack correlation beyond 20 ps (run 025).

Revision 3
----------

Revision 3 adds STATUS[2] (quiescent), which reads 1 when the block holds no
work, and reads ID 0x5458_5303 (Interface specification, section Registers,
Revision 3). It applies to the compact derivative alone and is made on metal
layers only from the derivative's spare cells (Plan, section Revision 3):
the change is synthesized onto the spare masters, each gate takes a free
spare near its pins, and only the changed nets are routed again, with every
other net's wires held. Its RTL, model and bench changes are patches in
``eco/rev3`` that make applies to a copy under ``build/rev3``, on top of
revision 2's, so release 1.0, revision 2 and the derivative still build from
the committed files unchanged. ``make rev3-views`` builds it from an empty
build folder, the derivative first, and writes and checks its views in
``build/rev3/views``. ``runs/txsched_rev3_eco.png`` shows the spares that it
took and the nets that it routed, and ``runs/029_revision_3.rst`` the run.

.. image:: ../runs/txsched_rev3_eco.png
   :width: 480
   :alt: revision 3's used spare cells in red, unused spares in pale blue and the routed changed nets in green over the derivative's cells

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - target
     - limit
     - measured
     - run
   * - cells moved, added, removed, resized (frozen placement, base layers)
     - 0 each
     - 0, 0, 0, 0
     - 029, sign-off
   * - spares used, of 589
     -
     - 71: 31 ``NAND2x1``, 17 ``NOR2x1``, 7 ``INVx1``, 2 ``AOI21x1``, 8 ``BUFx4``, 5 ``BUFx2``, 1 ``SDFHx1``, in 18 of 31 clusters, each within 38.9 um of its pins
     - 029, ECO stage
   * - nets routed again
     - <= 312 (twice the 156 changed nets)
     - 156, no other net moved
     - 029, sign-off and ECO stage
   * - layers changed
     - M8, M9, V7, V8 and the supply grid unchanged
     - new wires on M2 to M5, three branches on M6 and M7, V1 cuts at the spares' pins; M8, M9, V7, V8 unchanged (frozen), supply nets unchanged (ECO stage)
     - 029, sign-off and ECO stage
   * - ports, pins, pin order, outline, clock tree (frozen)
     - unchanged
     - unchanged
     - 029, sign-off
   * - setup at SS, functional
     - slack >= 0
     - +47.0 ps (hot RAM 1 read data to ``r1_hot``), as the derivative
     - 029, sign-off
   * - setup in scan shift
     - slack >= 0
     - +894.3 ps
     - 029, sign-off
   * - hold at SS, TT and FF, every mode
     - slack >= 0
     - +27.3, +12.7, +5.0 ps (``fill_data[133]``), as the derivative
     - 029, sign-off
   * - new paths, extracted
     - not the block's worst
     - setup +289.2 ps (``reg_read_data[0]``), hold +64.2 ps at FF (the new flop); taps cost existing paths up to 62.9 ps of their 181 to 943 ps
     - 029, ECO stage
   * - clock insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 231.7 ps, skew 20.6 ps (own check); port registers within 11.3 ps (sign-off)
     - 029, own check
   * - SLVT share of cells
     - <= 25%
     - 2.5%
     - 029, own check
   * - static IR drop per rail
     - <= 3%
     - 1.69% VDD, 1.46% VSS
     - 029, sign-off
   * - DRC, LVS
     - none
     - PASS in the sign-off draw and in ten further draws (seeds 1 to 10), which checked 125 of the 136 windows that the changed nets cross; clean
     - 029, sign-off
   * - wire capacitance, ECO estimate against OpenRCX
     - within 5% per layer
     - within 3.0% on every layer
     - 029, own check
   * - slack of the 500 worst endpoints, routed estimate against sign-off
     - within 20 ps
     - not measured: the figure of run 029 (0 beyond, largest 1.2 ps) took
       the derivative's signed-off extraction for the 99.7% of nets that the
       change left unchanged. On the same placement and routing the
       derivative's estimate of every net puts one endpoint 23.3 ps off
       (miss)
     - 029, own check
   * - global-route overflow
     - none
     - the derivative's 23 edges (18 markers) in its stored routes, none added (miss)
     - 029, own measurement
   * - scan chains, shift through every chain
     - every chain shifts
     - 16 chains, the used spare flop in its place
     - 029, own check
   * - mutants caught, coverage
     - 26 of 30, 14 of 20; >= 90%
     - 29 of 30, 18 of 20; 99.5%, 98.6%
     - 029, sign-off
   * - faults of STATUS[2] caught by the bench
     - every source and a longer or shorter lag
     - 16 of 19 in run 029; 18 of 20 with the bench mended in run 031 (miss: resend counts, retire)
     - 029 and 031, ``make rev3-faults``
   * - power on the bench's workload, TT (estimate)
     -
     - 62.6 mW
     - 029, sign-off

Revision 4
----------

Revision 4 counts every dropped doorbell and event exactly once, two edges
after it, and reads ID 0x5458_5304 (Interface specification, section
Registers, Revision 4). It is a second metal-only change, on revision 3's
routed block, from the spares that revision 3 left free (Plan, section
Revision 4): the change is written gate by gate on the spare masters, each
gate takes a free spare near its pins, existing pins move to its outputs,
and only the changed nets are routed again, with every other net's wires
held. Its RTL, model and bench changes are patches in ``eco/rev4`` that make
applies to a copy under ``build/rev4``, on top of revision 3's, so the four
released configurations still build from the committed files unchanged.
``make rev4-views`` builds it from an empty build folder, revision 3 first,
and writes and checks its views in ``build/rev4/views``.
``runs/txsched_rev4_eco.png`` shows the spares that it took and the nets that
it routed, and ``runs/031_revision_4.rst`` the run. Its final DEF has md5
7665fe28, which a new user's build reproduced.

.. image:: ../runs/txsched_rev4_eco.png
   :width: 480
   :alt: revision 4's used spare cells in red, the spares still free in pale blue and the routed changed nets in green over revision 3's cells

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - target
     - limit
     - measured
     - run
   * - cells moved, added, removed, resized (frozen placement, base layers)
     - 0 each
     - 0, 0, 0, 0
     - 031, sign-off
   * - spares used, of 589
     -
     - revision 4: 35, of the 518 that revision 3 left: 8 ``AOI22x1``, 6 ``XOR2x1``, 5 ``AO22x1``, 4 ``OAI22x1``, 3 ``AOI21x1``, 2 ``NOR2x1``, 2 ``INVx4``, 3 ``BUFx2`` and 2 ``SDFHx1``, in 8 of 31 clusters, each within 47.8 um of its pins; revision 3: 71; 483 stay free
     - 031, ECO stage
   * - existing pins moved
     -
     - the D pins of the two drop registers, the counters' bits 0 and 1 and read data bits 1 and 2; the four live pins of the counters' carries into bit 2; the four pins of ERROR_STATUS[0] and [2] that read the drop registers; revision 3's ID term of bit 0 tied low
     - 031, ECO stage
   * - cells whose function goes
     -
     - 55, the six backlog flops among them, in place with every input driven (Plan, section Revision 4)
     - 031, ``scripts/dead_cells.py``
   * - nets routed again
     - <= 160 (twice the 80 changed nets when the goal was set)
     - 81, no other net moved
     - 031, sign-off and ECO stage
   * - layers changed
     - M8, M9, V7, V8 and the supply grid unchanged
     - new wires on M2 to M5, branches of tapped nets on M6 and M7, V1 cuts at the moved pins; M8, M9, V7, V8 unchanged (frozen), supply nets unchanged (ECO stage)
     - 031, sign-off and ECO stage
   * - ports, pins, pin order, outline, clock tree (frozen)
     - unchanged
     - unchanged
     - 031, sign-off
   * - setup at SS, functional
     - slack >= 0
     - +46.2 ps (revision 3: +47.0 ps)
     - 031, sign-off
   * - setup in scan shift
     - slack >= 0
     - +894.3 ps
     - 031, sign-off
   * - hold at SS, TT and FF, every mode
     - slack >= 0
     - +27.6, +12.6, +4.9 ps (``fill_data[133]``, revision 3's path; +5.0 ps there)
     - 031, sign-off
   * - new and rewired paths, extracted
     - slack >= 0
     - setup +50.1 ps (the events counter's carry into bit 2; +50.2 ps for doorbells), new paths +266.1 ps or more; hold +39.7 ps or more at FF
     - 031, ECO stage
   * - existing paths through tapped nets, extracted
     - >= 65 ps, or a tap buffer
     - 454.9 ps or more; hold 24.1 ps or more at FF
     - 031, ECO stage
   * - clock insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 231.7 ps, skew 20.6 ps (own check)
     - 031, own check
   * - SLVT share of cells
     - <= 25%
     - 2.5%
     - 031, own check
   * - static IR drop per rail
     - <= 3%
     - 1.69% VDD, 1.46% VSS
     - 031, sign-off
   * - DRC, LVS
     - none
     - PASS in the sign-off draw and in ten further draws (seeds 1 to 10), which checked 91 of the 97 windows that the changed nets cross; clean
     - 031, sign-off
   * - wire capacitance, ECO estimate against OpenRCX
     - within 5% per layer
     - within 5% on every layer (block +0.1%)
     - 031, own check
   * - slack of the 500 worst endpoints, routed estimate against sign-off
     - within 20 ps
     - not measured: the figure of run 031 (0 beyond, largest 4.0 ps) took
       revision 3's signed-off extraction for the 99.9% of nets that the
       change left unchanged. On the same placement and routing the
       derivative's estimate of every net puts one endpoint 23.3 ps off
       (miss)
     - 031, own check
   * - global-route overflow
     - none
     - revision 3's 18 markers in its stored routes, none added (miss)
     - 031, own measurement
   * - scan chains, shift through every chain
     - every chain shifts
     - 16 chains, 1,346 cycles, the two spare flops and the dead backlog flops in their places
     - 031, own check
   * - mutants caught, coverage
     - 26 of 30, 14 of 20; >= 90%
     - 29 of 30, 18 of 20 (survivors 8, 98, 107, none in the drop logic); 99.5% of lines, 98.7% of branches
     - 031, sign-off
   * - faults of the drop counts caught by the bench
     - every source, a longer lag
     - 12 of 12
     - 031, ``make rev4-faults``
   * - drops counted in the directed stream
     - every drop once
     - 215 of 215 and the whole stream (revision 3: 199 of 215, 224 of 3,124 doorbells and 120 of 2,576 events lost)
     - 031, ``make rev4-case-on-rev3``
   * - equivalence of the final netlist with the RTL
     - proved
     - sign-off equiv (with revision 4's synthesized RTL) and rtl pass; the equivalence checker's own proof against the RTL undecided after 3,714 s (miss)
     - 031, sign-off, ``make rev4-equivalence``
   * - power on the bench's workload, TT (estimate)
     -
     - 62.6 mW
     - 031, sign-off

Revision 5
----------

Revision 5 mends six faults of the earlier configurations and reads ID
0x5458_5305 (Interface specification, section Registers, Revision 5). It is
laid out afresh on the derivative's outline, with the derivative's settings
and signal pins (Plan, section Revision 5), by ``make rev5-gds`` in
``build/rev5``, and ``make rev5-views`` writes and checks its views in
``build/rev5/views``. Its final DEF of run 033 has md5 6cd4add0. Figures
marked sign-off come from ``signoff run signoff/txsched_compact_rev5.toml
--record``, which gave SIGNOFF PASS with 28 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - target
     - limit
     - measured
     - run
   * - die area and outline
     - <= 18,269 um2, own goal <= 17,252 um2
     - 17,251.8 um2, 161.352 x 106.92 um
     - 033, sign-off
   * - signal and supply pins
     - the derivative's
     - all 694 signal pins at the derivative's positions in the DEF, and
       the LEF's pins equal the DEF's
     - 033, own comparison and views check
   * - placed utilization of the die, final
     - <= 74%
     - 69.4%
     - 033, own check
   * - cells: synthesized, placed
     - about 50,000 planned
     - 53,196 and 9,721 registers; 60,684 placed with taps, spares and
       buffers
     - 033, sign-off
   * - setup at SS, functional and shift
     - slack >= 0
     - +33.1 ps (``u_sched_window/u_class_arbiter``, choice into the
       deficit registers), +833.6 ps
     - 033, sign-off
   * - hold at SS, TT and FF, every mode
     - slack >= 0
     - +28.6, +15.9, +8.6 ps (FF)
     - 033, sign-off
   * - clock insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 227.0 ps, 16.0 ps
     - 033, own check
   * - SLVT share of cells
     - <= 25%
     - 2.5%
     - 033, own check
   * - static IR drop per rail
     - <= 3%
     - 1.69% VDD, 1.54% VSS
     - 033, sign-off
   * - DRC, LVS
     - none
     - PASS, clean; router markers 0. The sign-off draw and ten more
       (seeds 1 to 10) checked 136 of 187 windows, 132 of the 151 away from
       the macros
     - 033, sign-off and ``make rev5-drc``
   * - wire capacitance, route-stage estimate against OpenRCX
     - within 5% per layer
     - within 4.2% on every layer (block +0.7%)
     - 033, own check
   * - slack of the 500 worst endpoints, the ECO stage's global-route
       estimate of every net against sign-off
     - within 20 ps
     - 19 beyond, largest 38.2 ps (output ``fill_ready``; among registers
       25.9 ps at ``u_sched_window/class_match[10]``), mean -9.9 ps, the
       estimate the more pessimistic (miss)
     - 033, own check
   * - no stage predicts a better WNS than the final one
     - every stage
     - holds
     - 033, own check
   * - global-route overflow
     - none
     - 25 tracks over after repair (21 markers), 46 tracks on 44 edges at
       the route stage, all with free tracks (miss)
     - 033, ``make rev5-groute-overflow``
   * - scan chains, shift through every chain
     - every chain shifts
     - 16 chains of 9,783 flops, 1,352 cycles
     - 033, own check
   * - no control output unknown after reset
     - none
     - none, on the RTL, the synthesized and the final netlist
     - 033, own check
   * - mutants caught, coverage
     - 26 of 30, 14 of 20; >= 90%
     - 29 of 30, 19 of 20 (survivors 8 and 106); 99.1% of lines, 98.4% of
       branches
     - 033, sign-off
   * - faults of the mends caught by the bench
     - every mend
     - 6 of 6 fault patches, each with every message it names
     - 033, ``make rev5-faults``
   * - descriptors per cycle, hit latency
     - >= 0.99, <= 12 cycles
     - 1.000, 10 cycles
     - 033, sign-off
   * - equivalence
     - proved
     - the final netlist against the synthesized RTL and the RTL (sign-off
       equiv and rtl; six compare points, of ``free_entries`` and
       ``resend_free[1]``, rest on 64 random runs of 20,000 cycles), the
       placed netlist against the RTL, the delivered netlist against the
       final one
     - 033, sign-off and own runs
   * - power on the bench's workload, TT (estimate)
     -
     - 62.5 mW
     - 033, sign-off

Own checks
----------

The sign-off command does not measure these, so short scripts of the project
do, each seen to fail on a bad input kept in ``tests/cases/``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - script
   * - scan shift through every chain of the stitched netlist
     - ``tests/scan/scan_shift_tb.sv``, ``make scan-shift``
   * - no control output unknown after reset, four-state
     - ``tests/xcheck/reset_x_tb.sv``, ``make reset-x-rtl reset-x-netlist``
   * - clock insertion from the corner pin and skew
     - ``checks/clock_tree.tcl``
   * - SLVT share
     - ``checks/slvt_share.py``
   * - per-layer wire capacitance against the extractor
     - ``checks/rc_correlation.py``
   * - 500 worst endpoints, routed estimate against sign-off
     - ``checks/slack_correlation.py``
   * - no stage predicts a better WNS than the final one
     - ``scripts/correlation_record.py``, ``make correlation-record``
   * - utilization, keep-outs, pin sides, macro orientation, chains, layers,
       and a derivative's outline and spare cells
     - ``checks/layout_check.tcl``
   * - hand-off views against the block: abstract pins, model port timing
       against the budgets, the corners' models in order, chains and
       equivalence of the delivered netlist
     - ``checks/view_lef.py``, ``checks/view_liberty.py``,
       ``checks/view_corners.py``, ``make views-check``

``make signoff`` runs all of them on the final layout through ``make
own-checks``. The descriptor-build, retire and line-state faults in
``tests/cases/`` show that the testbench fails on each (``make wqe-faults``,
outside continuous integration).
