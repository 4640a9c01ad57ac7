Interface specification
=======================

txsched is the reliable-connection transmit scheduler of one 400GbE port.
Doorbells from the host interface post packets of work for up to 4,096 queue
pairs (QPs). The block keeps a window of QPs that have work, picks one packet
per core cycle by age and traffic class, reads the QP's context from a
256-line on-chip cache and sends a 128-bit descriptor to the transmit packet
engine. ACK, NAK and timeout events from the receive engine drive the
go-back-N state of each QP. Contexts that are not resident are fetched over
the context DMA link, and an evicted context is written back over the same
link. Configuration and status are reached over AHB-Lite on the fabric clock.

This document gives everything that is visible at the ports and registers.
The internal structure is described in the Plan.


Ports
-----

The core clock ``clk_core`` runs at 833 MHz (1.2 ns) and the fabric clock
``clk_fabric`` at 400 MHz (2.5 ns). The two are asynchronous. Both resets are
active low and may change at any time. Each is sampled by a two-flop
synchronizer on its own clock, so its assertion and its release both take
effect on clock edges. While ``test_mode`` is high the reset ports bypass the
synchronizers and reach their domain's resets, ready outputs and
``descriptor_valid`` directly. The budget is the part of the period that the
outside of the block takes, given as the input or output delay on the port's
clock in functional mode. In scan shift mode both clocks run at 10 ns and each
port has a budget of 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 22 12

   * - port
     - dir
     - width
     - clock
     - edge of the die
     - budget (ns)
   * - ``clk_core``
     - in
     - 1
     -
     - west, southwest corner
     -
   * - ``clk_fabric``
     - in
     - 1
     -
     - west, south of doorbells
     -
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west, south of doorbells
     -
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - west, south of doorbells
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - west, south of doorbells
     - 40% of 10
   * - ``scan_in``
     - in
     - 16
     -
     - west, south of doorbells
     - 40% of 10
   * - ``scan_out``
     - out
     - 16
     -
     - west, south of doorbells
     - 40% of 10
   * - ``doorbell_valid``, ``doorbell_data``
     - in
     - 1, 64
     - clk_core
     - west
     - 0.54
   * - ``doorbell_ready``
     - out
     - 1
     - clk_core
     - west
     - 0.54
   * - ``fetch_valid``, ``fetch_data``
     - out
     - 1, 64
     - clk_core
     - north, west half
     - 0.48
   * - ``fetch_ready``
     - in
     - 1
     - clk_core
     - north, west half
     - 0.48
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 256
     - clk_core
     - north, east half
     - 0.48
   * - ``fill_ready``
     - out
     - 1
     - clk_core
     - north, east half
     - 0.48
   * - ``ack_valid``, ``ack_data``
     - in
     - 1, 48
     - clk_core
     - east
     - 0.60
   * - ``ack_ready``
     - out
     - 1
     - clk_core
     - east
     - 0.60
   * - ``descriptor_valid``, ``descriptor_data``
     - out
     - 1, 128
     - clk_core
     - south
     - 0.66
   * - ``descriptor_ready``
     - in
     - 1
     - clk_core
     - south
     - 0.66
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - clk_fabric
     - west, north of doorbells
     - 1.0
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - clk_fabric
     - west, north of doorbells
     - 1.0

All outputs are driven from flops, and no combinational path runs from an
input port to an output port. Valid and data inputs are registered at the pin.
Three kinds of input reach logic before the first flop, because a handshake
needs them in the same cycle: ``descriptor_ready`` and ``fetch_ready`` drive
the load enable of their output stage, and the AHB address-phase controls
drive the decode of the bridge. Each ready output (``doorbell_ready``,
``fill_ready``, ``ack_ready`` and ``ahb_hreadyout``) and ``descriptor_valid``
is the AND of its flop and the synchronized reset of its domain. Each falls at
the edge at which the synchronized reset asserts, two or three edges after the
port falls, and every output changes only on an edge of its clock.
``ahb_hreadyout`` is therefore low during a fabric reset, unlike the usual
AHB-Lite convention, so that no address phase is taken by a bridge that is
still in reset.

The five streaming links follow one valid/ready rule. A beat moves at a
rising edge of ``clk_core`` where valid and ready are both high. Once valid is
high it stays high, with the data unchanged, until the beat moves. Ready may
rise and fall freely, and the sender must not wait for ready before raising
valid. The block keeps this rule as a sender, except that ``descriptor_valid``
falls at the edge at which the core's synchronized reset asserts and
``fetch_valid`` one edge later, and a beat that was offered then and not taken
is withdrawn. The receiver must drop it. A beat that moves at that edge is
complete and valid.


Data formats
------------

Fields are given as bit ranges of the beat, bit 0 being the least
significant. Reserved bits are ignored on input and driven low on output.

Doorbell
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [11:0]
     - qp
     - QP number
   * - [14:12]
     - class
     - traffic class, 0 to 7
   * - [15]
     - reserved
     -
   * - [31:16]
     - count
     - packets of new work, at least 1
   * - [63:32]
     - reserved
     -

Event
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [11:0]
     - qp
     - QP number
   * - [13:12]
     - kind
     - 0 ACK, 1 NAK, 2 timeout, 3 reserved (the event is dropped)
   * - [15:14]
     - reserved
     -
   * - [39:16]
     - psn
     - ACK: the highest PSN acknowledged. NAK: the PSN to resend from.
       Timeout: ignored.
   * - [47:40]
     - reserved
     -

Context image
~~~~~~~~~~~~~

A context image is one 256-bit fill beat. Bits [191:0] are the static
context, which the block does not change, and bits [255:192] are the hot
state. The static context is held as three 64-bit words in three single-port
RAMs (word 0 is [63:0], word 1 is [127:64], word 2 is [191:128]). Each word
holds part of the descriptor, so every issue reads all three.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - [11:0]
     - qp
     - QP number, used to match the fill to its fetch
   * - [15:12]
     - mtu
     - MTU code, copied to the descriptor
   * - [23:16]
     - path
     - path, copied to the descriptor
   * - [47:24]
     - destination qp
     - copied to the descriptor
   * - [63:48]
     - reserved
     - held, not used
   * - [95:64]
     - remote key
     - held, not passed on
   * - [159:96]
     - WQE base
     - bits 63:12 (image bits [159:108]) are copied to the descriptor as the
       WQE page, and bits 11:0 are ignored
   * - [191:160]
     - local key
     - held, not passed on
   * - [255:192]
     - hot state
     - see below

