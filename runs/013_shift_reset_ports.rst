Run 013: reset ports as clocked ports in shift
==============================================

Three forms of the reset ports' shift constraints have now been signed off on
the same routed block (run 011, repaired). The form of run 011's sign-off gave
the ports the 4 ns shift input delay and cut their hold check, which the
constrained check refuses for a clocked port. The form of run 012 made them
asynchronous inputs with a 1.2 ns bound, which the scan bypass carries on to
five ready outputs against their 4 ns output budget. The form of commit
1725cd1 times them as clocked ports with the shift budget and keeps every
check. Run 013 is ``signoff run signoff/txsched.toml --only slack,constrained``
on that form.

::

    FAIL  slack        42 of 45 items passed
          fail removal/shift/SS: -0.025757 ns (at least 0), rst_fabric_n to
               u_reset_sync_fabric/stages[0]$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
          fail removal/shift/TT: -0.021173 ns; 4 of 4 endpoints miss
          fail removal/shift/FF: -0.019902 ns; 4 of 4 endpoints miss

The continuous-integration run of the same commit passed the early sign-off
of both modes (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3).

.. list-table::
   :header-rows: 1

   * - shift form of the reset ports
     - constrained
     - slack in shift
   * - 4 ns input delay, hold cut (run 011 sign-off)
     - fails, port_hold
     - passes
   * - asynchronous, 1.2 ns bound (run 012)
     - passes
     - fails, 5 outputs by up to 3.29 ns
   * - clocked, every check kept (run 013)
     - passes, 19 of 19
     - fails, removal at the fabric reset synchronizer by up to 26 ps

Every setup and hold check of the synchronous reset paths passes in the last
form. The removal miss is the port's short wire to the fabric reset
synchronizer's asynchronous reset pins, against that synchronizer's clock
latency. It wants about 30 ps of delay on that net, which the repair stage
does not yet add because it repairs with the functional constraints alone.
Not run: the rest of the sign-off on this form, since the layout is
unchanged.

::

    PASS  constrained  19 of 19 items passed
