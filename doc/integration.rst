Integration
===========

txsched is delivered as one hard macro for each 400GbE port of the NIC. The
delivered configuration is revision 5 on the compact derivative's outline of
161.352 x 106.92 um, whose section at the end of this page gives what differs
from revision 4. The sections before it describe release 1.0 on its own
outline of 175.662 x 115.56 um (fixed at RTL freeze) and the changes of each
later configuration, which are no longer delivered. The block has its signal
pins on the die
edge and its supply pins on the M8 and M9 mesh. It has two clocks, two resets, five streaming links on
``clk_core``, an AHB-Lite slave on ``clk_fabric`` and 16 scan chains. The
ports, formats, registers and rules of operation are in the Interface
specification. This page gives what the chip must provide and what it may
rely on.

Every figure below names the run it comes from. Every timing, power and drop
figure rests on the kit's typical-only SRAM views and is therefore an
estimate. These are the clock insertion and skew, the slacks, the static drop
and the power. The pin positions and the scan chain lengths are exact figures
of the routed block.


Pins
----

Signal pins sit on the die edge, on M4 on the west and east edges and on M5
on the north and south edges. Positions are measured along the edge from the
southwest corner and are those of the routed block of run 016.

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 10 22 18

   * - edge
     - layer
     - ports
     - pins
     - span along the edge (um)
     - run
   * - west
     - M4
     - ``clk_core``
     - 1
     - 1.98
     - 016
   * - west
     - M4
     - ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 37
     - 3.0 to 15.0
     - 016
   * - west
     - M4
     - ``doorbell_*``
     - 66
     - 15.0 to 41.8
     - 016
   * - west
     - M4
     - ``ahb_*``
     - 86
     - 73.8 to 113.5
     - 016
   * - north
     - M5
     - ``fetch_*``
     - 66
     - 55.7 to 65.7
     - 016
   * - north
     - M5
     - ``fill_*``
     - 258
     - 87.9 to 158.9
     - 016
   * - east
     - M4
     - ``ack_*``
     - 50
     - 23.1 to 71.5
     - 016
   * - south
     - M5
     - ``descriptor_*``
     - 130
     - 88.4 to 131.7
     - 016
   * - above
     - M8, M9
     - ``VDD``, ``VSS``
     - 2
     - the whole outline (see Power)
     - 016

The west edge between the doorbells and the AHB pins is taken by the ready
bitmap macro, which is flush with the edge, and carries no pins. The
``clk_core`` pin is 0.096 x 0.024 um on an M4 track at the corner.

The descriptor carries the WQE page in bits [127:76], so all 128 data bits
of ``descriptor_data`` are used (Interface specification, section
Descriptor).


Clocks
------

``clk_core`` (833 MHz, 1.2 ns) enters at the southwest corner on the lowest
pin of the west edge, next to the NIC clock generator. The block's tree is
built from that pin, and its insertion and skew are measured from it at SS.
``clk_fabric`` (400 MHz, 2.5 ns) enters on the west edge at 15.0 um, is
asynchronous to ``clk_core`` and clocks only the AHB side of the register
bridge. In scan shift both clocks run at 10 ns (100 MHz).

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - ``clk_core`` at SS
     - limit
     - measured
     - run
   * - insertion from the corner pin, project's clock-tree check
     - 350 ps
     - 226.3 ps
     - 016, own check
   * - skew, project's clock-tree check
     - 80 ps
     - 16.9 ps
     - 016, own check
   * - mean arrival at the registers, sign-off clocks check
     -
     - 210.9 ps
     - 016, sign-off
   * - skew, sign-off clocks check
     -
     - 13.9 ps
     - 016, sign-off

The mean arrival of ``clk_fabric`` at its registers is 72.0 ps at SS (run
016, sign-off).

The chip must bring ``clk_core`` to the corner pin and account for the
block's insertion when it balances the links to the neighbouring units. Port
budgets count from the mean arrival at the block's registers (210.9 ps after
the pin in run 016), so the clock of the neighbouring units must be balanced
to that arrival and not to the pin.