The WQE base must be 4 KB aligned. Its low 12 bits are not checked and never
reach the descriptor, so a base that is not aligned is sent as the page that
holds it. The two keys are stored as the image carries them but are not sent,
because the 128-bit descriptor has no room for them beside the WQE page. The
transmit packet engine takes each transfer's keys from its work entry, which
it finds from the WQE page and the PSN.

Hot state
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - [23:0]
     - next psn
     - PSN of the next new packet
   * - [47:24]
     - oldest psn
     - oldest unacknowledged PSN
   * - [63:48]
     - credits
     - packets posted and not yet issued

Fetch request
~~~~~~~~~~~~~

A fetch asks the context DMA for a QP's context image. A write-back tells it
the final state of an evicted context.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [11:0]
     - qp
     - QP number
   * - [13:12]
     - opcode
     - 1 fetch, 2 write-back
   * - [15:14]
     - reserved
     - 0
   * - [39:16]
     - psn
     - write-back: the QP's next PSN. Fetch: 0.
   * - [63:40]
     - reserved
     - 0

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [11:0]
     - qp
     - QP number
   * - [14:12]
     - class
     - traffic class of the QP's window entry
   * - [15]
     - retransmit
     - 1 when the packet was sent before (see Go-back-N)
   * - [39:16]
     - psn
     - PSN of the packet
   * - [43:40]
     - mtu
     - from the static context
   * - [51:44]
     - path
     - from the static context
   * - [75:52]
     - destination qp
     - from the static context
   * - [127:76]
     - WQE page
     - bits 63:12 of the WQE base from the static context

The fields sum to exactly 128 bits, with these widths: qp 12, class 3,
retransmit 1, psn 24, mtu 4, path 8, destination qp 24 and WQE page 52. The
descriptor has no reserved bits.


Registers
---------

The registers are reached over AHB-Lite with 12-bit byte addresses. Each
register is 32 bits wide and is accessed as a word. The configuration and
status registers have one copy, in the core domain, and every access crosses
into that domain through a request and acknowledge handshake. An access
therefore takes wait states, about ten fabric cycles for back-to-back OKAY
accesses, with the exact number depending on the phase of the two clocks.
``ahb_hrdata`` carries the read data in the last cycle of an OKAY read. It is
0 after a write and unchanged after an ERROR response. Reset values are those
after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 16 42

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5458_5305
     - block identifier, 0x5458_5304 in revision 4, 0x5458_5303 in revision
       3, 0x5458_5302 in revision 2 and 0x5458_5301 in revision 1
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] pause: while 1 no new packet is picked.
       [1] start: see Reset and initialization. Once written 1 it reads 1
       until the next core reset, and a write of 0 to it has no effect.
   * - 0x008
     - INFLIGHT_LIMIT
     - RW
     - 0x0000_0040
     - [15:0] in-flight limit L. A write of 0 stores 1.
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - [0] core ready: the core is out of reset and the sweep has ended.
       [1] retire busy: a retire is in progress (see Retiring a QP).
       [2] quiescent (revision 3): see Revision 3
   * - 0x010
     - ERROR_STATUS
     - W1C
     - 0x0000_0000
     - [0] doorbell dropped, [1] fill unmatched, [2] event dropped
   * - 0x018
     - RETIRE
     - WO
     - 0
     - [11:0] QP to retire. A write while STATUS[1] is 1 completes with
       ERROR and has no effect. Reads return 0.
   * - 0x020 + 4n
     - QUANTUMn, n = 0 to 7
     - RW
     - 0x0000_0008
     - [15:0] DWRR quantum of class n in packets. A write of 0 stores 1.
   * - 0x040
     - DOORBELLS_DROPPED
     - RO
     - 0
     - doorbells dropped
   * - 0x044
     - FILLS_UNMATCHED
     - RO
     - 0
     - fills that matched no fetch
   * - 0x048
     - EVENTS_DROPPED
     - RO
     - 0
     - events dropped
   * - 0x04C
     - DESCRIPTORS_SENT
     - RO
     - 0
     - descriptor beats moved
   * - 0x050
     - FETCHES_SENT
     - RO
     - 0
     - fetch requests (opcode 1) moved
   * - 0x054
     - WRITEBACKS_SENT
     - RO
     - 0
     - write-back requests moved
   * - 0x058
     - RESENDS_SENT
     - RO
     - 0
     - descriptor beats moved with the retransmit flag set (revision 2)
   * - 0x05C
     - REWINDS
     - RO
     - 0
     - NAKs and timeouts that rewound a QP (revision 2)

Unused bits read 0. Counters are 32 bits and wrap, and each counts every one
of its events once. A read captured at edge m + 2 or later counts a
descriptor, fetch, write-back or resend beat that moves at edge m, and an
earlier read does not. Section Revision 4 gives the exact lag of
DOORBELLS_DROPPED, EVENTS_DROPPED and ERROR_STATUS[0] and [2], and the
erratum of the earlier revisions, which can lose drops. An ERROR_STATUS
bit that is set by a new event in the cycle of a write of 1 to it stays set.
Writes to read-only registers and all accesses to unused offsets complete
with OKAY, reads returning 0 and writes having no effect.

The following accesses complete with the two-cycle ERROR response and have no
effect: an access with ``ahb_hsize`` other than word, an access to an address
that is not word-aligned, and any access while the core is in reset or before
the sweep that follows a core reset has ended (STATUS[0] low). IDLE and BUSY
transfers get a zero-wait OKAY response.

Revision 2
~~~~~~~~~~

Revision 2 adds the go-back-N counters RESENDS_SENT and REWINDS and reads
0x5458_5302 at ID. It also sends rewound packets again whatever the limit
(section Window, allowance and issue). Nothing else differs. In revision 1
the offsets 0x058 and 0x05C are unused, so accesses to them complete with OKAY, reads return 0 and
writes have no effect. Software tells the two revisions apart by ID.

