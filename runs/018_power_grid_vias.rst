Run 018: the grid's failed via stacks in release 1.0
====================================================

The power grid step of release 1.0 (run 017) writes a failed-via report of
272 entries, all obstructed: 255 stacks from the M2 rails to the M7 straps
and 17 connects from the M2 rails to the M6 straps. The report was read
entry by entry against the floorplan and final databases of run 017, the
floorplan log and the sign-off IR results of the same layout. No layout was
made and the grid was not changed.

Every entry lies on a rail under a core M6 strap of its own net, that is on
the ground rails at y = 6.48 + 10.8k um and the power rails three rows above
them. pdngen lays no stack from a rail through a strap of a layer in between
(run 002), so each crossing of such a rail with an M7 strap of its net is
reported. These are the 255 M2-to-M7 entries. ``rail_stacks_under_straps``
then lays exactly these stacks itself: its 1,020 vias are 255 stacks of V2
to V5, and in the final database each of the 255 places holds a stack from
the rail to the M6 strap and a V6 from the strap to the M7 strap. The route
stage narrows them to single cuts, as it does every rail stack under an M7
strap.

The 17 M2-to-M6 entries are the connects that let pdngen finish, one via
array along the whole rail. On 13 rails the M6 strap covers the rail from
end to end and the array was laid (52 arrays), and the flow removed it again.
The 17 reported rails are the others. Each ends at a macro halo, while its
M6 strap stops at the outer edge of the last M7 strap of its net before that
halo, so the strap is 2.9 to 8.3 um shorter than the rail at one end or both.
After pdngen the grid check finds these 17 rails and nothing else cut off
(7 parts of VDD with 42 cell pins and 10 of VSS with 64), and after
``rail_stacks_under_straps`` has laid their 104 stacks it finds every shape
of both nets connected. Sign-off's grid check of run 017 passes with no pin
or shape cut off. The grid therefore stands on the flow's own stacks at
every reported place, and the report lists the places where the flow
expects pdngen to fail.

::

    violation type: Obstructed - core - M2 -> M7
            srcs: net:VDD
            bbox = (3.1000, 7.2810) - (3.6440, 7.2990) on Layer -
    violation type: Obstructed - core - M2 -> M6
            srcs: net:VDD
            bbox = (0.0000, 82.8810) - (17.9820, 82.8990) on Layer -
    power: 52 rail-long via arrays under M6 straps replaced by 1020 vias at the M7 straps
    power: 5139 rail stacks under M7 straps narrowed to single cuts, 1 rail-long fills removed

The entries fall into five regions. The M7 straps stand in pairs, ground at
x = 2.7 + 10.8k um and power 0.67 um east of it, with k from 0 to 15. Drops
are those of the cell pins on the region's reported rails, from sign-off's
static analysis of run 017 (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``),
VDD then VSS.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 8 22 20

   * - region
     - rails (y, um)
     - M2-M7 stacks
     - M2-M6 arrays
     - strap pairs
     - drop, worst and mean (mV)
   * - south of the bitmap, die-wide rails
     - 6.48 to 39.69, 8 rails
     - 128
     - 0
     - all 16
     - 2.33 and 0.76, 2.53 and 0.63
   * - east of the bitmap, rails from its halo (x 10.37) to the east edge
     - 49.68 to 61.29 and 71.28, 5 rails
     - 75
     - 5
     - k = 1 to 15
     - 1.74 and 0.89, 2.23 and 0.82
   * - below the north row, from the parked RAM's halo to the static RAMs'
     - 72.09, 1 rail
     - 8
     - 0
     - k = 3 to 10 (power only)
     - 1.37 and 0.73
   * - west of the parked RAM, from the west edge to its halo (x 17.98)
     - 82.08 to 115.29, 8 rails
     - 16
     - 7
     - k = 0 and 1
     - 1.12 and 0.56, 1.40 and 0.60
   * - from the parked and tag RAMs to the halo of hot RAM 0 (x 86.78)
     - 82.08 to 115.29, 8 rails
     - 28
     - 5
     - k = 3 to 7 at y 82, k = 5 to 7 above
     - 3.79 and 1.49, 2.65 and 1.08
   * - all
     - 30 rails
     - 255
     - 17
     -
     - 3.79, 2.65

.. figure:: txsched_grid_vias.png

   Run 017: the 255 reported M2-to-M7 stacks (blue), the 17 rails whose
   M2-to-M6 array was reported (green), the M6 and M7 straps, and the static
   drop of each 1 um by two-row bin of cell pins, the worse of VDD and VSS.

The IR map shows nothing at the reported places themselves. The cell pins on
the 30 rails drop 0.87 mV on VDD and 0.75 mV on VSS on average, against 1.00
and 0.95 mV on the other rails. The one region that
stands out is the last, between the parked and tag RAMs and hot RAM 0. There
the rails run on for 7.5 um (VDD) and 8.2 um (VSS) past the outer edge of
the last M7 strap of their net to the halo of hot RAM 0, and the cells at that end carry
the highest drop of any standard cell in the block, 11.24 mV on VDD and
9.99 mV on VSS at x 86.2 to 86.7 um, y 83.4 to 83.7 um, in the rows just
above the reported rails at y 82.1 and 82.9. All 71 VDD cell pins over 5 mV
lie in the rows from y 72.6 to 84.0 um between the parked RAM and hot
RAM 0. The block's worst node stays the pin of hot RAM 1, and the whole
sign-off run of the same layout passes:

::

    PASS  ir   drop/VDD: 2.0667 % (at most 3), 14.5 mV at u_context_pipe/u_hot_ram_1/u_macro (101.322, 98.616)
               drop/VSS: 1.826 % (at most 3), 12.8 mV at u_context_pipe/u_hot_ram_1/u_macro (101.322, 99)

No fix is needed for release 1.0, since no reported place lacks its stack.
Two changes are listed for a later release and were not tried:

- an M7 strap pair, or stacks on the rails' last 7.5 um, west of hot RAM 0's
  halo at x 84 to 86 um, for the pocket of 11.2 mV cell drop;
- a check in the power grid step that every entry of the failed-via report
  holds one of the flow's own stacks, so that a new kind of entry stops the
  floorplan instead of passing unread.

What was run: the failed-via report, the floorplan and route logs of run 017
and the power nets of its floorplan and final databases were compared by
script, and the drop at the cell pins was taken from sign-off's IR files of
the same run. ``scripts/grid_image.py`` drew the figure from the report, the
final DEF and those files (``make grid-image`` after ``make signoff``).
Not run: no analysis of the drop below M6 alone (the split against the
10.5 mV share is still not measured), no current-density check of the
single-cut stacks, and no layout with either change above.
