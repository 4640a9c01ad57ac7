Plan
====

txsched is one flat level on ASAP7, closed at 833 MHz with about 58,000
placed cells and eight SRAM macros. Doorbells enter on the west edge, pass
one tag lookup per cycle and then one of two hot-state bank pipes, and land in
a 32-entry scheduling window in the middle of the die. The window picks one
entry per cycle by age within a traffic class, and the pick goes back through
the bank pipe of its line to read the context and build a descriptor, which
leaves on the south edge. Events from the east edge and fills from the north
edge share the same lookup and bank pipes. The behaviour at the ports and
registers is specified in the Interface specification, and this document
describes how the block is built to meet it.


Units
-----

Each unit is one module in one file. Memories, clock gates and synchronizers
are reached only through the wrappers ``sram_64x64_1r1w``,
``sram_128x64_1r1w``, ``sram_256x64_1rw``, ``sram_256x32_1rw``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. The estimates are those of
the first plan, before repair and clock tree. The synthesized figures are
filled in from the synthesis report of each run that changes them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 10 10

   * - unit
     - function
     - state
     - est. cells
     - synth. cells
   * - ``doorbell_intake``
     - pin register and skid, one lookup request at a time, count-0 drop
     - 3-entry queue
     - 1,500
     - 412
   * - ``ready_bitmap``
     - 4,096-bit bitmap in the 64x64 macro, summary, round-robin scanner,
       set queue, sweep after reset
     - summary 64, held row 64, 16-entry set queue
     - 1,500
     - 2,342
   * - ``context_tags``
     - one lookup per cycle for doorbell, scanner, event and miss handler,
       way compare, victim choice, side-op stream
     - valid 256, PLRU 192, 3-entry side-op queue
     - 1,500
     - 4,053
   * - ``line_state``
     - per-line flags that pin a line, last doorbell class
     - 256 x 8
     - 2,500
     - 8,722
   * - ``sched_window``
     - ``WINDOW_ENTRIES`` entries, merge, fill and rewind match ports,
       allowance, pick registers
     - 32 x 45
     - 13,000
     - 9,854
   * - ``age_matrix``
     - masked oldest-ready pick and age update in one cycle
     - 496 (upper triangle of 32 x 32)
     - 11,500
     - 1,246
   * - ``class_arbiter``
     - deficit weighted round robin over eight classes, one cycle ahead
     - 8 deficits of 17 bits
     - 1,500
     - 924
   * - ``context_pipe``
     - two bank pipes with forwarding and k correction, static reads,
       descriptor build, resend table, write-back reads
     - 2 x 4 stages, hold register, 16-entry resend table
     - 4,000
     - 6,499
   * - ``descriptor_out``
     - output register and buffer on the south edge
     - 5 x 128
     - 800
     - 1,253
   * - ``miss_handler``
     - 16 fetch entries, in-order request queue, fill register and match,
       parked doorbells and replay
     - 16 entries
     - 3,500
     - 6,538
   * - ``go_back_n``
     - event pin register and queue with ACK merging, rewind gate
     - 8 entries
     - 1,500
     - 1,696
   * - ``ahb_regs``, ``register_bridge``
     - AHB-Lite slave on ``clk_fabric``, crossing, registers and counters in
       the core domain
     - 6 counters, configuration, bridge halves
     - 3,000
     - 2,012

The age matrix grows with the square of ``WINDOW_ENTRIES`` and the window
linearly. The parameter may be 32 to 96 and was set after the first synthesis
so that the placed count comes nearest the requirements' 50,000 (see Sizes and
margins). No unit
is padded or trimmed to reach that number. The estimates above are for 64
entries.

The synthesized figures are those of the synthesis that run 016 was laid out
from, at 32 entries: 50,108 cells besides the eight macros, 9,588 of them
flops, and 6,809.2 um2. The window's own figure leaves out the age matrix and
the class arbiter inside it (2,170 cells together). The top level adds 4,551
cells of request merging, counters and reset gating, and the two reset
synchronizers 6. The line state, context pipe, miss handler, context tags
and ready bitmap run well over their estimates. Run 016 places 57,888 cells
against the 50,108 synthesized, 1.16 times as many. The reset was taken off
4,717 data flop bits whose value no behaviour depends on before that run,
which saved 1,824 cells on the same synthesis inputs (Design review, R13d).


Memories
--------

SRAM contents are not reset. The tag valid bits and the bitmap summary are
flops, and the bitmap rows are cleared by a sweep of 64 cycles after each core
reset. The kit gives only typical views of the macros and no usable model of
the two regfiles. The project writes models with the LEF pins, the SDC
derates the macros by 10%, and any figure that depends on them is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 20 6 12 28 18

   * - use
     - kit macro
     - count
     - ports
     - organization
     - size (um)
   * - ready bitmap
     - ``fakeregfile_64x64``
     - 1
     - 1R1W, bit mask
     - row qp[11:6], bit qp[5:0]
     - 8.36 x 28.0
   * - tags
     - ``fakeregfile_64x64``
     - 1
     - 1R1W
     - one set per word, four 16-bit ways
     - 8.36 x 28.0
   * - hot state
     - ``fakeregfile_128x64``
     - 2
     - 1R1W
     - bank line[0], 128 lines each
     - 8.36 x 33.6
   * - static context
     - ``fakeram_256x64``
     - 3
     - 1RW
     - one line per word, 192 bits across three, each word read by every issue
     - 16.72 x 42.0
   * - parked doorbells
     - ``fakeram7_256x32``
     - 1
     - 1RW
     - address {fetch entry, slot}, 16 x 16
     - 8.36 x 42.0

A line number is {way, set}, with the set taken from qp[5:0]. The bank of a
QP is therefore qp[0], and even and odd QPs use different hot-state macros.


Pipeline
--------

The path from a doorbell to its descriptor passes the lookup, the bank pipe
twice and the window once. The doorbell is registered at the pin and waits in
a three-entry queue until the lookup takes it. The lookup reads the tag word
of the set and compares the four ways in the next cycle, and a hit becomes a
side operation for the bank pipe of its line. The bank pipe reads the hot
word, adds the count to the credits and hands the registered result to the
window, which inserts or merges the entry. The pick then sends the entry's
line back into the bank pipe as an issue, which reads the hot and static
words, increments next psn and builds the descriptor straight into
``descriptor_out``. The stage list and its cycle count are in the Interface
specification, section Latency.

The doorbell intake offers one lookup at a time and offers the next doorbell
only when the outcome of the previous one has returned, so that a doorbell
that has to be retried keeps its place.

Bank pipe
~~~~~~~~~

Each hot-state bank has one read-modify-write pipe, and all operations on a
line of that bank pass it in order. The stages are P0 (slot choice and macro
read address), P1 (hot data, forwarding, update and macro write), R1 (result
register, which is also the forwarding source) and R2 (registered outputs to
the window, the bitmap and the lookup side). An issue goes from P1 straight
into ``descriptor_out``.

The macro returns old data when it is read and written on the same edge, so
P1 forwards from the result of the operation one ahead of it on the same line.
An operation two cycles behind reads the macro, which is then current. Each
cycle a bank takes at most one issue and one side operation. When both are for
the same line they form one operation that carries both updates. When the
lines differ, the issue goes and the side operation waits in a one-entry hold
register in the pipe. ``side_ready`` comes only from flops and the side kind,
to keep the window's entry mux from reaching the lookup side's registers in
one cycle.

A side operation held for bank b turns the pick towards the other bank from
the next cycle (``bank_avoid``). Once it has waited 7 cycles it blocks the pick
for bank b (``bank_block``) and takes the slot in the next cycle. No side
operation waits more than 8 cycles. A fill needs all three single-port static
macros for one cycle. It clears ``pick_enable`` one cycle ahead and is taken
in the cycle without an issue.

The window decides inserts and merges with credits and room, but issues
picked before a side operation's result reaches the window have not yet been
counted in the hot word it read. Each such pick must be counted once. The pipe
gives the window credits_true = credits - k and
room_true = max(0, L - (in flight + k)), where k counts the issues of the same
line that were at P0 in the side operation's P1 and R1 cycles. The pick made
in the cycle the result reaches the window is in the window's grant register,
and the window takes it off itself. The correction is computed between R1 and
R2, outside the macro read cycle, and credits_true is held at 0 from below.
A wire stage added between R2 and the window would leave one more pick
uncounted, and the window would then have to take off two. The cycle model
found the case that the first form of this rule missed (see Protocol models).

The resend table keeps up to 16 lines with packets still to be resent, and is
updated at P1. A rewind merged with an issue of the same line is applied first.
A rewind that cannot get a table entry would block the single side-operation
stream, and with it the inserts that drain the table. The event queue
therefore offers a NAK or timeout only while the events that can still reach
the pipe fit in the free entries.

Tag pipeline
~~~~~~~~~~~~

``context_tags`` grants one lookup per cycle. A lookup that must read its
tag word again goes first, then the miss handler (a fill or one replay), then
the doorbell, scanner and event requesters in round robin. The tag macro is
read in the grant cycle and the lookup is decided in the next, from the tag
word, the valid flops and the fetch entries. Its side operation enters a
three-entry side-op queue at the end of that cycle, and the queue head drives
the side-operation stream. A lookup is granted only while the queue has room
for it and for the operation already being decided, counted from flops. The
decide stage therefore never waits on ``side_ready``, and one lookup per cycle
is sustained with the queue one deep.

A victim is chosen in the decide cycle of the missing lookup among the
unpinned ways of the set. A line is pinned while it is filling, holds a window
entry (including an insert whose flag is not yet written), has credits or
packets in flight, or belongs to an operation anywhere between the side-op
queue and the flag update after the bank pipe. The lines inside
``context_pipe`` reach the choice on ``busy_lines``. An empty way is taken
first, the lowest first, and needs no write-back. Otherwise a 3-bit tree
pseudo-LRU is walked, turning away from a half whose two ways are both
pinned. Hits and allocations touch the pseudo-LRU.

The victim choice clears the way's valid flop at once and writes the new QP
into the tag word one cycle later. A fill writes the tag word and sets the
valid flop in the cycle its FILL operation is granted, and that grant takes the
lookup slot, so no tag read shares the edge. A lookup whose tag read shares an
edge with a tag write of its set reads the tags again. With the valid flop
cleared at the decision, a stale tag word can only show a line whose valid bit
is already clear, and the re-read guards the remaining case. A lookup that
finds no victim, a full parked list or a full side-op queue is retried.

Miss handler
~~~~~~~~~~~~

A doorbell that misses is parked in the 256x32 macro under the fetch entry of
its QP, as a word holding the count in bits [15:0] and the class in bits
[18:16]. The first miss of a QP takes a fetch entry and a victim way and is
parked in slot 0. The victim's hot word is read through the bank pipe by a
VICTIM operation, which also gives the window the QP's non-resident entry.
Fetch entries are queued in allocation order. The head entry sends the
victim's write-back once the pipe has returned its next psn, when the victim
held a context, then sends its fetch and leaves the queue. Write-back and fetch
of one entry therefore cross the link in that order, and the refetch of a QP
that has just been evicted queues behind its write-back.

The fill register at the pin holds one fill, and ``fill_ready`` is low while
it is full. In the cycle after a fill lands it is compared with the entries
whose fetch has moved on the link and that have no fill yet. A fill that
matches none is dropped and counted. A matched fill is held until its FILL
operation is taken, because the hot and static words are driven from the
register. The FILL operation is offered only after the QP's VICTIM operation
has been taken by the bank, even when the victim way was empty and no
write-back holds the fetch back. The window's fill match port is driven from
the FILL operation's result stage, so the window sees the non-resident insert,
the fill match and the replays in side-operation order.

One entry replays at a time, and the next matched fill waits until each
replay of the current one has been granted. A replay reads the parked macro in
its grant cycle and becomes a credit-add operation in the next. It carries
the final flag when the entry's parked count is 0 at that point, after any park
in the same cycle, and the fetch entry is then freed and the filling flag
cleared. Later lookups hit the line and queue behind the final replay. The
parked macro has one port, so a replay read is not granted in a cycle that
parks a doorbell.

At most 16 window entries can be non-resident, one for each fetch entry, so
the window cannot fill with QPs whose sets are fully pinned.

Window and pick loop
~~~~~~~~~~~~~~~~~~~~

Each window entry holds QP, class, line, resident flag and a 16-bit allowance,
and a QP has at most one entry. QP, class and line are written only on insert
and the allowance on insert, merge and pick, each group behind its own clock
gate. Valid, ready and release flags are reset, and the other fields are read
only while valid is set. Three match buses fan out to all entries: the
merge port for doorbell and insert results, the fill match port and the
rewind match port. All three can be active in one cycle with different QPs.

The single-cycle loop is the masked age pick, the one-hot grant and the
update of ages and allowance. Everything else is kept out of it by registers.
The class arbiter chooses a class one cycle ahead from registered per-class
ready summaries, and the entry mux runs from the registered grant in the
following cycle. The age matrix keeps one bit per pair of entries. A row
blocks on older ready entries of the chosen class, or, when its own class is
not the chosen one, on all ready entries of the chosen class and on older
ready entries of any class. The class fallback then needs no reduction of the
ready vector ahead of the matrix. Only the upper triangle of the matrix is
stored, and reset orders the entries by index.