RESENDS_SENT counts the descriptor beats that move with the retransmit flag
set. REWINDS counts the NAKs and timeouts that rewind a QP (see Go-back-N).
A dropped event is not counted, and neither is a retire. A rewind is counted
when the block applies it, at the second clock edge after the bank pipe
applies the rewind. Its event may first wait in the event queue, so the count
can follow the event beat by a long time. The first descriptor that sends a
rewound packet again moves at the earliest one edge before the count, when the
rewind and an issue of the QP meet in one operation, and otherwise after it.

Revision 3
~~~~~~~~~~

Revision 3 adds STATUS[2] (quiescent) and reads 0x5458_5303 at ID. Nothing
else differs. In revisions 1 and 2 STATUS[2] reads 0.

STATUS[2] reads 1 exactly when none of the work in the table below is held,
with the lag given further on. The host reads it before it retires a QP and
before it takes the port down after the link has been lost, to learn that the
block has finished with what it was given, where it could otherwise only infer
the same from counters that follow their events. The bit covers the whole
block and not one QP, so it reads 0 while any QP has work in the block, and
under load it reads 0.

Work is covered in every place inside the block where a doorbell, an event, a
fill or a request can wait or move, in transit between units as well as at
rest. This includes work that waits for an outside event, such as a fetch
that waits for its fill, a doorbell that is retried while every line of its
set is pinned, and a descriptor that ``descriptor_ready`` holds in the output
stage. ``descriptor_ready`` must therefore keep accepting descriptors for the
bit to rise. The table gives each kind of work with the points at which it
enters and leaves. Work that enters as a beat moves at edge n is held from the
cycle that ends at edge n + 1. Work that leaves as a beat moves at edge m is
held up to the cycle that ends at edge m. Every operation that a piece of work
causes inside the block is covered with it until the operation has finished,
also where that is later than the point in the table. Such operations are its
tag lookup, a side operation or issue anywhere in a bank pipe, a write-back
and a re-arm on its way to the ready bitmap.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - work
     - held from
     - held until
   * - doorbell with a count of at least 1
     - its beat moves on the doorbell port
     - it is dropped, or its credits have been added and its result has
       reached the window, whether it inserts, merges or re-arms the QP or,
       for lack of room under L, does nothing more. A doorbell that waits in
       the intake, that is retried, or that is parked behind a fetch is held
       throughout.
   * - event
     - its beat moves on the event port (``ack_valid``, ``ack_data``)
     - it is dropped, it merges into an earlier ACK in the event queue, or
       the bank pipe has applied it. An applied ACK is held until its re-arm,
       if it makes one, has reached the ready bitmap, and a NAK or timeout
       until its rewind has removed the QP's window entry, if it has one, and
       its re-arm has reached the ready bitmap.
   * - fill
     - its beat moves on the fill port
     - it is dropped as unmatched, or its context has been written and the
       QP's window entry, if it has one, marked resident
   * - fetch entry
     - the lookup of the doorbell that misses
     - its fill has been applied and the last doorbell parked behind it has
       been replayed. The entry holds its write-back and fetch requests until
       they move on the fetch port, and its fetch until the fill arrives.
   * - re-armed QP
     - the re-arm that sets its bit
     - the scanner's lookup of the QP has skipped it, or the lookup's result
       has reached the window, whether it inserts the QP or not. This covers
       the set queue, the bitmap, the held row and the offer register.
   * - window entry
     - its insert
     - it leaves the window
   * - pick
     - the pick
     - its descriptor beat moves on the descriptor port and, when its issue
       re-arms the QP, the re-arm has reached the ready bitmap
   * - open resend count
     - the rewind that opens it
     - the last rewound packet has been picked again, or a retire of the QP
       has been applied
   * - retire
     - the edge at which the write to RETIRE is performed
     - STATUS[1] falls

The bit does not cover the following:

- packets in flight on the link, for which ACKs may still arrive after the
  bit reads 1,
- the credits that INFLIGHT_LIMIT holds back until an ACK makes room, which
  are those of a QP that has no window entry and was not re-armed for lack of
  room under L, also after L has been raised,
- an input beat that has not moved,
- a doorbell with a count of 0, which is dropped as its beat moves,
- the counters and ERROR_STATUS, which may count a dropped doorbell or event
  after the bit has risen (see below),
- AHB accesses and the configuration registers.

While CONTROL[0] is set no entry is picked, so an entry in the window keeps
STATUS[2] at 0 until CONTROL[0] is cleared.

STATUS[2] is registered in the core domain. A read's data are captured at
the core clock edge at which the read is performed, which is the edge at
which a write to the same register would take effect. A read captured at
edge e returns STATUS[2] = 1 exactly when the block held no covered work in
the cycle that ends at edge e - 1 and, in the cycle that ends at edge e - 2,
held no entry in the window, no QP in the ready bitmap's summary, set queue,
held row, row being loaded or offer register, and no open resend count or
reservation in the resend table. The second condition comes from summaries
of these three structures that are one cycle late. A QP leaves the offer
register when the scanner's lookup is granted, and a NAK or timeout holds a
reservation from the cycle in which its bank pipe takes it from the lookup
until its cycle at P1.

An input beat that moves at edge n therefore makes every read captured from
edge n + 2 return STATUS[2] = 0 until its work has ended, a doorbell with a
count of 0 excepted. No bound in edges holds for the rise of the bit after
the last input beat, even when nothing waits for an outside event, because
the block sends at most one descriptor per cycle and one doorbell can post
65,535 packets.

In the numbering of section Latency, take a doorbell of one packet for a
resident QP that has no credits, no window entry and room under L, with
``descriptor_ready`` high and nothing else in the block. The doorbell is held
from cycle 1 and its pick until its descriptor beat moves at edge 10, so
every read captured at edges 2 to 11 returns STATUS[2] = 0, and a read
captured at edge 1 or at edge 12 or later returns 1. If the QP's packets in
flight already equal L instead, the doorbell is held in cycles 1 to 6, up to
the bank pipe's result at the window, so reads captured at edges 2 to 7
return 0 and reads from edge 8 on return 1. The table below gives other
cases in the same numbering, each with its beat or write at edge 0, nothing
else in the block, and ``descriptor_ready`` and ``fetch_ready`` high. Every
other read returns 1.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - case
     - reads returning STATUS[2] = 0
   * - fill that matches no fetch, or event of the reserved kind
     - edge 2
   * - event of a QP that is not resident
     - edges 2 to 4
   * - ACK of a resident QP without credits, ACK or NAK whose PSN is not
       outstanding, or timeout of a QP with nothing in flight
     - edges 2 to 8
   * - ACK that makes room for a QP with one credit, no window entry and L
       packets in flight. The QP is re-armed and inserted by the scanner, and
       its descriptor moves at edge 21.
     - edges 2 to 22
   * - NAK or timeout that rewinds the one packet in flight of a QP without
       credits or window entry. The descriptor that sends it again moves at
       edge 21.
     - edges 2 to 22
   * - doorbell of one packet for a QP that is not resident, whose set has an
       empty way. Its fetch moves at edge 4 and, for a fill that moves at
       edge f, its descriptor at edge f + 14.
     - edges 2 to f + 15
   * - write to RETIRE, performed at edge 0, for a resident QP without
       credits, packets in flight or window entry. STATUS[1] reads 1 at
       edges 1 to 8.
     - edges 2 to 9