Port timing
-----------

The budget is the part of the period that the chip may use outside the
block, given as the maximum input or output delay on the port's clock. It
applies to inputs and outputs alike and includes the ready signal of each
link. Inputs were timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs
with a 10 fF load. Hold was checked with a minimum input and output delay of
0 ns on every clocked port.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - ports
     - clock
     - functional budget (ns)
     - shift budget (ns)
   * - ``doorbell_*``
     - clk_core
     - 0.54
     - 4.0
   * - ``fetch_*``
     - clk_core
     - 0.48
     - 4.0
   * - ``fill_*``
     - clk_core
     - 0.48
     - 4.0
   * - ``ack_*``
     - clk_core
     - 0.60
     - 4.0
   * - ``descriptor_*``
     - clk_core
     - 0.66
     - 4.0
   * - ``ahb_*``
     - clk_fabric
     - 1.0
     - 4.0
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - clk_core
     - 0.48
     - 4.0
   * - ``scan_in[0]``, ``scan_out[0]``
     - clk_fabric
     - 1.0
     - 4.0
   * - ``scan_en``, ``test_mode``
     - clk_core in shift
     - held low
     - 4.0
   * - ``rst_core_n``
     - asynchronous, clk_core in shift
     - 1.2 maximum delay to the synchronizer
     - 4.0, no hold check at the synchronizers
   * - ``rst_fabric_n``
     - asynchronous, clk_fabric in shift
     - 1.2 maximum delay to the synchronizer
     - 4.0, no hold check at the synchronizers

``descriptor_ready``, ``fetch_ready`` and the AHB address-phase controls
reach logic before the first flop inside the block, because the handshake
needs them in the same cycle. Every output comes from a flop, the ready
outputs through an AND with the synchronized reset of their domain. In
functional mode no combinational path runs through the block from an input
to an output. While ``test_mode`` is high the reset ports reach the ready
outputs without a flop.

The block was closed against these budgets with the following slack. Setup
is at SS, 0.63 V, 100 C, with 5% OCV, 10% on the macros and 36 ps
uncertainty, and hold at SS, TT and FF with 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slack
     - run
   * - setup, functional
     - 27.0 ps
     - 016, sign-off
   * - setup, scan shift
     - 904.4 ps
     - 016, sign-off
   * - hold, worst mode and corner (FF)
     - 8.5 ps
     - 016, sign-off

The hold slack inside the block is small (8.5 ps here, 5.5 ps on revision 2
and 5.0 ps on the compact derivative, each from its sign-off). Timed flat at
the top, with the block's netlist and SPEF, the block's inner paths see the
top's clock slew and tree, and can read a few picoseconds worse than the
block alone, so the top should time hold flat through the block and not only
against the models.


Power
-----

The block's supply pins are the straps of its M8 and M9 mesh. Each layer has
1.6 um straps in pairs, ground first, 1.2 um apart, at a 10.8 um pitch that
starts 5.4 um in from the edge. M8 runs east-west and M9 north-south, across
the whole outline. The chip connects its grid to the M9 straps from above.
The block has one supply, VDD at 0.7 V nominal, and ground VSS.

The static drop is limited to 3% of VDD at the typical corner (21 mV at
0.7 V), split evenly between the block's rails and vias below M6 and its
straps from M6 up. The drop in the chip's grid down to the block's supply
pins adds to the block's own and must be budgeted at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 36 22 24 18

   * - part of the grid
     - budget
     - measured
     - run
   * - rails and vias below M6
     - 1.5% (10.5 mV)
     - not measured
     -
   * - M6 and above, to the supply pins
     - 1.5% (10.5 mV)
     - not measured
     -
   * - whole block, VDD
     - 3% (21 mV)
     - 2.07%, at ``u_hot_ram_1``
     - 016, sign-off
   * - whole block, VSS
     - 3% (21 mV)
     - 1.83%, at ``u_hot_ram_1``
     - 016, sign-off

