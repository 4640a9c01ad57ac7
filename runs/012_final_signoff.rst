Run 012: whole sign-off of the repaired run 011 block
=====================================================

The block of run 011, after the repair stage on the routed database had
mended the slew of the scan enable tree, was signed off whole with the
configuration, constraints and testbench of commit 8226a74:
``signoff run signoff/txsched.toml --record``. It ran for 49 minutes. Every
timing, power and drop figure rests on the typical-only SRAM views and is an
estimate.

::

    SIGNOFF FAIL txsched (not signed off): 26 passed; failed: rtl, slack;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  rtl     macros only in the final netlist: u_context_pipe.u_static_ram_2.u_macro (fakeram_256x64)
    FAIL  slack   output_setup/shift/SS: -3.2908 ns (at least 0), rst_core_n to ack_ready;
                  5 of 247 endpoints miss, by 15.95 ns in all
    PASS  mutants 2 of 2 items passed
    PASS  ir      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (first whole run)
     - run 012
   * - setup at SS, functional
     - 36.2 ps
     - 45.6 ps
   * - hold, worst corner
     - 6.9 ps
     - 9.0 ps
   * - clock latency, skew
     - 200.6 ps, 24.2 ps
     - 212.1 ps, 19.4 ps
   * - static drop, VDD
     - 4.97%
     - 2.07%
   * - mutants, all and control
     - 63.3%, 65%
     - 86.7%, 75%
   * - placed cells
     - 56,115
     - 55,552
   * - outline
     - 176.04 x 115.56 um
     - 175.662 x 115.56 um
   * - power
     - 62.2 mW
     - 62.3 mW
   * - checks failed
     - mutants, rtl, structure, crossings, ir, sdc, constrained, record
     - rtl, slack

The rtl item is the third static-context RAM, which the plan review records
as R13 and which stays open.

The slack item came from the shift constraints of that commit, which made the
reset ports asynchronous inputs with only a 1.2 ns bound. In shift the scan
bypass passes the raw reset to the ready outputs, so the bound also covered
those five outputs against their 4 ns shift budget::

    rst_core_n (in)             0.0076
    _12540_/Y (OA222x2)         0.1741   scan bypass of the core reset synchronizer
    output4806/Y (BUFx2)        0.4866
    ack_ready (out)             0.4908   arrival
    max_delay 1.2, output external delay -4.0   required -2.8000
                                        -3.2908   slack (VIOLATED)

The shift constraints were then changed to time the reset ports as clocked
ports with the shift budget and their hold and removal checks (commit
1725cd1, run 013).

The run wrote ``runs/signoff.csv``. The own checks on this block gave a
clock-tree insertion of 230.9 ps and skew of 21.1 ps from the corner pin at
SS, an SLVT share of 2.6% of 55,552 cells, every layer's wire capacitance
within 3.1% of OpenRCX, and a slack correlation of 11 of the 500 worst
endpoints beyond 20 ps (largest 43.6 ps at ``descriptor_valid``), which fails.

A fresh clone of commit 0970aae, after its continuous-integration run, built
the same block with ``make gds views image``: the stage reports gave the same
figures as run 011 (placement -31.7 ps, tree -5.0 ps, route 24.1 ps, final
41.3 ps), and its GDS had the same 9,200,523 records as the one signed off
here, differing only in the dates of the library and structure headers. The views
(GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and
SDC) were written in 6 minutes after the stages of that run.
