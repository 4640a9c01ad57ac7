Run 015: rail spines under the M7 straps
========================================

The overflow left after run 014 lies on horizontal gcell edges in the
columns of the M7 straps over the window (x 120.8 to 122.0 um and 131.7 to
132.8 um, y 9 to 44 um). In the gcell grid of that routed block every strap
column uses about two more M4 tracks and 2.4 more M6 tracks than the columns
beside it, and its M7 is full. Each rail reaches every M7 strap of its net
through a stack, one every 0.54 um along the strap. Even when it is narrowed
to single cuts, the stack keeps an M4 pad of 0.084 by 0.024 um and an M6 pad
0.054 um square at the rail, and each pad takes one to three tracks of its
layer from the gcell. The number of cuts along the rail does not change
this, because these pads lie along the rail on horizontal layers.

The grid now joins the rails of each net under every M7 strap on an M3 spine
0.018 um wide. The spine runs from the first to the last rail of each
unbroken run. Only every second rail keeps the stack above M3, and the other
rails keep a single V2 onto the spine. The first and last rails of a run keep
their stacks, and so do the rails under an M6 strap. The floorplan lays 36
spines and cuts 2,425 stacks. The route stage then narrows 2,714 stacks,
where it narrowed 5,139 before. The narrowing step now counts only straps
that run along the rails as straps of a layer in between, so that the spine
does not hide the V3 of a stack.

::

    power: 36 M3 spines under M7 straps, 2425 rail stacks cut to a single via onto them
    power: 2714 rail stacks under M7 straps narrowed to single cuts, 1 rail-long fills removed
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
    route: wns 16.9 ps, tns 0.0 ps, worst hold 10.0 ps

These draws use the netlist of the descriptor change (commit 262e5bc),
before the reset and retire changes, with four threads for every step. The
control is therefore the unchanged flow on that netlist, and run 014 is
shown for reference only. Draws 2 and 3 set the seed
of global placement. The swap row lays the spines at the start of the route
stage on the control's tree-stage database of draw 1, so it shares that
placement and clock tree. Global placement came out the same with and
without the spines, and the placements part at the placement stage.
Overflow is given in edges and tracks over the adjusted capacity, and slack
is the stage's WNS in ps.

.. list-table::
   :header-rows: 1

   * - run
     - overflow, first pass
     - overflow after repair
     - place
     - tree
     - route
     - final
   * - run 014 (earlier RTL)
     - 25 / 25
     - 16 / 16
     - -39.5
     - 21.9
     - 21.8
     - 43.0
   * - control, draw 1
     - 112 / 132
     - 106 / 119
     - -45.0
     - 36.0
     - 14.4
     - 44.0
   * - spines, draw 1
     - 19 / 23
     - 15 / 18
     - -32.7
     - 13.2
     - 16.9
     - 30.0
   * - swap, draw 1
     - 33 / 38
     - 12 / 15
     - (-45.0)
     - (36.0)
     - 29.6
     - 50.8
   * - control, draw 2
     - 58 / 58
     - 32 / 32
     - -40.9
     - 22.0
     - 23.6
     - 41.5
   * - spines, draw 2
     - 5 / 5
     - 4 / 4
     - -38.6
     - -1.4
     - 25.0
     - 47.6
   * - control, draw 3
     - 38 / 38
     - 19 / 19
     - -41.4
     - 4.0
     - 12.0
     - 31.9
   * - spines, draw 3
     - 1 / 1
     - 1 / 1
     - -34.2
     - -4.0
     - 6.8
     - 29.4

Over the three draws the first-pass overflow fell from 76 to 10 tracks on
average and the overflow after repair from 57 to 8. The final WNS averaged
39.1 ps for the control and 35.7 ps with spines, a difference well inside
the spread of the draws. On the shared placement the spines gained 6.8 ps.
The tree-stage WNS was lower with spines in all three draws (18 ps on
average), and the route stage recovered it each time. The detailed router
left no marker in any run. The 14 edges that remain in draw 1 lie in the
strap column at x 132.3 um, y 40 to 47 um.