Sign-off measures the drop of the block as a whole, and the split between the
parts below and above M6 has not been measured on the signed-off layout. The
router's own analysis of a layout with the same grid on an earlier netlist,
with M6 and above made ideal and the workload's cell powers, put the worst
cell at 6.7 mV on VDD and 6.8 mV on VSS below M6 (run 015, control draw 1),
within the 10.5 mV share.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - power
     - value
     - run
   * - the bench's sustained workload at 1.2 ns, TT
     - 62.7 mW
     - 016, sign-off

The drop analysis assumes 19.5 mW for the eight macros, as the
specification's macro powers give (3.0 mW for each 256x64 RAM and 128x64
register file, 1.5 mW for each 64x64 register file and for the 256x32 RAM).
These are not measured figures.


Routing and keep-outs
---------------------

The block reserves M1 to M9 over its whole outline. Its signals use M2 to M7
and nothing but power runs on M8 and M9. The chip must not route across the
block on any of these layers, and connects to it only at the edge pins and
at the M9 supply straps.

Supply metal of the block runs to the die edge. The M1 and M2 rails and the
M6 straps reach all four edges, the M7 and M9 straps the north and south
edges, and the M8 straps the west and east edges. The core equals the die,
and no halo was left inside the outline. The chip must therefore keep its own
shapes on those layers at least the layer's spacing from the block's edge.

Each signal pin is reached from outside the outline on its own layer, M4 on
the west and east edges and M5 on the north and south edges. Pins are at
least one track apart.


Host and context DMA
--------------------

The block relies on the host and the context DMA for the rules below. None of
them is checked by the block beyond what the last column says.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - rule
     - the host or context DMA must
     - otherwise
   * - credit ceiling
     - keep each QP's credits plus packets in flight at or below 65,535 and
       post no doorbell with a count of 0
     - the doorbell is dropped, DOORBELLS_DROPPED counts it and
       ERROR_STATUS[0] is set
   * - WQE base
     - give a WQE base aligned to 4 KB in image bits [159:96]. Bits 11:0 are
       ignored, and bits 63:12 are sent as the WQE page in descriptor bits
       [127:76]
     - an unaligned base is sent as the page that holds it, without an error
   * - keys
     - let the transmit packet engine take each transfer's keys from its
       work entry, found from the WQE page and the PSN
     - the descriptor carries no key
   * - link order
     - perform fetch and write-back requests in the order in which they
       cross the fetch link, so that a fetch after a write-back of the same
       QP returns the written-back state. Fills may return in any order, one
       256-bit beat each
     - a stale context is installed
   * - write-back image
     - on a write-back, set the next and oldest PSN of the host image to the
       carried PSN and the credits to 0. The first image of a new QP must be
       set up the same way
     - the block takes the hot state of a fill as it is
   * - start bit
     - after a core reset, write CONTROL[1] only when the context DMA has
       returned every fill that it owed at the reset. At power-up it may be
       written as soon as STATUS[0] reads 1
     - an old fill can match a new fetch of the same QP and install an old
       image
   * - retire
     - stop posting doorbells for the QP and drop those not yet moved, write
       the QP number to RETIRE and poll STATUS[1] until it reads 0. Then let
       the context DMA perform every request that moved on the fetch link
       before that read, and set up the host image as for a new QP before
       the number is used again
     - a RETIRE write while STATUS[1] is 1 ends with ERROR and has no
       effect. A write-back that moved before the read, performed after
       the new image is set up, overwrites its PSNs