The ready flag of each entry is a register, computed for the next cycle, and
in the pick cycle it is gated only by its bank (``pick_enable``,
``bank_block``, and ``bank_avoid`` while the other bank had a ready entry in
the previous cycle). The allowance register lags the pick by one cycle. The
entry picked in the previous cycle is rewritten with its decremented value
from one shared decrementer behind the registered grant, so the 16-bit
arithmetic stays out of the loop, which only updates flags from values
prepared for both outcomes.

A side-operation result applied in a cycle carries credits and room that the
pipe computed in the cycle before, so the pick held in the grant register is
not in them. When that pick is of the same QP the window takes it off. A merge
sets the allowance to max(a, min(a + count, room)) less that pick, and an
insert to min(credits, room) less that pick, held at 0. A merge and a pick of
one entry in one cycle apply the merge first. A final merge that leaves a
resident entry at 0 marks it released, and released entries are freed one per
cycle through the leave port, which a rewind flush of the same cycle takes
first.

Descriptor credit
~~~~~~~~~~~~~~~~~

``descriptor_out`` has five slots, the output register and a four-entry
buffer. ``pick_enable`` is registered and allows a pick only while the free
slots exceed the issues at P0 and P1 plus the pick being enabled. A
descriptor is thus not built without a slot. Five slots sustain one issue per
cycle with this registered loop. The count is exact only while nothing lies
between P1 and the slots. A wire stage there would need a sixth slot and a
credit that counts it, so spare latency cycles are spent before P0.


Protocol models
---------------

The context protocol and the bank pipe were model-checked in Murphi before
their RTL was written. ``make model`` runs both models outside CI with rumur,
and the whole of it must finish within five minutes. The retire and the start
bit were added to the message model after the RTL (see the Verification plan,
section Retire in the message model), and so were the event queue, the
resend table and limit writes of revision 2 (Verification plan, section
Resend room in the message model). The last run found no error in either model, except in the
run of release 1.0's room rule, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - model
     - scope and size
     - states
     - left out
   * - message
     - two QPs sharing one set of one way, so each miss evicts the other.
       Atomic bank operations (credit add, issue, ACK, NAK, timeout, victim
       read, fill, replay), the in-order request link with its handshake,
       host images, any pick order, stale and out-of-range events, RETIRE
       with its late doorbells and pending write-back, one core reset and
       CONTROL[1]. PSN modulo 4, credits plus in flight at most 3, limit 2,
       count 1, two parked slots, one window entry. A second run keeps
       counts 1 and 2 without RETIRE and the reset. Two more runs add an
       event queue of two with the rewind gate, a resend table of one entry,
       INFLIGHT_LIMIT writes of 1 and 2 and the room rule of each revision,
       without RETIRE and the reset and with credits plus in flight at
       most 2.
     - 2,449,018, and 181,829 with counts 1 and 2, liveness proved.
       852,860 with revision 2's room rule in 25 s, liveness proved.
       Revision 1's rule fails the drain at 981,884 in 31 s, as required
     - two ways and a larger window (so the full window, the bitmap and the
       scanner), the retransmit flag, more than one resend entry, ACK
       merging, static words, doorbells of count 0, bank pipe timing, more
       than one fetch entry
   * - cycle
     - one set of two ways, three QPs, one bank, one rule firing per core
       cycle. Tag read and compare, replay, victim choice, line flags, one
       fetch entry, side-op register with its wait, grant, P1 with
       forwarding, result register, window entries. Credits plus in flight
       at most 2, limit 2, count 1, two parked slots.
     - 362,239
     - the second bank and bank_avoid, more than one fetch entry, NAK,
       timeout, rewind and resend table, scanner and bitmap (deadlock
       detection is off for this reason), static words and static hold,
       PLRU (the lowest unpinned way is taken)

The message model checks that a fill returns exactly the QP's last state, that
a victim is idle and its write-back current, that allowance stays within
credits and the limit, that each doorbell is applied once and in order, and
that all posted work can drain. The cycle model checks that each P1 read
equals the newest hot word, that each operation acts on its own QP's context,
that a victim has no work and no operation in flight, one line per QP, the
allowance bound with picks in flight, a side-operation wait of at most 8
cycles, and that each doorbell reaches the bank once. Mutants without the ACK
re-arm, the full write-back, forwarding, the victim exclusion or the tag replay
each failed, which shows that the checks bite.

The models found three faults in the plan, each fixed in the design above.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - counterexample
     - fix
     - test at the ports
   * - A fill that returns at once, while the VICTIM operation of an empty way
       still waits for the bank, is applied before the victim read.
     - The FILL operation follows the QP's VICTIM operation.
     - Keep bank 0 busy with long doorbells of resident QPs, send a doorbell
       of 3 for a new QP on a bank 0 line, and return the fill one cycle after
       the fetch. Expect exactly 3 descriptors with the image's PSNs.
   * - The fill match reaches the window before the VICTIM operation's
       non-resident insert, so the entry stays non-resident for good and its
       line stays pinned.
     - The fill match comes from the FILL operation's result stage.
     - As above, with the fill delay swept from 1 to 12 cycles after the
       fetch handshake.
   * - A second doorbell's credit add reaches the window in the cycle after a
       pick of the same QP that k did not count. The entry is inserted again
       with one credit too many, and a packet nobody posted is sent.
     - The pick in the window's grant register is taken off as well.
     - INFLIGHT_LIMIT 2, no ACKs, two doorbells of 1 for one resident idle QP
       with gaps of 0 to 6 cycles. Expect exactly 2 descriptors. Repeat with
       limits 1 and 3 and counts 1 and 2.

Each fault is a directed case of the testbench: the first two are
``fill_before_victim_read`` and ``fill_match_before_insert`` in the miss run,
the third is ``k_correction_same_cycle_pick`` in the race run. Each case fails
its run if the timing it aims at, measured at the ports, is never reached.


Clocks, resets and crossing
---------------------------

``clk_core`` (1.2 ns) clocks everything except the AHB half of the bridge,
which runs on ``clk_fabric`` (2.5 ns). Each domain has its own ``reset_sync``,
a two-flop synchronizer that samples the reset port on the domain's clock.
Its output asserts and releases the synchronous reset of every other flop in
the domain, so the reset enters the domain on a clock edge in both directions
and both edges are timed as register paths from the second stage. No flop in
the block has an asynchronous reset. Each ready output is the AND of its flop
and the synchronized reset, and therefore also changes only on an edge. In
scan, ``test_mode`` bypasses the synchronizers. Both clocks must run during a
reset, and the shortest pulse is derived from the crossing below.

The domains meet only in ``register_bridge``. The fabric half captures an AHB
access, holds address and write data stable and raises a level request. The
core half sees it through a two-flop synchronizer, performs the access on the
core registers and raises a level acknowledge with the response held stable,
which the fabric half sees through its own synchronizer. Request and
acknowledge then fall in turn. The idle state of both halves is the reset
state. Each half also sees the other domain's reset through a synchronized
copy and stays idle while it is asserted. After its own reset the fabric half
waits two edges and the core half 16 edges before trusting the synchronizers,
so that a request or acknowledge left over from before the reset is answered
with an error or consumed, and is not performed.

A pulse on a reset port is sure to be sampled low by its own synchronizer once
it lasts one period of that clock plus the flop's setup and hold window. The
synchronized reset then lasts at least the pulse less one period of its
clock. The other domain sees it through a two-flop synchronizer, which needs
it to last one period of the other clock with setup and hold. A 5 ns pulse
on ``rst_core_n`` gives a synchronized core reset of at least 3.8 ns, over
one fabric period of 2.5 ns, and on ``rst_fabric_n`` at least 2.5 ns, over
one core period of 1.2 ns. The specification asks for 5 ns on either port.
A core reset too short for the fabric half to see is still safe, because the
16-edge wait answers any open access with an error.

The held request fields and the response fields have no reset and do not load
while their domain is in reset. No output depends on them until an access has
loaded them.


Scan and clock gating
---------------------

All flops outside the reset synchronizers are scan flops with synchronous
reset, because the kit's scan flop has no asynchronous reset. The scan flop
has only an inverted output, and chains invert. There are 16 chains. Chain 0
holds the ``clk_fabric`` flops and chains 1 to 15 the ``clk_core`` flops, so
no chain mixes domains, and no chain ends on a synchronizer's first stage. The
flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. ``scan_out`` is tied low in the RTL.

Clock gates sit at leaf level, one per register bank of 16 flops or more that
loads under an enable (window entry fields, fetch entries, descriptor buffer).
``descriptor_out`` has five, one for each 128-bit slot. A gate's enable
includes the reset, so that the synchronous reset reaches the gated flops.
``scan_en`` opens all gates. The ``clock_gate`` wrapper instantiates the
kit's RVT gate, because the kit has simulation models only for RVT cells, and
the floorplan script swaps it for the LVT gate with the same pins. Shift runs
both clocks at 10 ns.


Floorplan
---------

The outline is a 3:2 rectangle, wider east-west, sized for 50% utilization of
cells and macros together. The size is derived below and is fixed at RTL
freeze.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - region
     - contents
     - reason
   * - north edge, east of center
     - three static and two hot macros in a row, pin edges facing shared
       channels of 10 um
     - the fill data lands next to them
   * - below that row
     - context pipe and descriptor build
     - reads both macro kinds
   * - north edge, west
     - tag and parked macros, miss handler
     - fetch pins and fill match
   * - west, middle
     - doorbell intake, bitmap macro, AHB and bridge
     - west pins
   * - center and southwest
     - window, age matrix, class arbiter
     - most flops, nearest the clock root
   * - east, middle
     - go_back_n
     - ACK pins, rewind match bus
   * - south, middle
     - descriptor_out
     - descriptor pins

Macros are placed by script from their instance names, flush with the die
edge, and not rotated by 90 degrees. Each north-row macro is flipped (MX or
R180) so that its clock pin, which the LEF puts at the north end of the west
edge, comes to its south end, about 40 um nearer the clock root. An R180
macro and the MX macro east of it face one shared pin channel. Each macro has
a 2 um halo, and rows narrower than 14 um beside macros are cut so that no row
is left without taps.

Size
~~~~

The cell area is estimated from the unit table of the first plan, which
assumed 64 window entries. About 11,000 of the 46,000 cells are flops, taken
at the 0.36 um2 of the kit's smallest scan flop, and the remaining 35,000
average about 0.075 um2, which gives about 6,700 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 30

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468.2
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 561.8
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - 2,106.7
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351.1
   * - total
     - 8
     -
     - 3,487.8

At 50% utilization the core needs (6,700 + 3,488) / 0.5 = 20,400 um2, which
as a 3:2 rectangle is about 175 x 117 um.

The floorplan script computes the outline from the synthesized cell area in
the same way. The height is the odd number of 1.08 um row pairs nearest the
3:2 height, so that the north macros sit flush with the edge on the M4 track
grid, and the width is rounded up to whole sites. From 6,681.3 um2 of cells
and the macros the core needs (6,681.3 + 3,487.8) / 0.5 = 20,338.1 um2, and
the flow gives 176.04 x 115.56 um for both die and core (107 row pairs,
20,343.18 um2). This is the outline of runs 007 to 009 and the one the first
whole sign-off run checked. The synthesis of run 011 has 6,659.8 um2 of cells,
and the same rule gives 175.66 x 115.56 um (20,299.5 um2). The outline is
fixed with the netlist at RTL freeze.

The north row is 3 x 16.72 + 2 x 8.36 = 66.9 um of macros plus two channels,
about 87 um, and the tag and parked macros with their channel and a 20 um
offset from the west corner take about 47 um more. The north edge keeps
about 40 um between the two groups for the fetch pins and wiring. The 42 um
row depth leaves about 75 um of height below it for the logic.


Clock tree
----------

``clk_core`` enters at the southwest corner. The tree starts with a placed
trunk of two buffers, one at the corner pin and one halfway to the center of
the registers, whose nets are routed with double width and double spacing on
the clock layers (M4 to M7). The trunk is the first branch of a balanced tree
that the tree builder grows from its end, with a skew target of 40 ps and
clusters of at most 24 sinks within 40 um. The window and age matrix, which
hold most of the flops, sit nearest the root. SRAM clock pins hang on the
register tree. Clock gates are at leaf level. Clock buffers may be SLVT,
within the 25% SLVT limit. The insertion delay is at most 350 ps from the
corner pin and the skew at most 80 ps, measured by the project's script at the
slow corner.

The longest branch runs from the corner to the clock pins of the
northeast macros, about 160 um east and 75 um north of it. The insertion is
budgeted level by level at SS as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - level
     - stage
     - reach (um)
     - budget (ps)
   * - 0
     - corner pin and root buffer
     - 5
     - 25
   * - 1
     - trunk to the center of the registers, one buffer halfway
     - 140
     - 75
   * - 2
     - first branch, center to region
     - 60
     - 45
   * - 3
     - second branch
     - 30
     - 40
   * - 4
     - third branch
     - 15
     - 35
   * - 5
     - leaf buffer, about 20 sinks
     - 10
     - 35
   * - 6
     - leaf clock gate and wire to the clock pins
     - 5
     - 40
   * -
     - total
     -
     - 295

