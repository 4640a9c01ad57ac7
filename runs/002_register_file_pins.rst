Run 002: detailed route at the hot-state register files
=======================================================

The first routing of the 32-entry netlist stopped after 10 rounds with 1,056
markers, and its reports were not kept beyond these lines:

::

    Viol/Layer          M2     M4     M5     V5     M6     V6
    Metal Spacing        0    389      6      0      1      0
    Rect Only            0      1    262      0      0      0
    EOL                  0    104      0      0      2      0
    eolKeepOut           0    102      7      0     16      0
    Short                0     77     15      0      5      0

728 of the M4 markers lay on the pin edges of the two ``fakeregfile_128x64``
macros and none at the two ``fakeregfile_64x64``. The 262 Rect Only markers
on M5 lay at the rail stacks under the M6 straps, a few M5 shorts at north
and south edge pins, and the ``clk_core`` pin broke the width, grid and
outside-die rules.

The kit's ``fakeregfile_128x64`` abstract starts its M4 supply stripes 48 nm
from the pin edge, 24 nm from the signal pins, while M4 asks 72 nm beside a
wide wire. A wire or via on about five pins in eight then breaks spacing or
shorts. The 64x64 abstract starts its stripes at 96 nm and routes clean.
Turning off via-in-pin changed nothing (1,059 markers). The rail stacks had
no fill, so the M5 pads of two vias formed a cross. Pins had been placed over
edge rail stacks and over the north-row macros' M5 straps, and the
``clk_core`` pin was 48 x 48 nm, centred on the die edge and off the M4
tracks.

The technology set-up now writes a copy of the ``fakeregfile_128x64``
abstract into ``build/flow/tech`` with the M4 supply stripes starting 96 nm
in from either edge. Pins, size and obstructions are unchanged, and the
layout reads the copy. The rail stacks carry pdngen's fill shapes. Pins are
placed after the grid and keep 0.2 um from any supply shape at the die edge,
and the ``clk_core`` pin is 96 x 24 nm on an M4 track inside the die.

.. list-table::
   :header-rows: 1

   * - routing
     - router markers
     - rounds
   * - first attempt
     - 1,056
     - 10, stopped
   * - same, via-in-pin off
     - 1,059
     - 7, stopped
   * - run 002, with the fixes
     - 0
     - 14

The copy only moves supply shapes of a kit macro, and a real register file in
that place must keep the same distance (see the Integration notes, section
Delivered views). Sign-off's routing check passed on run 007 with the kit's
abstract and on run 008, and the whole sign-off of run 011 reads the copy.
