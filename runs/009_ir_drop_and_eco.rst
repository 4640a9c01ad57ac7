Run 009: static IR drop, the denser grid and the first repair after routing
===========================================================================

The whole sign-off of run 008 found the static drop over the 3% limit on
both nets, with ideal supplies at the eight M9 pin shapes of each net:

::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.9661 % (at most 3), 34.8 mV at u_context_pipe/u_hot_ram_1/u_macro (101.7, 98.616)
          fail drop/VSS: 3.4274 % (at most 3), 24 mV at u_context_pipe/u_hot_ram_1/u_macro (101.7, 99)

The lowest VDD nodes of that run are all macro pins: ``u_hot_ram_1`` at
665.2 mV, the tag RAM at 670.4 mV, ``u_hot_ram_0`` at 673.2 mV, the bitmap at
682.4 mV and the three static RAMs at 685.6 to 686.8 mV. The worst standard
cell sits at 688.9 mV (1.6%). The drop is therefore in the path into the
macros: the M4 pin stripes reach M5 macro straps of 0.12 um at a 4.32 um pitch
(two of each net over an 8.36 um register file), M6 straps at 4.32 um, one M7
strap pair over each register file, and an M8 and M9 mesh at 21.6 um.

Run 009 halved the M8 and M9 pitch to 10.8 um, widened the macro M5 straps to
0.216 um and halved the macro M5 and M6 pitch to 2.16 um. The north pins and
the paths past the register files then no longer routed over the macros as
global routing had assumed, and both the overflow and the slack correlation
broke. Run 010 put the macro strap pitch back to 4.32 um and kept the mesh and
the wider M5 straps. Run 010 also went back to the reset bound from the ports
with no end, which the constrained check of run 008 asked for, and closed at
-8.0 ps on ``rst_fabric_n`` to ``ahb_hreadyout``, the 200 ps left by the
1.0 ns output delay less the 80 ps of clock arrival counted at the input. Run
011 was laid out from a new synthesis with the same flow and closed at
+41.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
     - run 010
     - run 011
   * - M8 and M9 pitch (um)
     - 21.6
     - 10.8
     - 10.8
     - 10.8
   * - macro M5 strap width, macro strap pitch (um)
     - 0.12, 4.32
     - 0.216, 2.16
     - 0.216, 4.32
     - 0.216, 4.32
   * - overflow after repair (tracks)
     - 59
     - 119
     - 170
     - 154
   * - final WNS (ps, estimate)
     - 32.0
     - 38.9
     - -8.0
     - 41.3
   * - slack correlation, beyond 20 ps of 500
     - 0
     - 87
     - not run
     - 9
   * - static drop VDD, VSS (estimate)
     - 4.97%, 3.43%
     - not run
     - not run
     - 2.07%, 1.83%

The slack correlation of run 009 missed both ways, +45 ps on the ``r1_hot``
registers and -72 ps on ``class_match``, and its largest miss was -104.8 ps at
``u_age_matrix/older_q[41]``.

Run 011 is the first run through the repair stage after routing, which reads
the OpenRCX parasitics of the routed block and repairs setup and hold with
incremental routing (``ECO=1``):

::

    eco_before: wns 41.3 ps, tns 0.0 ps, worst hold 9.0 ps
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 0 nets to route again
    eco: wns 37.2 ps, tns 0.0 ps, worst hold 10.0 ps

The 15 endpoints lie inside the 10 ps hold margin and none violates hold. No
net changed, and the router's pass over the filled block found 8 markers and
cleared them. The stage has run but has not yet had a violation to mend.

The whole sign-off of run 011 passes the static drop, with ideal supplies at
the sixteen M9 pin shapes of each net:

::

    PASS  ir           2 of 2 items passed
          pass drop/VDD: 2.0669 % (at most 3), 14.5 mV at u_context_pipe/u_hot_ram_1/u_macro (101.322, 98.616)
          pass drop/VSS: 1.8261 % (at most 3), 12.8 mV at u_context_pipe/u_hot_ram_1/u_macro (101.322, 99)

The worst node is still at ``u_hot_ram_1``. The macro power comes only from
the kit's typical Liberty and the powers given to sign-off, so the drop is an
estimate.
Whether the rails below M6 and the straps above each stay within their
10.5 mV share was not analysed, because the check gives only the total. IR
was not measured on runs 009 and 010, and there is no analysis of the drop
outside sign-off.
