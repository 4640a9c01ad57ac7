Run 019: a fan-out limit for release 1.0 and revision 2
=======================================================

Neither the kit's Liberty nor the constraints limit fan-out, so sign-off's
electrical check judges none. The flow's setup gives 24, which only the
placement stages apply, and the routed block of release 1.0 (run 017) has
292 signal nets with more than 24 sinks, up to 65, while every slew and
capacitance passes. This record derives a limit, shows how the block's
nets come to exceed 24, and records why the limit is not yet set: no limit
that the layout meets can be put in force in synthesis or layout without
changing the netlist or the layout that release 1.0 rebuilds to. The
constraints and the flow are unchanged, and the choice is left open.

Sinks per net
-------------

Sinks are the input pins of cells and macros on a net, without the block's
output ports, counted by ``scripts/net_fanout.py`` on the final DEF of run
017.

.. list-table::
   :header-rows: 1

   * - sinks
     - signal nets
     - clock nets
   * - 1
     - 29,415
     - 87
   * - 2 to 8
     - 24,484
     - 142
   * - 9 to 24
     - 3,415
     - 540
   * - 25 to 32
     - 145
     - 0
   * - 33 to 48
     - 125
     - 0
   * - 49 to 64
     - 20
     - 0
   * - 65
     - 2
     - 0

Synthesis leaves wide nets to layout: at the floorplan the netlist has 659
nets over 24 sinks besides the clocks and ``scan_en``, up to 326, and the 14
of 246 or more are nearly all selects of the line state. Global placement and placement build their
trees to the flow's 24. The setup repair after the clock tree then takes
732 buffers out where timing allows, with no limit in force, and merges tree
levels. The 292 nets over 24 are nearly all such repair buffers and
inverters (INVx6 on 120, INVx5 on 32, BUFx12f on 23, INVx4 on 21), and 115
of them are leaves of the ``scan_en`` tree.

.. list-table::
   :header-rows: 1

   * - unit (most sinks)
     - nets over 24
     - of them ``scan_en`` leaves
     - largest
   * - ``sched_window``
     - 65
     - 30
     - 65
   * - ``line_state``
     - 49
     - 29
     - 64
   * - ``context_pipe``
     - 43
     - 8
     - 65
   * - ``context_tags``
     - 33
     - 11
     - 61
   * - ``go_back_n``
     - 32
     - 6
     - 64
   * - ``miss_handler``
     - 23
     - 8
     - 64
   * - ``ready_bitmap``
     - 12
     - 8
     - 64
   * - ``ahb_regs``
     - 12
     - 8
     - 42
   * - others
     - 23
     - 7
     - 49

The largest data net is a 64-bit row select of the ready bitmap
(``rebuffer2941``, INVx6, 64 sinks), the width of one macro word. The
window's match buses and one-hot grant reach 32 entries, and the tag word
and the hot and static words are 64 bits. The nets of 65 are ``scan_en``
leaves of 64 scan-enable pins and the next buffer of the tree. Sign-off
leaves these out, because ``scan_en`` is a constant in both modes, so its
largest judged fan-out is 64.

Derivation
----------

At SS, with an 80 ps input slew, an x2 gate reaches the 320 ps slew limit
at about 54 fF, an x4 inverter at 107.8 fF, an INVx6 at 159 fF and a BUFx12f
at 295 fF. The wide nets of run 017 load 0.91 fF per sink on average (0.72 fF
of pins and 0.19 fF of wire) and at most 1.40 fF on the ``scan_en`` leaves,
whose pins are 1.05 fF each. At the heaviest of these loads an x4 inverter
stays within the slew limit up to 76 sinks. A limit of 76 lies above the
widest natural fan-out of the data flow (one 64-bit word, plus the next
buffer of a tree) and within what the weakest tree inverter drives at SS.
Gates below x4 stay held by the slew and capacitance checks; on the wide
nets of run 017 they drive at most 29 sinks and 23 fF.

Why the limit is not set
------------------------

The limit was tried in the constraints (a working copy, not committed), and
each form changes what release 1.0 rebuilds to. Synthesis and layout were
rebuilt from an empty build folder with four threads, and the clock-tree
stage was also run alone from run 017's placement. Layout rows E1 and E2
routed with four router threads, so their figures after global routing are
not comparable with run 017's eight.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - limit and where it is in force
     - against run 017
     - final block
   * - read by synthesis, 24, 72, 76, 100, 200, 250 or 300
     - netlist differs (50,056 to 51,241 cells against 50,116)
     -
   * - read by synthesis, 350 to 100,000
     - netlist the same
     -
   * - kept from synthesis, 76 from the clock tree on, placement at 24 (E1)
     - the same to placement; the clock-tree repair takes out 669 buffers
       against 732, tree-stage WNS -2.7 ps against -4.3 ps
     - 257 nets over 24, largest 66, WNS 29.4 ps
   * - kept from synthesis, 76 in every layout stage (E2)
     - differs from global placement (7,772.9 against 7,818.0 um2)
     - 892 nets over 24, largest 64, WNS 38.7 ps
   * - clock-tree stage alone, 400, 700 or 1,000
     - 669, 756 or 716 buffers taken out, differs
     -
   * - clock-tree stage alone, 2,000, 10,000 or 100,000
     - the same
     -
   * - none (control)
     - the same, 732 buffers
     -

The limit that the layout meets, 64 as sign-off counts or 65 by sinks, can
therefore be set without changing release 1.0 only where neither synthesis
nor layout reads it, that is for sign-off alone, with the flow's own 24 left
at placement. A limit in force in the layout, as the flow's setting would
be, changes the clock-tree stage and everything after it, and with it the
database that the revision-2 ECO is to start from.

Sign-off's electrical check was run on the layout of run 017 with the
working copy of the constraints, each with its own output folder:

::

    limit 76:  PASS  electrical   19 of 19 items passed
               fanout/func/SS 0 pins over; worst rebuffer2941/Y 64 (at most 76)
    limit 64:  PASS  electrical   19 of 19 items passed
    limit 48:  FAIL  electrical   13 of 19 items passed
               fail fanout/func/SS: 9 pins over; worst rebuffer2941/Y 64 (at most 48), rebuffer3081/Y 61 (at most 48)

The check thus judges fan-out once the constraints set a limit, in both
modes and at every corner, and fails on a limit below the layout's largest.

What was not done: no limit, test case or flow change was committed, the
plan is unchanged, and no full rebuild at eight router threads was made,
because the limit waits for the choice between a limit for sign-off alone and
a new layout of release 1.0.
