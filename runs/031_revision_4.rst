Run 031: revision 4 as a second metal-only change, on revision 3
=================================================================

Revision 4 counts every dropped doorbell and event once, at a fixed lag, and
reads ID 0x5458_5304 (Interface specification, section Registers, Revision
4; Plan, section Revision 4). This run builds it from revision 3's final
routed database, whose DEF is that of runs 029 and 030 (md5 c51b256d...),
signs it off with ``signoff/txsched_compact_rev4.toml`` and runs every own
check on it. Every timing, power and drop figure rests on the typical-only
SRAM views and is an estimate.

Function
--------

The RTL patch replaces each unit's 3-bit backlog by a 2-bit register of the
cycle's number of drops, which the counter adds. The model and bench patches
are described in the Verification plan, section Revision 4. The directed
cases run inside the ``counters`` run, so the design file keeps its twelve
runs. ``make rev4-case-on-rev3`` runs the bench's drop stream on revision 3's
RTL and on revision 4's::

    revision 3: BENCH FAIL
    revision 4: BENCH PASS
    ERROR ... case drop_stream, the example of Revision 4: 15 parked doorbells that overflow as a fill replays them,
      beside 200 doorbells of count 0, read as 199 of 215 drops, 16 lost
    ERROR ... case drop_stream, after 3124 doorbells and 2576 events dropped in 3304 cycles: DOORBELLS_DROPPED reads
      2900, expected 3124, 224 lost

Revision 4 counts the 215 and the whole stream exactly. ``make rev4-faults``
catches all twelve fault patches of ``eco/rev4/faults``: each of the six
sources left out of the count, the lag one cycle longer, ERROR_STATUS set
from bit 0 alone, bit 1 of either number without reset, the carry into bit 2
lost, and ID left at 0x5458_5303.

Revision 3's bench was mended in this run as well (Verification plan,
section Revision 3): its isolated reads are placed at the exact capture edge,
the window's rejected insert is caught, and a fault one cycle early was
added. ``make rev3-faults`` catches 18 of its 20 faults; the resend counts and
the retire stay uncaught. ``make rev3-formal`` proves with sby that the
register bridge performs two accesses at least five core edges apart, on
which the retire's case rests, and refutes the false six-edge spacing of
``tests/cases/rev3_formal_gap6.patch``. That the retire is alone only in the
cycles that this spacing hides rests on simulation: a proof over the whole
core, and one that the resend counts are always accompanied, were stopped
undecided after 45 minutes each and are not kept. Revision 3's function
checks with the mended bench passed on its own configuration
(``signoff run signoff/txsched_compact_rev3.toml -j 6 --record --only
lock,design,bench,coverage,mutants``, 18 minutes beside an equivalence run):
bench 16 of 16 (the runs took 42 s together), coverage 99.47% of lines and
98.72% of branches, mutants 29 of 30 and 18 of 20, survivors 8, 98 and 107.
The recorded figures of ``runs/signoff.csv`` did not change.

ECO stage
---------

``make rev4-eco`` (about 25 s for the stage) placed the change, written gate
by gate in ``eco/rev4/change.v``, on revision 3's free spares and routed the
changed nets with every other wire held::

    spare_assign: 30 gates and 2 new flop(s) on spares, 2 tap buffer(s), 1 buffer(s) of long nets, reach 48 um
    cells added 0, cells removed 0, start cells moved 0, spares used 35, nets routed again 81, other nets moved 0
    layers allowed M2-M7
    shapes added and taken off  +M2 291, -M2 245, +M3 297, -M3 102, +M4 301, -M4 24, +M5 161, -M5 1, +M6 14, -M6 3,
      +M7 4, -M7 1, +VIA12 186, -VIA12 164, +VIA23 271, -VIA23 133, +VIA34 240, -VIA34 32, +VIA45 285, +VIA56 12,
      +VIA67 5
    routing violations 0
    spare_eco_check: 10 flop input(s) and 9 moved pin(s) equal the change over 4098 input vectors, 35 spares in their cones

