Run 002: clock tree, trunk and macro clock pins
===============================================

The tree of ``clk_core`` starts at the corner pin with two SLVT ``BUFx16f``
trunk buffers, one at the pin and one halfway to the centre of the
``clk_core`` registers (80.3, 46.1 um on the outline of run 007). The tree
builder then grows a balanced tree from the trunk's net. The trunk net is
routed on M6 and M7 with double width and spacing. The eight macros' twelve
clock pins are taken off ``clk_core`` before the tree is built.

The first attempts were made at the tree stage, on placement parasitics at SS
without OCV, and measured by the clock-tree check.

.. list-table::
   :header-rows: 1

   * - attempt
     - finding
     - insertion (ps)
     - skew (ps)
   * - trunk buffers fixed at the requested places
     - detailed placement check failed, off-site (DPL-0006)
     -
     -
   * - macros back on the nearest leaf net
     - a leaf net with a macro pin (25 fF against about 0.5 fF for a
       register) arrives 50 ps late
     - 274.3
     - 69.0
   * - each macro on a buffer of its own, the size of a leaf buffer
     - register-file read clocks still 40 ps late
     - 263.3
     - 58.2
   * - each macro clock pin on its own ``BUFx16f`` beside the nearest leaf
       buffer, fed from that buffer's input
     - in line with the registers
     - 223.7
     - 18.4

The last form is the one the flow uses. The trunk buffers are legalized by a
detailed placement before the tree and fixed after it. The tree builder adds
one buffer of its own (``clkbuf_0_clk_core``) between the corner pin and the
trunk.

On the routed blocks the check reads the OpenRCX parasitics at SS without
OCV. Sinks are 9,493 from run 004 on.

.. list-table::
   :header-rows: 1

   * - run
     - insertion (ps)
     - earliest (ps)
     - skew (ps)
   * - 007
     - 233.2
     - 209.0
     - 24.2
   * - 008
     - 223.6
     - 196.6
     - 27.0
   * - 009
     - 231.4
     - 212.0
     - 19.4
   * - 011
     - 230.9
     - 209.8
     - 21.1

The limits are 350 ps and 80 ps. In run 011 the tree builder reported
212.8 to 228.2 ps and 15.4 ps of skew for ``clk_core`` and 79.0 to 82.9 ps for
``clk_fabric``:

::

    [INFO CTS-0901]  Latency 212.8 - 228.2 ps, skew 15.4 ps, largest slew at a register 38.9 ps, wire 17965 um
    [INFO CTS-0901]  Latency 79.0 - 82.9 ps, skew 3.9 ps, largest slew at a register 21.6 ps, wire 207 um

In the whole sign-off attempt on run 007 the netlist reader stopped because
each macro clock buffer and its net had the same name (``macro_clock_N``).
From run 008 the buffers are ``macro_clock_buffer_N`` and their nets keep
``macro_clock_N``. Clock gates are reached up to 99 ps before the last
register (CTS-0927), and no gating check fails. The checks run without OCV,
and the insertion and skew are estimates, since the macro clock pins load the
tree through typical-only views.
