Run 025: the compact derivative's layout
========================================

The compact derivative lays out revision 2's RTL on 161.352 x 106.92 um
(17,251.8 um2, 85.0% of release 1.0's outline) with the release flow and the
settings in ``flow/txsched_compact`` (Plan, section Compact derivative).
This run records its first layouts, the attempts at the global-route overflow
that they left, the spare-cell fault that the plan's review found, the slack
correlation of the final placement with and without the grid change that
removed the overflow, and the layout adopted. Every stage ran with four threads
and detailed routing with eight, and the whole layout takes about five
minutes.

Every timing and drop figure here rests on the typical-only SRAM views and is
an estimate.

The outline goal (17,252 um2) was written into ``signoff/txsched_compact.toml``
after a first floorplan and global placement had been tried on that outline
and before the first routed layout.

First layouts
-------------

The first floorplan stopped in the grid step: with the M6 straps 24 rows from
the south edge, one strap crossed the south edge of the hot RAMs' halo at
y 71.32 um, the halo cut it into pieces, and one piece reached no M7 strap::

    power: VSS rail at y 71.280 um, x 30.402 to 99.144 um, under a M6 strap meets no M7 strap

At 20 rows every M6 strap clears each macro halo. The first routed layout,
without spares, met timing with margin (final WNS +43.0 ps, hold +26.4 ps,
own estimates) and detailed routing left no marker, but 44 gcell edges were
over the adjusted capacity at the route stage and 30 after the repair, all
with free tracks. With the spares the figures were 53 and 26 (the control
below). 25 of the 29 edges in the congestion report lie in the columns of
the M7 strap pairs beside and over the window (x 110.7, 121.5 and 132.3 um,
y 3 to 60 um, and x 46.4 um, y 53 to 57 um), the cause of release 1.0's
overflow on a denser placement.

Attempts at the overflow
------------------------

Each attempt was laid out from the floorplan or from global placement on its
own build folder, with the spares of that time. Overflow is given as edges
and tracks over the adjusted capacity at the route stage and after the
repair stage, and slack as each stage's WNS in ps.

.. list-table::
   :header-rows: 1

   * - layout
     - route stage
     - after repair
     - place
     - tree
     - route
     - final
     - final hold
   * - control
     - 53 / 53
     - 26 / 26
     - -32.5
     - 12.2
     - 11.8
     - 42.1
     - 25.7
   * - 1. blockages over the window's strap columns
     - 65 / 67
     - 42 / 44
     - -32.3
     - 15.8
     - 10.3
     - 39.9
     - 24.4
   * - 1b. blockages over every strap column
     - 8 / 8
     - 2 / 2
     - -25.4
     - 12.0
     - 2.3
     - 24.6
     - 27.8
   * - 2. M3 rail spines under the M7 straps
     - 4 / 4
     - 0
     - -35.7
     - -10.0
     - 18.8
     - 42.1
     - 23.9
   * - 3. window cells padded by two sites
     - 51 / 53
     - 27 / 28
     - -34.3
     - 2.4
     - 14.0
     - 40.7
     - 27.5
   * - spines and fixed spares, final placement (43d709d)
     - 6 / 6
     - 0
     - -24.9
     - 2.5
     - 14.8
     - 39.6
     - 29.0
   * - fixed spares without spines (adopted)
     - 46 / 46
     - 23 / 23
     - -30.6
     - -5.4
     - 21.7
     - 42.1
     - 27.3

1. Partial placement blockages at 50% density, 0.6 um either side of each
   M7 strap pair over the window (x 108 to 135 um, y 0 to 62 um), for global
   placement only. The strap columns held 35 to 37% cell density against 60
   to 65% beside them, and the overflow moved to the next column east
   (x 142.5 um). Over every strap column (1b) the overflow nearly went, but
   final slack fell by 17.5 ps, as release 1.0 found with blockages.
2. The grid change of run 015: an M3 spine 0.018 um wide under each M7 strap
   joins the rails of its net, and every second rail keeps only its V2 onto
   the spine, which halves the M4 and M6 stack pads in the strap columns.
   The floorplan lays 34 spines and cuts 1,965 stacks. The repair's
   incremental global route reports no edge over the adjusted capacity.
3. Two sites of padding on the window's cells, in place of one, changed
   nothing.

On attempt 2's layout, with the own extraction as reference (equal to
sign-off's timing of the same layout to 0.01 ps), the slack correlation had no
endpoint of 500 beyond 20 ps (largest 16.8 ps, mean -6.7 ps, against 18.0 and
-8.2 ps on the control), and ``signoff run signoff/txsched_compact.toml --only
ir`` gave 1.693% on VDD and 1.461% on VSS (control 1.693% and 1.461%), both at
``u_context_tags/u_tag_ram``. The spines raise the drop at the cells' supply
pins, as run 015 found (mean 1.17 to 1.66 mV on VDD, 99th percentile 3.2 to
3.8 mV), well inside the 10.5 mV share below M6. The tree stage reads 10 to
22 ps worse with the spines, and the route stage recovers it, as in run 015.
Only one placement draw of each attempt was laid out.

Spare cells
-----------

The first spare cells were placed at the grid points with the plan's mix and
left movable. The review (Design review, R38) found 14 of 31 clusters
dropped onto tap and end-cap cells, and legalization spreading clusters over
up to five rows. Each cluster now takes a free span of one row, clear of
fixed cells, macro halos and hard blockages, and its cells are
fixed at once, so that legalization moves the other cells around it. The
final layout keeps all 31 clusters of 19 cells in place: 589 cells, 62 of
them flops, 72.8 um2. The layout check at the final stage::

    layout_check: final, 0 misses, utilization 68.9%, 9747 flops on 16 chains, 589 spares in 31 clusters, widest 8.694 um in 1 row, every cell within 18.2 um

With the spines in the grid, two fixed spares stood under a spine, which
blocks the pins of a cell beneath it, and the placement stage stopped on
its check of blocked layers. Treating the spines as obstacles then cost two
clusters.

The check's scan trace, and the view check's, followed at most eight and six
buffers and inverters between a chain's last flop and its port. Hold repair
left up to eight before ``scan_out[15]`` on the derivative's layouts, so both
now follow up to twelve. The cases ``spare_flop_unchained``, ``spare_cluster_moved`` and
``spare_cluster_scattered`` each make the layout check fail
(``make compact-check-cases``).

Slack correlation of the final placement
----------------------------------------

With the spares fixed, the spines and the new placement were signed off
(commit 43d709d, every sign-off check passing), but the own slack
correlation missed badly: 99 of the 500 worst endpoints beyond 20 ps, mean
-14.4 ps, largest -28.1 ps at ``u_go_back_n/entry_psn[1][14]``, the estimate
the more pessimistic. The worst endpoints are go-back-N PSN registers and
window allowances fed by long top-level nets across the window. Their global
routes run on M4 where the detailed router takes M6 (``net4409``: 56.7 um of
M6 routed, the global route mostly M4), and M4 has 0.1737 fF/um in the
flow's values against 0.1426 on M6, so the estimate reads these nets 10 to
27% high. The per-layer totals still agree within 3.1%. Three changes of the
global route's reserves, each a full layout from floorplan on the same
settings otherwise, were tried against it:

.. list-table::
   :header-rows: 1

   * - layout
     - overflow, route stage and after repair
     - final WNS
     - beyond 20 ps
     - mean, largest
   * - spines, final placement (43d709d)
     - 6, 0
     - 39.6
     - 99
     - -14.4, -28.1
   * - spines, M3 to M6 reserve 0.15 instead of 0.25
     - 2, 0
     - 40.2
     - 61
     - -10.2, -28.8
   * - spines, M4 reserve 0.40
     - 12, 3
     - 24.1
     - 8
     - -11.4, -29.5
   * - spines, M4 reserve 0.40 and M6 0.15
     - 6, 0
     - 44.7
     - 28
     - -9.0, -24.3
   * - no spines, final placement (adopted)
     - 46, 23
     - 42.1
     - 1
     - -7.5, -23.3

Taking the route stage's extraction for the 59,087 nets that the eco stage
leaves with their pins and wires, as revision 2's ECO does, put every
endpoint of the spines' layout within 8.6 ps of sign-off. That replaces the
estimate by the extraction for nearly every net, so the check would no
longer time the layout before extraction, and it is not adopted. Without the
spines the same placement misses the correlation by one endpoint
(``u_context_pipe/op_credits[2]``, 23.3 ps) and keeps 23 edges of overflow.
The plan adopts a grid change only where the overflow, the slack
correlation and the drop pass on one layout, so the adopted layout has
release 1.0's grid, and both misses stand in ``signoff/pending`` with these
attempts.

The adopted layout
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 161.352 x 106.92 um, 17,251.8 um2
   * - rows, macros, halos and channels
     - 12,074.1, 3,487.8 and 1,689.8 um2
   * - synthesized cells
     - 50,771 (6,896.5 um2 by the cells' outlines)
   * - global placement, rows filled (padding aside)
     - 66.0%
   * - placed utilization of the die, at the final stage
     - 68.9%
   * - spare cells
     - 589 in 31 clusters, 62 flops, every cell within 18.2 um
   * - global-route overflow, route stage and after repair
     - 46 and 23 edges, one track each, all with free tracks (miss)
   * - detailed-route markers
     - 0
   * - stage WNS, place, tree, route, eco, final (own timing)
     - -30.6, -5.4, +21.7, +41.6, +42.1 ps
   * - final hold, own timing
     - +27.3 ps

The layout is byte for byte that of the trial without spines. Its sign-off
and own checks are in run 026.