If a read captured at edge e returns STATUS[2] = 1, every read captured from
edge e + 7 on shows in the counters and ERROR_STATUS each drop of the work
that the block held up to edge e - 2, and each doorbell with a count of 0
whose beat moved by that edge. The other counters are up to date at edge e
itself.

STATUS cannot be read before STATUS[0] is 1. STATUS[0] rises at the edge
that ends the sweep, and the first read that can then complete with OKAY is
captured at the second edge after it. That read returns STATUS[2] = 0 even
in an idle block, which is the one exception to the rules above. An idle
block therefore returns 0x0000_0001 at STATUS in that first read and
0x0000_0005 from then on.

Before it retires a QP, the host stops posting the QP's doorbells as section
Retiring a QP requires and keeps CONTROL[0] clear so that the window drains.
It waits, for a time that it sets, until every packet that it has posted to
the QP has been acknowledged. The host keeps this count itself, because no
register shows a QP's credits or packets in flight. It then reads STATUS up
to a number of times that it sets, and writes RETIRE once STATUS[2] reads 1
or the reads have run out. STATUS[2] = 1 does not mean that the QP's credits
are 0, since the credits that INFLIGHT_LIMIT holds back are not covered.
While other QPs keep the block busy the bit stays 0, and the retire then
relies on section Retiring a QP alone.

Before it takes the port down after the link has been lost, the host stops
posting doorbells, keeps CONTROL[0] clear and reads STATUS up to a number of
times that it sets, until STATUS[2] reads 1. Work that waits for an outside
event can keep the bit at 0 for good. For example, QPs whose packets are
never acknowledged keep their lines pinned, and a doorbell for another QP of
such a set is retried at the head of the intake. When the reads run out, the
host retires the QPs that still have packets in flight, which frees their
lines, and then reads STATUS again in the same way. The packets that were in
flight stay unacknowledged, and credits that INFLIGHT_LIMIT holds back stay
with their QPs.


Revision 4
~~~~~~~~~~

Revision 4 counts every dropped doorbell and event exactly once, at a fixed
lag, and reads 0x5458_5304 at ID. Nothing else differs. STATUS[2] is that of
revision 3.

A doorbell can be dropped at three places in one core cycle, and an event at
three. Each place drops at most one in a cycle, so at most three drops of
one kind fall in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - kind
     - drop
     - its edge d
   * - doorbell
     - count of 0 at the intake
     - the edge at which its beat moves
   * - doorbell
     - head of the intake dropped by a retire (section Retiring a QP)
     - the edge at which it leaves the head of the intake
   * - doorbell
     - a doorbell that would carry its QP's credits plus packets in flight
       above 65,535 (section Credits and doorbells), found in a bank pipe's
       side stage. Side operations leave the side stage one a cycle.
     - the edge that ends its cycle in the side stage
   * - event
     - reserved kind
     - the edge at which its beat moves
   * - event
     - QP not resident at the event's lookup
     - the edge that ends the lookup's compare, which finds the QP missing
   * - event
     - dropped by a bank pipe's side stage (section Go-back-N)
     - the edge that ends its cycle in the side stage

In the numbering of section Latency, with nothing else in the block, a
doorbell that overflows its QP's credits and whose beat moves at edge n is
dropped at d = n + 5, an event of a QP that is not resident at d = n + 3, and
an event that a bank pipe drops at d = n + 6. Work ahead of them in the block
can delay these three drops, and the two at the pins are never delayed.

The drops of one kind at edge d are added together to DOORBELLS_DROPPED or
EVENTS_DROPPED at edge d + 2, and ERROR_STATUS[0] or [2] is set at the same
edge when their number is not 0. A read's data are captured at the core edge
at which the read is performed (section Revision 3), so a read captured at
edge d + 3 or later includes them, and a read captured at edge d + 2 or
earlier does not. A write of 1 to ERROR_STATUS[0] or [2] that takes effect at
edge d + 2 leaves the bit set. For example, two doorbells of count 0 whose beats move at edges 10 and
11, beside a credit overflow that leaves the side stage at edge 11, are read
as 1 more from edge 13 and 3 more from edge 14. A core reset clears the
counters and ERROR_STATUS together with the drops that they have not yet
added, and no doorbell or event is taken or dropped until the sweep after the
reset has ended. The counters wrap from 2^32 - 1 to 0, carrying the drops of the
cycle across the wrap, so that a counter at 0xFFFF_FFFE that adds 3 reads 1.

Release 1.0, revision 2, the compact derivative and revision 3 have an
erratum here. Each unit sums the drops of a cycle into a 3-bit backlog and
passes one a cycle to its counter and error bit, so a drop is counted one or
more cycles late when others of its kind wait, and drops go uncounted when
more than seven wait. For example, 15 parked doorbells replayed after a fill,
each overflowing its QP's credits, beside a stream of 200 doorbells of count
0, are 215 drops, of which DOORBELLS_DROPPED counts 199. A drop that finds
the backlog empty is counted at the same edge as in revision 4.

Revision 5
~~~~~~~~~~

