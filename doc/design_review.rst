Design review
=============

Before design work began, the plan was reviewed by engineers who had no part
in writing it and who worked only from the requirements and the plan. They
worked concrete cases through it cycle by cycle, recomputed its timing, clock
and area budgets, and reported only faults they could show with a failing
case. Rows R1 to R12 were fixed in the plan before the RTL was written. R13
was found after the review, by the whole sign-off run, and was later fixed by
a change of the descriptor. Rows R14 to R19 come from a second reading of the
plan against the requirements, after the RTL freeze. Each was turned into a
directed test and run on the design as it stood. R14, R15 and R19 passed there
and the design was left alone. R16 to R18 were faults, fixed in the
specification and the RTL. Rows R13a to R13f and the size row come from a
reading of the plan as changed for R13, and R20 to R25 from a further review
of the changed specification and plan by a reviewer who had only those and
the requirements. R26 to R33 come from a review of revision 2, its
specification, the plan's section on the ECO and the RTL patch, by a reviewer
who had only those and the requirements. R34 to R38 come from a review of the
plan's section on the compact derivative by a reviewer who had no part in it
and worked from the requirements, that section, the flow scripts and the
derivative's first layouts. R39 to R43 come from a first reading of the plan
for revision 3, and R44 to R55 from a review of revision 3's specification and
plan by a reviewer who had only those and the requirements. R56 to R61 come
from a first reading of the plan for revision 4, R62 was found while writing
revision 4's plan, R63 to R74 come from a review of revision 4's
specification and plan by a reviewer who had only those and the
requirements, and R75 to R78 were found while revision 4's bench was
written from the specification. R79 to R85 were found while revision 5 was
built and laid out. The runs named in the last column are those of the
top-level testbench (``+test=NAME``), and the message and cycle models are
the two Murphi models described in the Plan, section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A doorbell hits an idle line in the same cycle as a miss in that set
       chooses the line as its victim. The fill then overwrites the line and
       the QP that hit is issued with another QP's context. Conversely, a
       lookup that read the tags just before a fill misses and sends a second
       fetch for the same QP.
     - serious
     - A line stays pinned from the lookup that hits it until that lookup's
       operation has passed the bank pipe. Victim choices and tag writes are
       checked against the lookups in flight, and a lookup that read a stale
       tag word is replayed from the tag read.
     - cycle model, run ``miss`` (a hit and a miss to one set on
       consecutive cycles, in both orders)
   * - R2
     - With an in-flight limit of 8, a doorbell of 20 issues 8 packets, and
       when the ACKs come back nothing puts the QP back in the window. The
       other 12 packets are stranded on a pinned line, and 16 such misses
       stop the intake. A merge of 100 into an entry already at the limit
       breaks it.
     - serious
     - An entry leaves the window when its allowance reaches 0. The issue
       that empties it re-arms the QP if there is room, and otherwise the ACK
       that makes room does. A merge adds no more than the room left.
     - runs ``limit`` and ``race`` (limit 2), message model
   * - R3
     - The scanner's insert of a QP is still in flight when a doorbell for
       the same QP inserts it directly. Two entries each receive the full
       credits, and up to twice the posted packets are sent.
     - serious
     - A QP has at most one entry. Each insert passes the merge port, which
       also sees inserts in flight, and a doorbell's count reaches the entry
       once.
     - run ``race`` (direct inserts racing the scanner, checked as never
       more packets issued than posted)
   * - R4
     - A QP sends up to PSN 100, is acknowledged, and is evicted. The
       write-back carries only next PSN and credits, so the refetched context
       has oldest unacknowledged PSN 0. The line stays pinned and a timeout
       resends 100 acknowledged packets. A fetch that overtakes the write-back
       also returns stale state.
     - serious
     - The write-back sets both PSN fields of the host image to the carried
       next PSN and the credits to 0. The context DMA performs requests in
       link order, and the interface specification states it.
     - run ``miss`` (eviction, write-back and refetch against a context DMA
       model that keeps host images), run ``gobackn``, message model
   * - R5
     - One QP streaming with an ACK per packet, or one-packet doorbells,
       shares a bank slot per cycle between issues and other operations, which
       gives half a descriptor per cycle, below 595 Mpps.
     - serious
     - An operation carries every pending update of its line, ACKs of one QP
       merge in the event queue, and the pick turns to the other bank while
       an operation waits. The interface specification states the doorbell
       and event rates under which the full rate holds.
     - run ``workload`` (``bench_descriptors_per_cycle`` 1.000 against at
       least 0.99), and run ``classes``, which reports 0.86 descriptors per
       cycle for one QP streaming alone: its entry leaves the window when
       the allowance runs out and returns through the bitmap, so the single
       QP case is not fully met
   * - R6
     - A fabric reset alone flips a toggle request and the core performs a
       spurious write of 0. A core reset during an open write ends it with
       ERROR, and the core then performs the write after the reset. The core
       configuration returns to defaults while the AHB side keeps the old
       values.
     - serious
     - Configuration and status exist once, in the core domain. The crossing
       is a four-phase level handshake whose reset state is idle on both
       sides, and each side stays idle while the other domain is in reset.
       A shortest reset pulse is specified.
     - runs ``core_reset`` and ``fabric_reset`` (each reset alone in
       mid-traffic and mid-access, and an access in the first cycle after
       it)
   * - R7
     - A QP holding 40,000 credits receives a doorbell of 30,000. The credits
       wrap to 4,464 and posted work is lost, and a later wrap to 65,535
       sends packets nobody posted.
     - serious
     - The host keeps credits plus packets in flight at or below 65,535. A
       doorbell that would exceed it is dropped and counted with an error
       status.
     - run ``overflow``
   * - R8
     - Ready outputs come from flops, and the scan flops reset synchronously,
       so a ready stays high for one edge after reset asserts and a beat is
       taken into logic in reset.
     - minor
     - Each ready output is the AND of its flop and the domain's synchronized
       reset.
     - runs ``core_reset`` and ``fabric_reset`` (ready low in reset and
       until the sweep ends, valid low in core reset)
   * - R9
     - The fourth stage held the hot read, the credit add, the in-flight
       room, the allowance minimum, a 150 um wire to the window and the
       insert fan-out, about 1,150 ps at SS with OCV against 1,164 ps.
     - serious
     - The new hot word and the room are registered at the pipe, the insert
       and the pick take a cycle each, and the latency stays within 12
       cycles.
     - run ``latency`` (``bench_hit_latency_cycles`` at most 12), placed
       timing at SS in the flow through global placement
   * - R10
     - With all inputs registered at the pin, a registered
       ``descriptor_ready`` or ``fetch_ready`` cannot stop the output stage in
       the same cycle, so beats are lost or sent twice, and the AHB slave
       cannot answer an address phase.
     - serious
     - Ready inputs may drive their output stage's load enable, and the AHB
       address-phase controls the decode, before the first flop. Valid and
       data stay registered at the pin.
     - run ``backpressure`` (random ready on all links), run ``latency``
       (back-to-back AHB transfers)
   * - R11
     - Eight LVT stages from the southwest corner to clock pins on the north
       edge add up to about 360 to 390 ps against the 350 ps cap. This is an
       estimate.
     - serious
     - SLVT clock buffers within the 25% limit, north-row macros flipped so
       that their clock pins face south, clock gates at leaf level, the trunk
       as the first branch of the tree, and an insertion budget per level.
     - the clock-tree check on run 011 (230.9 ps insertion from the corner
       pin, 21.1 ps skew, SS on OpenRCX parasitics), and the clocks check of
       the whole sign-off runs 008 and 011 (mean ``clk_core`` arrival 200.6
       and 212.1 ps, skew 24.2 and 19.4 ps), all estimates
   * - R12
     - The timing table gave 600 ps from input to flop without the 36 ps
       uncertainty and left out the ready ports.
     - minor
     - Each port figure is the period less its budget and the uncertainty,
       ready ports included.
     - no testbench run. The sdc check of the early sign-off run, which
       passed on the functional and shift constraints, and that of the whole
       sign-off runs. Run 008 failed only on the reset ports, which were then
       made asynchronous inputs with a bound, and run 011 passes.
   * - R13
     - The third static-context RAM (``fakeram_256x64``,
       ``u_static_ram_2``) held context bits [191:128], the upper part of
       the WQE base, which no field of the 128-bit descriptor carried. The
       macro served no output and the sign-off rtl check failed. By count,
       128 descriptor bits less the 40 per-packet bits leave 88 for about
       180 bits of static fields, so some static field is always held
       unread.
     - serious (area, and the sign-off rtl check fails)
     - The descriptor carries the WQE base's page number (bits 63:12) in
       place of the remote key and the reserved bits, and the static words
       are laid out so that each of the three feeds the descriptor. The
       keys are held and not passed on.
     - every run (each descriptor's static fields against the model, with
       distinct nonzero words per QP, resends and refetched lines
       included), ``make wqe-faults`` (a stuck WQE page bit and swapped
       words fail the bench), the sign-off rtl check (run 016)
   * - R13a
     - With a 16-bit path the descriptor fields sum to 144 bits, 16 over.
     - serious as read
     - The plan gave no widths. With the specification's MTU code of 4 bits
       and path of 8 they sum to exactly 128, and the specification now
       states every width.
     - the specification's descriptor table, every run
   * - R13b
     - Both bank pipes share the three single-port static RAMs, so a fill's
       write and an issue's read can fall in one cycle, and a yielding fill
       could be lost or leave another QP's WQE page in the line.
     - serious
     - The fill goes first. The window makes no pick in the cycle after the
       fill reaches the bank pipe, and the fill writes all three words in
       the cycle that pick would have issued, at the cost of one descriptor
       slot.
     - run ``miss`` (``fill_beside_issues``: 12 fills while the other bank
       issues every cycle, exactly one slot lost each), ``make wqe-faults``
       (a pick beside a fill, a fill that costs two slots)
   * - R13c
     - The hot word alone cannot tell a retransmitted packet from a new one.
     - serious as read
     - Already handled. The resend table holds each rewound QP's next PSN
       from before the rewind and sets the retransmit flag.
     - run ``gobackn``, every run's retransmit check
   * - R13d
     - The plan's unit table predicts far fewer cells at 32 entries than
       synthesis gives, and correcting the planned size could hide logic
       that serves no function.
     - serious
     - Cells are counted by unit at each synthesis. Flops whose reset value
       no behaviour depends on lost their reset (4,717 bits, 51,027 to
       49,203 cells on the same inputs). The corrected size stands beside
       the requirement in the Plan, section Sizes and margins.
     - the Plan's unit table (run 016), reset X check on RTL and netlists,
       the sign-off gatesim from random starts and all ones
   * - R13e
     - The outline's aspect is 1.52, not 1.50.
     - minor
     - Accepted. The height is held to an odd number of 1.08 um steps for
       the north macros' pin grid, and the width gives 50% utilization.
     - the die-area goal of the sign-off limits
   * - R13f
     - A WQE base that is not 4 KB aligned is passed on silently.
     - minor
     - Host rule. The specification states that the low 12 bits are
       ignored.
     - every run (the model's images carry nonzero low bits, which never
       reach the descriptor)
   * - size
     - At the smallest window of 32 entries the routed block has about
       57,800 placed cells against the requirements' 50,000.
     - estimate
     - The planned size is corrected to about 58,000 placed cells. Nothing
       is padded or cut.
     - the placed cell count in each run record
   * - R14
     - With a limit of 16, a resident QP with 16 packets in flight and no
       credits gets a doorbell of 8. An entry made with an allowance of 0 is
       never picked, so it never leaves, and the ACK that makes room finds
       it and adds nothing. The 8 packets wait for another doorbell, and 32
       such entries stop the scheduler.
     - serious
     - Already handled. No entry is made when the allowance would be 0, and
       the QP keeps its credits. The ACK that makes room re-arms it, and the
       scanner inserts it.
     - run ``limit`` (``at_limit_doorbell``, and ``at_limit_window`` with
       more QPs at their limit than window entries)
   * - R15
     - A doorbell of class 5 for a resident QP while the window is full only
       adds credits and sets the QP's bitmap bit. The scanner's later insert,
       a re-arm after the entry empties, and the insert after a NAK or
       timeout all need a class, but the bitmap, the hot word and the static
       context hold none.
     - serious
     - Already handled. The line state keeps the class of each line's latest
       doorbell in flops, written at the victim choice and at every doorbell
       that hits, and every insert reads it.
     - run ``classes`` (``class_kept``: descriptors and DWRR charge class 5
       after a scanner insert, a re-arm, a NAK and a timeout)
   * - R16
     - Four QPs of one set keep packets in flight because their peers no
       longer answer, and every timeout sends them again, so all four lines
       stay pinned. A doorbell for another QP of the set then finds no victim
       and waits at the head of the intake, which stops every doorbell. Only
       a core reset recovers, and a QP number that is reused can hit its old
       context.
     - serious
     - A RETIRE register removes a QP: its window entry, credits, packets in
       flight and resend count, and its line without a write-back. STATUS[1]
       shows the retire in progress. A doorbell of the QP that had already
       moved on the port is applied before the retire or dropped (R20).
     - run ``gobackn`` (a set held by four QPs whose peer never answers,
       retire while a fetch is outstanding, retire of an unknown QP, a
       second write while busy, a reused QP number)
   * - R17
     - A core reset drops 16 outstanding fetches, but the context DMA still
       holds their fills. After the sweep a doorbell misses and fetches QP 9
       again, and the old fill of QP 9, drained after the reset, matches the
       new fetch and installs the old PSNs and keys.
     - serious
     - After the sweep the core takes and drops every fill until the host
       writes CONTROL[1], which it does once the context DMA has returned
       what it owed. Doorbells and events wait for the same bit.
     - run ``core_reset`` (``old_fills``: 16 fills held across the reset,
       host images changed during it)
   * - R18
     - The reset port cleared the synchronizer asynchronously, and its output
       fed the data pins of the synchronously reset flops and the ready
       gates. A reset falling just before an edge cleared some bits of an
       offered write-back and not others, and dropped a ready inside the
       receiver's setup window, with no timing check on either.
     - serious
     - Each reset port is sampled by a two-flop synchronizer without an
       asynchronous clear, so the domain enters and leaves reset on an edge
       and both edges are timed as register paths. The shortest reset pulse
       is 5 ns.
     - every run (each output may change only at an edge of its clock, with
       resets asserted at any point of the cycle), run ``core_reset``
       (``reset_pulses``), the sign-off crossing and timing checks
   * - R19
     - With a limit of 16 and nothing in flight, a doorbell of 16 inserts a
       QP with an allowance of 16. A second doorbell of 16 before the first
       pick merges another 16, since the hot state still shows nothing in
       flight, and 32 packets leave without an ACK.
     - serious
     - Already handled. A merge raises the allowance to at most the room,
       counted after the picks still in the pipe and the one in the window's
       grant register.
     - run ``race`` (``merge_room_once``, also with picks of the QP in the
       pipe when the merge arrives)
   * - R20
     - A doorbell of QP A moves on the port before RETIRE(A) but waits in
       the intake behind a head that has no fetch entry. The retire is
       applied, STATUS[1] falls, and the doorbell then misses and fetches
       A's old host image before the host has set up the new one, so the
       new connection's descriptors carry the old WQE page.
     - serious
     - When the retire passes the tag lookup, every doorbell of the QP
       still in the intake is marked and dropped at the head, and counted
       in DOORBELLS_DROPPED. A doorbell whose lookup came first is applied
       before the retire. The retire does not wait for the intake.
     - run ``gobackn`` (``retire_late_doorbells``, with eight release
       timings), run ``retire_heads``, ``make wqe-faults`` (four faults of
       the drop), message model and ``make model-faults``
   * - R21
     - A's idle line is chosen as a victim and its write-back waits while
       ``fetch_ready`` is low. RETIRE(A) changes nothing and STATUS[1]
       falls. The host sets up A's new image, and the write-back then
       moves and overwrites its PSNs.
     - serious
     - STATUS[1] stays 1 until no write-back of the QP is left to move. The
       host lets the context DMA perform every request that moved before
       STATUS[1] read 0 before it sets up the new image.
     - run ``gobackn`` (``retire_pending_write_back``, the write-back held
       on the link and inside the block), ``make wqe-faults``, message model
       and ``make model-faults``
   * - R22
     - The specification described the lost pick beside a fill in two ways.
       Read as a pick that is made and then dropped, an entry with
       allowance 1 leaves without its descriptor.
     - minor
     - The specification now says in both places that no pick is made.
     - run ``miss`` (``fill_beside_issues``)
   * - R23
     - The timing plan gave no budget for the path from the bank pipe's P1
       stage across the die to the descriptor slots, 80 to 190 um.
     - minor
     - The timing plan budgets it at 1,020 ps. Placed timing has over 800
       ps of slack on the static words to ``descriptor_out``.
     - placement of run 016, sign-off setup
   * - R24
     - A wire stage after P1, which the latency budget seemed to allow,
       is not counted by the descriptor credit, so six descriptors could
       land in five slots.
     - minor
     - Spare latency cycles are spent before P0, and the plan says so.
     - run ``backpressure`` (no descriptor lost or duplicated under random
       ``descriptor_ready``)
   * - R25
     - No model and no named test covered the cross-bank port rule of the
       static RAMs.
     - minor
     - A directed test lands fills in one bank while the other issues
       every cycle.
     - run ``miss`` (``fill_beside_issues``)
   * - R26
     - The specification took a resend off the count at its issue but
       counted it in flight from its pick. After a rewind of 4 with the
       limit lowered to 1, a doorbell landing between the last resend's
       pick and its issue would be granted one more packet, and in flight
       would reach 5, above the 4 the rule promises.
     - minor
     - The count of packets still to resend is defined at the pick, as the
       RTL computes it (the count less the picks in flight).
     - run ``limit`` of revision 2 (``limit_lowered_resends``), message
       model runs ``resends`` and ``resends_rev1``
   * - R27
     - REWINDS was said to follow the first resent descriptor by a few
       cycles. For a timeout of a QP without a window entry the count comes
       several cycles before that descriptor, and "a few" is no number.
     - minor
     - The specification gives the edge at which REWINDS counts and bounds
       it against the first resend in both directions.
     - run ``counters`` of revision 2
   * - R28
     - Throughput said that a QP has at most L packets in flight, which a
       lowered limit and the resend rule both break.
     - minor
     - The sentence says "normally" and points to the exceptions.
     -
   * - R29
     - The ECO plan did not say that a new register's clock leaf must be of
       its own clock. The counters sit beside the bridge, which has
       ``clk_fabric`` leaves.
     - minor
     - The stage takes only leaves that trace back to the register's own
       clock port through buffers, and stops on any other clock. The plan
       says so.
     - sign-off clocks and crossings checks on revision 2, runs 021 and 023
   * - R30
     - Inserting each new flop after its nearest flop could lengthen one
       chain by a tenth, and the plan gave no chain lengths for revision 2.
     - minor
     - The 97 new flops spread over all fifteen ``clk_core`` chains (640 or
       641 flops each), and the plan and integration notes give the
       lengths.
     - own scan shift check on revision 2, runs 021 and 023
   * - R31
     - The plan cited run 020 both for the synthesis without the margin and
       for the adopted result.
     - minor
     - The plan names the adopted stage within run 020 and splits the cells
       added into patch, load buffers and repair.
     -
   * - R32
     - Neither protocol model had the resend table, the event queue's gate
       or a limit write, so the revision-2 rule rested on prose.
     - minor
     - The message model has them, with the room rule of either revision.
       Revision 1 shows the hang and revision 2 drains.
     - ``make model`` (``resends``, ``resends_rev1``)
   * - R33
     - The ECO plan placed new cells into free sites of a final database
       that still held its filler.
     - minor
     - The plan says that filler and decap cells are removed first and are
       not compared by the frozen check.
     - sign-off frozen check on revision 2, runs 021 and 023
   * - R34
     - The plan claimed that the derivative's placement density of 0.72 left
       the padded window cells the headroom that 0.62 gave release 1.0. With
       the padding counted, release 1.0's global placement holds 55.6%
       against 0.62 and the derivative's 71% against 0.72, and 35 of its 94
       bins of 10.8 um run above the target (0.76 at most).
     - major
     - The plan states the padded figures and that the headroom is gone, and
       treats the routing beside the window as the derivative's limit.
     - global-route overflow of the derivative, run 025
   * - R35
     - The plan set no bound on the derivative's global-route overflow. Its
       first layouts left 20 to 26 gcell edges over after the repair, all in
       the M7 strap columns, three times release 1.0's seven.
     - major
     - The target is no overflow after the repair stage, as for release 1.0.
       Three attempts are recorded. M3 spines under the M7 straps removed it
       but broke the slack correlation, so the overflow is listed with its
       attempts.
     - run 025, and ``signoff/pending``
   * - R36
     - The plan argued that the drop stays release 1.0's because the M7
       straps are shorter. The M8 mesh crosses them every 10.8 um on both
       outlines, and the same cells draw about 28% more current per length
       of rail, which takes release 1.0's worst cell from 11.2 to about
       14.3 mV.
     - minor
     - The plan argues from the current density, and the derivative's own
       sign-off drop decides.
     - sign-off ir check on the derivative, run 026
   * - R37
     - The plan said that a grid point over a macro, halo or cut channel gets
       no spare cluster, but the script moves it to the nearest row within
       half a pitch. Three clusters stand so, beside the hot RAM 1 halo, the
       parked RAM and the tag RAM's halo.
     - minor
     - The plan describes the move and why it keeps the macros' edges
       covered.
     - layout check's reach rule, runs 025 and 026
   * - R38
     - 14 of 31 spare clusters were dropped onto tap and end-cap cells, and
       legalization spread some clusters over up to five rows. The spares
       stayed movable, and the layout check measured only each cluster's
       centre.
     - major
     - Each cluster takes a span of one row clear of taps, end caps and
       macro halos, its cells are fixed when they are placed, and the layout
       check bounds each cluster's span.
     - layout check and the case ``spare_cluster_scattered``, runs 025 and 026

   * - R39
     - A doorbell for a resident QP without an entry leaves the intake at its
       lookup in cycle 3, and its credit add then runs through the bank pipe
       as a side operation in cycles 4 to 6 before the insert. A bit built
       from the intake, window and descriptor stage alone reads 1 there,
       while the descriptor leaves in cycle 10. Events between lookup and
       rewind and QPs in the bitmap's set queue, held row and offer register
       are missed in the same way, and no lag mends a state that reads idle.
     - serious
     - The bit covers work in transit between units as well as at rest: the
       lookups, the side operations and issues in the bank pipes, the
       bitmap's set queue, held row and offer register, the event pin
       register and events in flight. Every input of its OR is a flop at
       which such work passes a clock edge.
     - run ``latency`` (``quiescent_doorbell_path``, ``quiescent_ack_path``), ``make rev3-faults``
   * - R40
     - With L = 8, a resident QP gets a doorbell of 20. Eight picks leave in
       flight equal to L, so the entry is not re-armed, and once the eight
       descriptors have moved every source is empty while 12 packets are
       posted. Covering them would take an OR of the 256 lines' credit
       flags, far more gates than the spares hold.
     - serious
     - The bit covers the work that the block can move without an ACK. The
       specification says that credits held back by INFLIGHT_LIMIT are not
       covered, and the host waits for a QP's ACKs before it retires it.
     - run ``latency`` (``quiescent_held_credits``)
   * - R41
     - Revision 2's incremental route destroyed the wires of 5,823 changed
       nets and sign-off counted 7,614 nets routed again, so about 1,790
       neighbours moved. On the denser derivative a moved neighbour on a
       kept layer fails the frozen check.
     - serious
     - Only the changed nets are routed again, with every other net's wire
       held as FIXED during the detailed route. The stage compares every
       other net with the start and stops if one has moved. The estimate of
       nets routed again is the count of changed nets.
     - ECO stage and the case ``rev3_eco_unheld`` (``make rev3-eco-cases``),
       sign-off frozen check, run 029
   * - R42
     - While CONTROL[0] is set the window keeps its entries, so a host that
       pauses and then waits for the bit before lowering a limit waits for
       ever.
     - minor
     - The specification gives the host's procedure: stop the QP's
       doorbells with CONTROL[0] clear, then wait for 1.
     - run ``latency`` (``quiescent_paused_entry``)
   * - R43
     - Every access is answered with ERROR until STATUS[0] is 1, so a value
       of the bit during reset or the sweep cannot be seen, and gating it
       would spend spares for nothing.
     - minor
     - The specification says that STATUS cannot be read before STATUS[0]
       is 1. No gate is spent on it.
     - specification, section Registers, Revision 3
   * - R44
     - If ``free_entries`` or ``bitmap_empty`` showed a new entry or re-arm
       one cycle late, as they show a departure, no tapped flop would hold
       the work in that cycle, and the specification's example would read 1
       at edge 8.
     - serious
     - No fault: ``free_entries`` is loaded at the edge of the insert and
       ``bitmap_empty`` counts the sets that reach the bitmap in its cycle,
       so both are late only when work leaves. The plan says so.
     - run ``latency`` (``quiescent_doorbell_path`` reads edges -1 to 14, ``quiescent_ack_path``)
   * - R45
     - After the link is lost, QPs whose packets are never acknowledged pin
       every line of a set, and a doorbell for another QP of that set is
       retried at the intake's head for good. A descriptor held by
       ``descriptor_ready`` low does the same. The bit then stays 0, the
       host's wait never ends, and the first sentence of the specification
       contradicted its table.
     - serious
     - The bit is defined by the table alone. The specification says that
       covered work may wait for an outside event, that
       ``descriptor_ready`` must keep accepting, and gives the host bounded
       waits and what to do when they run out.
     - specification, section Registers, Revision 3
   * - R46
     - If the read data's new term were gated by a request that stays high
       for several cycles, bit 2 could change after the read was captured.
     - serious
     - No fault: ``reg_request`` is a one-cycle pulse and the select of the
       read data's feedback multiplexer, so the term is taken only in the
       cycle of the access. The plan says so.
     - sign-off equiv and rtl checks, run 029
   * - R47
     - The router clears its violations by moving routed neighbours, which
       step 5 forbids, and on M2 to M4 alone a tapped net that runs on M5
       or above cannot be reached without changing kept layers.
     - serious
     - Every other net's wire is held as FIXED during the detailed route,
       and none moved. A tapped net keeps its wire and gains a branch. New
       wires take M2 to M5, three branches join their nets on M6 and M7, and
       the frozen table keeps M8, M9, V7 and V8.
     - ECO stage, sign-off frozen check, run 029
   * - R48
     - The plan bounded neither the wire that an x1 spare drives nor the
       setup of the new paths, and an x1 NOR2 breaks the slew limit with
       about 80 um of wire.
     - serious
     - Each gate lies within 40 um of its neighbours, a net with a load
       farther than that gets spare buffers (13 were taken), and the new
       paths are timed at the global route before detailed routing.
     - ECO stage, sign-off electrical and slack checks, run 029
   * - R49
     - A count-0 doorbell would set the intake's first entry for a cycle and
       make the bit read 0, against the specification.
     - minor
     - No fault: a count-0 doorbell is dropped at the pin and never enters
       the intake.
     - run ``latency`` (``quiescent_doorbell_count_0``)
   * - R50
     - The specification applied the one-cycle-late term to kinds of work,
       but the lag lies only in three structures, so a QP skipped by the
       scanner's lookup read differently from the rule.
     - minor
     - The specification states the late term by structure (window, bitmap
       with its queue, held row, loading row and offer register, resend
       table) and when a QP leaves the offer register.
     - run ``latency`` (``quiescent_ack_path``, ``quiescent_dropped_event``)
   * - R51
     - Some rows of the specification's table had end conditions that never
       occur in some cases: a doorbell without room, a re-armed QP that is
       not inserted, a NAK or fill for a QP without an entry.
     - minor
     - Each row ends on a condition that always occurs.
     - specification, section Registers, Revision 3
   * - R52
     - The stage timed the new paths' hold at FF alone, with a 5 ps margin.
     - minor
     - The new paths hold 60.7 ps or more at FF at the global route, and
       sign-off times hold at SS, TT and FF on the routed block.
     - ECO stage and sign-off slack check, run 029
   * - R53
     - Every flop has only a QN output, so whether a tapped net carries a
       register's value or its complement depends on synthesis.
     - minor
     - Synthesis keeps every register's polarity, the stage simulates the
       applied change against the synthesized one, and sign-off's equiv and
       rtl checks compare the final netlist with the RTL.
     - ECO stage and the case ``rev3_eco_cone_tap_lost``, sign-off equiv and
       rtl checks, run 029
   * - R54
     - The retire procedure could retire a QP whose held-back credits are
       later re-armed by an ACK, so that its last packets are never
       acknowledged or never sent.
     - minor
     - The host waits until every packet that it posted to the QP has been
       acknowledged, by its own count, and the specification says that
       STATUS[2] = 1 does not mean that a QP's credits are 0.
     - specification, section Registers, Revision 3
   * - R55
     - The specification gave exact reads only for one doorbell, no bound for
       general traffic, no bound for the counters' lag, and no first STATUS
       value.
     - minor
     - It gives exact reads for an ACK that re-arms, a NAK, a miss and fill,
       a retire and dropped events, the rule that every read from edge n + 2
       after an input beat reads 0 until the work has ended, the counters'
       lag of 7 edges, and the first read after the sweep.
     - run ``latency`` (the cases of the Verification plan, section Revision 3)
   * - R56
     - Once the drop register holds bit 0 of the number, a cycle with exactly
       two doorbell drops (a count of 0 at the intake and a credit overflow)
       adds 2 to DOORBELLS_DROPPED and leaves ERROR_STATUS[0] clear, because
       the error bit is set from the drop register. Setting it from the
       backlog instead would keep the dead backlog driving an output.
     - serious
     - The error bits are set from bit 0 OR bit 1 of the number. The plan
       lists every load of each drop register, backlog and low counter bit
       with what it becomes.
     - directed drop cases of two in one cycle with ERROR_STATUS read after
       them; fault ``error_bit_zero_only``
   * - R57
     - Two bank pipes could each overflow a QP's credits in one cycle beside
       a count of 0 and a retired head, four drops, which a 2-bit field
       wraps to 0.
     - serious as read
     - Side operations leave the bank pipes' one side stage one a cycle, so
       a cycle holds at most one credit overflow and one pipe drop of an
       event, and three is the most. The specification states it, and a
       bench check in every run holds every counter step to three a cycle.
     - every run (the drop check of the Verification plan, section
       Revision 4)
   * - R58
     - The drop strobes are taps on the bank pipe's paths, whose worst setup
       slack at SS is 47 ps, and revision 3's taps cost existing paths up to
       62.9 ps. The plan timed only new and rewired paths.
     - serious
     - Every existing path through a tapped net is timed at SS and FF at the
       start, at global route and extracted. A tap on a net with less than
       65 ps goes through a spare buffer beside its driver; revision 4 sets
       the bar at 110 ps for the reason of R70.
     - Plan, section Revision 4, tables of tapped nets; sign-off slack
   * - R59
     - The counters' bits 0 and 1 take their next state from an adder alone.
       A core reset alone with the counter at 6 clears bits 2 and up and
       leaves bits 1 and 0 at 10, so the first read after STATUS[0] returns
       2.
     - minor
     - The new next state includes the synchronous core reset.
     - directed reads in the first cycle allowed after a core reset in
       traffic; reset X check of the netlist
   * - R60
     - A prefix incrementer need not have a carry net into bit 2. Driving
       only bit 2's input from the new carry, with the counter at 0x0F and a
       number of 2, reads 0x09 instead of 0x11.
     - minor
     - The netlist analysis found that each counter reads bits 0 and 1 and
       the increment only through one net, the carry into bit 2 of a
       30-stage ripple. The new carry out of bit 1 takes that net's live
       pins. The plan's own method, which moves the increment net's pins and
       ties the upper bits' reads of bits 0 and 1 high, missed setup by
       48.2 ps at global route (Plan, section Revision 4).
     - directed case that carries through bit 4; fault
       ``carry_bit2_lost``; equivalence of the final netlist with the RTL
   * - R61
     - ID 0x..03 to 0x..04 clears bits 1 and 0 and sets bit 2. Revision 3's
       way, an OR into a read data input, reads 0x..07, and the plan counted
       no gates for it.
     - minor
     - Bit 2 gains a term, bit 1's is gated off and revision 3's bit 0 term
       is tied off, two gates and one tie.
     - bench ID reads; fault ``id_revision_3``
   * - R62
     - The plan took bit 1 of the number into a spare flop without reset,
       because the drop strobes are 0 while a unit is held in reset. A seen
       reset pulse may last one core cycle, and at its edge bit 1 keeps the
       number of the cycle before, which the counter then adds after the
       reset: a counter that reads 2 after a reset.
     - serious
     - Both bits of each number take the synchronous reset, bit 1 through its
       AOI22 with the unit's reset.
     - faults ``doorbell_count_bit1_unreset`` and
       ``event_count_bit1_unreset``; directed reset cases
   * - R63
     - The erratum's example and the claim that a lone drop is counted as in
       revision 4 cannot both hold: a drop that finds a drop waiting in the
       backlog is counted one or more cycles late.
     - serious
     - The specification says that a drop that finds the backlog empty is
       counted at the same edge as in revision 4. The example is revision
       3's simulated count.
     - directed case run on revision 3 (``make rev4-case-on-rev3``)
   * - R64
     - The plan did not say what the bench, the model and the proofs must
       show, so mutants that turn the majority or the parity into an OR
       could survive.
     - serious
     - The Verification plan, section Revision 4, gives the directed cases:
       three drops of a kind in one cycle, every combination of the
       sources, exact lags, carries, resets in traffic, retire and link
       loss.
     - Verification plan, section Revision 4; mutants of revision 4's
       design
   * - R65
     - The equivalence proof of the change was not defined, and the tapped
       nets have no stated meaning, so an unqualified strobe could count a
       held doorbell every cycle.
     - serious
     - The plan's map names each tapped net. Every drop input is the QN net
       of a registered strobe, except the reserved kind, which is the
       buffered OR of the pin register's QN nets. Sign-off's equiv check
       proves the final netlist equal to revision 4's synthesized RTL with
       the backlog flops unmatched, and ``make rev4-equivalence`` runs the
       equivalence checker on the final netlist against the RTL.
     - sign-off equiv, rtl (run 031); ``make rev4-equivalence``, undecided
       (run 031, listed)
   * - R66
     - The table of loads leaves out nets whose meaning changes: the
       increment net now carries bit 0 of the number, and the AND nets of
       bit 0 and the increment are read by the new carry.
     - minor
     - The plan lists them with every load.
     - Plan, section Revision 4
   * - R67
     - The timing tables show "-" for nets that lay on timed paths at the
       start, and their count differs from the text.
     - minor
     - The plan's text explains each "-" (no existing path left once the
       change's own paths are set aside) and counts 21 tapped nets beside the
       tie net.
     - Plan, section Revision 4
   * - R68
     - The tap rule used the start's slack only, and global route read some
       new paths up to 55 ps better than extraction.
     - minor
     - The stage applies the tap rule at the start and again at global
       route. The extracted figures and the own slack correlation of the 500
       worst endpoints are recorded for revision 4's final layout.
     - own check final-checks (slack correlation), run 031
   * - R69
     - Hold was timed only at FF and only in functional mode.
     - minor
     - Sign-off times hold at SS, TT and FF in every mode; the figures are in
       Results, section Revision 4.
     - sign-off slack, run 031
   * - R70
     - The spare flops' clock, scan chain and test patterns were not stated.
     - minor
     - Both spare flops hang on leaves of the core clock tree, which the
       layout check traces to ``clk_core``, and keep their places on scan
       chain 8 (positions 252 and 446). Capture values change, so test
       patterns must be generated again (Integration notes).
     - layout check, scan shift check
   * - R71
     - "Credit sum above 65,535" could be read as credits plus count alone.
     - minor
     - The specification uses the words of section Credits and doorbells.
     - specification
   * - R72
     - The drop edges were loosely defined, the retire text and the drop
       table differed, and the Registers text promised the lag of every
       ERROR_STATUS bit.
     - minor
     - The specification defines the lookup's edge by its compare, aligns
       the two retire texts, and scopes the lag to ERROR_STATUS[0] and [2].
     - specification
   * - R73
     - "Each event is counted once" was false for the earlier revisions.
     - minor
     - The Registers text points to the erratum.
     - specification
   * - R74
     - The reach's metric, the long-net buffer rule and antenna repair were
       not stated.
     - minor
     - The plan gives the reach as a Manhattan distance and the buffer rule.
       Sign-off has no antenna check on this kit (not applicable, as for
       every configuration), and a metal-only change could mend an antenna
       only by a layer jump; the kit's DRC deck passes on the layout.
     - Plan, section Revision 4; sign-off DRC
   * - R75
     - The drop table placed four of the six drops at edges that section
       Latency does not number, so a bench could place only the two at the
       pins.
     - minor
     - The specification gives each delayed drop's edge in an idle block
       (overflow at the beat + 5, miss + 3, pipe drop + 6), which the bench
       measured from the ports.
     - ``counters`` run, drop offsets
   * - R76
     - Revision 4 relies on the capture edge of a read, which only the
       Revision 3 part defined, and only for STATUS.
     - minor
     - The Revision 4 part refers to it for every register read.
     - ``counters`` run, capture placed by three STATUS reads
   * - R77
     - A write of 1 to ERROR_STATUS[0] or [2] at the edge at which a drop
       sets it was unclear with the lag.
     - minor
     - The specification says that the bit stays set. The bench does not
       place this case (listed in the Verification plan, section Revision 4).
     - not covered
   * - R78
     - Whether an ACK that merges into a waiting ACK of the same QP counts as
       a dropped event is not stated.
     - minor
     - Open: revision 4 does not change it, and the bench avoids the case.
     - not covered
   * - R79
     - With the wait blocking its bank once, an operation still held after
       the limit for room in the resend table would never block again, and
       a busy bank could hold it for good.
     - major
     - The wait count restarts after the block, so such an operation costs
       one pick in every seven cycles (Interface specification, section
       Throughput).
     - ``ack_beside_busy_bank`` for the single block; the resend-room wait is
       not placed (Verification plan, section Revision 5)
   * - R80
     - The class choice reads ready flags two cycles old, so with a bank held
       for another operation it can misjudge whether the chosen class can be
       picked, and a turn can be one packet off.
     - minor
     - The specification states it. An exact signal would put an OR over the
       32 entries ahead of the choice register, on one of the block's
       tightest paths.
     - not placed; ``turns_under_backpressure`` with every ACK held
   * - R81
     - Synthesis merged the reset synchronizers' scan bypass into an OA222
       with a redundant consensus term, whose arc from ``rst_core_n`` the
       functional mode's case analysis does not cut: sign-off found 3,578
       unlisted crossings.
     - major
     - The bypass is an ``INVx1`` and an ``AO22x1`` of the kit in the RTL.
     - sign-off crossings check, run 033
   * - R82
     - Where ``ahb_hready`` is wired straight from ``ahb_hreadyout`` and
       stays low through a reset of both domains, nothing tells an owed data
       phase from none, and the port answers one ERROR after the reset.
     - minor
     - The specification and the integration notes state it and ask for a
       multiplexor with a default slave.
     - not covered; the bench models the multiplexor
   * - R83
     - An access open when a fabric reset asserts may have crossed to the
       core before the reset, so an ERROR response can follow a performed
       access.
     - minor
     - The specification allows it: never OKAY for an access not performed.
     - not placed with the master running (Verification plan, section
       Revision 5)
   * - R84
     - Whether a fill that moves at the same edge as the fetch request
       matches it was not stated. A context DMA cannot answer a request at
       that edge, so such a fill is a duplicate or an old image, and
       matching it installs a stale context.
     - major
     - It matches nothing, which the specification states. The miss handler
       compares each fill with the fetched flags as they were at the fill's
       edge.
     - case ``fill_at_fetch_edge`` (miss run) and its fault patch, run 033
   * - R85
     - A new layout places the signal pins afresh, and the first one moved
       576 of 693 pins by up to 48 um against revisions 3 and 4.
     - major
     - The pin script places every signal pin at the derivative's position.
     - LEF and DEF pins against the derivative's, run 033
