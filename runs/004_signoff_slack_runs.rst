Run 004: sign-off slack runs and the reset bound
================================================

Between layouts, sign-off is run with only its slack and electrical checks
(``make signoff-slack``, about 8 minutes). On run 002 both failed:

::

    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 8 pins over; worst rebuffer62/A 0.3286 ns (at most 0.32)
          fail port_buffers: 328 ports meet logic with no buffer or pad between: ack_data[0], ...
    FAIL  slack        38 of 45 items passed
          fail hold/func/FF: -0.00127 ns, u_sched_window/reject_qp[9] to u_sched_window/g_entry[8].qp_reg[11]/SI
          fail hold/shift/SS: -0.081947 ns, u_register_bridge/request to u_register_bridge/u_request_sync/stage_first/D;
               30 of 19680 endpoints
          fail removal/shift/SS: -0.0144 ns, rst_fabric_n to u_reset_sync_fabric/stages[1]/RESETN

The crossing exceptions stood in the functional constraints only, so in shift
the bridge and synchronizer paths between the two clocks were timed for hold
across two trees 135 ps apart. The reset ports kept a removal check in shift,
no port had a buffer of its own, and the 5 ps hold margin left 1.3 ps short
at FF. For run 004 the crossings moved to the common constraints, the reset
ports lost their hold check in shift, the placement stage buffers every port,
and the hold margin became 10 ps.

Run 004 passed the electrical check and failed one slack item:

::

    FAIL  slack        39 of 42 items passed
          fail setup/shift/SS: -3.138 ns, rst_fabric_n to u_register_bridge/u_fabric_running_sync/stage_first/D

The synchronizer bound of 1.2 ns from ``clk_fabric`` now held in shift too,
where ``rst_fabric_n`` has its 4 ns input delay. The bound was made to start at
the other domain's registers, and the reset ports got their own exceptions in
each mode. The functional setup of run 004 was 5.9 ps on ``rst_fabric_n`` to
``ahb_hreadyout``, since the reset bound of 1.2 ns less the 1.0 ns output
delay left 200 ps, with the input counted from the clock's mean arrival
(87 ps) and the output ignoring latency. From run 006 the reset bound reached
registers only, and the ready outputs that a reset gates kept their port
budget on the domain's clock.

.. list-table::
   :header-rows: 1

   * - sign-off, setup and hold at every corner
     - run 002
     - run 004
   * - electrical
     - 10 of 13
     - 13 of 13
   * - slack
     - 38 of 45
     - 39 of 42
   * - setup WNS (ps, estimate)
     - 27.4
     - -3,138 (shift)
   * - worst hold (ps, estimate)
     - -81.9 (shift)
     - 9.5

The first whole sign-off attempt, on run 007, stopped its netlist reader on
the name clash of the macro clock buffers (see the clock tree record), and
its parasitics check failed on the same nets. Its electrical check failed
because repair had moved loads of ``rst_core_n`` off the port buffer. From run
008 the port nets are kept from repair, which may size the buffer but never
bypass it.

The form of the reset bound that reaches registers only later failed the
whole sign-off's constrained check on run 008 (see that record), and run 010
went back to the bound from the ports with no end given.
