Run 002: M6 straps of the power grid
====================================

The grid was planned with M6 and M7 straps over the whole core. With M6
straps over the standard cells, pdngen stopped on the rails under each strap
pair:

::

    [WARNING PDN-0178] Remaining channel (0.0000, 5.9310) - (173.6100, 7.8390) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The earlier grid had therefore laid M6 over the macros only.

M6 is horizontal in the ASAP7 LEF and runs along the M1 and M2 rails. pdngen
joins a rail to M7 by one via stack at each crossing with an M7 strap, and it
lays no stack through a strap of a layer in between. A rail under an M6 strap
thus reaches no M7 strap along its whole length, and the channel that pdngen
reports is exactly the pair of rails under the two straps. A strap that covers
a rail of the other net would short it. Given a connect from M2 to M6, pdngen
joins the rail to its strap, but as one via array 193 um long
(``VIA23_1_2477_78_78``), which lays wrong-way bars on M3 and M5 across the
die and would cut every vertical track twice in each 10.8 um.

Each M6 strap is now 0.288 um wide and centred on a rail of its own net,
ground 24 rows in and power three rows above it, at a pitch of 40 rows
(10.8 um). The width is the widest in the layer's width table that keeps
0.072 um from the next rail's via stack. The M2-to-M6 connect stays so that
pdngen finishes, and after pdngen the flow removes the rail-long arrays and
lays the ordinary rail stack (V2 to V5, with pdngen's fill shapes) at every
M7 strap of the rail's net. It stops with an error if a rail under a strap
meets no M7 strap. Every connect through V6 has a cut pitch of 0.078 um,
because the rule deck asks 45 nm between V6 cuts where the LEF allows 34 nm.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run 002
   * - M6 straps over the standard cells
     - none, macros only
     - 24 across the core
   * - entries in pdngen's failed-via report
     - 7
     - 362, each M2-to-M7 entry (346) then given a stack
   * - ``check_power_grid`` on VDD and VSS
     - not run
     - all shapes connected
   * - router markers from the grid
     - 262 Rect Only on M5 (stacks without fill)
     - 0

The 362 entries were compared one by one with the stacks laid. The 16
M2-to-M6 entries are the arrays that are replaced. The 7 entries of the
earlier report lie on one ground rail (y 85.86 um) below the macro halos,
where the earlier DEF has stacks, so that report and that DEF came from
different runs and were not followed further. The grid's static drop was not
analysed here, and the first figure came from the whole sign-off run 008.