Revision 5 reads 0x5458_5305 at ID and otherwise has the registers of
revision 4, including its exact drop counts and revision 2's rewinds. Its
register accesses take about three fabric cycles more than revision 4's
(section Reset and initialization). The earlier revisions break the rules of
this specification in the cases below, and revision 5 keeps them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule (section)
     - earlier revisions
   * - turns of the class choice (Window, allowance and issue)
     - A cycle whose pick is held took a packet from the chosen class's
       quantum. After CONTROL[0] and under back-pressure on
       ``descriptor_ready`` a turn could be one packet short and the next
       one long, and a class could lose its turn. With QUANTUM2 = 1 and
       QUANTUM4 = 7 and ``descriptor_ready`` high in half the cycles, class
       4 took runs of 13 to 15 packets.
   * - a waiting operation (Throughput)
     - An operation that waited for the only busy bank cost two picks.
   * - fills (Misses, fills and parked doorbells)
     - A fill that moved while the fetch request of its QP was offered and
       not yet taken, or at the edge at which that request moved, matched
       that fetch. An old image could be installed, and the fill was not
       counted in FILLS_UNMATCHED.
   * - a write cut by a fabric reset (Reset and initialization)
     - A write whose data phase the bridge sampled after ``rst_fabric_n``
       fell could be performed with the data that the master drove in its
       reset.
   * - an access taken during a fabric reset (Meeting requests)
     - The bridge did not hold the address phase, and the data phase ended
       with OKAY after the reset without the access being performed.

Operation
---------

PSN arithmetic is modulo 2^24. The packets in flight of a QP are
next psn - oldest psn (mod 2^24). A PSN p is outstanding when
(p - oldest psn) mod 2^24 is less than the packets in flight.

Credits and doorbells
~~~~~~~~~~~~~~~~~~~~~

Credits count the packets that have been posted and not yet issued. A
doorbell adds its count to the QP's credits. The host must keep each QP's
credits plus packets in flight at or below 65,535. A doorbell that would carry
that sum above 65,535 is dropped, leaving the credits unchanged, and so is a
doorbell with a count of 0. A dropped doorbell increments DOORBELLS_DROPPED
and sets ERROR_STATUS[0]. Credits do not wrap.

Window, allowance and issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds 32 entries (``WINDOW_ENTRIES``), and a QP has at most one
entry. An entry carries the QP's class and its allowance, which is the number
of packets the entry may still issue. For a QP with an entry, allowance is at
most the credits, and allowance plus packets in flight is at most L. A packet
counts as in flight from the cycle it is picked.

A QP enters the window by an insert, which sets its allowance to
min(credits, L - in flight). An insert that would give an allowance of 0 is
not made. A doorbell for a QP that already has an entry merges into it and
raises the allowance by min(count, L - in flight - allowance), taking a
negative room as 0. An entry takes the class of the QP's latest doorbell
when it is inserted and keeps it until it leaves.

The limit L is read at every insert, merge and re-arm. An entry keeps the
allowance it already has when INFLIGHT_LIMIT is written. After the limit is
lowered, a QP may exceed the new limit by that allowance until its entry
leaves.

In revision 2, packets that a rewind takes back are sent again whatever the
limit. Until a QP has picked all of them again, L - in flight is replaced by
the larger of that room and the number still to resend, which counts the
packets that rewinds took back and that have not been picked again, so in
flight stays at
most what it was before the rewind. An issue that ends an entry re-arms the
QP while it has packets to resend. A lowered limit therefore never holds a
resend count open, which the event queue needs for NAKs and timeouts (see
Go-back-N).

Revision 1 (release 1.0) lacks this rule and holds resent packets to L like
any others. Its event queue can therefore stop for good when the limit is
lowered in traffic. A QP whose resend count is open may then send again only
up to the new limit, and it needs an ACK for room and a re-arm. Once all 16
counts belong to such QPs and another NAK or timeout reaches the head of the
event queue, that event waits for a count and the ACKs wait behind it.
Raising the limit does not help, because only an ACK re-arms a QP that left
the window for lack of room.

An entry is ready when its context is resident and its allowance is nonzero. A
deficit weighted round robin over the eight classes chooses a class one cycle
ahead of each pick. The chosen class receives its quantum (QUANTUMn) in
packets and keeps the choice while it has ready entries and quantum left. The
choice then passes to the next class in ascending order, wrapping from 7 to 0,
that has ready entries. A class that has no ready entries loses what is left
of its quantum. The pick takes the oldest ready entry of the chosen class, or
the oldest ready entry of any class when the chosen class has none. Such a
pick from another class is not charged to any quantum. A cycle in which the
chosen class cannot be picked, because CONTROL[0] is set, no descriptor slot
is free or the banks of its ready entries are held, takes nothing from its
quantum, so while CONTROL[0] is set the choice stays with the chosen class as
long as it has ready entries. After a core reset the choice starts at class 0
with no quantum held. The choice is made from ready flags two cycles old, so a
class can be chosen for a cycle in which it has nothing ready, and the pick of
that cycle falls back to the oldest ready entry. For the same reason a turn
can take one packet more or fewer than QUANTUMn when a bank is held for
another operation and the ready entries of the chosen class change within
those two cycles. The picked entry becomes the youngest, and a new entry
enters as the youngest. Nothing is picked while CONTROL[0] is set.

Each pick issues one packet. The descriptor carries next psn, after which the
block increments next psn and decrements credits and allowance. An entry
leaves the window when its allowance reaches 0. If the QP then has credits and
in flight is below L, the issue re-arms the QP (sets its bit in the ready
bitmap). If it has credits and no room, the ACK that makes room re-arms it.
A re-armed QP is inserted again later by the bitmap scanner.

A doorbell for a resident QP without an entry inserts it directly when the
ready bitmap is empty and the window has a free entry. Otherwise it re-arms
the QP. The scanner takes re-armed QPs from the bitmap in round-robin order of
64-QP rows, one per cycle, while the window has free entries.

Go-back-N
~~~~~~~~~

ACKs are cumulative. An ACK with an outstanding PSN p sets oldest psn to
p + 1. An ACK re-arms its QP when the QP has credits, the ACK leaves room
under L, and the QP either has no window entry or had no room before the ACK.

A NAK with an outstanding PSN p rewinds the QP. It sets next psn and
oldest psn to p and adds the rewound packets (the old next psn - p) to the
credits. A timeout with packets in flight rewinds to oldest psn in the same
way. A rewind removes the QP's window entry and re-arms the QP, and the
rewound packets are sent again after the next insert.

An event is dropped when its kind is reserved, its QP is not resident, an ACK
or NAK carries a PSN that is not outstanding, or a timeout finds nothing in
flight. A dropped event increments EVENTS_DROPPED and sets ERROR_STATUS[2].