The stage came there in these steps, each judged at its global route:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - result
   * - the change as assigns, synthesized for area onto the spare masters
       (46 gates and 8 port buffers, 10 ``AOI21x1`` and 13 ``INVx1``)
     - synthesis joins equal outputs by assigns instead (tools change), but
       the assignment fails: an ``AOI21x1`` near the counters finds no free
       spare within 40 um
   * - the change written gate by gate on the masters that the clusters
       still hold, the units' NOR gates as paired ``AOI22x1``, ID bit 2 as an
       ``AO22x1``
     - assigned, but the plan's carry (the increment net's pins moved to the
       new carry, the upper bits' reads of bits 0 and 1 tied high) misses
       setup by 35 to 49 ps: its gates drift to clusters 30 um from the
       counters
   * - ends on tapped nets under 200 ps weighted, the other gates held at
       their settled places while a gate is matched, reach 48 um
     - the plan's carry still misses by 48.2 ps (doorbells) and 29.2 ps
       (events): two gates and two 20 um wires ahead of the 30-stage ripple
   * - the new carry takes the live pins of the ripple's own carry net into
       bit 2
     - +14.9 and +22.4 ps, routed clean (76 nets)
   * - the carry as ``AOI21x1`` with an ``INVx4``, the counters' bit gates as
       paired ``OAI22x1`` and ``AOI22x1``
     - +12.0 and +41.7 ps: the doorbell drop register's QN net carries the
       new loads before the ripple
   * - taps under 110 ps through a buffer, the AND nets of the carries direct
     - +47.3 and +53.7 ps at global route
   * - the register block's reset read through a buffer (sign-off's
       electrical check had found its slew at 0.37 ns over 0.32 ns on 26
       pins)
     - +47.2 and +54.0 ps at global route, +50.2 and +50.1 ps extracted,
       81 nets, adopted

``make rev4-eco-cases`` shows the stage failing on its three bad inputs::

    rev4-eco-cases: rev4_eco_two_layers caught: 420 shapes of changed nets changed outside M2-M3: {_03395_ +M4} ...
    rev4-eco-cases: rev4_eco_unheld caught: 6 nets outside the change moved (the change cannot be routed without
      moving another), first _04703_ _05857_ _06103_ ...
    rev4-eco-cases: rev4_eco_xor_chain caught: spare_assign: FAIL gate \change/xor_0 (XOR2x1_ASAP7_75t_L) at
      (69.6, 45.0) finds no free spare within 48 um; the 8 free ones within reach go to other gates of the change

``make rev4-groute-overflow`` closes the stored routes again and finds 18
congestion markers in a report byte for byte revision 3's, so the ECO's
incremental global route added none. Revision 3 rebuilt from the changed
stage scripts in a folder of its own (``REV3_DIR=build/rev3_check``) gives
its signed-off DEF byte for byte (md5 c51b256d).

Sign-off
--------

``signoff run signoff/txsched_compact_rev4.toml --record`` took 26 minutes,
alone on the machine, and wrote revision 4's rows of ``runs/signoff.csv``::

    SIGNOFF PASS txsched_compact_rev4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=50581 die_area_um2=17252 cell_area_um2=8338.5 wire_length_um=3.9041e+05 power_mw=62.644
      period_ns=1.2 setup_slack_ns=0.046214 hold_slack_ns=0.004871 ...
    PASS  frozen   11 of 11 items passed (ports, pins, pin_order, outline, placement, base_layers, clock_tree,
                   layer/M8, layer/M9, layer/V7, layer/V8: 0 changes each)
    PASS  goals    cells_moved 0, cells_added 0, cells_removed 0, cells_resized 0 (at most 0), nets_rerouted 81
                   (at most 160), die_area_um2 17252 (at most 17252)
    PASS  ir       drop/VDD 1.6929 % (at most 3), drop/VSS 1.4609 %
    PASS  mutants  29 of 30 caught (3 others proved equivalent, 2 set aside); control 18 of 20
    PASS  coverage lines 99.465 %, branches 98.722 %
    PASS  rtl      7 of 7; not a full proof: 5 of 30155 compare points rest on 20000 random cycles
                   (u_sched_window.free_entries[0..4], as on the derivative)

The run before it, without ``--record``, gave the same 29 passes and failed
``record`` only, because the file had no rows for revision 4 yet. A first
run of the layout checks alone found the register block's reset over the
slew limit (0.3717 ns at SS on 26 pins, limit 0.32 ns) and 65 registers of
the rtl check without a partner, because bit 1 of each number sits in a
spare flop that keeps the spare's name. The reset took a tap buffer in the
ECO stage, and a ``[[retimed]]`` entry names the two drop registers of the
RTL, whose loads the check then proves or, for five points unrelated to the
change, runs at random.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +46.2
     - +27.6
   * - func, TT
     - +243.2
     - +12.6
   * - func, FF
     - +302.5
     - +4.9 (``fill_data[133]`` to ``fill_word[133]``)
   * - shift, SS
     - +894.3
     - +27.6
   * - shift, FF
     - +1,037.2
     - +4.9

Against revision 3 (run 029) setup at SS lost 0.7 ps and hold at FF 0.1 ps,
both on paths that the change does not touch: the worst hold path's two clock
arrivals moved by 0.1 to 0.2 ps with the parasitics of the new wires. The
clocks check found the port registers of ``clk_core`` within 11.2 ps at SS,
the worst clock slew 28.1 ps, and 9,755 clock pins in each mode. Mutants 8,
98 and 107 survived, as on revision 3; none lies in the drop logic.

Own checks
----------