The block keeps no state that ends a connection by itself. A QP whose retry
count is spent, or that software destroys, must be retired. A QP whose peer
has stopped answering keeps its packets in flight, because every timeout
sends them again. Four such QPs in one cache set block every doorbell that
misses in that set, and with it the doorbell intake, until software retires
them.


Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and may change at any
time. Each is sampled by a two-flop synchronizer on its own domain's clock,
so the domain enters and leaves reset two or three edges after the port
changes. Both clocks must run while either reset is low. A low pulse must
last at least 5 ns on either port, and a pulse shorter than one period of the
domain's clock may be missed, in which case nothing is reset. A pulse that is
seen resets the whole domain.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - sequence
     - the chip must
     - the block
   * - power-up
     - hold both resets low until both clocks run, then release them in
       either order. Software polls STATUS, writes the configuration
       registers and writes CONTROL[1]
     - sweeps the ready bitmap for 64 core cycles after the core reset
       releases, then sets STATUS[0]. AHB accesses end with ERROR until then
   * - core reset alone
     - keep both clocks running and let the context DMA finish the requests
       it has already taken. Software writes the configuration registers
       again and writes CONTROL[1] under the start-bit rule
     - drops every cached context without a write-back, forgets outstanding
       fetches and parked doorbells, empties the window and event queue and
       returns the configuration registers to their reset values, then
       sweeps as at power-up
   * - fabric reset alone
     - keep both clocks running. The AHB interconnect must not assume that
       ``ahb_hreadyout`` is high in reset
     - ends any open AHB access, which is performed once or not at all, and
       keeps the core's configuration and traffic
   * - both together
     - as at power-up, and under the start-bit rule if the context DMA was
       not reset with the block
     - as a core reset and a fabric reset

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - during reset
     - after the reset is released
   * - ``doorbell_ready``, ``ack_ready``
     - low from the edge at which the synchronized core reset asserts
     - low through the sweep and until CONTROL[1] is written 1
   * - ``fill_ready``
     - low from the edge at which the synchronized core reset asserts
     - low through the sweep, then high. Each fill is taken and dropped as
       unmatched (FILLS_UNMATCHED, ERROR_STATUS[1]) until CONTROL[1] is
       written 1
   * - ``descriptor_valid``
     - low from the edge at which the synchronized core reset asserts, with
       the ready outputs. A beat that was offered and not taken is withdrawn
       and must be dropped by the receiver
     - no descriptor is offered before the sweep ends
   * - ``fetch_valid``
     - falls one edge after the synchronized core reset asserts. A request
       that was offered and not taken is withdrawn and must be dropped by the
       receiver
     - no request is offered before the sweep ends
   * - AHB response during a core reset
     - every access ends with the two-cycle ERROR response and is not
       performed
     - ERROR until the sweep ends and STATUS[0] reads 1
   * - ``ahb_hreadyout``
     - low while the fabric domain is in reset, unlike the usual AHB-Lite
       convention
     - low until the fabric synchronizer releases, two fabric edges after
       ``rst_fabric_n`` rises. A waiting address phase is then taken
       normally

CONTROL[1] reads 1 once written, until the next core reset, and a write of
0 to it has no effect.


Scan
----

Every flop of the block is a scan flop, the reset synchronizers included.
Chain 0 holds the ``clk_fabric`` flops and chains 1 to 15 the ``clk_core``
flops, so no chain mixes domains. Chains are
stitched by location after placement, and the order is delivered with the
netlist. The scan flop has only an inverted output, so a chain of odd length
returns its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - chain
     - clock
     - flops
     - inverts
     - run
   * - 0
     - clk_fabric
     - 74
     - no
     - 016
   * - 4, 8, 12, 15
     - clk_core
     - 635 each
     - yes
     - 016
   * - 1 to 3, 5 to 7, 9 to 11, 13, 14
     - clk_core
     - 634 each
     - no
     - 016
   * - total
     -
     - 9,588
     -
     - 016

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - functional mode
     - scan
   * - ``test_mode``
     - held low
     - high throughout. It bypasses the reset synchronizers, so the reset
       ports drive their domain's resets directly
   * - ``scan_en``
     - held low
     - high in shift. It opens every clock gate
   * - ``rst_core_n``, ``rst_fabric_n``
     - as in Resets
     - held high in shift
   * - ``clk_core``, ``clk_fabric``
     - 1.2 ns and 2.5 ns
     - 10 ns in shift


Memories
--------