The retransmit flag of a descriptor is 1 when its PSN has been sent before
since the context was last filled, and 0 otherwise. The block keeps this as a
count of packets still to resend for each rewound QP. A rewind of r packets
adds r to the count and each issue of the QP takes one off. Counts are kept
for up to 16 QPs at a time. The block takes no NAK or timeout from the event
queue while it has no room for another count, and the events behind it
wait.

Misses, fills and parked doorbells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache holds 256 contexts in 64 sets of four ways. A QP's set is
qp[5:0]. A doorbell for a QP that is not resident is parked, and a fetch is
sent for the QP if none is outstanding. Up to 16 fetches are outstanding at a
time, and each holds up to 16 parked doorbells. The window also receives a
non-resident entry for the QP if it has a free entry. Such an entry is not
picked until the fill marks it resident. A doorbell that cannot be handled
(no victim line free in the set, all 16 fetches outstanding, or the QP's 16
parked slots full) waits in the intake and holds back the doorbells behind
it.

The first miss of a QP chooses a victim line in the set. A line is not chosen
while it is filling, holds a window entry, has credits or packets in flight,
or is the line of an operation that is still in the block's pipelines. Among
the others an empty way is taken first, the lowest first, and otherwise a tree
pseudo-LRU of the set chooses. Each lookup of a doorbell, scanner insert or
event of a defined kind that hits a line, and each choice of a line as a
victim, marks that line most recently used. A doorbell that waits in the
intake marks nothing until its lookup is handled. If the victim held a
context, a write-back is sent for it ahead of the fetch.

A fill carries the QP number of its context, so fills may return in any
order. A fill matches a fetch whose request has moved on the link and that has
not yet been filled. A fill that moves at the same edge as the fetch request
matches nothing: a context DMA cannot answer a request at the edge at which it
takes it, so that fill is a duplicate or an old image. A fill that matches
writes the context, marks the QP's window entry resident and replays the
parked doorbells in their arrival order through the same path as a resident
doorbell. A fill that matches no outstanding fetch
is taken from the link and dropped. It increments FILLS_UNMATCHED and sets
ERROR_STATUS[1].

Both bank pipes share the three static RAMs, which have one port each. A fill
writes all three words of its line in one cycle, at the first pipe stage, and
the fill goes first. When a fill reaches the bank pipe, the window makes no
pick in the next cycle, in either bank, and the fill writes the static RAMs
two cycles later, in the cycle that pick would have issued. No issue reads the
static RAMs in that cycle, and no issue can read a line that is partly
written. The fill always enters the pipe in that cycle, since no issue
competes for its bank, and each fill therefore costs exactly one pick.

Events and the scanner do not cause fetches. An event for a QP that is not
resident is dropped as above, and a re-armed QP that is not resident is
skipped, since it has no credits.

Eviction and the context DMA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line is evicted only when it has no credits and nothing in flight, which
means that its next psn equals its oldest psn. The write-back carries that
PSN. The context DMA must set both PSN fields of the host image to the
carried PSN and the credits to 0. A refetched image then has credits of 0 and
equal PSN fields, and the first image of a new QP must be set up the same way.
The block takes the hot state of a fill as it is and relies on this.

Fetch and write-back requests share one link, and the context DMA must perform
them in link order. A fetch that follows a write-back of the same QP must
return the written-back state. A core reset drops all contexts without a
write-back, and the host image keeps whatever was last written back.


Retiring a QP
~~~~~~~~~~~~~

A QP whose connection has ended, or whose peer no longer answers, is removed
by writing its number to RETIRE. STATUS[1] reads 1 from the write until the
retire has ended. The retire passes the single tag lookup like an event, and
what it does depends on the QP's context at that lookup.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - context at the lookup
     - effect of the retire
   * - resident
     - Removes the QP's window entry, sets its credits to 0 and its oldest
       psn to its next psn, forgets its resend count and invalidates its
       line without a write-back. The line can then be chosen as a victim at
       once. STATUS[1] falls when this has been applied.
   * - fetch outstanding
     - Waits until the fill has been applied and the parked doorbells have
       been replayed, and is then applied as for a resident QP.
   * - neither resident nor being fetched
     - Changes no context. This includes a QP whose line has been chosen as
       a victim and whose write-back has not yet moved on the link, for
       example while ``fetch_ready`` is low. That write-back is sent as
       usual, and STATUS[1] stays 1 until no write-back of the QP is left to
       move.

A retire of a resident QP takes one lookup and one bank slot and stops the
picks of its bank for five cycles. A retire is not an event and is not
counted. Events for a retired QP are dropped as for a QP that is not
resident. Descriptors of the QP that were picked before the retire reached
the window may still be sent, also after STATUS[1] has fallen while
``descriptor_ready`` holds them in the output stage.

Before it writes RETIRE, the host must stop posting doorbells for the QP and
drop those it still holds that have not moved on the port. A doorbell of the
QP that moved before the write is either applied before the retire or
dropped, and never applied after it. Which of the two happens depends on
where the doorbell is when the retire passes the lookup.

- A doorbell whose lookup was completed before the retire's is applied
  before the retire, which then removes its credits. This covers a doorbell
  that hit the line, one that was parked behind the QP's fetch and one that
  started that fetch, in which case the retire waits for the fill.
