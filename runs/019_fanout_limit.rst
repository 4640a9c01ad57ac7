Run 019: a fan-out limit for release 1.0 and revision 2
=======================================================

Neither the kit's Liberty nor the constraints limited fan-out, so sign-off's
electrical check judged none. The flow's setup gives 24, which only the
placement stages apply, and the routed block of release 1.0 (run 017) has
292 signal nets with more than 24 sinks, up to 65, while every slew and
capacitance passes. This record derives a limit of 76 sinks, shows how the
block's nets come to exceed 24 and why the limit cannot be in force in
synthesis or layout without changing release 1.0, and records the limit as
set: in the constraints of both modes for sign-off, held off in synthesis and
in the layout stages, and given to the revision-2 ECO as a flow setting.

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

Where a limit changes release 1.0
---------------------------------

The limit was first tried in a working copy of the constraints, and each form
changes what release 1.0 rebuilds to. Synthesis and layout were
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

The limit as set
----------------

The constraints shared by both modes now set 76 sinks on the whole design,
unless the Tcl variable ``fanout_limit_off`` is set. The synthesis script and
the layout stages' reading of the constraints set it, so that neither sees
the limit, and placement keeps its own 24. The flow setting
``design(fanout_limit)`` holds the same 76 for the revision-2 ECO, whose stage
applies it with ``apply_fanout_limit`` after reading the constraints. That
procedure stops if the setting and the constraints differ.

Release 1.0 was rebuilt with these files from an empty build folder with
``make gds`` at the defaults (four threads, eight router threads), and
compared with the build of run 017.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - output
     - against run 017
   * - synthesized netlist
     - byte for byte the same
   * - final DEF
     - byte for byte the same (126,557 components, 58,815 nets)
   * - stage summaries, floorplan to final
     - the same in every figure (final WNS 26.7 ps)
   * - GDS
     - the same layout by KLayout's ``strmcmp``, the files differ in the
       header's date

Sign-off's electrical check on the rebuilt layout passes and judges the
limit in both modes at every corner (its summary line, then two fan-out items
of its report):

::

    PASS  electrical   19 of 19 items passed, 224 s
    fanout/func/SS   pass  0 pins over; worst rebuffer2941/Y 64 (at most 76)
    fanout/shift/SS  pass  0 pins over; worst rebuffer2941/Y 64 (at most 76)

The TT and FF items read the same. The bad input is a copy of the
constraints with the limit at 48 (``make signoff-fanout-case``), which the
check fails on the same layout:

::

    FAIL  electrical   13 of 19 items passed, 151 s
            fail fanout/func/SS: 9 pins over; worst rebuffer2941/Y 64 (at most 48), rebuffer3081/Y 61 (at most 48)
    signoff-fanout-case: tests/cases/fanout_limit_48.sed caught: fail fanout/func/SS: 9 pins over; ...

``apply_fanout_limit`` was run in the router on the final database: after it
the router reports ``rebuffer2941/Y`` at 64 sinks against a limit of 76
(met), before it no fan-out limit, and with the setting changed to 64 it
stops with ``the constraints set {76} sinks, the flow 64``.

Not done: the revision-2 ECO stage that applies the limit is not part of
this run, so no repair to 76 sinks has been seen. The block's timing views
are written from the constraints as the layout stages read them, so their
constraints carry no fan-out limit. No whole sign-off run was made on the
rebuilt layout, which is the same DEF as run 017's.