This leaves 55 ps against the 350 ps cap for the wire of the farthest
branch and for the derate. The skew is shared as 30 ps between the branch
near the root and the far northeast branch, 25 ps for unequal leaf loads and
25 ps between gated and ungated leaves.

The tree as built differs from the plan in three points. The tree builder adds
one root buffer of its own between the corner pin and the trunk, and the trunk
nets are routed on M6 and M7. Each of the twelve macro clock pins hangs on its
own ``BUFx16f`` beside the nearest leaf buffer and fed from that buffer's
input, because a macro pin of about 25 fF on a leaf net made that leaf 50 ps
late. The measured figures are well inside the budget.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - measurement, ``clk_core`` at SS
     - insertion (ps)
     - skew (ps)
     - run
   * - clock-tree check on OpenRCX parasitics, no OCV, 9,493 sinks
     - 230.9 (209.8 earliest)
     - 21.1
     - 011
   * - tree builder's own report
     - 212.8 to 228.2
     - 15.4
     - 011
   * - sign-off clocks check, mean arrival at the registers
     - 200.6
     - 24.2
     - 008
   * - clock-tree check on OpenRCX parasitics, no OCV, 9,522 sinks
     - 226.3 (209.4 earliest)
     - 16.9
     - 016
   * - sign-off clocks check, mean arrival at the registers
     - 210.9
     - 13.9
     - 016

The sign-off clocks check of run 011 gives a mean arrival of 212.1 ps and a
skew of 19.4 ps, the skew at the port registers at most 12.5 ps against its
60 ps limit, and the worst clock slew 28.3 ps against 60 ps. ``clk_fabric`` arrives at 79.0 to 82.9 ps in run 011.
In run 016 the port registers are within 7.1 ps, the worst clock slew is 29.3
ps and ``clk_fabric`` arrives at 72.0 ps on average.
Every figure is an estimate, since the macro clock pins load the tree through
typical-only views.


Power grid
----------

The grid has M1 and M2 followpin rails, M6 straps of 0.288 um and M7 straps
of 0.544 um in pairs, both at a 10.8 um pitch, and an M8 and M9 mesh of 1.6 um
straps at a 10.8 um pitch, whose straps are the block's supply pins. M6 runs
along the rails, and a strap lying over a rail of the other net would cut that
rail off from the M7 straps it crosses. Each M6 strap is therefore centred on
a rail of its own net, the ground strap 24 rows in and the power strap three
rows above it, and its width is the widest that keeps 0.072 um from the next
rail's via stack. Every rail, including the one under an M6 strap, reaches M7
through an ordinary V2 to V5 stack at each M7 strap of its net. The flow lays
these stacks itself, because the tool that builds the grid joins a rail to a
strap above it only by one via array along the whole rail. Over the macros,
M5 straps of 0.216 um and M6 straps of 0.288 um at a 4.32 um pitch run over the
macros' M4 supply pins and tie to the M7 straps. The via connects through V6
and above are given an explicit cut pitch, because the default cut arrays
break the spacing rules there. M8 and M9 carry only power, and only their
straps become pins.

The grid step reports 272 rail connections as obstructed in release 1.0, all
on rails under an M6 strap of their own net. 255 are the stacks from such a
rail to each M7 strap of its net, which the flow lays itself as described
above, so each of them is in the grid. The other 17 are the rail-long
M2-to-M6 arrays of the rails that end at a macro halo (west of the parked RAM,
east of the bitmap and from the tag RAM to hot RAM 0), where the M6 strap
stops at the last M7 strap before the halo. The flow's stacks join those
rails too, and the grid check finds every shape connected (run 018). The
highest standard-cell drop of that layout, 11.2 mV on VDD, lies at the east
end of the rails between the tag RAM and hot RAM 0, which run on for 7.5 um
past the last M7 strap of their net to the halo of hot RAM 0.

This is the grid of run 011, whose whole sign-off run gives a static drop of
2.07% on VDD and 1.83% on VSS, both at ``u_hot_ram_1`` (estimates), and run
016 gives the same. Up to run
008 the mesh pitch was 21.6 um and the macro M5 straps 0.12 um, and the drop
was 4.97% on VDD and 3.43% on VSS at the same macro. The worst standard cell
was then at 1.6%, so the drop lay in the path into the macros. Macro straps at
a 2.16 um pitch (run 009) blocked the routes over the macros and were taken
back. The split of the drop between the parts below and above M6 has not been
measured.

The static drop is limited to 3% of VDD at the typical corner, 21 mV at
0.7 V. It is split evenly, 10.5 mV for the rails and vias below M6 and
10.5 mV for M6 and above. The macro powers assumed for the analysis are these.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - macro
     - count
     - power each (mW)
     - total (mW)
   * - ``fakeram_256x64``
     - 3
     - 3.0
     - 9.0
   * - ``fakeregfile_128x64``
     - 2
     - 3.0
     - 6.0
   * - ``fakeregfile_64x64``
     - 2
     - 1.5
     - 3.0
   * - ``fakeram7_256x32``
     - 1
     - 1.5
     - 1.5
   * - total
     - 8
     -
     - 19.5

The north row draws 15 mW, about 21 mA at 0.7 V, from a strip along the north
edge. The cell power comes from the activity of the sustained workload run.


Timing plan
-----------

Setup is timed at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV on
cells and nets, 10% on the macros, 36 ps setup uncertainty and 8 ps hold
uncertainty. The main Vt is LVT, and flops are LVT. SLVT is used only where a
path or the clock insertion needs it and is kept to at most 25% of cells. With
the uncertainty taken off, 1,164 ps of the core period is left for logic and
wire.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - path
     - budget at SS
   * - age pick loop (masked pick, grant, age and allowance update)
     - 900 ps
   * - SRAM read to flop (240 ps access, forwarding mux, no cross-die wire)
     - 800 ps
   * - P1 to ``descriptor_out``: static and hot read, PSN and retransmit,
       the wire from the north macro row to the south edge (80 to 190 um)
       and the slot mux
     - 1,020 ps, which leaves 144 ps for OCV and skew
   * - k correction, R1 to R2
     - one cycle, outside the read cycle
   * - 32-bit counter increment in the register file
     - one cycle, the longest path of ``ahb_regs``
   * - AHB, either way
     - 1,464 ps on clk_fabric
   * - crossing, other domain to a synchronizer's first stage
     - 1,200 ps max delay, no hold check
   * - reset ports to their synchronizers
     - 1,200 ps max delay, no hold check

Each port figure is the period less the port budget and less the 36 ps setup
uncertainty. Into the first flop it counts from the mean clock arrival at the
registers, and from the last flop to the pin likewise.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - port
     - budget (ps)
     - direction
     - figure (ps)
   * - ``doorbell_valid``, ``doorbell_data``
     - 540
     - into flop
     - 624
   * - ``doorbell_ready``
     - 540
     - to pin
     - 624
   * - ``ack_valid``, ``ack_data``
     - 600
     - into flop
     - 564
   * - ``ack_ready``
     - 600
     - to pin
     - 564
   * - ``fill_valid``, ``fill_data``
     - 480
     - into flop
     - 684
   * - ``fill_ready``
     - 480
     - to pin
     - 684
   * - ``fetch_ready``
     - 480
     - into flop
     - 684
   * - ``fetch_valid``, ``fetch_data``
     - 480
     - to pin
     - 684
   * - ``descriptor_ready``
     - 660
     - into flop
     - 504
   * - ``descriptor_valid``, ``descriptor_data``
     - 660
     - to pin
     - 504
   * - AHB inputs and outputs
     - 1,000 on clk_fabric
     - either
     - 1,464

The tightest are ``descriptor_ready`` and the descriptor outputs at 504 ps.
``descriptor_ready`` drives the load enable of the output register and the
buffer. ``descriptor_out`` is placed against the south edge and its enable
logic is kept to a few gates.

The per-stage setup margins are set so that no stage predicts a better WNS
than the routed, extracted result, and they are added to the 36 ps
uncertainty in the stage reports. A stage's need is its WNS before the margin
less the final extracted WNS.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - run
     - placement need (ps)
     - clock tree need (ps)
     - routing need (ps)
   * - 004
     - 138.9
     - 5.5
     - 4.3
   * - 007
     - 54.1
     - -9.9
     - -4.7
   * - 008
     - 70.9
     - 5.9
     - -2.7
   * - 011
     - 67.0
     - -16.3
     - 2.8

The flow therefore reports with margins of 140 ps at placement, 30 ps after
the clock tree and 20 ps after routing, and no run since 007 has predicted
better than its final figure. Repairs aim at 40, 20 and 10 ps beyond the
uncertainty, and hold is repaired with a 10 ps margin at SS and FF. The
per-layer RC values in the flow's setup must put the routed wire-capacitance
estimate within 5% of OpenRCX on each layer, and the routed pre-extraction
slack of the 500 worst endpoints within 20 ps of signed-off slack. Run 011
met the first (every layer within 3%) and missed the second on 9 port and
window endpoints, by up to 37.9 ps, while the estimate was still taken before
the ECO stage.

The pre-extraction slack is the ECO stage's global-route parasitics, written
as SPEF and timed by the same timer as sign-off. The router's own timer reads
the conditional arcs of some complex cells (AO32, OA331) more pessimistically
than the sign-off's, by up to 15 ps on one path on the same SPEF, and that
difference, not the wire estimate, put one endpoint 20.4 ps off in the first
layout of the WQE page change. Timed by the sign-off's timer, the same
estimate gives a mean difference of -5.2 ps and a largest of 16.6 ps. The
router's own figures stay in the stage reports and the stage margins.

Fan-out
~~~~~~~

The constraints of both modes limit every net to 76 sinks. The kit's Liberty
sets no fan-out limit, so this is the limit that sign-off's electrical check
judges, in both modes and at every corner. At SS with an 80 ps input slew an
x4 inverter, the weakest inverter of the buffer trees, reaches the
320 ps slew limit at 107.8 fF. The heaviest load per sink on the wide nets of
run 017 is 1.40 fF (the ``scan_en`` leaves, whose pins are 1.05 fF each), so
an x4 inverter stays within the slew limit up to 76 sinks. The limit lies
above the widest fan-out of the data flow, one 64-bit word and the next
buffer of a tree. Gates weaker than x4 remain held by the slew and
capacitance limits.

Synthesis and the layout stages read the constraints with the limit held off
(the Tcl variable ``fanout_limit_off``). Synthesis changes its netlist for any
limit below about 350 sinks, and the setup repair after the clock tree
changes the layout for any limit below about 2,000, so a limit in force there
would change release 1.0, from which the revision-2 ECO starts. Placement
keeps building its buffer trees to 24 sinks, and after it the layout has no
limit until sign-off. Release 1.0 meets the limit all the same. Its widest
net that sign-off judges has 64 sinks, a row select of the ready bitmap. The
``scan_en`` leaves reach 65 sinks, but ``scan_en`` is a constant in both
modes and sign-off leaves its nets out (run 019).

The revision-2 ECO repairs to the limit that sign-off judges. It applies the
flow's setting of 76 sinks after reading the constraints, and the flow stops
if that setting differs from the constraints.


Technology set-up
-----------------

The technology set-up is a script that reads the installed ASAP7 platform
(its make settings, Liberty, LEF, GDS and layer map) and writes the view of
the kit that every later step reads. It writes four things into the build
folder: a Tcl array for the synthesis, layout and check scripts, a make
include with the same file lists, a report of every barred cell with its
reason, and a copy of one macro abstract. The kit's own files are never
changed.