- A doorbell that is still in the intake is dropped. So is one at the head
  of the intake whose lookup came first but could not be completed and has
  to be repeated (all 16 fetches outstanding, no victim in the set, or the
  QP's parked slots full).

A dropped doorbell increments DOORBELLS_DROPPED and sets ERROR_STATUS[0]
when it reaches the head of the intake. If it waits behind a head that
cannot be handled, this can be long after STATUS[1] has fallen. The retire
does not wait for the intake, because it may be the retire that frees the
set the head is waiting for. Where a doorbell of the QP reaches the lookup at
about the same time as the retire, the order of the two is free.

After STATUS[1] reads 0 no fetch or write-back of the retired QP will move
on the link. Requests for it may have moved before, namely a write-back from
an eviction that came before the retire and a fetch whose fill the retire
waited for. The context DMA performs requests in link order, and the host
must let it perform every request that moved before STATUS[1] read 0 before
it sets up the QP's host image as for a new QP. Only then may it post a
doorbell for the QP again. A core reset ends an open retire, and its late
doorbells and any write-back that had not moved are lost with the rest of
the core's state. The host then treats the retire as ended at the reset and
lets the context DMA perform every request that moved before it.

A retire ends every pin on a line. It is the only way to recover a set whose
four lines are held by QPs that keep packets in flight, for example because
their peers no longer acknowledge and each timeout sends the packets again.
While such a set has no victim, a doorbell for another QP of the set waits at
the head of the intake and holds back the doorbells behind it.


Meeting requests
----------------

The outcome where two requests meet on one QP, line or resource is given
below. Where the outcome depends on an order that the block does not fix, the
order is said to be free, and a checker must accept any of the orders
shown.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - A doorbell and a NAK or timeout of one QP
     - Both pass the single tag lookup, and the bank pipe applies them in
       lookup order, which is free. The credits end the same in both orders.
       If the doorbell goes first it merges into the entry, and the rewind
       then removes the entry and re-arms the QP. If the rewind goes first the
       doorbell finds no entry and inserts or re-arms the QP. Either way the
       QP is inserted again with all its credits.
   * - A doorbell and the scanner's insert of one QP
     - Exactly one entry results, and the doorbell's count reaches its
       allowance once. Whichever arrives second at the window finds the entry.
       A second insert does nothing, and a doorbell merges its count.
   * - An issue and an ACK or credit add of one line
     - They are applied in pipe order, and each reads the values that the
       other wrote. In the same cycle they form one operation carrying both
       updates.
   * - A doorbell of a QP while picks of that QP are in flight
     - The picks made before the doorbell's credit add reaches the window are
       each counted once against its credits and room. Allowance stays within
       the credits and the limit at any gap between the two.
   * - A pick and a merge of one entry in one cycle
     - The allowance becomes the old allowance plus the amount merged, less 1.
       The entry leaves only if that is 0.
   * - An insert and a pick in one cycle
     - Both entries become younger than all others, and the order between
       the two is free.
   * - An issue and a NAK or timeout of one line in one operation
     - The rewind is applied first, and the issue sends the rewound PSN with
       the retransmit flag set.
   * - A fill and a lookup in one set
     - A lookup that read the set's tags before the fill's tag write is
       repeated and sees the new line. A doorbell lookup of the filling QP
       is parked behind the doorbells that are being replayed and keeps its
       order.
   * - A miss and a lookup that has hit a line in the same set
     - The hit line cannot be the victim until the hit has been applied.
   * - A fill that returns while the victim read of its line still waits
       for the bank
     - The fill is applied after the victim read and the QP's non-resident
       insert, and the fill match reaches the window after that insert. The
       QP's entry becomes resident and its parked doorbells are issued.
   * - A scanner insert of a QP whose parked doorbells are being replayed
     - The entry is inserted with the credits added so far, and the later
       replays merge into it.
   * - A doorbell for a QP whose fetch is outstanding
     - The doorbell is parked behind the earlier ones of that QP. No second
       fetch is sent.
   * - A fill that matches no fetch
     - Taken and dropped, counted, no other effect.
   * - Two events of one QP
     - Applied in arrival order. An ACK that arrives while an earlier ACK of
       the same QP waits in the event queue behind other events merges with
       it, keeping whichever PSN is later in sequence. An ACK does not merge
       across a NAK or timeout of the same QP.
   * - An AHB access during a core reset
     - ERROR response, no effect then or later.
   * - An AHB access during a fabric reset
     - ``ahb_hreadyout`` is low while the fabric domain is in reset, until its
       synchronizer releases it two fabric edges after ``rst_fabric_n``
       rises. An address phase that waits on it is then taken normally. One
       that the bus takes during the reset, with ``ahb_hready`` from another
       slave, is performed as issued after the reset, or ends with ERROR if
       it is not a word access, is not aligned or the core domain was in
       reset too.
   * - An AHB access open when a fabric reset asserts
     - The order is free. The access is either not performed or performed
       once, as issued (see Reset and initialization). Its data phase ends
       with ERROR after the reset, unless its OKAY response was given at the
       edge at which the reset asserted.
   * - A write to INFLIGHT_LIMIT while entries hold allowance
     - See Window, allowance and issue. Allowance already granted is kept.
   * - A fill and issues of either bank in one cycle
     - The fill writes the static RAMs first. The window makes no pick in
       the cycle after the fill reaches the bank pipe, and the fill writes in
       the cycle that pick would have issued. One descriptor slot is lost for
       each fill, no entry loses allowance, and no issue reads a partly
       written line. Issues of the filled line start only after the fill
       match has marked its entry resident.
   * - A second fill for one fetch
     - The first fill matches. The second matches nothing and is dropped and
       counted.
   * - A retire and an operation of the same QP
     - They are applied in lookup order, which is free. An operation looked
       up before the retire is applied before it and then undone by it. An
       event or scanner insert looked up after it finds the QP not resident.
       No doorbell of the QP is looked up after it (see the next row).
   * - A retire and a doorbell of the same QP
     - A doorbell whose lookup was completed before the retire's is applied
       before it. A doorbell that is still in the intake when the retire
       passes the lookup, or whose lookup has to be repeated, is dropped. It
       is counted in DOORBELLS_DROPPED and ERROR_STATUS[0] when it reaches
       the head of the intake, which can be after STATUS[1] has fallen. A
       doorbell that reaches the lookup at about the same time as the retire
       is either applied before it or dropped.
   * - A retire and a write-back of the same QP
     - A write-back that has not moved on the link when the retire passes
       the lookup is sent as usual, and STATUS[1] stays 1 until it has
       moved. No fetch or write-back of the QP moves after STATUS[1] has
       fallen.
   * - A retire and a pick of the same QP
     - A packet picked before the retire reaches the window is sent. Its
       update of the hot state comes before the retire's.


Reset and initialization
------------------------

Each reset port is sampled by a two-flop synchronizer on its domain's clock,
and the synchronizer's output asserts and releases the reset of every flop in
that domain. Both edges of the internal reset are therefore timed like any
other register path, and no flop or output sees the port directly. No port
accepts a transfer while the logic behind it is in reset or initializing.

A core reset alone clears the whole core domain. All contexts are dropped
without a write-back, outstanding fetches and parked doorbells are forgotten,
the window and event queue are emptied and the configuration registers return
to their reset values. After the reset is released the core sweeps the 64
rows of the ready bitmap. ``doorbell_ready``, ``ack_ready`` and
``fill_ready`` stay low until the sweep has ended. ``fill_ready`` rises and
STATUS[0] reads 1 at the edge that ends the sweep, the 64th core edge after
the edge at which the synchronized core reset releases.
No fetch request or descriptor is offered before then either. An AHB access
that was open when the core reset asserted, or that starts during it or
during the sweep, ends with ERROR and is not performed.

The context DMA is not reset with the core, and it may still hold fills for
fetches that were sent before the reset. Such a fill could match a new fetch
of the same QP and install an old image. After the sweep the core therefore
waits for CONTROL[1] (start). Until it is written 1, fills are taken at the
usual rate and each is dropped and counted as unmatched, and
``doorbell_ready`` and ``ack_ready`` stay low. The host writes CONTROL[1]
once the context DMA has returned every fill that it owed at the reset. At
power-up it may write it as soon as STATUS[0] reads 1.

A fabric reset alone returns the AHB side of the bridge to idle. The core
keeps its configuration and its traffic, and the core side of the bridge
ignores requests until the fabric reset has been seen to end. The bridge
passes an access to the core three fabric edges after it samples the access's
data phase, and a fabric reset that fell before that sample has then reached
the synchronized reset and drops the access. Write data that a master drives
in its own reset are therefore never written. An access that was open when the
fabric reset asserted may or may not be performed in the core. If it is, it is
performed once, as issued, and before any later access. Its data phase ends
with ERROR after the reset, unless its OKAY response was given at the edge at
which the reset asserted. ``ahb_hreadyout`` is low during the reset. An
address phase that waits on it is taken normally after the reset. An address
phase that the bus takes during the reset, with ``ahb_hready`` from another
slave, is held and performed as issued after the reset, or ends with ERROR if
it is not a word access, is not aligned or the core domain was in reset too.
Where ``ahb_hready`` is low at the last fabric edge of a reset that both
domains were in, nothing on the bus tells an owed data phase from none, and
the port gives one two-cycle ERROR response after the reset. A multiplexor
that drives ``ahb_hready`` from a default slave after its own reset does not
pass it to the master.

Both clocks must run during a reset. A low pulse on either reset port must
last at least 5 ns (two fabric periods). The domain's own synchronizer is
then sure to sample it low, and its synchronized reset lasts long enough for
the other domain's copy to see it. A pulse shorter than one period of the
domain's clock may be missed, in which case nothing is reset. A pulse that is
seen resets the whole domain, whatever its length.


Throughput
----------

While contexts hit, the block sends one descriptor per core cycle, which is
833 M/s against 595 Mpps of minimum frames at 400GbE. Under back-pressure the
rate is one descriptor in every cycle in which ``descriptor_ready`` is high.
The rate rests on the two shared resources below.

- The tag lookup handles one request per cycle. Each doorbell, scanner
  insert and event takes one lookup, and so do each fill and each replayed
  doorbell, which go ahead of the others. An issue takes none, because its
  window entry carries the line. Doorbells, scanner inserts and events take
  the lookups that are left in turn, a retire counting as an event, so a
  request of any of the three kinds that is on offer is looked up after at
  most one request of each of the other two.
- Each of the two bank pipes takes one operation per cycle. The bank of a QP
  is qp[0]. Each issue, doorbell, scanner insert and event takes one slot in
  the bank of its QP. An operation of the QP that the bank is issuing in
  that cycle rides with the issue at no cost.

At one issue per cycle the issues take one of the two bank slots of each
cycle. That leaves one slot per cycle for other operations, the same as the
lookup rate. Let D, S and E be the average doorbells, scanner inserts and
events per cycle that reach the lookup, after ACKs have merged in the event
queue. The intake offers a doorbell to the lookup only when the outcome of the
previous one has returned, two cycles after its grant, which limits D to
1/2.
The rate of one descriptor per cycle holds while

- D + S + E is at most 1, and
- the window holds ready entries in both banks, so that the pick can issue
  from the other bank while an operation of another line waits for its bank.

A waiting operation turns the pick to the other bank. If no ready entry is
there, the operation takes the slot after 7 cycles, which costs one pick. A
NAK or timeout that also waits for room in the resend table costs one pick in
every 7 cycles of its wait.
Each fill also costs one pick, and misses lower the rate by the fill rate.

An insert always follows a doorbell or a re-arm. S is therefore at most D + E,
and the first condition is met whenever D + E is at most 1/2. With doorbells
of n packets and one ACK for every a packets, D + E is 1/n + 1/a per
descriptor.
Doorbells of 8 packets or more with an ACK every 4 packets need at most 0.75
lookups per cycle.

The rate also needs ``descriptor_ready`` high, CONTROL[0] clear and enough
QPs with allowance. Each QP normally has at most L packets in flight (see
Window, allowance and issue for the exceptions), and the
QPs together must be able to keep a round trip's worth of packets in flight.


Latency
-------

A doorbell for a resident QP without contention, that is with no other
request at the lookup, in the QP's bank pipe or at the pick, and
``descriptor_ready`` high, produces its first descriptor within 12 core
cycles. The latency is counted from the edge at
which the doorbell beat moves to the first edge at which the descriptor beat
can move. Cycle n below ends at the n-th edge after the doorbell's.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 0
     - doorbell beat moves into the pin register
   * - 1
     - lookup arbitration, tag read address
   * - 2
     - tag data and way compare into the side-op register
   * - 3
     - bank pipe P0, hot read address
   * - 4
     - P1, hot data, forwarding, credit add, hot write
   * - 5
     - R1, result register and in-flight correction
   * - 6
     - R2, registered result at the window, insert or merge
   * - 7
     - pick into the registered grant
   * - 8
     - entry mux, issue at P0, hot and static read address
   * - 9
     - P1, PSN increment and descriptor build into the output register
   * - 10
     - descriptor valid at the south edge

The path takes 10 cycles. The two spare cycles are left for wire stages
before P0, between the north macro row and the window. A stage after P1 is
not counted by the descriptor credit, so it would need a sixth slot in
``descriptor_out`` and a credit that counts it (see the Plan, section
Descriptor credit).
