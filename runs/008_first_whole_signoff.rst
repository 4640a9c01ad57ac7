Run 008: first whole sign-off
=============================

The whole sign-off (``make signoff``) ran on the routed, filled block of run
008 in 33 minutes and did not sign it off:

::

    SIGNOFF FAIL txsched (not signed off): 21 passed; failed: mutants, rtl, structure, crossings, ir, sdc, constrained, record
    figures: ... synth_cells=48737 die_area_um2=20343 core_area_um2=20343 cell_area_um2=8027.9 wire_length_um=3.9551e+05
             power_mw=62.224 period_ns=1.2 setup_slack_ns=0.036237 hold_slack_ns=0.006945 timed_endpoints=40062

Lock, placement, grid, size, design, bench, macros, equivalence, coverage,
parasitics, electrical, slack (42 of 42), corners, LVS, routing, gate
simulation, DRC, power, clocks, exceptions and goals passed. Its figures are
estimates wherever they touch the macros.

.. list-table::
   :header-rows: 1

   * - figure, run 008
     - value
   * - setup WNS at SS, every mode
     - +36.2 ps
   * - worst hold, at FF
     - +6.9 ps
   * - mean ``clk_core`` arrival at SS, skew
     - 200.6 ps, 24.2 ps
   * - placed cells, cell area
     - 56,115, 8,027.9 um2
   * - wire, vias
     - 395,514 um, 618,969
   * - power
     - 62.2 mW
   * - descriptors per cycle, hit latency
     - 1.00, 10 cycles
   * - line and branch coverage
     - 99.7%, 98.5%

Failing items
-------------

::

    fail unread_input: 60 unread inputs not listed under [[allow]] what = "unread_input": ack_data[14], ack_data[15], ack_data[40], ...
    fail unlisted/func: 101 crossings with no [[crossing]] entry: u_register_bridge.acknowledge (clk_core) to
         u_register_bridge.u_acknowledge_sync.stage_first (clk_fabric), ...
    fail reset/rst_core_n: rst_core_n reaches u_descriptor_out.g_entry[0].u_gate.u_cell.ENA, which is no flip-flop, ... and 8117 more
    fail input_delay/func: rst_core_n, rst_fabric_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
    fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n, rst_fabric_n
    fail macros: only in the final netlist: u_context_pipe.u_static_ram_2.u_macro (fakeram_256x64)
    fail drop/VDD: 4.9661 % (at most 3), 34.8 mV at u_context_pipe/u_hot_ram_1/u_macro (101.7, 98.616)
    fail drop/VSS: 3.4274 % (at most 3), 24 mV at u_context_pipe/u_hot_ram_1/u_macro (101.7, 99)
    fail all: 63.333 % (at least 85), 19 of 30 caught (3 others proved equivalent, 1 set aside)
    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    error run: runs/signoff.csv has no row for txsched: run once with --record, and commit it

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - check
     - cause
     - action
   * - structure
     - 60 input bits that no logic reads
     - Listed as unread with their reasons: the reserved bits of the doorbell
       and event formats (43), which the Interface specification says are
       ignored, the upper 16 bits of the AHB write data, because no writable
       register is wider than 16 bits, and ``ahb_htrans[0]``, because
       HTRANS[1] alone tells a transfer from IDLE and BUSY.
   * - crossings
     - the bridge and the reset synchronizers had no crossing entries, and
       ``rst_core_n`` reaches the clock-gate enables through the scan bypass
     - Entries for the bridge's request and acknowledge (synchronizer), its
       held address, write flag and write data and its held response
       (qualified), each reset port to its own synchronizer and each
       synchronizer's last stage (reset). The scan bypass of the reset
       synchronizers is listed as ``other`` with its reason: it passes the
       raw reset only while ``test_mode`` is 1, functional mode holds
       ``test_mode`` at 0, and synthesis builds it as a consensus gate whose
       reset pin a structural search cannot cut.
   * - sdc, constrained
     - the reset ports had a 0 ns input delay on their clock with hold cut,
       and a bound that reached registers only
     - The reset ports are asynchronous inputs with no input delay and only
       a bound of 1,200 ps from the ports, clock latency ignored, with hold
       cut.
   * - rtl
     - the third static-context RAM (``u_static_ram_2``) is kept in the
       netlist, but its read data is never used
     - None. It holds context bits [191:128], the upper part of the WQE base,
       and with the local key in the second RAM this is the static context
       that no field of the 128-bit descriptor carries. The fault lies in
       the plan, which fixes both the eight macros and the descriptor fields,
       and is left open (Design review, row R13).
   * - ir
     - static drop of 4.97% on VDD and 3.43% on VSS at ``u_hot_ram_1``
     - Denser mesh and wider macro straps in runs 009 to 011 (see the IR
       drop record).
   * - mutants
     - 11 of 30 mutants and 7 of 20 control mutants survive the testbench
     - Sharper testbench checks are under way and not yet run through
       sign-off.
   * - record
     - ``runs/signoff.csv`` has no row
     - Not yet written.

The crossing entries were checked by a sign-off run of only the crossings
check on the block of run 011, which passed, with the ``other`` entry listed
and not verified:

::

    unlisted/func: 0 crossings with no [[crossing]] entry
    other/rst_core_n: 8127 crossings
    note: listed with a reason, and not verified: other/rst_core_n

Whole run on run 011
--------------------

The whole sign-off of the block of run 011 ran in 47 minutes:

::

    SIGNOFF FAIL txsched (not signed off): 23 passed; failed: mutants, rtl, crossings, electrical, constrained, record
    figures: ... synth_cells=48407 die_area_um2=20300 core_area_um2=20300 cell_area_um2=7997.6 wire_length_um=3.9503e+05
             power_mw=62.33 period_ns=1.2 setup_slack_ns=0.045608 hold_slack_ns=0.008969 timed_endpoints=40067
    fail unlisted/func: 8131 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_sched_window.valid_q[9] (clk_core), ...
    fail slew/func/SS: 19 pins over; worst rebuffer486/A 0.3369 ns (at most 0.32), rebuffer481/A 0.3369 ns (at most 0.32)
    fail macros: only in the final netlist: u_context_pipe.u_static_ram_2.u_macro (fakeram_256x64)
    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n, rst_fabric_n

.. list-table::
   :header-rows: 1

   * - check
     - run 008
     - run 011
   * - structure
     - 60 unread inputs unlisted
     - passes, 60 listed
   * - crossings
     - 101 unlisted, reset reaches clock-gate enables
     - 8,131 unlisted from the reset ports
   * - sdc
     - no input delay for the reset ports
     - passes
   * - constrained
     - reset ports timed for setup with hold cut
     - the same
   * - rtl
     - third static-context RAM
     - the same
   * - ir, VDD and VSS (estimate)
     - 4.97%, 3.43%
     - 2.07%, 1.83%, passes
   * - mutants, all and control
     - 63%, 65%
     - 83%, 75% (control passes)
   * - electrical
     - passes
     - 19 pins over the slew limit at SS
   * - record
     - no row
     - no row

The 8,131 unlisted crossings are the ones that the entries for each reset port
and for the scan bypass cover. The crossings-only run above, which had those
entries, passed on the block of run 011. The sdc check passes with the reset
ports as asynchronous inputs, but the constrained check still reads them as
timed for setup with hold cut, so that item is open. The slew failure is new in run 011.
Its worst pins are two buffers that repair inserted (``rebuffer486`` and
``rebuffer481``, 0.337 ns against 0.32 ns at SS), and it has not been looked
into. The rtl and record items stand as above.