The static drop below M6 was estimated with analyze_power_grid on the routed
databases. The analysis used the flow's RC values and the typical libraries,
with ideal supplies along the sixteen M9 pin shapes of each net. M6 to M9
and V6 to V8 were then made ideal, so that the drop left at each cell is the
part below M6. The first set of powers is the per-instance workload power
that sign-off computed for the draw 1 layout with spines. Control cells
missing from that set kept their computed power. The second set uses the
default activity for every cell. Drops are in mV, VDD and then VSS, and
10.5 mV is the share below M6.

.. list-table::
   :header-rows: 1

   * - run
     - powers
     - worst cell
     - 99th percentile
     - mean
   * - control, draw 1
     - workload
     - 6.7, 6.8
     - 2.7, 2.8
     - 0.73, 0.74
   * - swap, draw 1
     - workload
     - 6.5, 7.0
     - 3.1, 3.4
     - 1.06, 1.12
   * - spines, draw 1
     - workload
     - 6.2, 7.5
     - 3.3, 3.6
     - 1.09, 1.15
   * - control, draws 1 to 3
     - default activity
     - 10.4 to 15.8, 10.0 to 16.6
     - 6.8 to 7.7, 6.9 to 7.8
     - 2.0 to 2.2
   * - spines, draws 1 to 3
     - default activity
     - 11.9 to 14.1, 13.2 to 14.9
     - 8.7 to 9.5, 9.3 to 10.0
     - 2.9 to 3.4
   * - swap, draw 1
     - default activity
     - 16.7, 16.1
     - 8.7, 9.3
     - 2.9, 3.1

The spines raise the mean drop below M6 by about half and its 99th
percentile by a fifth to a quarter, because the remaining single-cut stack
carries two rails. With the workload powers the worst cell stays near
7 mV and within the share. With the default activity the worst cell goes
over the share with or without spines. The control's tree-stage database,
which still has the full via arrays, reads 8.6 mV there, so the narrowing at
the route stage already spends part of this share. Sign-off on the draw 1
layout with spines, ``signoff run signoff/txsched.toml --only drc,ir``::

    PASS  ir   drop/VDD: 2.0663 % (at most 3), 14.5 mV at u_context_pipe/u_hot_ram_1/u_macro (101.322, 98.616)
               drop/VSS: 1.8257 % (at most 3), 12.8 mV at u_context_pipe/u_hot_ram_1/u_macro (101.322, 99)
    PASS  drc  0 violations; the deck ran on 44 of the die's 216 windows

The total drop is that of run 014, because the worst point is still at the
hot-state register files. Every drop figure rests on the typical-only SRAM
views and is an estimate. The split below M6 comes from the flow's own
analysis, because sign-off gives only the total.

Three draws do not bound the slack effect, and no whole sign-off was run on
these draws.

The spines were then laid on the final netlist (commit 537b2de's RTL) with
the project's thread counts, four for placement and eight for routing, beside
run 016, which has the same netlist and flow without them.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow at the route stage
     - after repair
     - place
     - tree
     - route
     - final
     - slack correlation
   * - run 016, no spines
     - 18 / 18
     - 7 / 7
     - -36.5
     - -4.3
     - 8.8
     - 26.7
     - 0 beyond 20 ps, largest 16.6
   * - spines
     - 0
     - 0
     - -30.1
     - 4.4
     - 10.1
     - 41.2
     - 1 beyond 20 ps, largest 23.7

With the spines the global routes meet the adjusted capacity everywhere, and
final slack is 14 ps better. The slack correlation, however, misses on that
layout. Its worst endpoint (``u_sched_window/leave_line[0]``) is 62.2 ps on
the estimated parasitics and 85.8 ps on OpenRCX's, both timed by the
sign-off's timer. Nearly all of the 23.7 ps lies in the data path through
the window, where the estimate gives each net about 10% more capacitance
than the extraction, while the per-layer totals agree within 3.3%. Global
routes that must keep within the capacity of the strap columns detour
around them, and the detailed router takes shorter ways. Eight endpoints are
beyond 15 ps on that layout against two without spines.

The spines are not adopted. The correlation is a hand-over target, while the
seven edges that run 016 leaves over by one track each have free tracks and
detailed routing closes on them with no marker. The grid change stays in
this record, and global_route_overflow stays in the pending list with the
figure of run 016.