The kit gives only typical views of its SRAM macros, so every timing, power
and drop figure on this page is an estimate. The block was routed against a
copy of the kit's ``fakeregfile_128x64`` abstract whose M4 supply stripes
start 96 nm in from the pin edge. The kit's own abstract starts them 48 nm
in, 24 nm from the signal pins, where M4 asks 72 nm, and its pins cannot be
routed clean. The pins, size and obstructions of the copy are those of the
kit. A real register file in those two places (``u_hot_ram_0`` and
``u_hot_ram_1``) must keep its M4 supply at least 96 nm from its pin edge, or
the block must be routed again.


Hand-off views
--------------

``make views`` builds the views of the routed block into ``build/views``
from the signed-off database, its extracted parasitics and the GDS that
sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - view
     - file
     - contents
   * - GDS
     - ``txsched.gds``
     - the routed block with filler and decap cells, merged with the kit's
       cell layouts, the macros left as empty cells
   * - LEF
     - ``txsched.lef``
     - the abstract, with signal pins on M4 and M5, obstructions up to M9,
       and the VDD and VSS straps on M8 and M9 as supply pins
   * - Liberty
     - ``txsched_func_slow.lib``, ``txsched_func_typical.lib``,
       ``txsched_func_fast.lib``, and the same for ``shift``
     - one timing model for each mode and corner, SS for setup, SS and FF
       for hold, and TT
   * - netlist
     - ``txsched.v``, ``txsched_scan_chains.tsv``
     - the routed netlist without filler, decap and tap cells, and the order
       of the flops in each scan chain
   * - SPEF
     - ``txsched.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``txsched_func.sdc``, ``txsched_shift.sdc``
     - the constraints of each mode as sign-off applies them

Each model is written in a session of its own corner, without the port
drivers of the constraints. Its arcs count from the clock pin and include
the block's insertion delay and the 5% on-chip variation of the block's
sign-off, so the top must not derate the model again. The port budgets in
the Plan, section Timing plan, count from the mean clock arrival at the
registers, which is written for each mode and corner beside the model in
``txsched_<mode>_<corner>.ports.tsv``.

The shift models time the scan ports and the reset ports at the 10 ns shift
clock. In shift, ``test_mode`` passes the resets around their synchronizers,
so ``rst_core_n`` reaches ``ack_ready``, ``descriptor_valid``,
``doorbell_ready`` and ``fill_ready``, and ``rst_fabric_n`` reaches
``ahb_hreadyout``, without a register between them.

The kit's extraction rules have one RC corner, the nominal one, so one SPEF
serves every timing corner and no separate slow and fast SPEF exists. The
kit's SRAM views are typical-only, and the timing figures in the models that
depend on the macros are estimates.

``make views-check`` compares the views with the block. The abstract's pins
must match the placed pins in name, direction, edge, layer and shape, with
both supplies on M8 and M9. At SS, every port's setup and clock-to-output in
the functional model, counted from the mean clock arrival, must be within its
port figure, and at every corner the model must agree with the block's own
port timing within 20 ps. In each mode, every clock-to-output and clock
tree arc must be faster in the fast model than in the typical one, and
faster there than in the slow one, which catches a model written with
another corner's delays. Every scan chain must be traced in the delivered
netlist in the order of the stitching, and the delivered netlist is proved
equal to the RTL. ``make views-check-cases`` shows that each of the first
four comparisons fails on its bad input (the cases in ``tests/cases``, and
the slow model given as the fast one). The shift models are built but not
checked against a budget, since the plan gives none for shift beyond the
sign-off timing.


Revision 2
----------

Revision 2 is a functional ECO on release 1.0's routed block (Plan, section
Revision 2). Its outline, pins, pin order, supply pins and clock tree are
those of release 1.0, which the sign-off's frozen check holds, so the
abstract and the floorplan of the top do not change. ``make rev2-views``
builds its views into ``build/rev2/views`` and checks them as release 1.0's
are checked (section Hand-off views), except that the delivered netlist is
proved equal to revision 2's signed-off final netlist, which sign-off proves
equal to the RTL.

