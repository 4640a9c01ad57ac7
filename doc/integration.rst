Integration
===========

txsched is delivered as one hard macro for each 400GbE port of the NIC. It has
two clocks, two resets, five streaming links on ``clk_core``, an AHB-Lite
slave on ``clk_fabric``, and 16 scan chains. The ports, formats, registers and
rules of operation are in the Interface specification. This page lists what
the chip needs to place, clock, power and connect the block.


Clocks
------

``clk_core`` (833 MHz, 1.2 ns) enters at the southwest corner, on the lowest
pin of the west edge, next to the NIC clock generator. The block's tree is
built from that pin, and its insertion delay of at most 350 ps and skew of at
most 80 ps are measured from it. The chip must bring the clock to that pin and
account for the block's insertion delay when it balances the links to the
neighbouring units.

``clk_fabric`` (400 MHz, 2.5 ns) enters on the west edge south of the
doorbells and is asynchronous to ``clk_core``. It clocks only the AHB side of
the register bridge. In scan shift both clocks run at 10 ns (100 MHz).

Each port budget is counted from the mean arrival of the clock at the
block's registers, not from the clock pin. The clock of the neighbouring units
must be balanced to that arrival, which lies up to 350 ps after the pin.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - edge
     - interface
     - budget on its clock (ns)
   * - north, west half
     - context fetch request (``fetch_*``)
     - 0.48
   * - north, east half
     - context fill response (``fill_*``)
     - 0.48
   * - east
     - ACK, NAK and timeout events (``ack_*``)
     - 0.60
   * - south, middle
     - descriptors (``descriptor_*``)
     - 0.66
   * - west, middle
     - doorbells (``doorbell_*``)
     - 0.54
   * - west, north of the doorbells
     - AHB-Lite (``ahb_*``)
     - 1.0 on clk_fabric
   * - west, south of the doorbells
     - ``clk_fabric``, resets, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 40% of 10 in shift
   * - west, southwest corner
     - ``clk_core``
     -

The budget is the share of the cycle that the chip may use outside the block,
for input and output delay alike, and it includes the ready signals of each
link. Inputs are assumed driven by a ``BUFx4_ASAP7_75t_R`` and outputs to
drive 10 fF.

``descriptor_ready``, ``fetch_ready`` and the AHB address-phase controls reach
logic before the first flop inside the block, because the handshake needs them
in the same cycle. All outputs come from flops, and no combinational path
runs through the block from an input to an output.


Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and may change at any
time. Each is sampled by the block's own two-flop synchronizer on its
domain's clock, which then asserts and releases the synchronous reset of the
domain, so the block enters and leaves reset two or three edges after the
port changes. Both clocks must run while either reset is low. A low pulse
must last at least 5 ns on either port, and a pulse shorter than one period
of the domain's clock may be missed altogether.
The two resets may be released in either order, and each may be asserted
alone while the other domain runs. At power-up both are held low until both
clocks run.

A core reset drops all cached contexts without a write-back and forgets the
outstanding fetches. The chip must let the context DMA finish the requests it
has already taken. After a core reset the block sweeps its ready bitmap for
64 core cycles, and its ready outputs stay low until the sweep ends. It then
takes every fill and drops it as unmatched, and keeps ``doorbell_ready`` and
``ack_ready`` low, until software writes CONTROL[1]. Software must write it
only when the context DMA has returned every fill that it owed at the reset,
since such a fill could otherwise match a new fetch of the same QP and install
an old image. ``fetch_valid`` and ``descriptor_valid`` fall one edge after the
core's synchronized reset asserts. A beat that was offered and not taken is withdrawn and must be
dropped by the receiver. The configuration registers return to their reset
values, and software must write them again after a core reset.

A fabric reset alone ends any open AHB access and leaves the core's traffic and
configuration as they were. ``ahb_hreadyout`` is held low while the fabric
domain is in reset and for two fabric cycles after ``rst_fabric_n`` rises,
which departs from the usual AHB-Lite convention. The chip's AHB interconnect
must not assume that the block's HREADYOUT is high in reset.


Context DMA
-----------

Fetch and write-back requests share the fetch link. The context DMA must
perform them in the order in which they cross the link, so that a fetch sent
after a write-back of the same QP returns the written-back state. On a
write-back it sets the next and oldest unacknowledged PSN of the host image to
the carried PSN and the credits to 0. Fills may return in any order, one
256-bit beat each.


Ending a QP
-----------

The block keeps no state that ends a connection by itself. When the transport
gives up on a QP (its retry count is spent) or software destroys it, software
writes the QP number to RETIRE, stops posting doorbells for it and polls
STATUS[1] until it reads 0. The block then holds nothing of the QP, and its
line is free. A QP whose peer has stopped answering keeps its packets in
flight, because every timeout sends them again, and four such QPs in one
cache set block every doorbell that misses in that set, and with it the
doorbell intake. Software must retire them to recover. Before a QP number is
used again, its host image must be set up as for a new QP.


Scan
----

All flops except the two reset synchronizers are scan flops. There are 16
chains. ``scan_in[0]`` and ``scan_out[0]`` are the ``clk_fabric`` chain and
chains 1 to 15 shift on ``clk_core``. The scan flop has only an inverted
output, and each chain inverts. ``test_mode`` must be high during all of scan.
It bypasses the reset synchronizers, so that the reset pins control the
flops' resets directly. ``scan_en`` opens all clock gates. Chains are
stitched by location after placement, and the order is delivered with the
netlist.


Power
-----

The block's supply pins are the straps of its M8 and M9 mesh, 1.6 um wide at
a 10.8 um pitch. The chip connects its grid to them on M9 or above. Signals
use M2 to M7, and nothing but power runs on M8 and M9. The block's share of
the 3% static IR drop is split evenly between its rails below M6 and its
straps above. The drop in the chip's grid above the block adds to it and
must be budgeted at the chip level.


Delivered views
---------------

``make views`` builds the views of the routed block into ``build/views``.
Each Liberty model is written in a session of its own corner, from the
extracted parasitics and without the port drivers of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - view
     - file
     - contents
   * - GDS
     - ``txsched.gds``
     - the routed block, merged with the kit's cell layouts, the macros
       left as empty cells
   * - LEF
     - ``txsched.lef``
     - the abstract, with pins and obstructions up to M9
   * - Liberty
     - ``txsched_slow.lib``, ``txsched_typical.lib``, ``txsched_fast.lib``
     - one timing model per corner, SS for setup, SS and FF for hold, and TT
   * - netlist
     - ``txsched.v``
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - ``txsched.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``txsched.sdc``
     - the functional constraints of the block as the layout applied them

The kit's SRAM views are typical-only, and the timing figures in the Liberty
models that depend on the macros are estimates.

The layout reads a copy of the kit's ``fakeregfile_128x64`` abstract whose
M4 supply stripes start 96 nm in from the pin edge. The kit's own abstract
starts them 48 nm in, 24 nm from the signal pins, where M4 asks 72 nm, and its
pins cannot be routed clean. The pins, size and obstructions of the copy are
those of the kit. A real register file in those two places must keep its M4
supply at least 96 nm from its pin edge, or the block must be routed again.
