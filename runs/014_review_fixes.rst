Run 014: the review fixes through layout and sign-off
=====================================================

The second reading of the plan changed the RTL after the freeze (review rows
R16 to R18): the RETIRE command, the start bit after a core reset, and reset
ports sampled by a plain two-flop synchronizer. The same run carries three
flow changes aimed at the global-route overflow and the slack correlation.
The block was built from an empty build folder by ``make gds views image
final-checks`` at commit 466df88 and signed off whole with
``signoff run signoff/txsched.toml --out build/signoff/full --record``.
Every timing, power and drop figure rests on the typical-only SRAM views and
is an estimate.

Synthesis
---------

Synthesis gave 50,311 cells, against 48,407 for the frozen RTL. The retire
and the start bit account for about 260 of them. The rest came with the
plain reset synchronizer: its register record shows that synthesis no longer
takes the resets for synchronous resets and builds them into the data logic.
Four other forms (the reset ports named to synthesis, two forms with a
synchronous clear from the port, and the asynchronous clear followed by two
sampling flops) gave about 49,700 to 52,900 cells, so none was taken. Every
flop of the block now resets synchronously.

Global-route overflow
---------------------

Nearly every overflowing gcell edge of run 011 lay on a column under one of
the 16 M7 strap pairs. Each rail crossed its strap through a stack of
seven-cut via arrays whose M3 and M5 pads, about 0.5 um long, cut every track
under the strap at every rail. The attempts below were each judged at global
route over the same three placement seeds, since the seeds alone moved the
overflow between 62 and 118 tracks. Overflow is in tracks over the adjusted
capacity at the end of the route stage's global routing, the first figure of
the run table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 22 24

   * - attempt
     - change
     - overflow, seeds 1/2/3
     - WNS at global route (ps)
   * - a0
     - the flow of run 011
     - 97 / 62 / 118
     - 25.6 / 7.9 / 31.7
   * - a2
     - north and south pins off the stacks of the first two rows, port
       buffers of north pins beside the cells they serve
     - 119 / 88 / 89
     - 29.4 / 14.5 / 42.8
   * - a3
     - a2 and a soft placement blockage under every strap (13% of the
       sites)
     - 15 / 10 / 3
     - 4.0 / 13.4 / 3.2
   * - b1
     - a2 with single-cut stacks from the floorplan on
     - 30 / 4 / 12
     - 3.6 / 18.4 / 7.1
   * - taken
     - a2, and single-cut stacks made at the start of the route stage
     - 24 / - / 26
     - 29.0 / - / -

a3 and b1 lowered the overflow but cost 20 ps and 13 ps of final slack on
average, because the placer saw the blocked sites or the narrow grid and
packed the window's clusters longer. Swapping the grid on finished tree-stage
databases showed that the narrow stacks cost no timing on a fixed placement,
so the route stage now narrows them. The static drop is the same with both
forms (2.07% on VDD by the sign-off command's method, reproduced with the
flow's own analysis), because the worst point lies at the hot-state register
files, which the rail stacks do not feed.

Results of the layout
---------------------

::

    route: wns 21.8 ps, tns 0.0 ps, worst hold 10.0 ps
    [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.
    eco: wns 41.8 ps, tns 0.0 ps, worst hold 10.1 ps
    final: wns 43.0 ps, tns 0.0 ps, worst hold 29.6 ps
    clock_tree: clk_core at final, 9516 sinks, insertion 217.0 ps (limit 350), skew 19.3 ps (limit 80)
    slvt_share: 1409 of 57828 cells are SLVT (2.4%, limit 25%)
    rc_correlation: every layer within 5%
    slack_correlation: 500 worst endpoints, mean difference -8.3 ps, largest -18.7 ps, 0 beyond 20 ps

The slack correlation now compares the estimate of the repair stage, whose
netlist the extraction reads, with the extracted slacks, and passes on this
layout. The reset-gated ready outputs, which made most of run 012's misses,
are ordinary register paths now. On trial layouts of the same RTL with other
placement seeds the count beyond 20 ps ranged from 0 to 39, mostly in the
cone of the class arbiter, whose long nets carried 10 to 20% more capacitance
on their global routes than after detailed routing. The pass therefore
depends on the placement, and the check stays in the flow.

Sign-off
--------

The first whole run on this block, at commit 466df88, failed two checks.
Every gate-level run failed at power-up, because the testbench took the
fabric domain for in reset from time 0, while a gate-level run starts the
reset synchronizer from random values or ones and the domain enters reset
only two or three edges after the port is seen low. The sdc check failed on a
6 ns bound that the shift constraints gave the reset ports' crossings, above
the specification's 1.2 ns limit on any maximum delay. The bench now judges
no output before the reset has acted, and the shift constraints keep the
ports' setup checks and drop only their hold at the synchronizers. The block
was rebuilt from an empty build folder at commit 732d364, which gave the same
layout figures, and signed off whole again::

    SIGNOFF OPEN txsched (not signed off): 27 passed; open: rtl;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  rtl     macros: only in the final netlist: u_context_pipe.u_static_ram_2.u_macro (fakeram_256x64)
    PASS  slack   36 of 36 items passed
    PASS  gatesim 24 of 24 items passed
    PASS  mutants 2 of 2 items passed (survivors 25, 98, 103 and 109)

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 014
   * - setup at SS, functional
     - 45.6 ps
     - 43.9 ps
   * - setup in shift
     - -3,290.8 ps
     - 907.6 ps
   * - hold, worst corner
     - 9.0 ps
     - 8.8 ps
   * - clock latency, skew
     - 212.1 ps, 19.4 ps
     - 199.5 ps, 19.1 ps
   * - static drop, VDD
     - 2.07%
     - 2.07%
   * - power on the bench's workload
     - 62.3 mW
     - 62.4 mW
   * - line and branch coverage
     - 99.7%, 98.5%
     - 99.6%, 98.6%
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 29 of 30, 17 of 20
   * - placed cells
     - 55,552
     - 57,828
   * - exceptions, excepted endpoints
     - 14, 16,562
     - 17, 300
   * - checks failed
     - rtl, slack
     - none; rtl open

The rtl item is the third static-context RAM (review row R13), which stays
open. The excepted endpoints fell because the reset no longer reaches every
flop through an asynchronous path. The run wrote ``runs/signoff.csv``.