What integration must change for revision 2:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - change
   * - software
     - ID reads 0x5458_5302. RESENDS_SENT (0x058) and REWINDS (0x05C) are
       new read-only counters (Interface specification, section Registers).
       A lowered INFLIGHT_LIMIT no longer holds back packets that a rewind
       took back
   * - netlist, SPEF, GDS
     - new, from ``build/rev2/views``
   * - timing models
     - new. Port timing moved by at most 41.2 ps and stays within every
       port figure at SS. The largest changes are the clock to output of
       ``fill_ready``, from 362.6 ps to 403.8 ps of its 684 ps, of
       ``doorbell_ready``, from 462.0 ps to 490.6 ps of its 624 ps, and of
       ``ack_ready``, from 417.8 ps to 442.1 ps of its 564 ps
   * - scan chains
     - new order file ``txsched_scan_chains.tsv``. The 97 new flops, seven
       at most a chain, lengthen fourteen of the ``clk_core`` chains, as in
       the table below
   * - power
     - 63.2 mW on the bench's workload at TT, against 62.7 mW (estimates)
   * - LEF, pins, supply, keep-outs
     - unchanged

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - chain
     - clock
     - flops
     - inverts
     - run
   * - 0
     - clk_fabric
     - 74
     - no
     - 023
   * - 1 to 3, 5 to 7, 9 to 11, 13
     - clk_core
     - 641 each
     - yes
     - 023
   * - 4, 8, 12
     - clk_core
     - 642 each
     - no
     - 023
   * - 14
     - clk_core
     - 640
     - no
     - 023
   * - 15
     - clk_core
     - 635
     - yes
     - 023
   * - total
     -
     - 9,685
     -
     - 023

The figures come from run 023. Those that rest on the typical-only SRAM views
are estimates.


Compact derivative
------------------

The compact derivative is revision 2's function on a smaller outline (Plan,
section Compact derivative). Its ports, registers, formats, clocks, resets
and scan ports are those of revision 2, so software and the chip's logic
see no change. It is a new layout on all layers, so every view is new, and
the top's floorplan must take its outline, pins and supply pins. ``make
compact-views`` builds its views into ``build/compact/views`` and checks them
as release 1.0's are checked (section Hand-off views), the delivered netlist
proved equal to the RTL.

What integration must change for the derivative:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - change
   * - outline
     - 161.352 x 106.92 um (17,251.8 um2) in place of 175.662 x 115.56 um
   * - pins
     - the same edges, layers and order as release 1.0, at new positions
       (table below). The LEF is the reference
   * - supply pins
     - the M8 and M9 mesh at the same 10.8 um pitch, 15 M9 straps and 30 M8
       straps of each net over the smaller outline
   * - abstract, netlist, SPEF, GDS, timing models
     - new, from ``build/compact/views``. The models meet every port figure
       at SS. The clock to output of ``fill_ready`` is 463.8 ps of its 684
       ps (revision 2: 403.8), of ``ack_ready`` 429.5 of 564 ps (442.1) and
       of ``doorbell_ready`` 350.8 of 624 ps (490.6). The setup of
       ``doorbell_data`` is 497.7 of 624 ps and of ``fill_valid`` 456.9 of
       684 ps
   * - clock
     - ``clk_core`` still enters at the southwest corner. Insertion 231.6 ps
       and skew 20.5 ps at SS (release 1.0: 226.3 and 16.9 ps); the mean
       arrival at the registers in the slow model is 204.7 ps
   * - scan chains
     - new order file ``txsched_scan_chains.tsv``. The 62 spare flops join
       the ``clk_core`` chains: chain 0 holds the 74 ``clk_fabric`` flops,
       chains 1 and 8 hold 644 flops, the other thirteen 645 (9,747 in all)
   * - spare cells
     - 589 cells in 31 clusters named ``spare_<cluster>_<index>``, inputs
       tied low, outputs open, fixed in place. A later change after the
       base layers are frozen can use them in metal only
   * - power
     - 62.6 mW on the bench's workload at TT, against revision 2's 63.2 mW
       (estimates)
   * - keep-outs
     - as release 1.0: M1 to M9 over the whole outline, signals on M2 to M7

