Run 003: global-route overflow
==============================

Global routing is judged before detailed routing, with layer reserves of 0.45
on M2, 0.25 on M3 to M6 and 0.35 on M7. The route stage keeps the routes after
global routing and the congestion reports of the first pass and of the pass
after repair.

In run 002, 868 of the nets on congested edges belonged to
``u_sched_window`` and 976 to the top level. The edges clustered at x 120 to
140 um and y 0 to 40 um, where the placer had packed the window's entries and
match buses. Routability-driven global placement, on from run 003, inflated
nothing, because the placer's own congestion estimate stayed under its target.
Each ``sched_window`` cell was padded by one site on either side from run 003
and each ``line_state`` cell from run 004. This moved the worst cluster, and
the remainder is spread thin, at most one track on an edge.

::

    [INFO GRT-9010] 235 gcell edges exceed the adjusted capacity by 250 tracks; all have free tracks.    (run 002)
    [INFO GRT-9010] 86 gcell edges exceed the adjusted capacity by 86 tracks; all have free tracks.      (run 003)

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first pass (tracks)
     - after repair (tracks)
     - router markers
   * - 002
     - none
     - 250
     - 171
     - 0
   * - 003
     - window cells padded
     - 86
     - 60
     - 0
   * - 004
     - line-state cells padded, port buffers
     - 102
     - 85
     - 0
   * - 007
     - new outline
     - 77
     - 59
     - 0
   * - 008
     - same settings
     - 68
     - 59
     - 0
   * - 009
     - macro straps at 2.16 um
     - 119
     - 119
     - 0
   * - 011
     - new synthesis
     - 183
     - 154
     - 0

Every edge that overflows still has free tracks, and detailed routing closed
with no marker each time. The remaining edges lie west of the pins of
``u_hot_ram_0`` by the north edge, at the descriptor pins on the south edge
and over the window (x 120 to 140 um). The placement of run 004 read 40 tracks
with the platform's reserve of 0.25 on every layer. The overflow is not
closed, and it doubled from run 008 to run 011 with no change of settings
beyond the grid and the synthesis.
