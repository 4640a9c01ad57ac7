Run 001: first synthesis and the window size
============================================

The first synthesis of the complete RTL was run at the architecture's default
``WINDOW_ENTRIES`` of 64, with the slow-corner LVT and SLVT libraries, scan-ready
registers kept as written and the functional constraints (``make synth``).
It gave 66,003 cells, of which 12,469 were flops, against the planned 50,000
placed cells. The window and its age matrix took 27,553 cells, 42% of the
block.

The age matrix grows with the square of the entry count and the window
linearly, so the same RTL was synthesized again at three smaller sizes with
only the package parameter changed (copies of the package in the build folder,
same script and constraints). A trial layout of the 64-entry netlist, taken
through global placement and not numbered as a run, placed 71,251 cells
besides taps, 1.08 times the synthesized count.

.. list-table::
   :header-rows: 1

   * - WINDOW_ENTRIES
     - synthesized cells
     - flops
     - sched_window cells
     - placed cells, estimated at 1.08 times
   * - 32
     - 50,572
     - 9,508
     - 11,878
     - 54,600
   * - 40
     - 54,288
     - 10,153
     - 15,587
     - 58,600
   * - 48
     - 57,154
     - 10,861
     - 18,477
     - 61,700
   * - 64
     - 66,003
     - 12,469
     - 27,553
     - 71,300

``WINDOW_ENTRIES`` was set to 32, the smallest size the architecture accepts,
because every larger size lies further from 50,000 placed cells. Even at 32 the
block is about 9% over the planned size. No unit was padded or cut to reach
the figure. The units that run over their estimates are the window (11,878
against 13,000 at 64 entries, so within it at 32), the line state (about 7,900
cells against 2,500: 256 lines of flags and classes with six update ports) and
the top-level glue (about 5,200 cells of request merging, counters and reset
gating).

The 64-entry figure comes from the RTL as it stood at that run; the three
smaller sizes were synthesized together from one later snapshot.