``make rev4-own-checks``::

    clock_tree: clk_core at final, 9681 sinks, insertion 231.7 ps (limit 350), earliest 211.1 ps, skew 20.6 ps (limit 80)
    slvt_share: 1457 of 58870 cells are SLVT (2.5%, limit 25%), LVT 57413, RVT 0
    rc_correlation: every layer within 5% (block +0.1%)
    slack_correlation: 500 worst endpoints, mean difference +0.1 ps, largest +4.0 ps at
      u_ahb_regs/events_dropped_count[30]$_DFF_P_/D, 0 beyond 20 ps
    layout_check: final, 0 misses, utilization 68.9%, 9747 flops on 16 chains, 589 spares in 31 clusters, ...,
      106 of them used
    SCAN SHIFT PASS: 16 chains, 1346 cycles
    RESET X CHECK PASS: 425 samples, no unknown control output after reset (RTL and both netlists)
    views-check: PASS

The first views check ran the equivalence checker on the delivered netlist
against the RTL and was stopped; as for revision 3, the delivered netlist is
proved equal to the final netlist (``EQUIVALENCE_GOLDEN``), and
``views-check`` then passed. ``runs/txsched_rev4_correlation.rst`` holds the
correlation tables against sign-off's timing. The layout check reads both
revisions' used-spare lists and the ECO stage's list of tied pins
(``eco_rev4.ties.tsv``), and holds every other spare to the spare plan. ``make rev4-dead-cells-case`` shows the dead-cell
list failing on a dead cell with an undriven input.

Equivalence
-----------

``make rev4-equivalence`` ran the equivalence checker on the final netlist
against revision 4's RTL, with the hints of the derivative's and revision 4's
syntheses and 5,400 s of budget. It ended undecided after 3,714 s, when the
search for a relation between the registers used up its share::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 3714 s;
      no-proof no relation between the registers was found
    diagnosis: registers without partner (none found): golden _43865_[0], golden _44133_[1], golden _44282_[1],
      candidate spare_0_17 and 67 more

A second run with the derivative's hints first and the search held to
registers that moved, with a budget of 3,600 s, ended undecided at once::

    Verdict: INCONCLUSIVE (exit 2): no-proof the registers are not those of the golden moved over like gates
      (search: moved)

A third run with the derivative's hints alone, eight threads and 4,800 s
ended undecided after 3,069 s in the same way (5,727 registers of the
reference stayed unknown).

This is a miss of the own proof, as for revisions 2 and 3. The checker's
setting that takes registers with no path to an output as spares was tried
first and refused, because it asks that every register have an asynchronous
reset, and this design's resets are synchronous. Sign-off's equiv check
proves the final netlist equal to revision 4's synthesized RTL with the six
backlog flops and the two spare flops unmatched, so no compared point rests
on the backlogs, and its rtl check compares the final netlist with the RTL
itself (above).

DRC draws
---------

``make rev4-drc`` ran the sign-off DRC alone with seeds 1 to 10, each into
its own folder, one at a time, and every draw gave PASS.
``make rev4-drc-windows`` counts them with the sign-off draws::

    together: 139 of 187 windows (74%), columns and rows of 9.49 x 9.72 um from the southwest corner
    away from the 8 macros: 135 of 151 windows (89%); 36 windows lie more than half under macros, 4 of them checked
    crossed by the 81 named nets: 91 of 97 windows checked
      unchecked: 0,5 0,6 2,0 2,6 4,4 11,3

A new user's build
------------------

In a new clone of commit d25478b, ``make rev4-views`` from an empty build
folder built the derivative, revision 3 and revision 4 and wrote and checked
revision 4's views in 10 min 44 s on the idle machine (``views-check:
PASS``). The derivative's DEF came out byte for byte that of its release
(md5 499683bd), revision 3's that of runs 029 and 030 (c51b256d), as the two
ECO stages require of their starts, and revision 4's that of the working
build (7665fe28).

Continuous integration
----------------------

``.ci/run`` from a clone of commit 6d39cbf, with an empty HOME, on an idle
machine: exit 0 in 15 min 53 s. Revision 4's function checks (lock, design,
bench, coverage, mutants) ran on six threads beside release 1.0's function
checks and flow, then revision 3's and revision 2's benches, the derivative's
early flow and every own check's bad input, the dead-cell case and revision
3's bridge proof with its refuted case among them.

Unchecked
---------

- The equivalence checker's own proof of the final netlist against the RTL
  is undecided (above).
- The DRC deck samples windows. After ten draws, 6 of the 97 windows that the
  changed nets cross stay unchecked: two lie mostly under the bitmap RAM
  (0,5 and 0,6) and four away from the macros.
- The release run of release 1.4, from a clean checkout, is still to be
  made. Release 1.0, revision 2, the derivative and revision 3 were not
  signed off again in this run; revision 3 was rebuilt byte for byte.
- Revision 3's bench misses two of its 20 faults, and revision 4's bench does
  not place the retired head's drop or reach the 2^32 wrap (Verification
  plan, section Revision 4).
