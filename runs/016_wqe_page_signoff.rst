Run 016: the WQE page change rebuilt and signed off
===================================================

Run 014 left the rtl check open on the third static-context RAM, which no
output read (Design review, R13). The descriptor now carries bits 63:12 of
the WQE base from static words 1 and 2 (commit 262e5bc), so every static RAM
is read by each issue. The review of that change led to two more RTL changes
(commit a4ae1e0, rows R20 and R21), and the reset came off 4,717 data flop
bits (commit 3973dc8, R13d). The block was rebuilt from an empty build folder
with the project's thread counts (four, and eight for routing) and signed off
whole twice on the same layout. The first run, at commit b59fdbe, failed
rtl and record. The second, at commit d3991ce, passed. The bench changes
between the two (late retire doorbells, the filling-line case) do not touch
the layout, whose stages were not redone.

::

    SIGNOFF FAIL txsched (not signed off): 27 passed; failed: rtl, record
        fail pending/macros: nothing fails under the pending row txsched:rtl:macros: remove the row
        fail excepted_endpoints: 294, recorded as 300 (within 0.02)
        fail wire_length_um: 4.1264e+05, recorded as 4.021e+05 (within 8.04e+03)

    SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl failure was the pending row of run 014, which the sign-off command
fails once nothing fails under it; the check itself passed. The record check
compares the main figures with the last row of ``runs/signoff.csv``, and the
new RTL moved the wire length and the excepted endpoints by more than 2%. The
second run was made with ``--record`` and adds its row.

Two own checks failed on the way. The slack correlation first read one
endpoint 20.4 ps off (mean -7.7 ps), because the router's timer reads the
conditional arcs of some AO32 and OA331 cells more pessimistically than the
sign-off's, by 14.6 ps at ``u_context_pipe/r1_hot[1][23]`` on the same SPEF.
The ECO stage now writes its global-route parasitics as SPEF, and the check
times them with the open timer (Plan, section Timing plan). The layout
picture failed to place one label and now searches a grid.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - run 014
     - run 016, first run
     - run 016, passed
   * - rtl, unread macro
     - fail (pending, R13)
     - pass (pending row left)
     - pass
   * - setup, func, SS
     - +43.9 ps
     - +27.0 ps
     - +27.0 ps
   * - setup, shift, SS
     - +907.6 ps
     - +904.4 ps
     - +904.4 ps
   * - hold, worst of SS, TT and FF
     - +8.8 ps (FF)
     - +8.5 ps (FF)
     - +8.5 ps (FF)
   * - port skew and clock slew
     - pass
     - pass
     - 7.1 ps, 29.3 ps
   * - slew, capacitance and fanout
     - pass
     - pass
     - 0 pins over
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - static IR drop, VDD and VSS
     - 2.07%, 1.83%
     - 2.07%, 1.83%
     - 2.07%, 1.83%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - record
     - pass
     - fail (figures moved)
     - recorded
   * - wire capacitance against OpenRCX (own)
     - within 3.5%
     - within 3.6%
     - within 3.6%
   * - slack correlation, 500 endpoints (own)
     - 0 beyond 20 ps
     - 1 beyond, 20.4 ps (router's timer)
     - 0 beyond, largest 16.6 ps
   * - global-route overflow (own), route stage and after repair
     - 25, 16 edges
     - 18, 7 edges
     - 18, 7 edges

The passing run's figures: clock arrival 210.9 ps at SS and skew 13.9 ps
(sign-off), insertion 226.3 ps and skew 16.9 ps from the corner pin (own
check), 62.7 mW on the bench's workload at TT, 50,108 synthesized cells and
57,888 placed, cell area 8,207.4 um2, coverage 99.6% of lines and 98.7% of
branches, 17 exceptions over 294 endpoints. The worst setup path runs from
the read data of ``u_hot_ram_1`` to the write data of ``u_hot_ram_0``, the
forwarding between the banks. Every timing, power and drop figure rests on
the typical-only SRAM views and is an estimate. The correlation and stage
margin tables of this run are in ``txsched_correlation.rst``.

The sign-off's DRC deck ran on 44 of the die's 216 windows, as in every run.
The global-route overflow stays open (``signoff/pending``). The slack
correlation passes on this layout but not on the layout of run 015, so it
depends on the placement. The mutants draw leaves 98, 104 and 108, whose
reasons are in the Verification plan.