.. list-table::
   :header-rows: 1
   :widths: 12 8 36 10 34

   * - edge
     - layer
     - ports
     - pins
     - span along the edge (um)
   * - west
     - M4
     - ``clk_core``
     - 1
     - 1.98
   * - west
     - M4
     - scan, reset, ``clk_fabric`` and ``test_mode``
     - 37
     - 3.04 to 13.45
   * - west
     - M4
     - ``doorbell_*``
     - 66
     - 13.50 to 37.45
   * - west
     - M4
     - ``ahb_*``
     - 86
     - 69.47 to 104.89
   * - north
     - M5
     - ``fetch_*``
     - 66
     - 17.00 to 59.20
   * - north
     - M5
     - ``fill_*``
     - 258
     - 91.21 to 144.59
   * - east
     - M4
     - ``ack_*``
     - 50
     - 21.42 to 62.89
   * - south
     - M5
     - ``descriptor_*``
     - 130
     - 77.29 to 120.97

The figures come from run 026 and its own checks. Those that rest on the
typical-only SRAM views are estimates.

Revision 3
----------

Revision 3 is a metal-only change on the compact derivative's routed block
(Plan, section Revision 3). No cell is added, removed, moved or resized, and
its outline, pins, pin order, supply pins, base layers and clock tree are the
derivative's, which the sign-off's frozen check holds. The LEF's size, pins
and supply pins are byte for byte the derivative's. Its obstructions grow on
M2 to M7, by 3 to 36 um2 a layer, where the change's wires run, inside the
outline that the block reserves on every layer anyway. ``make rev3-views``
builds its views into ``build/rev3/views`` and checks them as release 1.0's
are checked (section Hand-off views), except that the delivered netlist is
proved equal to revision 3's signed-off final netlist, which sign-off proves
equal to the RTL.

What integration must change for revision 3:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - change
   * - software
     - ID reads 0x5458_5303 and STATUS[2] is the quiescent bit (Interface
       specification, section Registers, Revision 3). The host's procedures
       before a retire and before the port is taken down after a link loss
       are given there
   * - netlist, SPEF, GDS
     - new, from ``build/rev3/views``
   * - timing models
     - new. Every port figure moved by at most 11.3 ps against the
       derivative's (``fetch_data[8]`` at SS, 491.5 to 480.2 ps of slack) and
       stays within its budget
   * - LEF, pins, supply pins, keep-outs
     - the derivative's
   * - clock
     - the derivative's tree, whose sinks already held the spare flop that
       now stores the bit. Insertion 231.7 ps and skew 20.6 ps at SS by the
       own check (derivative: 231.6 and 20.5 ps)
   * - scan chains
     - unchanged: the order file lists the same 9,747 flops in the same
       chains, and the spare flop that now holds the bit keeps its place
   * - spare cells
     - 71 of the 589 are used (``build/rev3/flow/layout/reports/eco_rev3.used_spares.tsv``).
       The other 518 stay tied off in place for a later change
   * - power
     - 62.6 mW on the bench's workload at TT, as the derivative's (estimates)

The figures come from run 029 and its own checks. Those that rest on the
typical-only SRAM views are estimates.

Revision 4
----------

Revision 4 is a second metal-only change, on revision 3's routed block (Plan,
section Revision 4). No cell is added, removed, moved or resized, and its
outline, pins, pin order, supply pins, base layers and clock tree are
revision 3's, which the sign-off's frozen check holds. The LEF's size, pins
and supply pins are byte for byte revision 3's; only its obstructions on the
signal layers change, where the change's wires run. ``make rev4-views``
builds its views into ``build/rev4/views`` and checks them as revision 3's
are, the delivered netlist proved equal to revision 4's final netlist.