Every list is held to the kit. A cell that the set-up names must be in the
kit's Liberty, and a clock, hold or tie cell must also not be barred. The
dont-use list must contain every cell that the platform bars, the signal
layers must lie within the platform's routing range, and the Liberty, LEF
and GDS files and the layer map must exist. The script stops with an error
when any of these fails. Apart
from the register-file abstract below, the set-up only narrows or removes
relative to the kit and adds no cell, layer or value that the kit lacks.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - entry
     - written
     - kit's setting
     - reason
   * - Liberty, per corner
     - SS, TT and FF views of INVBUF, SIMPLE, AO and OA at LVT and SLVT,
       SEQ at LVT, INVBUF and SEQ at RVT, and the four macros
     - the platform's files for each threshold
     - LVT is the main threshold and SLVT is allowed up to 25% of cells.
       No SLVT flop view is read, so every flop is LVT. The RVT views are
       read only so that the port driver of the constraints and the RVT
       clock gate of the ``clock_gate`` wrapper resolve. Where the kit holds
       several releases the oldest is taken, which is the one the platform
       names. The macros have one typical view, which stands in every corner
   * - LEF
     - technology LEF, cell LEFs of L, SL and R, and the four macro LEFs
     - the same files
     - the ``fakeregfile_128x64`` abstract is the copy described below
   * - signal layers
     - M2 to M7
     - M2 to M7
     - the script refuses a wider range. M8 and M9 are left to the supply
       mesh
   * - clock layers
     - M4 to M7
     - M4 to M7
     - keeps clock nets off M2 and M3. The trunk's double width and spacing
       apply on these layers
   * - power layers
     - M8, M9
     - none named
     - no step reads this entry, since the grid script names its layers
   * - pin layers
     - M4 horizontal, M5 vertical
     - none named
     - the pin placement uses M4 on the west and east edges and M5 on the
       north and south edges
   * - site, row height
     - ``asap7sc7p5t``, 0.27 um
     - ``asap7sc7p5t``
     - the row height is written as a constant for the grid and pin scripts
   * - tap cell
     - ``TAPCELL_ASAP7_75t_L``
     - the platform's tap cell at the primary threshold
     - also used as the end cap
   * - dont-use list
     - 234 of the 441 cells read (runs 014 and 016)
     - 168 cells by four patterns
     - see the table below
   * - clock buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f``, all SLVT, with
       ``BUFx16f_ASAP7_75t_SL`` as root buffer
     - none named
     - the insertion cap from the far corner leaves no room for LVT stages.
       The root buffer also drives the trunk and each macro clock pin
   * - hold buffer
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx2`` at the primary threshold
     - checked against the dont-use list. The hold repair does not read it
       and chooses its buffers among the usable cells
   * - tie cells
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - the same cells at the primary threshold
     - synthesis ties constants with them
   * - fillers
     - the platform's seven filler and decap cells (``FILLERxp5``,
       ``FILLER``, ``DECAPx1`` to ``DECAPx10``) at LVT and SLVT, 14 cells
     - the same seven at each threshold in use
     - the route and repair stages fill the rows with them. The script
       stops if one has no LEF
   * - scan flop, lock-up latch
     - ``SDFHx1_ASAP7_75t_L``, ``DLLx1_ASAP7_75t_L``
     - none named
     - checked to be in the kit. No step reads either entry, because the
       scan swap names ``SDFHx1`` to ``SDFHx3`` itself and no chain mixes
       clocks
   * - port driver
     - ``BUFx4_ASAP7_75t_R``
     - none named
     - checked to be in the kit. The constraints name the cell themselves
   * - tracks
     - the platform's track script
     - the same file
     - read by the floorplan
   * - RC
     - the platform's per-layer RC script and its OpenRCX rules
     - the same files
     - the extraction reads the rules unchanged. No step reads the RC
       script, since the layout reads the project's fitted values instead
       (see below)
   * - GDS
     - cell GDS of L, SL and R, the KLayout layer map, and the macros as
       cells that may stay empty
     - the same files
     - the kit's macros have no layout, so the merged GDS keeps them as
       empty cells

The dont-use list bars each cell for the first of these reasons that applies.
The counts are those of the set-up in runs 014 and 016, which are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - reason
     - cells
     - cells barred
   * - barred by the platform
     - 168
     - every cell of fractional drive (``*xp*``, ``*x1p*``), every scan
       flop (``SDF*``) and every clock gate (``ICG*``). The scan flops are
       swapped in by the floorplan script and the clock gates come from the
       RTL, so the bar only keeps synthesis and repair from adding more
   * - threshold other than LVT and SLVT
     - 46
     - the RVT cells that the platform's patterns leave
   * - oversized for nets inside a 200 um block
     - 6
     - ``BUFx24``, ``CKINVDCx16`` and ``CKINVDCx20`` at LVT and SLVT
   * - falling-edge flop, since every flop is rising-edge
     - 4
     - ``DFFLQNx1`` to ``DFFLQNx3``, ``DFFLQx4``
   * - latch without a scan twin
     - 6
     - ``DHLx1`` to ``DHLx3``, ``DLLx1`` to ``DLLx3``
   * - flop without a scan twin
     - 1
     - ``DFFHQx4``. Plain flops must be ``DFFHQN``, so that the swap to
       ``SDFH`` keeps the polarity
   * - asynchronous clear and preset, since every flop resets synchronously
     - 1
     - ``DFFASRHQNx1``
   * - full adder with inverted outputs, slow at SS
     - 2
     - ``FAx1`` at LVT and SLVT
   * - SLVT flop
     - 0
     - none, since no SLVT flop view is read

The one entry that does not narrow the kit is the copy of the
``fakeregfile_128x64`` abstract. The kit's M4 supply stripes on that macro
run from 0.048 to 8.312 um, which leaves 24 nm to the signal pins where M4
asks 72 nm, and no wire lands on most of its pins without a marker. The copy
starts them 96 nm in from either edge (0.096 to 8.264 um), as the 64x64
register file's are. Its pins, size and obstructions are the kit's, and the
script stops if it finds no stripe to move. The copy is a looser abstract
than the kit's, so it holds only for a real register file that keeps its M4
supply that far from its pin edge (Integration, section Memories).

The per-layer RC values of the layout's estimates are not written by the
set-up. They are the project's own, fitted so that the router's estimate on
global routes matches OpenRCX layer by layer (see Timing plan). Their
resistances are the kit's to three figures, their capacitances lie 8 to 19%
below the kit's on M2 to M6 and 7% above it on M7, and they add resistances
on M8 and M9 for the drop analysis. They are therefore a fit and not a
narrowing of the kit.


Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - size
     - derivation
   * - age pick loop
     - 264 ps margin
     - 1,164 ps left after uncertainty less the 900 ps budget
   * - window
     - 32 entries
     - synthesis gave 50,572 cells at 32 entries, 54,288 at 40, 57,154 at 48
       and 66,003 at 64, so 32 comes nearest 50,000 placed cells
   * - placed cells
     - about 58,000
     - The requirements ask for about 50,000 placed cells, an estimate made
       before the design. At the smallest window the architecture allows,
       run 016 places 57,888 cells (50,108 synthesized, 1.16 times as many
       after scan, repair, clock tree and taps), so the plan is corrected to
       about 58,000. Nothing is padded or cut to reach either figure. The
       sign-off limits' cell figure of 100,000 is a ceiling on synthesis,
       which the sign-off size check allows up to 1.5 times, not the planned
       size
   * - non-resident entries
     - at most 16
     - one per fetch entry, so at least 16 entries stay for resident QPs
   * - fetch entries and parked slots
     - 16 x 16
     - the 256 words of the parked macro
   * - resend table
     - 16 lines
     - QPs rewound and not yet resent at one time, with further NAKs and
       timeouts held in the event queue
   * - event queue
     - 8 entries
     - ``ack_ready`` comes from a flop, so a beat taken in a cycle must fit
       in the next, and ACK merging keeps the queue short under one QP's
       ACK stream
   * - doorbell queue
     - 3 entries
     - pin register plus a two-entry skid, since ``doorbell_ready`` is a flop
   * - side-op queue
     - 3 entries
     - the head waiting for its bank, the lookup being decided and the one
       being granted, so that the decide stage never waits
   * - bitmap set queue
     - 16 entries, room flag at 6
     - up to 10 sets can still arrive from the pipe after the room flag falls
   * - descriptor slots
     - 5
     - one per issue between the pick register and P1, plus the enabled pick,
       with the registered pick enable
   * - side-op wait before block
     - 7 cycles
     - bounds the wait of an operation of another line at the cost of one
       pick
   * - clock insertion
     - 55 ps margin
     - 350 ps cap less the 295 ps level budget
   * - static IR drop
     - 10.5 mV per part
     - 3% of 0.7 V split evenly below and above M6


RTL freeze
----------

The RTL is frozen at commit 5900917, the last change under ``rtl/``, with
``WINDOW_ENTRIES`` at 32. Its synthesis gave 48,407 cells with 6,659.8 um2 of
cell area, and with the 3,487.8 um2 of the eight macros at 50% starting
utilization the floorplan computed a core of 20,295.3 um2. The outline is
fixed at that figure, on the row and site grid:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die and core width
     - 175.662 um
   * - die and core height
     - 115.56 um
   * - die area
     - 20,299.5 um2
   * - aspect
     - 1.52 (3:2)

The core equals the die, since the block's pins sit on the die edge. The
floorplan now takes the outline from the block's setup and no longer from the
netlist. A later change to the RTL needs a reason from a report, a review or
a failing test.

The second reading of the plan (Design review, rows R16 to R18) changed the
RTL after the freeze, at commits 518d214 and 24c0d4f: the RETIRE command,
the start bit after a core reset and the plain two-flop reset synchronizer.
Their synthesis gave 50,311 cells with 6,834.4 um2 of cell area, 2.6% more,
in the same outline (run 014).

The whole sign-off runs after the freeze failed the rtl check on the third
static RAM, which nothing read (Design review, R13), and the RTL was changed
again for that reason. Commit 262e5bc builds the descriptor's WQE page from
static words 1 and 2, commit a4ae1e0 drops a retired QP's late doorbells and
holds the retire for a pending write-back (R20, R21, found by the review of
that change), and commit 3973dc8 takes the reset off 4,717 data flop bits
(R13d). The synthesis of the result gives 50,108 cells with 6,809.2 um2 of
cell area, in the same outline (run 016).

Revision 2
----------

Revision 2 adds RESENDS_SENT and REWINDS, sets the ID to 0x5458_5302 and
gives a line's resend room at least its count of packets still to resend
(Interface specification, sections Registers and Window, allowance and issue).
It is made as a functional ECO on release 1.0's routed block, so release 1.0
rebuilds unchanged from the committed RTL and scripts, and its layout changes
only where the change needs it. The RTL change is ``eco/rev2/rtl.patch``,
which make applies to a copy under ``build/rev2``.

The ECO stage (``flow/lib/functional_eco.tcl``, with the block's settings in
``flow/txsched/eco_rev2.tcl``) starts from release 1.0's final database and
its extracted parasitics:

1. The patched RTL is synthesized with 500 ps of the core period held back
   (``eco/rev2/synthesis_margin.sdc``). In the first runs of the series
   (run 020), synthesis at the full period mapped the counters' increments
   and the room comparison as ripple logic, and once these were placed into
   free sites they became the block's worst paths.
2. ``scripts/eco_patch.py`` takes the patch from the two synthesized
   netlists. Its endpoints are the inputs of every new register and of the
   registers that ``flow/txsched/eco_rev2.changed`` lists as changed by the
   RTL patch: the read data of the register block, the side op's room and the
   two re-arms that read it. The fan-in cone of each endpoint is copied from
   the new netlist down to registers, ports and macros. A net of the cone
   whose structure the old netlist already has is taken from the routed block
   by its name, and the rest become new cells.
3. New registers take the scan twin of their flop. Each joins the scan chain
   of the nearest flop of its own clock whose chain has taken fewer than
   seven new flops, right after that flop, and takes that flop's clock leaf
   if the leaf has fewer than two new sinks, so that the new scan path has
   no skew to hold. Otherwise it takes the nearest such leaf of its own
   clock. A leaf counts as one of the register's clock when it traces back
   to the clock port through buffers alone, and the stage stops if a new
   register is clocked from anything but a clock port. The 97 new registers
   go into fourteen ``clk_core`` chains, which grow from 634 or 635 flops to
   640 to 642.
4. Each changed register's input is moved to its new cone. Gates that then
   drive nothing are removed back through their cones.
5. A net of the routed block that gets new loads keeps them behind a buffer
   of its own when it would have more than eight loads, so that its driver
   and repaired tree see one new input. Ports are read behind their own
   buffers.
6. Filler and decap cells are removed. New cells start at the mean place of
   the cells that they connect to, are legalized into the free sites with
   every other cell locked, and are then annealed for wire length and timing
   among themselves, still with every start cell locked. Setup is repaired
   with a 50 ps margin and hold where it misses, keeping that setup margin,
   with every start cell held by dont_touch, so that only new cells are
   sized and only new buffers placed. The repair's cells are renamed with
   the patch's prefix.
7. The nets whose pins changed lose their wires and are routed again
   incrementally. Fill is placed, and the final stage, DEF, GDS and views
   follow with the release flow's own rules in ``build/rev2``.
8. The stage's routed timing before extraction, which the slack correlation
   compares with sign-off, takes the start's extracted parasitics for every
   net whose pins and routed shapes are as they were, and the global-route
   estimate for every other net. The RC correlation reads the estimate of
   every net. Run 023 gives the reasons: the estimate alone read a few long
   nets of release 1.0 10 to 25% high on paths that the patch brought among
   the worst, and without the annealing, the long nets of a 30-stage path of
   the patch were read 10 to 20% above their extraction.

