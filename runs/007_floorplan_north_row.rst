Run 007: north row flush with the edge
======================================

After the window fell to 32 entries and the synthesis changed, the outline of
run 006 became 174.42 x 116.64 um, and the layout check at placement found
every north macro short of the edge:

::

    layout_check: MISS u_context_pipe/u_hot_ram_0/u_macro is not flush with the north edge
    ...
    layout_check: place, 7 misses, utilization 55.1%, 9555 flops on 16 chains

The macros stood at y 83.016 um with their tops at 116.616 um, 24 nm below the
edge. Runs 002 and 003 had the same fault.

The macro placement puts a macro's pins on the M4 tracks, at a 0.048 um pitch
and a 0.024 um offset. The height was a whole number of 1.08 um steps of two
rows, and a macro top lands on the track grid only for an odd number of
steps. The 64-entry trial at 130.68 um (121 steps) was flush, while 116.64 um
(108 steps) is not.

The floorplan now takes the odd number of steps nearest the 3:2 height, so
run 007 has 107 steps and an outline of 176.04 x 115.56 um (aspect 1.523,
within the layout check's 2%).

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - steps
     - layout check misses
   * - 006
     - 174.42 x 116.64
     - 108
     - 7 at placement
   * - 007
     - 176.04 x 115.56
     - 107
     - 0

The width still follows the synthesized area, so run 011 is 175.66 um wide on
the same 107 steps. The misses of run 006 did not stop the flow, which routed
and extracted that block all the same.