What integration must change for revision 4:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - change
   * - software
     - ID reads 0x5458_5304. DOORBELLS_DROPPED and EVENTS_DROPPED count every
       drop once, two edges after it (Interface specification, section
       Registers, Revision 4). Software that allowed for lost drops on the
       earlier revisions can read the counters as exact
   * - netlist, SPEF, GDS
     - new, from ``build/rev4/views``
   * - timing models
     - new. Every port figure moved by at most 14.0 ps against revision 3's
       (``fetch_data[7]`` at TT, 536.6 to 550.6 ps of slack) and stays within
       its budget
   * - LEF, pins, supply pins, keep-outs
     - revision 3's
   * - clock
     - revision 3's tree, whose sinks already held the two spare flops that
       now store bit 1 of the drop numbers. Insertion 231.7 ps and skew
       20.6 ps at SS by the own check, as revision 3
   * - scan chains
     - unchanged: the same 9,747 flops in the same chains. The dead backlog
       flops keep their places, and the two spare flops keep theirs on chain
       8. Capture values change, so test patterns must be generated again
   * - spare cells
     - 35 more of the 589 are used, 106 in all
       (``eco_rev3.used_spares.tsv`` and ``eco_rev4.used_spares.tsv`` in the
       two layouts' report folders). The other 483 stay tied off in place
   * - power
     - 62.6 mW on the bench's workload at TT, as revision 3 (estimates)

The figures come from run 031 and its own checks. Those that rest on the
typical-only SRAM views are estimates.

Revision 5
----------

Revision 5 is laid out afresh on the compact derivative's outline, with the
derivative's settings (Plan, section Revision 5). Its signal pins are placed
at the derivative's positions, which revisions 3 and 4 kept, and its supply
pins come from the same grid script, so the LEF's size, pins and supply pins
are revision 4's. ``make rev5-views`` builds its views into
``build/rev5/views`` and checks them, the delivered netlist proved equal to
the final netlist.

What integration must change for revision 5:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - change
   * - software
     - ID reads 0x5458_5305. A register access takes about three fabric
       cycles more (about ten for back-to-back OKAY accesses). Turns of the
       class choice take exactly QUANTUMn packets under back-pressure and
       after a pause, and a stale fill that meets a waiting fetch, or that
       moves at the edge at which the fetch moves, is counted in
       FILLS_UNMATCHED (Interface specification, section Registers,
       Revision 5)
   * - AHB fabric
     - ``ahb_hready`` must come from the fabric's multiplexor, which selects
       the slave that owns the data phase and a default slave after its own
       reset. Any reset of the AHB master or the interconnect must also
       assert ``rst_fabric_n``. An address phase that the fabric takes while
       the block alone is in its fabric reset is performed after the reset or
       answered with ERROR. Where ``ahb_hready`` is wired straight from
       ``ahb_hreadyout``, with no multiplexor, the port gives one two-cycle
       ERROR response after a reset in which both domains were held, which a
       master with no transfer open ignores but a protocol checker reports
   * - netlist, SPEF, GDS
     - new, from ``build/rev5/views``. Views of revision 5 from run 032 are
       withdrawn: that layout matches a fill that moves at the edge at which
       its fetch request moves, and it reads the same ID
   * - timing models
     - new. Every port figure stays within its budget (``make views-check``).
       The tightest port slack at SS is ``descriptor_valid``'s, 52.7 ps,
       from the core reset's synchronizer, then ``fill_ready``'s, 79.3 ps.
       They were not compared port by port with the derivative's models in
       run 033
   * - LEF size, pins and supply pins
     - revision 4's: the size and all 696 pins, supplies included, equal the
       derivative's LEF, which revisions 3 and 4 kept
   * - LEF obstructions
     - new, from the new routing on the signal layers
   * - clock
     - a new tree. Insertion 227.0 ps and skew 16.0 ps at SS by the own check
       (sign-off: the port registers' mean arrival 212.2 ps, their skew 8.1
       ps)
   * - scan chains
     - new chains: 16 chains of 9,783 flops, one of 77 on ``clk_fabric`` and
       15 of 647 or 648 on ``clk_core`` (``txsched_scan_chains.tsv``). Test
       patterns must be generated again
   * - spare cells
     - 589 in 31 clusters, none used, as the derivative's
   * - power
     - 62.5 mW on the bench's workload at TT (estimate)

The figures come from run 033 and its own checks. Those that rest on the
typical-only SRAM views are estimates.