The sign-off configuration of revision 2 includes the same limits and holds
the layout to release 1.0's final DEF in its ``[frozen]`` table: ports, pins,
pin order, outline, placement and clock tree. Its except list names the new
registers, which are new clock sinks, and the removed cells. Filler and
decap cells are not compared. It is written by
``make rev2-except`` from the patch and the ECO's report and committed. The
ECO's own goals were set from the patch before its first recorded run. The
patch holds 2,906 gates and 97 registers as synthesized (3,003 cells and as
many new nets), and reads 1,870 nets of release 1.0.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - run 023
   * - start cells moved
     - 0
     - 0
   * - cells added
     - at most 6,006 (twice the patch)
     - 3,456 by sign-off's count: 2,893 gates of the patch, 97 registers,
       39 load buffers and 427 cells of repair. The repair took out 17 of
       the patch's 2,910 gates and 199 of its 238 load buffers again
   * - cells removed
     - no goal
     - 946
   * - nets routed again
     - at most 9,746 (twice the patch's nets and the nets it reads)
     - 7,614 by sign-off's count, which includes nets that the router moved
       around the new ones; the stage destroyed the wires of 5,823

The goals were set from the patch as first taken, 2,906 gates. A check added
afterwards reuses a net of release 1.0 only when its simulated value in the
routed block equals its value in synthesis: three names had moved along
inverter pairs during the repairs of release 1.0, and the cones that used
them gave the wrong read data and resend counts (run 020). The patch then
holds 2,910 gates, and the goals were left as they were.

The synthesized netlists differ by 2,183 cells, most of them outside the
patch, since synthesis with the margin maps the whole block anew. The patch
is larger than the RTL change suggests, because synthesis maps a changed
cone anew rather than adding to the old one: the read mux of the register
block is copied whole, and so is the room arithmetic of the bank pipe. 944
cells of the old cones are removed.


Compact derivative
------------------

The compact derivative implements revision 2's function on a smaller outline,
as a new layout on all layers, and carries spare cells for later metal-only
changes. Its RTL is revision 2's, taken through the same patch, and its
registers and port behaviour are those of revision 2. Release 1.0 keeps the
50% starting utilization of the outline that this plan derived for it. The
derivative leaves that rule on purpose, because its outline is sized from
what the layout of the same netlist needs. The specification's other
targets hold unchanged, from the 1.2 ns core clock to the descriptor
throughput. The sign-off configuration ``signoff/txsched_compact.toml``
includes the specification's limits with the die area at most 18,269 um2
(90% of release 1.0's 20,299.5 um2) and adds the derivative's own goal of
17,252 um2.

The derivative's settings are in ``flow/txsched_compact``. Its setup file
reads release 1.0's and changes the outline, the utilization bound of the
layout check, the placement density, the M6 strap offset and the spare
cells. Every other block script is release 1.0's, so the floorplan, pins,
grid, tree and routing follow the same rules on the new outline. It is built
by ``make compact-gds`` in ``build/compact``.

Synthesis
~~~~~~~~~

The derivative's netlist is a synthesis of revision 2's RTL at the
constraints' own period, with the settings of release 1.0. Revision 2's ECO
netlist was mapped with 500 ps held back, because its patch went into the
free sites of a finished layout away from its loads. The derivative places
every cell afresh, so it does not need that margin, and the margin would
cost area (7,034.7 against 6,825.7 um2 of cells by the synthesis report,
macros aside).

Size
~~~~

The die holds the macros, the rows, and an overhead of halos, the two
10 um pin channels of the north row, whose rows are cut, and the slivers
beside the macros that are too narrow for a tap. The overhead follows the
macros, not the outline, and was 1,657 um2 in release 1.0. The rows must hold
the placed cells at a density that placement and routing tolerate.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - release 1.0 (um2)
     - derivative (um2)
   * - cells as synthesized
     - 6,809.2
     - 6,896.5
   * - placed cells at the final stage, growth 1.205 from scan swap,
       buffers, tree and repair
     - 8,207.4
     - 8,312 (expected)
   * - spare cells
     - 0
     - 72.8
   * - taps and end caps
     - 63.3
     - about 55
   * - macros
     - 3,487.8
     - 3,487.8
   * - halos, channels and cut rows
     - 1,656.9
     - about 1,690

Release 1.0's routed rows are 54.6% full (8,270.7 um2 of cells and taps in
15,154.8 um2), and its global placement held 51.6% of the rows. The densest
region is the window, whose cells and the line state's keep a site free on
either side for the match buses. With that padding its global placement held
55.6%, 6.4 points under the placer's target density of 0.62. The derivative
takes the final row density to 70%. Its global placement then holds 66% of
the rows, or 71% with the padding, and the target density is 0.72, so the
placer keeps only one point of headroom and the densest bins over the
window run above it (0.76 at most). The routing beside the window is
therefore the derivative's limit (Power grid below).

The rows then need (8,312 + 72.8 + 55) / 0.70 = 12,057 um2, and the die
12,057 + 3,487.8 + 1,690 = 17,235 um2, 84.9% of release 1.0's outline. The
outline keeps release 1.0's 3:2 aspect. The north row of macros with its
two channels and the tag and parked group need 134 um of the north edge,
and the logic below the north row needs the height that the macros leave. A
squarer die would crowd the north edge, and a flatter one would shorten the
logic below the 42 um macro row. The height is the odd number of 1.08 um row
pairs nearest the 3:2 height, so that the north macros sit flush with the
edge on the M4 track grid, and the width is a whole number of sites. The
3:2 grid point nearest the derived area, and at the 85% aim, is 99 steps of
1.08 um high, 161.352 x 106.92 um (2,988 sites by 396 rows), 17,251.8 um2,
85.0% of release 1.0's outline. It puts the expected final row density at
69.9%.

The derivative's goal is that outline, written into its configuration as a
die area of at most 17,252 um2 before its first routed layout. It leaves
1,017 um2 under the locked ceiling. The layout check holds the die to the
outline and the goal, and bounds the placed utilization of the die at 74%
(expected 69%), where release 1.0 has 70% (placed 57.9%).

Macros and pins
~~~~~~~~~~~~~~~

The macros stand in the data flow's order of release 1.0, each flipped as
there, with 2 um halos and 10 um shared pin channels. The floorplan script
recomputes every place from the outline. The north row runs west from the
northeast corner over 86.9 um, to x 74.45 um. The parked and tag macros
keep their 20 um offset from the northwest corner and end at 46.7 um, so
27.7 um of the north edge stay free between the two groups, where release
1.0 had 42 um. The bitmap keeps the middle of the west edge, at y 39.46 to
67.46 um. The logic below the north row is 62.9 um high (release 1.0: 71.6).

Pins stay on the same edges in the same order. The edges are 8% shorter,
and every group still fits its region by a wide margin.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - group
     - pins
     - region on the derivative (um)
     - room per pin, release 1.0 and derivative (um)
   * - ``fill_*``, north, east half
     - 258
     - 80.7 to 159.4
     - 0.33, 0.31
   * - ``fetch_*``, north, west half
     - 66
     - 2.0 to 80.7
     - 1.30, 1.19
   * - ``descriptor_*``, south, middle half
     - 130
     - 40.3 to 121.0
     - 0.68, 0.62
   * - ``ack_*``, east
     - 50
     - 21.4 to 62.9
     - 0.97, 0.83
   * - ``ahb_*``, west, above the bitmap
     - 86
     - 69.5 to 104.9
     - 0.46, 0.41
   * - doorbell, clock, reset and scan, west, below the bitmap
     - 104
     - 2.0 to 37.5
     - 0.38, 0.34

The densest group, ``fill_*``, needs one pin per 0.31 um on M5, whose tracks
are 0.048 um apart, and the west edge one per 0.34 um on M4 (0.048 um).

Clock
~~~~~

``clk_core`` enters at the southwest corner as in release 1.0, with the same
trunk, tree settings and macro clock buffers. The farthest clock pins, of
the northeast macros, lie about 145 um east and 66 um north of the corner,
where release 1.0's lie 160 um and 75 um away. The level budget of release
1.0 holds with a trunk 10% shorter. The insertion is expected a little below
release 1.0's 226 to 237 ps, under the 350 ps cap, and the skew within the
80 ps limit. The 62 spare flops are sinks of the register tree.

Power grid
~~~~~~~~~~

The grid keeps release 1.0's structure and pitches: M1 and M2 rails, M6
straps every 40 rows, M7 strap pairs at 10.8 um, the M8 and M9 mesh at
10.8 um, and M5 and M6 straps over the macros. The M7 straps are crossed by
M8 every 10.8 um on both outlines, so their length does not set the drop.
What changes is the current density: the same cells draw their current from
12,074 um2 of rows instead of 15,155, about 28% more per length of rail, and
the drop of the rails and straps at the same pitches rises with it. Release
1.0's worst standard cell, 11.2 mV, scales to about 14.3 mV, inside the
21 mV of the 3% budget but over the 10.5 mV that the budget gives the part
below M6 if all of it lay there. The budget stays 3%, split 10.5 mV below M6
and 10.5 mV from M6 up, and the derivative's own sign-off drop decides it.

The M6 straps start 20 rows from the south edge instead of 24. On the new
outline a strap at 24 rows would cross the south edge of the hot RAMs' halo
at y 71.32 um, and the halo cuts such a strap into pieces that no M7 strap
reaches. At 20 rows each M6 strap clears every macro halo by 0.17 um or more.

Release 1.0's global-route overflow comes from the rail stacks under the M7
straps beside the window. Each rail reaches every M7 strap of its net
through a stack, and even narrowed to single cuts the stack keeps an M4 and
an M6 pad at the rail, which take horizontal tracks in every strap column.
The derivative's target is no global-route overflow after the repair stage,
with detailed routing clean, as for release 1.0. At 70% row density the
window's demand for horizontal tracks rises. The grid change of run 015, an
M3 spine under each M7 strap that joins the rails of its net so that every
second rail keeps only its V2 onto the spine, halves the pads in the strap
columns and removes the overflow on the derivative too. A grid change is
adopted only where the overflow, the slack correlation and the drop pass on
the same layout, and on the derivative's final placement the spines put 99
of the 500 worst endpoints more than 20 ps off, against one without them.
The grid is therefore release 1.0's, and the overflow is listed with its
attempts (run 025).

Spare cells
~~~~~~~~~~~

Spare cells are placed in clusters on a 22 um grid centred on the die, after
global placement, so that every logic cell has a cluster within 20 um. A
grid point over a macro, a halo or a cut channel takes the nearest row that
has room for the whole cluster between the taps, within half a pitch, and
gets no cluster if there is none. This keeps the cells along the macros'
edges covered. Each cluster holds 19 cells in one row, the mix that a
metal-only fix usually needs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - cell
     - per cluster
     - use
   * - ``INVx1``, ``INVx4``
     - 2, 1
     - inversion, and with ``AO22x1`` a 2:1 multiplexer
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - buffering and delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - logic
   * - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``
     - 1 each
     - logic
   * - ``XOR2x1``
     - 1
     - parity and compare
   * - ``AO22x1``
     - 1
     - multiplexer, since the kit has none
   * - ``SDFHx1``
     - 2
     - register
   * - ``TIELOx1``
     - 2
     - the inputs' tie

All are LVT, and every spare is fixed where it is placed, so that legalization
moves the other cells around a cluster and each cluster stays in one row.
Gate inputs are tied low to the cluster's tie cells, two tie
nets for the cluster's inputs, and outputs are left open. The gates and tie
cells are held by dont_touch, so that no repair removes or sizes them. The
flops are the scan flops of the block's registers. Each is clocked by
``clk_core`` and becomes a sink of the tree, its functional input is tied
low and its scan enable is ``scan_en``. They are placed before the chains
are stitched by location, so they join the ``clk_core`` chains like any
other flop, and the chains' shift test covers them. They are left free of
dont_touch, because such a flop stops the tree builder.

The 31 clusters hold 589 cells (62 flops), about 1% of the derivative's
cells, and 72.8 um2. Placed cells, cell area and utilization count them,
and Results, section Compact derivative, also gives the placed cells
without them. The SLVT share counts them as LVT cells. Power counts their
leakage and the flops' clock pins, since the flops are clocked.

The layout check holds the spares to this plan: the count and mix of every
cluster, tied inputs and open outputs, every logic cell within 20 um of a
cluster, each cluster fixed in one row and no wider than its cells and four
sites, and every spare flop on a ``clk_core`` chain and clocked from
``clk_core``.


Revision 3
----------

Revision 3 adds STATUS[2] (quiescent) and reads 0x5458_5303 at ID
(Interface specification, section Registers, Revision 3). It applies to the
compact derivative alone, whose base layers are taken as made, and it is made
on metal layers only from the derivative's spare cells. Release 1.0,
revision 2 and the derivative keep their layouts byte for byte. The RTL
change is ``eco/rev3/rtl.patch`` on top of revision 2's, with the model and
bench patches beside it, applied by make to a copy under ``build/rev3``.

Function
~~~~~~~~

Each unit gives one ``holding`` output, and the top level registers their OR
with the bitmap's and the retire request in one flop without reset, whose
complement is read as STATUS[2]. Every input of the OR is a flop that the
derivative's netlist already has, because a metal-only change can tap only
nets that exist, and a flop's output is the only net whose name and meaning
survive synthesis. A unit's summary register is taken where it has one, and
a queue that fills from its first entry is read at that entry.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - unit
     - registers
     - work that they hold
   * - doorbell intake
     - ``entry_valid[0]``
     - doorbells waiting for or in their lookup, retried doorbells
   * - context tags
     - ``stage_valid``, ``queue_valid[0]``
     - a lookup in its compare stage, the side-op queue
   * - context pipe
     - ``p1_valid[1:0]``, ``side_r1_valid``, ``r2_valid``,
       ``side_set_valid``, ``issue_set_valid``, ``resend_free[4]`` low
     - side operations and issues at P1, side operations at R1, every R2
       output, re-arms on their way to the bitmap, open resend counts and
       rewinds on their way to the resend table
   * - window
     - ``free_entries[5]`` low, ``reject_set_bitmap``
     - window entries, the grant, a rejected operation's re-arm
   * - ready bitmap
     - ``bitmap_empty`` low
     - the summary, the set queue, the held row, the row being loaded and
       the offer register
   * - descriptor out
     - ``output_valid``
     - the output register and the buffer behind it, and the issues that
       have left P1
   * - go-back-N
     - ``pin_valid``, ``entry_valid[0]``
     - the pin register and the event queue
   * - miss handler
     - ``entry_valid[15:0]``, ``fill_full``
     - fetch entries from allocation to their last replay, with their
       requests and parked doorbells, and the fill register
   * - register block
     - ``retire_request``
     - a retire in progress

That is 34 inputs. Work passes from one of these places to the next at a
clock edge, so at every edge each piece of covered work is in at least one
tapped register. The side operation held behind an issue in a bank pipe needs
no input of its own, because it waits only behind an issue at P1 or behind a
full resend table, both of which are tapped. An issue past P1 is already in
``descriptor_out``. ``free_entries`` is loaded at the edge of an insert and
``bitmap_empty`` from the bitmap's state and the sets that reach it in the
same cycle, so both fall with the first work that arrives. They and
``resend_free`` read full (32, the empty flag and 16) only in the cycle after
the last entry, QP or count has gone, which is the one-cycle-late term of the
specification's lag. The two taps
rely on ``WINDOW_ENTRIES`` and the resend table's size being powers of two.

The ID change sets bit 0 of the read data of offset 0x000, and STATUS[2] sets
bit 2 of the read data of offset 0x00C. In the derivative's netlist the read
data register ``reg_read_data`` loads through a multiplexer with feedback
whose select is ``reg_request``, a one-cycle pulse that the core half of the
register bridge raises only on the edge that starts an access. Each of the two
bits therefore gets its old input OR a read of its offset in the cycle of
that pulse, the STATUS term ANDed with the new flop's output, and the held
value cannot change while the acknowledge crosses back.

The change as a gate netlist is described by ``eco/rev3/change.v`` over the
tapped registers, the two old inputs, ``reg_request``, ``reg_write`` and the
12 address bits, and ``eco/rev3/change.map`` names the flop behind each of
its ports. Sign-off's equivalence checks compare the final netlist with the
synthesized revision-3 RTL and with the RTL itself.

Metal-only change
~~~~~~~~~~~~~~~~~

The start is the derivative's final routed database, whose DEF is that of
runs 026 and 027, and make refuses any other. No cell is added, removed,
moved or resized, fill included. The ECO stage (``flow/lib/metal_eco.tcl``,
with the block's settings in ``flow/txsched_compact/eco_rev3.tcl``) works as
follows:

1. ``change.v`` is synthesized for area onto the masters of the spare
   cluster alone, every other cell barred, behind a wrapper that reads each
   tapped register on its QN net, since every flop of the block has only
   that output. The new flop is a spare ``SDFHx1``, which stores the busy
   value, so that its QN is STATUS[2] itself.
2. Each gate takes a free spare of its master within 40 um of the mean place
   of its neighbours, by a least-cost matching per master that is repeated
   with the chosen places until it settles. A net that would still carry a
   load farther than 40 um from its driver gets spare buffers on the way.
   The stage stops when no free spare of a master is within reach. The new
   flop keeps its place on its scan chain and its clock leaf.
3. The spares' inputs leave their tie nets for the new nets and taps, and the
   two read data flops' inputs move to the new gates. A tapped net with less
   than 30 ps of setup slack, at the start or on the change's global routes,
   is read through a spare buffer.
4. The new paths and the tapped nets are timed at SS for setup and at FF for
   hold, with the global-route estimate of the changed nets and the start's
   extraction of every other net. A new path under 5 ps of hold slack at FF
   gets spare buffers in front of its flop.
5. Only the changed nets are routed again. New wires keep to M2 to M5. A
   tapped net keeps its start wire, and the router adds the branch to its new
   pin on any layer that the net already uses. The router clears its own
   violations by laying routed neighbours again, which is how revision 2's
   ECO moved about 1,790 other nets, so every other net's wire is held as
   FIXED for the detailed route and set back afterwards.
6. The stage then compares every cell's master, place, orientation and
   status, every other net's wires and vias and the supply nets' shapes with
   the start, and stops on any difference. It simulates the applied change
   against the synthesized one, and writes the list of used spares, which
   the layout check reads.

The change as synthesized is 57 gates (31 ``NAND2x1``, 17 ``NOR2x1``, 7
``INVx1`` and 2 ``AOI21x1``) and the new flop. It reads 48 register nets,
the two old read data inputs and the new flop's output. It takes 71 spares in
18 of the 31 clusters: the 57 gates, the new flop (``spare_18_17``) and 13
buffers of long nets (8 ``BUFx4`` and 5 ``BUFx2``). No tapped net came within
30 ps of its setup limit and no new path under the hold margin, so no tap or
hold buffer was taken. Each spare lies within 38.9 um of its farthest pin,
25.1 um on average, and ``build/rev3/flow/layout/reports/eco_rev3.used_spares.tsv``
lists them with their roles. At a reach of 35 um the assignment fails, because
the wide ORs map to ``NAND2x1`` and ``NOR2x1``, of which each cluster holds two.

The changed nets are 156, which is the plan's estimate of nets routed again:
70 new nets, 35 tie nets whose spare inputs moved, the 48 tapped nets and the
new flop's output, which gain pins, and the two old read data inputs. New
wires take M2 to M5. Three tapped nets (the QN nets of the bank pipe's
``p1_valid[1]`` and ``issue_set_valid`` and of the miss handler's
``entry_valid[10]``) run on M6 and M7 at the start, and the router branches
them there, with 13 shapes on M6, M7, V5 and V6. Holding such a net below its
own layers has the router lay the whole net again, which takes its upper
shapes off instead. Every spare pin that moves adds or takes off a V1 cut,
whose enclosure lies on M1. The change therefore touches M1 to M7 and V1 to V6
for its own nets alone, and M8, M9, V7 and V8 keep the derivative's shapes.
The supply nets keep every shape on every layer, which the stage checks.

Timing, in run 029, with setup at SS and hold at FF and the constraints' 36 ps
setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - new path to
     - setup at global route (ps)
     - setup extracted (ps)
     - hold at global route (ps)
     - hold extracted (ps)
   * - ``reg_read_data[0]``
     - 289.0
     - 289.2
     - 66.4
     - 68.8
   * - ``reg_read_data[2]``
     - 363.6
     - 355.0
     - 84.7
     - 92.7
   * - new flop ``spare_18_17``
     - 601.1
     - 569.5
     - 60.7
     - 64.2

The taps cost the existing paths up to 62.9 ps of setup (``reg_address[7]``,
471.2 to 408.3 ps). The tapped net with the least setup slack is the miss
handler's ``entry_valid[15]``, at 181.4 ps at the start and 131.5 ps
extracted, and the hold of every tapped net grows. The block's worst hold at
FF stays 7.1 ps by the flow's own timing at the start, at the global route and
extracted, and its worst setup at SS 42.1 ps. Sign-off's figures for the
derivative and for revision 3 are in Results, sections Compact derivative
and Revision 3.

The spares taken, each with the distance from its centre to its farthest
pin (run 029, from ``eco_rev3.used_spares.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 25 30 12 33

   * - spare
     - master
     - cluster
     - role, farthest pin (um)
   * - ``spare_23_8``
     - ``NAND2x1``
     - 23
     - gate _055_, 10.2
   * - ``spare_23_7``
     - ``NAND2x1``
     - 23
     - gate _056_, 30.1
   * - ``spare_25_9``
     - ``NOR2x1``
     - 25
     - gate _057_, 24.3
   * - ``spare_17_7``
     - ``NAND2x1``
     - 17
     - gate _058_, 22.8
   * - ``spare_16_8``
     - ``NAND2x1``
     - 16
     - gate _059_, 26.1
   * - ``spare_17_9``
     - ``NOR2x1``
     - 17
     - gate _060_, 22.3
   * - ``spare_28_8``
     - ``NAND2x1``
     - 28
     - gate _061_, 22.5
   * - ``spare_23_10``
     - ``NOR2x1``
     - 23
     - gate _062_, 28.8
   * - ``spare_11_7``
     - ``NAND2x1``
     - 11
     - gate _063_, 21.4
   * - ``spare_9_7``
     - ``NAND2x1``
     - 9
     - gate _064_, 22.9
   * - ``spare_10_9``
     - ``NOR2x1``
     - 10
     - gate _065_, 22.9
   * - ``spare_9_8``
     - ``NAND2x1``
     - 9
     - gate _066_, 23.1
   * - ``spare_16_9``
     - ``NOR2x1``
     - 16
     - gate _067_, 26.4
   * - ``spare_16_3``
     - ``INVx1``
     - 16
     - gate _068_, 24.5
   * - ``spare_17_11``
     - ``AOI21x1``
     - 17
     - gate _069_, 24.5
   * - ``spare_17_3``
     - ``INVx1``
     - 17
     - gate _070_, 3.4
   * - ``spare_17_8``
     - ``NAND2x1``
     - 17
     - gate _071_, 26.6
   * - ``spare_16_10``
     - ``NOR2x1``
     - 16
     - gate _072_, 21.3
   * - ``spare_16_11``
     - ``AOI21x1``
     - 16
     - gate _073_, 21.8
   * - ``spare_17_2``
     - ``INVx1``
     - 17
     - gate _074_, 19.3
   * - ``spare_27_7``
     - ``NAND2x1``
     - 27
     - gate _075_, 21.2
   * - ``spare_20_7``
     - ``NAND2x1``
     - 20
     - gate _076_, 38.9
   * - ``spare_27_9``
     - ``NOR2x1``
     - 27
     - gate _077_, 38.9
   * - ``spare_12_7``
     - ``NAND2x1``
     - 12
     - gate _078_, 23.2
   * - ``spare_11_3``
     - ``INVx1``
     - 11
     - gate _079_, 23.2
   * - ``spare_11_8``
     - ``NAND2x1``
     - 11
     - gate _080_, 22.7
   * - ``spare_11_10``
     - ``NOR2x1``
     - 11
     - gate _081_, 21.4
   * - ``spare_18_7``
     - ``NAND2x1``
     - 18
     - gate _082_, 22.4
   * - ``spare_19_2``
     - ``INVx1``
     - 19
     - gate _083_, 24.0
   * - ``spare_20_8``
     - ``NAND2x1``
     - 20
     - gate _084_, 24.0
   * - ``spare_20_9``
     - ``NOR2x1``
     - 20
     - gate _085_, 23.5
   * - ``spare_12_8``
     - ``NAND2x1``
     - 12
     - gate _086_, 22.5
   * - ``spare_25_7``
     - ``NAND2x1``
     - 25
     - gate _087_, 16.5
   * - ``spare_25_8``
     - ``NAND2x1``
     - 25
     - gate _088_, 19.1
   * - ``spare_25_10``
     - ``NOR2x1``
     - 25
     - gate _089_, 19.7
   * - ``spare_16_7``
     - ``NAND2x1``
     - 16
     - gate _090_, 32.0
   * - ``spare_24_7``
     - ``NAND2x1``
     - 24
     - gate _091_, 11.0
   * - ``spare_24_9``
     - ``NOR2x1``
     - 24
     - gate _092_, 32.8
   * - ``spare_26_8``
     - ``NAND2x1``
     - 26
     - gate _093_, 32.8
   * - ``spare_18_2``
     - ``INVx1``
     - 18
     - gate _094_, 7.9
   * - ``spare_21_8``
     - ``NAND2x1``
     - 21
     - gate _095_, 23.6
   * - ``spare_14_2``
     - ``INVx1``
     - 14
     - gate _096_, 23.6
   * - ``spare_13_7``
     - ``NAND2x1``
     - 13
     - gate _097_, 23.0
   * - ``spare_24_8``
     - ``NAND2x1``
     - 24
     - gate _098_, 33.5
   * - ``spare_26_7``
     - ``NAND2x1``
     - 26
     - gate _099_, 38.8
   * - ``spare_26_9``
     - ``NOR2x1``
     - 26
     - gate _100_, 33.5
   * - ``spare_18_8``
     - ``NAND2x1``
     - 18
     - gate _101_, 23.5
   * - ``spare_18_9``
     - ``NOR2x1``
     - 18
     - gate _102_, 21.7
   * - ``spare_12_9``
     - ``NOR2x1``
     - 12
     - gate _103_, 30.4
   * - ``spare_10_7``
     - ``NAND2x1``
     - 10
     - gate _104_, 35.3
   * - ``spare_10_8``
     - ``NAND2x1``
     - 10
     - gate _105_, 34.2
   * - ``spare_17_10``
     - ``NOR2x1``
     - 17
     - gate _106_, 22.8
   * - ``spare_19_7``
     - ``NAND2x1``
     - 19
     - gate _107_, 22.5
   * - ``spare_19_9``
     - ``NOR2x1``
     - 19
     - gate _108_, 18.8
   * - ``spare_19_8``
     - ``NAND2x1``
     - 19
     - gate _109_, 21.7
   * - ``spare_19_10``
     - ``NOR2x1``
     - 19
     - gate _110_, 22.5
   * - ``spare_27_8``
     - ``NAND2x1``
     - 27
     - gate _111_, 35.2
   * - ``spare_18_17``
     - ``SDFHx1``
     - 18
     - new flop new_flop, 35.2
   * - ``spare_24_6``
     - ``BUFx4``
     - 24
     - buffer of eco_rev3_002, 30.1
   * - ``spare_24_5``
     - ``BUFx2``
     - 24
     - buffer of eco_rev3_008, 31.0
   * - ``spare_16_6``
     - ``BUFx4``
     - 16
     - buffer of eco_rev3_008, 31.0
   * - ``spare_18_6``
     - ``BUFx4``
     - 18
     - buffer of eco_rev3_050, 22.3
   * - ``spare_17_6``
     - ``BUFx4``
     - 17
     - buffer of _03301_, 22.4
   * - ``spare_27_6``
     - ``BUFx4``
     - 27
     - buffer of eco_rev3_037, 27.3
   * - ``spare_19_6``
     - ``BUFx4``
     - 19
     - buffer of _04707_, 22.7
   * - ``spare_16_5``
     - ``BUFx2``
     - 16
     - buffer of _00200_, 37.6
   * - ``spare_13_5``
     - ``BUFx2``
     - 13
     - buffer of eco_rev3_029, 23.5
   * - ``spare_17_5``
     - ``BUFx2``
     - 17
     - buffer of _00195_, 23.1
   * - ``spare_10_5``
     - ``BUFx2``
     - 10
     - buffer of _00199_, 33.5
   * - ``spare_10_6``
     - ``BUFx4``
     - 10
     - buffer of _04709_, 22.9
   * - ``spare_11_6``
     - ``BUFx4``
     - 11
     - buffer of _04943_, 35.4

Each tapped net, by the port of ``change.v`` that reads it, with the worst
slack of the existing paths through it at the start, on the change's global
routes and extracted, setup at SS and hold at FF (run 029, from
``eco_rev3.final_taps.tsv``). The two old read data inputs are ends of new
paths and are timed with them above.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - tapped net
     - setup start (ps)
     - setup at global route (ps)
     - setup extracted (ps)
     - hold start (ps)
     - hold at global route (ps)
     - hold extracted (ps)
   * - ``intake_entry_valid_0``
     - 360.0
     - 333.5
     - 331.8
     - 17.3
     - 27.9
     - 29.2
   * - ``lookup_stage_valid``
     - 257.7
     - 229.3
     - 230.4
     - 20.1
     - 30.6
     - 29.4
   * - ``lookup_queue_valid_0``
     - 220.2
     - 201.9
     - 199.5
     - 12.0
     - 17.7
     - 17.1
   * - ``pipe_p1_valid_0``
     - 306.7
     - 295.3
     - 291.9
     - 24.5
     - 27.3
     - 27.8
   * - ``pipe_p1_valid_1``
     - 247.5
     - 250.1
     - 239.4
     - 37.1
     - 37.6
     - 39.0
   * - ``pipe_side_r1_valid``
     - 642.7
     - 617.6
     - 615.9
     - 16.1
     - 23.2
     - 23.6
   * - ``pipe_r2_valid``
     - 379.9
     - 341.5
     - 338.4
     - 15.4
     - 27.4
     - 28.1
   * - ``pipe_side_set_valid``
     - 417.0
     - 398.0
     - 400.6
     - 23.6
     - 28.9
     - 28.1
   * - ``pipe_issue_set_valid``
     - 569.2
     - 540.7
     - 544.2
     - 32.6
     - 44.6
     - 41.4
   * - ``pipe_resend_free_4``
     - 250.6
     - 217.3
     - 209.7
     - 19.6
     - 29.5
     - 32.4
   * - ``window_free_entries_5``
     - 926.6
     - 908.0
     - 909.9
     - 15.9
     - 21.3
     - 20.7
   * - ``window_reject_set_bitmap``
     - 444.5
     - 426.5
     - 424.8
     - 21.7
     - 27.1
     - 27.7
   * - ``bitmap_empty``
     - 943.0
     - 909.7
     - 903.3
     - 24.4
     - 36.3
     - 38.1
   * - ``descriptor_output_valid``
     - 300.5
     - 259.8
     - 256.8
     - 16.1
     - 28.8
     - 29.9
   * - ``event_pin_valid``
     - 535.4
     - 505.5
     - 506.5
     - 10.9
     - 22.3
     - 22.1
   * - ``event_entry_valid_0``
     - 207.0
     - 166.6
     - 167.6
     - 17.0
     - 28.9
     - 28.3
   * - ``handler_entry_valid_0``
     - 277.2
     - 239.2
     - 239.5
     - 18.0
     - 31.0
     - 30.0
   * - ``handler_entry_valid_1``
     - 256.4
     - 215.2
     - 216.8
     - 26.4
     - 41.9
     - 41.0
   * - ``handler_entry_valid_2``
     - 272.2
     - 233.8
     - 235.4
     - 24.4
     - 38.9
     - 38.6
   * - ``handler_entry_valid_3``
     - 279.7
     - 237.3
     - 235.9
     - 24.5
     - 39.8
     - 40.0
   * - ``handler_entry_valid_4``
     - 242.2
     - 232.3
     - 232.5
     - 28.8
     - 32.5
     - 32.2
   * - ``handler_entry_valid_5``
     - 259.3
     - 245.9
     - 244.8
     - 25.7
     - 32.4
     - 33.1
   * - ``handler_entry_valid_6``
     - 258.4
     - 246.5
     - 244.5
     - 33.8
     - 39.4
     - 39.9
   * - ``handler_entry_valid_7``
     - 255.1
     - 236.5
     - 233.0
     - 25.1
     - 33.0
     - 34.2
   * - ``handler_entry_valid_8``
     - 268.0
     - 243.2
     - 243.3
     - 21.3
     - 30.4
     - 30.3
   * - ``handler_entry_valid_9``
     - 261.8
     - 243.0
     - 242.1
     - 29.4
     - 36.5
     - 37.2
   * - ``handler_entry_valid_10``
     - 271.0
     - 250.4
     - 245.7
     - 25.5
     - 33.7
     - 35.6
   * - ``handler_entry_valid_11``
     - 279.9
     - 254.3
     - 249.2
     - 22.2
     - 31.7
     - 33.5
   * - ``handler_entry_valid_12``
     - 264.7
     - 247.2
     - 247.6
     - 27.2
     - 33.5
     - 33.2
   * - ``handler_entry_valid_13``
     - 226.7
     - 188.7
     - 183.8
     - 15.4
     - 25.7
     - 27.2
   * - ``handler_entry_valid_14``
     - 296.9
     - 248.3
     - 246.6
     - 31.3
     - 49.2
     - 49.4
   * - ``handler_entry_valid_15``
     - 181.4
     - 130.1
     - 131.5
     - 31.3
     - 47.7
     - 46.6
   * - ``handler_fill_full``
     - 187.5
     - 172.0
     - 170.8
     - 14.9
     - 19.3
     - 19.5
   * - ``retire_request``
     - 250.2
     - 231.1
     - 236.2
     - 16.1
     - 22.3
     - 20.3
   * - ``reg_request``
     - 503.4
     - 474.7
     - 466.7
     - 29.9
     - 40.6
     - 43.5
   * - ``reg_write``
     - 475.5
     - 459.4
     - 459.3
     - 39.3
     - 44.3
     - 44.1
   * - ``reg_address_0``
     - 429.1
     - 407.9
     - 409.9
     - 19.6
     - 26.5
     - 25.6
   * - ``reg_address_1``
     - 431.6
     - 408.8
     - 412.4
     - 17.6
     - 24.5
     - 22.9
   * - ``reg_address_2``
     - 450.9
     - 416.1
     - 414.1
     - 21.9
     - 33.9
     - 34.6
   * - ``reg_address_3``
     - 376.7
     - 319.0
     - 317.7
     - 17.2
     - 31.1
     - 31.3
   * - ``reg_address_4``
     - 465.0
     - 457.4
     - 459.2
     - 62.4
     - 65.8
     - 64.4
   * - ``reg_address_5``
     - 554.9
     - 532.7
     - 532.0
     - 24.1
     - 32.0
     - 31.6
   * - ``reg_address_6``
     - 537.2
     - 495.1
     - 494.1
     - 18.5
     - 32.0
     - 32.2
   * - ``reg_address_7``
     - 471.2
     - 416.3
     - 408.3
     - 14.8
     - 30.6
     - 33.3
   * - ``reg_address_8``
     - 402.0
     - 380.1
     - 379.5
     - 18.2
     - 25.0
     - 25.0
   * - ``reg_address_9``
     - 401.1
     - 377.4
     - 380.1
     - 16.3
     - 23.2
     - 22.2
   * - ``reg_address_10``
     - 405.5
     - 385.4
     - 386.1
     - 17.7
     - 24.0
     - 23.6
   * - ``reg_address_11``
     - 402.9
     - 384.4
     - 384.9
     - 16.2
     - 22.9
     - 22.6

The sign-off configuration ``signoff/txsched_compact_rev3.toml`` includes the
derivative's limits and holds the layout to the derivative's final DEF in its
``[frozen]`` table: ports, pins, pin order, outline, placement, base layers
and clock tree, and the layers M8, M9, V7 and V8. Its own goals were set from
the 156 changed nets before the first recorded ECO run: cells moved, added,
removed and resized each 0, nets routed again at most 312, and the die area
at most 17,252 um2.

Revision 4
----------

Revision 4 counts every dropped doorbell and event once, at a fixed lag, and
reads 0x5458_5304 at ID (Interface specification, section Registers,
Revision 4). It is made on revision 3's routed block, on metal layers only,
from the spares that revision 3 left free. Release 1.0, revision 2, the
derivative and revision 3 keep their layouts byte for byte and the erratum of
the drop counters. The RTL change is ``eco/rev4/rtl.patch`` on top of
revision 3's, with the model and bench patches beside it, applied by make to
a copy under ``build/rev4``.

Function
~~~~~~~~

The context pipe registers the number of doorbells dropped in a cycle (credit
overflow in the side stage, count of 0 and retired head at the intake) in a
2-bit field, and go-back-N registers the number of events dropped (reserved
kind, lookup miss, pipe drop) in another. Each place drops at most one in a
cycle, because the bank pipes share one side stage, so three is the most and
the field cannot wrap. The register block adds each field to its counter one
cycle later and sets ERROR_STATUS[0] or [2] when the field is not 0. There is
no backlog, so the lag from a drop to its counter is two edges, the same as
in the earlier revisions when no drop waits.

Both bits of each field have the synchronous core reset. The specification
lets a seen reset pulse last one core cycle, and at such a reset a field bit
without reset would keep the number of the cycle before it, which the counter
would add at the first edge after the reset.

In the layout, bit 0 of each field is the old drop register
(``u_context_pipe/doorbell_dropped``, ``u_go_back_n/event_dropped``), whose D
takes the parity of the three drops, and bit 1 is a spare ``SDFHx1`` beside
the counters, whose D takes their majority. A spare flop has only QN, and the
change reads it there. Each counter's bits 0 and 1 take their next state from
spares, with the reset. The synthesized incrementer of each counter is a
ripple of 30 AND and OR stages, and it reads bit 0, bit 1 and the old one-bit
increment through one net alone, the AND of the three that carries into
bit 2 (``u_ahb_regs/_0756_`` and ``_0477_``). The change builds the carry out
of bit 1 from the number and the AND of bit 0 and the increment net, which
now carries bit 0 of the number, and moves the live pins of the old carry net
to it. The architecture plan moved the pins of the increment net to the carry
and tied the pins of bits 2 and up that read bits 0 and 1 high. On this
netlist that puts the new gates and two 20 um wires ahead of the AND gates
that the ties hold open, and the carry missed setup by 48.2 ps at global
route in the first assignment, so the change takes the carry net's own place
instead. Sign-off's equiv and rtl checks, which compare the final netlist
with revision 4's synthesized RTL and with the RTL itself, confirm the
analysis that found the carry net; the equivalence checker's own proof
against the RTL was undecided (run 031).

ID goes from 0x5458_5303 to 0x5458_5304. The ID read term of revision 3's
bit 0 (``spare_17_11``, A2) is tied low, bit 1's D takes its old input
gated off by the ID read, and bit 2's D takes revision 3's input ORed with
the ID read. Both terms use revision 3's decode of the read of offset 0x000.

Metal-only change
~~~~~~~~~~~~~~~~~

The start is revision 3's final routed database, whose DEF is that of runs
029 and 030 (md5 ``c51b256d``), and make refuses any other. No cell is
added, removed, moved or resized, fill included. The stage is revision 3's
(``flow/lib/metal_eco.tcl``) with revision 4's settings
(``flow/txsched_compact/eco_rev4.tcl``, which reads revision 3's and changes
what follows). The change (``eco/rev4/change.v``) is written gate by gate on
the spare masters, because the clusters around the counters hold one
``NOR2x1``, ``XOR2x1``, ``AOI21x1`` and ``AO22x1`` each after revision 3,
and synthesis for area asked for ten ``AOI21x1`` and thirteen ``INVx1``,
most of them there. ``eco/rev4/change.map`` names the net behind each input
and the pin that each output takes over. Every drop input is the QN net of a
registered strobe (``doorbell_overflow``, ``doorbell_bad``,
``doorbell_retired``, ``event_dropped_miss`` and the pipe's
``event_dropped``), except the reserved kind, which is a buffered copy of the
OR of the QN nets of ``pin_valid`` and ``pin_kind``. Synthesis keeps the gates as written, and joins
outputs of one value by assigns. What differs from revision 3's stage:

1. An output may take over any input pin of an existing cell, not only a
   flop's D. Its old net loses the pin, and the stage times the worst path
   through each such pin at the start, at global route and extracted.
2. Gates reach spares within 48 um, measured in x plus y as every distance
   of the stage, and a load farther than that from its driver gets spare
   buffers on the way. After revision 3 the clusters beside the register
   block have no ``NAND2x1`` left and one ``NOR2x1``, so a gate there must
   reach a diagonal neighbour cluster 22 um away in x and in y. The
   assignment failed at 40 um.
3. A tap on a net with less than 110 ps of setup slack at the start is read
   through a spare buffer. E3 of the design review asks for 65 ps. The
   doorbell drop register's QN net also leads the carry into
   DOORBELLS_DROPPED's ripple, with 101.5 ps at the start, and with its new
   loads hung on it directly that carry kept 12.0 ps at global route. The two
   AND nets that the carries read are taken directly, since a buffer there
   would stand in the carry path. The register block's reset, an
   ``INVx1`` with 17 loads, is read through a buffer whatever its slack,
   because the change's paired inputs on it took its slew to 0.37 ns at SS,
   over the 0.32 ns limit. The rule is applied at the start and again on the
   change's global routes.
4. The ends on tapped nets with less than 200 ps of setup slack, and the
   rewired pins with less, weigh ten times as much in the assignment, and the
   other gates stand at their settled places while a gate is matched. In the
   first assignment a group of gates drifted together to free spares 30 um
   from the counters, and the carries missed by 40 to 70 ps.
5. The layout check learns revision 3's and revision 4's used spares, and the
   pins that the change ties on purpose (``eco_rev4.ties.tsv``), and holds
   every other spare to the spare plan.

The change as written is 30 gates (8 ``AOI22x1``, 6 ``XOR2x1``, 5
``AO22x1``, 4 ``OAI22x1``, 3 ``AOI21x1``, 2 ``NOR2x1`` and 2 ``INVx4``) and
the two new flops. It takes 35 spares in 8 of the 31 clusters: the 32 above,
``BUFx2`` buffers for the taps of the doorbell drop register and of the
register block's reset, and a ``BUFx2`` for one long net. Each spare lies
within 47.8 um of its farthest pin, 27.1 um on average. The new flops are
``spare_11_17`` (bit 1 of the doorbell number) and ``spare_18_18`` (events),
on leaves of the core clock tree and at positions 446 and 252 of scan chain
8. After revisions 3 and 4, 483 of the 589 spares are free.

The changed nets are 81, which is the plan's estimate of nets routed again:
33 new nets, 16 tie nets whose spare inputs move (one of them gains the tied
pin of ID bit 0), 21 tapped nets, the two new flops' outputs, and 9 nets
whose pins move to the change (the old D nets of the two drop registers and
the four counter bits, the two carry nets and bit 1's old read data input).
The sign-off goal was set at 160, twice the 80 of the change before the
reset's tap buffer was added.

New wires take M2 to M5. Tapped nets that run on M6 and M7 at the start are
branched there (18 shapes added on M6 and M7 and 4 taken off). Every spare pin and existing pin that
moves changes a V1 cut, whose enclosure lies on M1. M8, M9, V7 and V8 keep
revision 3's shapes, and the supply nets keep every shape.

Loads that change
~~~~~~~~~~~~~~~~~

Every load of the drop registers, the backlogs and the counters' bits 0 and 1,
with what it becomes. A register's QN net holds its complement.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - net
     - load
     - after the change
   * - ``_03395_``, doorbell drop register QN
     - ``u_ahb_regs/_1943_`` A, the inverter that makes the increment net
     - kept: the increment net now carries bit 0 of the number into
       ``_2227_``, the AND with counter bit 0
   * -
     - ``u_ahb_regs/_2642_`` A1 and B1, ERROR_STATUS[0]
     - moved to the AND of both field bits' QN, so that a cycle with exactly
       two drops sets the bit (E1)
   * -
     - ``u_ready_bitmap/queue_qp[5][9]`` SI
     - kept, scan
   * -
     - new
     - tap buffer ``spare_18_5``, which feeds the counter's bit 0 gates and
       the error gate
   * - ``_03397_``, event drop register QN
     - ``u_ahb_regs/_1945_`` A; ``_2646_`` A1 and B1; ``u_go_back_n/events_in_flight[3]`` SI
     - as for the doorbell register, ERROR_STATUS[2] in place of [0]; the
       new gates hang on the net directly
   * - ``drop_backlog[2:0]`` QN, both units
     - the old sum logic, and the next flop's SI
     - kept; the sum logic reaches nothing but the backlogs, which are dead
   * - ``u_ahb_regs/_0470_`` and ``_0472_``, the old increment nets
     - ``_2227_`` B (``_1948_`` B), the AND with counter bit 0
     - kept: the AND now gives the carry out of bit 0, which the new carry
       and bit 1 gates read
   * -
     - ``_2676_`` A2 (``_2648_`` A2), bit 0's old logic
     - kept, dead
   * - ``u_ahb_regs/_0754_`` and ``_0475_``, the AND of counter bit 0 and the
       increment
     - the old carry AND into bit 2 and bit 1's old logic
     - kept, dead; new taps of the carry and bit 1 gates, direct
   * - ``u_ahb_regs/_0100_`` and ``_0004_``, counter bit 0 QN
     - the inverter to the AND with the increment; the read multiplexer;
       SI
     - kept; new taps of the bit 0 gates
   * - ``u_ahb_regs/_0101_`` and ``_0005_``, counter bit 1 QN
     - the inverter to the old carry AND and bit 1 logic, which are dead;
       the read multiplexer; SI
     - kept; new taps of the bit 1 and carry gates
   * - ``u_ahb_regs/_0756_`` and ``_0477_``, carry into bit 2
     - ``_2231_`` B and ``_2678_`` A1 (``_1952_`` B and ``_2650_`` A1)
     - moved to the new carry
   * -
     - ``_2230_`` A (``_1951_`` A), bit 1's old logic
     - kept, dead
   * - D nets of the drop registers, counter bits 0 and 1 and read data
       bits 1 and 2
     - those D pins
     - moved to the new gates; the old logic is dead, except revision 3's
       bit 2 gate, which the new one reads

Cells whose function goes stay in place with every input driven. They are
55 (``scripts/dead_cells.py``, against revision 3's netlist): the six
backlog flops, the sum and backlog logic of both units, the old next-state
logic of the four counter bits with its inverters, the two old carry ANDs and
the inverter of read data bit 1's old input. The backlog flops stay on their
scan chains, so the chains keep their lengths. Their outputs load only other
dead cells and the next flop's scan input.

Timing
~~~~~~

The new and rewired paths and every tapped net's existing paths are timed at
SS for setup and at FF for hold, at the start, on the change's global routes
with the start's extraction of every other net, and on the final extraction.
The carries into bit 2 are the tightest, at +50.2 ps (doorbells) and
+50.1 ps (events) extracted against 101.5 and 126.8 ps at the start, above
the block's worst setup slack. Every new path has 266 ps of setup slack or
more, and every existing path through a tapped net 454 ps or more. The hold
of every new and rewired path is 39 ps or more at FF, far above the block's
worst hold, so no hold buffer was taken, and the block's worst hold at FF
stays 7.1 ps by the flow's own timing at the start, at global route and
extracted. Sign-off's worst hold, +4.9 ps at FF, is revision 3's path from
``fill_data[133]`` to ``fill_word[133]``, which the change does not touch; it
moved from +5.0 ps by 0.1 ps in the clock arrivals of its two ends, and the
hold margin of every path that the change touches stays above 24 ps. The tables below give each path and net. A tapped net shows "-" where no
existing path through it is left once the new and rewired paths are set
aside (the AND nets lead only into the carries, and revision 3's read data
nets only into the new gates), or where it is a tie. Of the 22 inputs, 21
are tapped nets and one is the tie net of cluster 18.

.. include:: rev4_tables.rst

The sign-off configuration ``signoff/txsched_compact_rev4.toml`` includes the
derivative's limits and holds the layout to revision 3's final DEF in its
``[frozen]`` table: ports, pins, pin order, outline, placement, base layers
and clock tree, and the layers M8, M9, V7 and V8. Its own goals were set from
the 80 changed nets of the change before the first recorded ECO run: cells moved, added,
removed and resized each 0, nets routed again at most 160, and the die area
at most 17,252 um2.

Revision 5
----------

Revision 5 keeps the rules of the Interface specification in seven cases
that every earlier configuration breaks, and reads 0x5458_5305 at ID (Interface
specification, section Registers, Revision 5). Its RTL is revision 4's with
``eco/rev5/rtl.patch`` on top, with the model and bench patches beside it,
applied by make to a copy under ``build/rev5``. The change adds registers, so
it is laid out afresh, on the compact derivative's outline and with the
derivative's settings (``flow/txsched_compact``), by ``make rev5-gds``. Its
signal pins are the derivative's, which revisions 3 and 4 kept: the pin script
places each at the position that ``flow/txsched_compact/pin_positions.tcl``
gives, which ``scripts/pin_positions.py`` writes from the derivative's final
DEF (md5 499683bd0baee4a50abe70c1dc367907, rebuilt at commit 8a13518) by
``make rev5-pin-positions``. The spare cells are placed afresh by the
derivative's rules. The sign-off configuration
``signoff/txsched_compact_rev5.toml`` includes the derivative's limits and
keeps its outline goal of 17,252 um2.

Revision 5 is the delivered configuration. The functional ECO of revision 2,
the metal-only changes of revisions 3 and 4 and the layouts of release 1.0,
revision 2 and the derivative are not used by it. Their scripts stay in the
tree outside the build, and the sections above describe them as built and
signed off at commit 8a13518.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - class arbiter
     - The arbiter chooses the class of the next cycle one cycle ahead, and
       assumed that the pick of the current cycle took a packet of the
       chosen class. It now keeps the choice on the last packet in a cycle in
       which the chosen class cannot be picked. That is the OR over the two
       banks of the class's ready flag in the bank (a new register of 16
       bits beside the class flags, ``class_bank_ready_q``) and the bank's
       pick permission, which is built from the registered pick enable and
       the bank's block and avoid flags. Every class without ready entries
       loses its remainder.
   * - context pipe
     - The wait count of a held side operation restarts after it reaches 7,
       and the bank's block is registered only in the cycle in which it
       does. The blocked pick frees the slot that the operation takes one
       cycle later, so a wait costs one pick, and an operation that also
       waits for resend room costs one pick in every seven.
   * - miss handler
     - A fetch becomes matchable by a fill at the edge at which its request
       moves on the link. The entry of the request is kept beside the fetch
       output register (``request_entry``, 4 bits). A fill is compared with
       the fetched flags as they were at its own edge, which are loaded with
       the fill word (``fill_fetched``, 16 bits), so a fill that moves at the
       edge at which the request moves matches nothing.
   * - register bridge
     - The fabric half passes an access to the core three fabric edges after
       it samples the data phase (``data_age``, 2 bits). During the fabric
       reset it follows the bus: an address phase taken with ``ahb_hready``
       high is held, and the state and the ready flop are set from the bus
       qualifiers, or from the synchronized core reset where ``ahb_hready``
       is low, so neither needs a reset of its own. The synchronizer of the
       core reset into the fabric domain has no reset. The state takes three
       bits for the states WAIT, TAKEN and REFUSE.
   * - reset synchronizers
     - The scan bypass is an ``INVx1`` and an ``AO22x1`` of the kit. A
       synthesized bypass had been merged into its loads as an ``OA222``
       with a redundant consensus term, whose arc from the reset port the
       functional mode's case analysis of ``test_mode`` does not cut.

Layout
~~~~~~

Synthesis gives 53,196 cells and 9,721 registers (the derivative: 50,771
cells), and the routed block holds 60,684 placed cells with taps, spares and
buffers, at 69.4% utilization of the die. The stages of run 033, by the
router's timer at SS on each stage's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
   * - floorplan
     - -1,356.7
     - -79,804
     - +6.9
   * - global placement
     - -103.2
     - -10,982
     - -10.0
   * - placement
     - -42.2
     - -1,653
     - +7.8
   * - clock tree
     - +3.2
     - 0
     - +10.0
   * - route
     - +4.9
     - 0
     - +10.0
   * - ECO
     - +24.9
     - 0
     - +10.0
   * - final, extracted
     - +32.5
     - 0
     - +28.6

Sign-off gives +33.1 ps of setup slack at SS, on the class arbiter's
choice into its deficit registers, and +8.6 ps of hold slack at FF, against
+47.0 and +5.0 ps on the derivative. Two of the block's own targets are
missed, as on the derivative (Results, section Revision 5): the global route
leaves 25 tracks of overflow after repair, with clean detailed routing, and
19 of the 500 worst endpoints are 20.2 to 38.2 ps more pessimistic by the
estimate than by sign-off.

