Verification plan
=================

The block is verified at its ports by one self-checking testbench,
``tb/txsched_tb.sv``, with a reference model, ``model/txsched_model.sv``.
Both are written from the Interface specification alone. The bench drives
every link with random gaps and back-pressure, models the context DMA with
host images, the receive engine and an AHB-Lite master on ``clk_fabric``, and
judges each beat when it moves. The model predicts every descriptor, fetch
request, write-back and counter. Each run ends with BENCH PASS or BENCH FAIL.
The sign-off command runs the twelve runs on the RTL, on the synthesized
netlist and on the final netlist, and measures line and branch coverage and
mutants with them.

The model gives every QP a static context of its own, drawn per run, in which
the three words and every field differ between QPs. A field that is drawn as
0 is given another value rather than a fixed bit, so that no descriptor bit
is constant over the QPs and a stuck bit shows as well as a swapped or stale
word. A QP whose host image is set up again after a retire gets a new static
context. The static fields of every descriptor are checked against the image
that the QP's latest fill carried, for resends and for lines filled again
alike.

The model judges an event when its beat moves. A timeout sent to a QP with
nothing in flight can wait in the block's event queue for several hundred
cycles, for example behind a NAK while the resend table is full, and the
specification leaves its order against a later doorbell of the QP free. The
bench therefore posts no doorbell for such a QP until EVENTS_DROPPED, read
during traffic, has counted the timeout.

An entry keeps the allowance it has when INFLIGHT_LIMIT is written, so the
model bounds a QP's packets in flight by the larger of the limit and the sum
of in flight and allowance that the QP may still hold from before a
lowering. That sum is taken at each lowering as the smaller of the old limit
and the QP's credits plus packets in flight, and ACKs and rewinds lower it.
The block may apply a rewind and insert the QP again before a lowering that
the bench sees first, so a rewind raises the sum to the highest limit in
force since its event moved. A raise counts from the start of its write, and
a lowering from its end. The revision-2 model also takes resent packets out of
the bound, since revision 2 sends them whatever the limit.

A doorbell that moved shortly before a RETIRE write of its QP may meet the
retire at the lookup in either order, so it is either applied before the
retire or dropped. The case that writes RETIRE gives the model the number of
such late doorbells. DOORBELLS_DROPPED may then read up to that many above
the model's count, each drop read is added to the count, and ERROR_STATUS[0]
may be set at any time. The case closes this allowance once the intake is
known to have passed the late doorbells.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - rule of the specification
   * - descriptor PSN, retransmit flag and class, and the static fields
       against the QP's latest fill, also for resends and refilled lines
     - Data formats, Go-back-N
   * - packets issued never above packets posted, in flight never above
       INFLIGHT_LIMIT or the allowance kept from before it was lowered
     - Window, allowance and issue
   * - fetch only for a QP neither resident nor being fetched, write-back
       only for an idle line and ahead of its fetch, at most 256 contexts
       and at most four in a set
     - Misses, fills and parked doorbells; Eviction and the context DMA
   * - counters and ERROR_STATUS against the model at quiet points
     - Registers
   * - no fetch or write-back of a retired QP after STATUS[1] reads 0, until
       its image has been set up again and a doorbell posted; a write-back
       while the retire is open only for an idle resident line
     - Retiring a QP
   * - valid and data held until the beat moves
     - Ports
   * - each output changes only at a rising edge of its clock, sampled
       before and after each edge and in mid-cycle
     - Ports, Reset and initialization
   * - all posted work issued and acknowledged at the end of each phase
     - Throughput, Go-back-N
   * - watchdog of the run
     -

Runs and directed cases
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - run
     - stimulus and directed cases
     - review rows
   * - ``workload``
     - 128 QPs over both banks, doorbells of 8 to 64 with an ACK every 4
       packets; descriptors per cycle over 4,000 cycles (at least 0.99)
     - R5
   * - ``latency``
     - register map, error responses, back-to-back and random AHB accesses;
       one-packet doorbells to idle resident QPs (at most 12 cycles)
     - R9, R10
   * - ``miss``
     - parked doorbells and late, reordered fills; unsolicited fills;
       eviction and refetch over 468 QPs with NAKs and timeouts, which must
       resend packets of refilled lines; a hit and a miss in one set on
       consecutive cycles; a QP's parked slots overfilled; pinned sets and a
       pinned cache; the two fill orderings that the protocol models found.
       ``parked_every_entry``: three doorbells for each of 16 missing QPs
       with the fills held, so every fetch entry parks two behind the first.
       ``fill_beside_issues``: four QPs of one bank issue in every cycle
       while fills of the other bank land, singly and three held fills offered
       in a row, for either bank. Each fill must take exactly one descriptor slot,
       after its beat and ahead of its QP's first descriptor, and the filled
       QP's descriptors must carry its image.
       ``filling_line_kept``: ways 0 to 2 of a set hold credits while paused
       and the window is full, and a miss takes way 3, the line filled last.
       While its fill is held, a second miss of the set must wait with no
       request on the link, and it is fetched once the set frees up. In the
       sweep of pinned lines the two misses of each set come one set at a
       time and the second fill is released first, so the next set's first
       miss takes the fetch entry replayed last. Over the four rounds every
       line is thus filled while it is the line last cleared, and a second
       miss of its set follows while the fill is outstanding
     - R1, R4
   * - ``gobackn``
     - NAKs, timeouts, stale and reserved events across the PSN wrap; a full
       resend table. ``retire_cases``: a set held by four QPs whose peer never
       answers, with the intake blocked behind it, recovered by RETIRE; a
       retire while the QP's fetch is outstanding; a retire of an unknown QP;
       a second write while busy (ERROR); a reused QP number with a new image,
       whose four packets a timeout sends again from that image.
       ``retire_late_doorbells``: two doorbells of a resident QP wait behind
       a head doorbell that has no fetch entry, all 16 being held by the
       context DMA, and a retried head doorbell of a QP with one more behind
       it. STATUS[1] must fall while the head still waits. Each late
       doorbell must be counted in DOORBELLS_DROPPED and ERROR_STATUS[0]
       when it reaches the head, not before, and no request of the QP may
       move until its new image is fetched. In eight more rounds the fills
       are released 0 to 7 cycles after the RETIRE write of a retried head,
       and the doorbell must be either fetched before the retire or dropped.
       ``retire_pending_write_back``: three ways of a set hold packets in
       flight, so a miss takes the idle fourth way while ``fetch_ready`` is
       low. Its write-back waits on the link, and in a second round inside
       the block behind another fetch. STATUS[1] must read 1 until the
       write-back has moved, and both QPs come back with new images.
       ``retire_late_no_victim``: two late doorbells wait behind a head
       doorbell whose set has its four ways holding packets in flight, and
       in a second round the retried head is a doorbell of the retired QP
       with one more behind it. ``retire_late_parked_full``: the same behind
       the 17th doorbell of a QP whose fill is held, and in a second round
       behind the retired QP's own 17th doorbell, so the retire also waits
       for the fill and the replays. In each, STATUS[1] must fall while the
       head waits, the late doorbells must be counted when they reach the
       head, a retried head of the retired QP must be dropped at its retry
       and free the intake, and no request of the QP may move until its new
       image is fetched
     - R4, R16
   * - ``limit``
     - limits 8, 0 (read as 1) and 3 with long doorbells and late ACKs.
       ``at_limit_doorbell``: a doorbell for a QP at its limit makes no entry
       and the ACK restarts it. ``at_limit_window``: more QPs at their limit
       than window entries. ``limit_rearm``: an ACK re-arms a QP only when it
       has no entry or had no room, also at a room of exactly 0.
       ``limit_lowered_resends`` (revision 2 only): 17 QPs with 20 packets
       in flight each at limit 32 are timed out after the limit is lowered
       to 2, and every packet must be sent again and acknowledged
     - R2, R14
   * - ``overflow``
     - credit overflow and count 0, counters and W1C, a core reset in traffic
     - R7
   * - ``backpressure``
     - random ready on every link and gaps on every source, DESCRIPTORS_SENT
       read during traffic. In revision 2 only, INFLIGHT_LIMIT is written
       every 30 to 600 cycles to a value from 0 to 128, a third of them 4 or
       less
     - R10
   * - ``random``
     - 300 QPs, limit 24, other quanta, mixed events. In revision 2 only,
       INFLIGHT_LIMIT is written in traffic as in ``backpressure`` (0 to 48)
     -
   * - ``core_reset``
     - core reset in traffic during an open AHB write, accesses during the
       reset and the sweep, the first cycle after release. ``old_fills``: 16
       fills held across a core reset while the host images change; every
       old fill is dropped before CONTROL[1] and the new images are used.
       ``reset_pulses``: 5 ns pulses reset and are seen by the other domain.
       ``test_mode_reset``: with ``test_mode`` high each reset port reaches
       its domain at the next edge, around the synchronizer
     - R6, R8, R17, R18
   * - ``fabric_reset``
     - fabric resets cutting open reads and writes, an access in the first
       fabric cycle after release, traffic kept during the reset
     - R6, R8, R18
   * - ``race``
     - direct inserts racing the scanner, limit 2 re-arms, the same-cycle
       pick case. ``merge_room_once``: a second doorbell before the first
       pick adds no room twice. ``scanner_rows``: re-armed QPs leave the
       bitmap in round-robin order of rows. ``events_every_cycle``: an
       event at the ack port in every cycle, each for a QP without a context
       and dropped at the lookup. One-packet doorbells to idle resident QPs
       must reach the descriptor port within 13 cycles (12 and one lookup),
       and 32 doorbells posted back to back while paused must move at one
       every two cycles. ``scanner_beside_events``: at limit 1, 160 QPs post
       one packet each while paused, so that after the pause the scanner
       inserts a QP in every cycle beside the same event stream, and the ack
       port must never stall for more than 40 cycles
     - R2, R3, R19
   * - ``classes``
     - DWRR ratios, pause, one class alone, one QP streaming.
       ``class_kept``: class 5 kept through a scanner insert, a re-arm, a
       NAK and a timeout
     - R5, R15
   * - ``retire_heads``
     - late doorbells of a retired QP behind a head that the retire itself
       unblocks: the four ways of the set hold packets in flight, one of them
       the retired QP's, so the head has no victim until the retire drops
       that line without a write-back. Then behind the 17th doorbell of a QP
       whose 16 parked slots are full while its fill is held. Both late
       doorbells must be dropped and counted once they pass the head, none
       before, with no request of the QP after STATUS[1] falls and its new
       image used afterwards
     - R20

The twelve runs above ``retire_heads`` are those of the sign-off command,
which takes no more. ``retire_heads`` runs from ``make bench-extra`` in about
a second and must end with BENCH PASS.

Seeds
-----

Every random choice of the bench, in every process, is drawn from one
generator seeded by ``+seed`` (1 when it is absent), so a run is fixed by its
plusargs. ``$urandom`` is not used, because simulators differ in whether
``$urandom(seed)`` reaches processes other than the caller. The sign-off
command's random starts of the netlists therefore change the state of the
design but not the traffic. Each run prints its seed and a checksum of every
beat that moved, which tells runs of different seeds apart, and the number
of descriptors whose static fields were checked on refilled lines and on
changed images, with their resends.

The ``random`` and ``backpressure`` runs were repeated on seeds 1 to 7, 101
and 9999, and every other run on seeds 3 and 4. All passed, each seed with a
checksum of its own. After the two retire cases were added, the ``gobackn``
run was repeated on seeds 2 to 8, 101 and 9999, and passed on each. After
``filling_line_kept`` and the check of four contexts in a set were added,
every run was repeated on the same seeds and passed, and the ``miss`` run
passed on them again after the sweep of pinned lines was changed.

After ``events_every_cycle``, ``scanner_beside_events``,
``parked_every_entry``, ``retire_late_no_victim``, ``retire_late_parked_full``
and the revision-2 cases were added, the twelve runs of each revision were
run by the sign-off command in Verilator, and the ``random`` and
``backpressure`` runs of revision 2 on seeds 1 to 5 in the simulator and in
Verilator. The revision-2 bench was also run on a copy of the revision-2 RTL
that has release 1.0's room logic (``eco/rev2/faults/resend_room_unfixed.patch``),
so that the same traffic meets the released behaviour. The Verilator runs
used the sign-off command's build of the bench, and for that copy a build
with the same options. The two simulators order the draws of the bench's
processes differently, so one seed gives other traffic in each. Every
failure below is the hang of section Listed misses, a drain that ends with
credits left.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - run
     - release 1.0, committed bench
     - revision 2
     - revision-2 bench, release 1.0's room logic
   * - the twelve runs of the design file
     - pass (Verilator)
     - pass (Verilator)
     - ``limit`` fails in ``limit_lowered_resends`` in both simulators
   * - ``random``, seeds 1 to 5, simulator
     - not run
     - pass
     - 1 passes, 2 to 5 fail
   * - ``random``, seeds 1 to 5, Verilator
     - not run
     - pass
     - 1 and 5 pass, 2, 3 and 4 fail
   * - ``backpressure``, seeds 1 to 5, simulator
     - not run
     - pass
     - 2, 3 and 4 pass, 1 and 5 fail
   * - ``backpressure``, seeds 1 to 5, Verilator
     - not run
     - pass
     - 2 to 5 pass, 1 fails

Before the revision-2 counters were in the same bench, the limit writes in
traffic and ``limit_lowered_resends`` were run on the released RTL itself,
with the model's bound not yet exempting resent packets. ``limit`` failed in
both simulators, ``backpressure`` seed 1 in both, and ``random`` seeds 1, 4
and 5 in the simulator and 1, 3, 4 and 5 in Verilator.

Faults of the descriptor build, the retire, the line state, the limit and the lookup
-------------------------------------------------------------------------------------

``make wqe-faults`` applies each patch ``tests/cases/descriptor_*.patch``,
``tests/cases/retire_*.patch``, ``tests/cases/line_*.patch``,
``tests/cases/limit_*.patch`` and ``tests/cases/lookup_*.patch`` to a copy
of the RTL in ``build/wqe_faults/`` and runs the bench run that the patch
names. It passes only when every such run fails with the message that the
patch names. All 16 were caught in the simulator on the integrated bench.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - fault
     - run
     - caught by
   * - WQE page bit 30 stuck at 1
     - ``workload``
     - static fields of a descriptor
   * - static words 1 and 2 swapped
     - ``workload``
     - static fields of a descriptor
   * - a pick in the cycle before a fill enters the bank pipe
     - ``workload``
     - PSN of a descriptor
   * - a fill that keeps the window from picking for two cycles
     - ``miss``
     - ``fill_beside_issues``, two slots lost for one fill
   * - the intake marks no doorbell of a retired QP
     - ``gobackn``
     - ``retire_late_doorbells``, a fetch after STATUS[1] fell and no drop
       counted
   * - the retire marks no doorbell at the head of the intake
     - ``gobackn``
     - ``retire_late_doorbells``, the retried head is fetched after STATUS[1]
       fell and holds back the doorbells behind it
   * - doorbells dropped for a retire are not counted
     - ``gobackn``
     - ``retire_late_doorbells``, DOORBELLS_DROPPED and ERROR_STATUS[0]
   * - the retire marks the doorbells of every QP in the intake
     - ``gobackn``
     - DOORBELLS_DROPPED against the model, in ``retire_absent``
   * - a retire leaves its line valid
     - ``gobackn``
     - a descriptor of the reused QP carries the image of before its retire
   * - a retire ends without waiting for a write-back of its QP
     - ``gobackn``
     - ``retire_pending_write_back``, STATUS[1] reads 0 while the write-back
       waits, and the write-back moves after it
   * - a line's filling flag is cleared in cycles without a valid clear, so
       the line loses its pin while its fill is outstanding
     - ``miss``
     - ``filling_line_kept``, the second miss is fetched into the filling
       line, a fifth context of the set
   * - the same fault on line 43 alone, in the form the sign-off command's
       mutant takes in the netlist
     - ``miss``
     - the sweep of pinned lines, in the round in which line 43 takes the
       first miss of set 43
   * - the bank pipe takes raises of INFLIGHT_LIMIT but no lowering, while
       the register reads back the value written
     - ``limit``
     - a descriptor above the limit, in the first phase
   * - an event grant keeps the turn at the tag lookup
     - ``race``
     - ``events_every_cycle``, no descriptor for the first doorbell
   * - the turn at the tag lookup held at the doorbells outside reset, the
       form of mutant 108
     - ``race``
     - ``scanner_beside_events``, the ack port stalls for 163 cycles
   * - fetch entry 8 never advances its parked tail, the form of mutant 106
     - ``miss``
     - ``parked_every_entry``, packets of parked doorbells never sent

The retire faults were also run against ``retire_late_no_victim`` and
``retire_late_parked_full`` alone, in a copy of the bench that starts the
``gobackn`` run at them. Both cases fail on the five faults of the intake,
the head, the drop count, the line and the marking of other QPs, and pass on
the released RTL. The fault of the write-back is not in their path.

Retire in the message model
---------------------------

The retire, its late doorbells, its pending write-back and the start bit are
checked in the message model of the Plan (section Protocol models), not in
the cycle model. The faults of R20 and R21 are orders of messages between
the host, the intake, the tag lookup and the context DMA. A doorbell is
looked up after the retire, or a write-back is performed on the host's new
image. Only the message model holds the host images, the request link in
link order and the doorbells waiting in the intake. The cycle model has no
host, no link and no write-back, so neither fault can occur in it.

The model keeps its two QPs on one line, so each miss evicts the other QP.
That is the smallest size at which a retire can meet its QP's fetch (the
retire waits), the fill of that fetch, a write-back of its line still in the
block, and a late doorbell behind a head that cannot be handled. With one
line and one fetch entry, such a head waits either for the line that the
retired QP holds or for the fetch entry. The intake holds two doorbells,
each QP two parked ones, and the context DMA at most two requests that have
moved. Doorbells carry a count of 1, because counts of 1 and 2 took the model
past 6.8 million states without an end in five minutes. A second run of the
same file, ``messages_counts``, keeps counts of 1 and 2 without the retire and
the core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - run of ``make model``
     - states
     - time
     - scope
   * - ``messages``
     - 2,449,018
     - 130 s
     - retire, late doorbells, write-back, one core reset, start bit,
       doorbells of 1
   * - ``messages_counts``
     - 181,829
     - 10 s
     - doorbells of 1 and 2, no retire or core reset
   * - ``pipeline``
     - 362,239
     - 15 s
     - the cycle model, unchanged

The whole of ``make model`` took 2 min 48 s on four threads and found no
error. With the two runs of section Resend room in the message model it took
4 min 40 s on a shared machine with a load of about 19 on 15 cores, of which
``messages`` took 163 s for the same states. Beside the checks of the Plan, the model stops on a doorbell that was
in the intake when the retire passed the lookup and is looked up later, on a
request of the QP that moves after STATUS[1] has fallen and before the host
has set up the new image, and on a request of the retired context that the
context DMA performs after that setup. A fill that arrives after CONTROL[1]
with no fetch entry is an error, since the host writes start only once the
context DMA has returned every fill it owed. Liveness requires that the
retire ends, the host sets up the new image and start is written, as well as
the drain of all posted work.

The writer of the model had to decide the following.

- The retire passes the lookup in one step, which marks the QP's doorbells
  in the intake. A head whose lookup cannot be completed has not been looked
  up in the model, so it is marked like the rest, as the specification's rule
  for a repeated lookup gives.
- The host writes RETIRE for either QP at any point, also before CONTROL[1],
  but not for a QP whose retire has ended and whose new image is not yet set
  up. The new image starts at PSN 0.
- The static context is not modelled. A doorbell carries a flag that the
  retire passed while it was in the intake, and a request a flag that the
  host set up a new image while it was still in the block. These stand for
  the new image's static words, which the write-back does not carry.
- A core reset ends an open retire, and the host then waits as after
  STATUS[1] falls. This rule is added to the Interface specification,
  section Retiring a QP.
- The model allows one core reset. With the reset always possible, every
  state could reach the drained state through it and a deadlock would not
  show. A reset in the start state leads back to the start state, so each
  state before the reset has a twin after it, where liveness and deadlock
  are checked without a reset.
- The context DMA holds at most two moved requests, so that the link stays
  bounded when a reset leaves a write-back in it.

The model leaves out the ERROR response to a RETIRE write while STATUS[1] is
1, DOORBELLS_DROPPED and ERROR_STATUS, the resend count that the retire
forgets, the five cycles of stopped picks and the descriptors picked before
the retire, more than one fetch entry (so a retire that sleeps while its
QP's refetch waits behind its own write-back in another entry), events and
scanner inserts other than in atomic order, and the fabric reset.

``make model-faults`` applies each patch ``tests/cases/murphi_*.patch`` to a
copy of the message model and passes only when the run stops on the
assertion that the patch names. It was run on this change, and each fault
was caught within 19 rules of its trace, in 27 s for all five.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - fault in the model
     - caught by
   * - the retire marks no doorbell in the intake (R20)
     - a doorbell looked up after its QP's retire
   * - the retire ends while a write-back of its QP is still in the block
       (R21)
     - a request of the retired QP moved after STATUS[1] read 0
   * - the retire does not wait for its QP's outstanding fetch
     - a request of the retired QP moved after STATUS[1] read 0
   * - the host sets up the new image before the context DMA has performed
       the QP's moved requests
     - a request of the retired context performed on the new image
   * - the host writes CONTROL[1] while the context DMA still owes a fill
     - a fill without a fetch entry

The model found no counterexample against the release 1.0 protocol, so it
shows no fault of the RTL. Its collisions of a late doorbell with a head that
waits for the retired QP's line or for a full parked list had not been
directed in the bench, and ``retire_heads`` now directs both. It was seen to
fail on four of the RTL retire faults of ``tests/cases``: the intake marks no
doorbell, drops are not counted, the line is kept, and the doorbells of every
QP are marked. It passes with the fault that marks no retried head, which
only a head of the retired QP itself shows, as ``retire_late_doorbells``
does.

Resend room in the message model
--------------------------------

The hang of section Listed misses and the room rule of revision 2 that mends
it are checked in the message model. The hang is an order of messages: a NAK
or timeout at the head of the event queue waits for a resend count, the ACKs
behind it wait, and the QPs that hold the counts wait for an ACK to be
inserted again. Only the message model has the scanner, the re-arms and a
check that all posted work drains. The cycle model has ACKs as its only
events and runs without deadlock detection, so it cannot show a hang.

The constant ``RESENDS`` adds the following, and is off in the runs of
section Retire in the message model, whose states stay as they were.

- An event queue of two events in arrival order. The receive engine's events
  enter it and are applied from its head. A NAK or timeout waits at the head
  while the resend table is full, and the events behind it wait.
- A resend table of one entry, the line's count of packets still to resend.
  A rewind adds its rewound packets and each issue of the line takes one off.
- INFLIGHT_LIMIT writes of 1 or 2 at any time. Entries keep their allowance.
- The room of every insert, merge and re-arm is L - in flight, taken as 0
  when negative. With ``REVISION`` at 2 it is the larger of that and the count
  still to resend, as in the Interface specification, section Window,
  allowance and issue.

``make model`` runs the model twice more with ``RESENDS`` on, once for each
revision, without the retire and the core reset and with credits plus in
flight at most 2. The run of revision 1's rule passes only when the checker
reports the drain property as violated and no other error, and the script
then prints the rules of the counterexample. Both runs were made on the
shared machine of the figure above.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - run of ``make model``
     - states
     - time
     - result
   * - ``resends``
     - 852,860
     - 25 s
     - no error, every state can drain
   * - ``resends_rev1``
     - 981,884
     - 31 s
     - the drain is violated, as required

The counterexample has 37 rules. Its first 30 fill and evict the line and
send and acknowledge packets of both QPs. Its end is the hang.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - state of QP A (``qp_t_0``) in the trace
   * - 1
     - A holds the line at limit 2 with PSNs 1 and 2 in flight and no credits.
       A timeout of A, sent while PSN 0 was in flight, is at the head of the
       event queue, and a NAK of PSN 1 is sent behind it.
   * - 2
     - The timeout rewinds both packets. A takes the one entry of the resend
       table with 2 to resend, and its credits are 2. The NAK is now the head.
   * - 3
     - INFLIGHT_LIMIT is lowered to 1. The scanner inserts A with an
       allowance of 1, A sends PSN 1 again, and the entry leaves with one
       packet in flight, one still to resend and no room, so A is not
       re-armed.
   * - 4
     - The NAK at the head waits for the resend table, and a second NAK fills
       the queue behind it. No state reached from here drains. An ACK of A
       cannot pass the NAK, a raise of the limit re-arms nothing, and a
       doorbell of A is dropped, since its credits plus packets in flight are
       at the model's bound.

The counterexample is the case ``limit_lowered_resends`` of revision 2's
bench at the model's size. The NAK that waits belongs to A itself, because
the model's one line holds the only QP with packets in flight, and the
block's gate does not look at the QP of the event it holds.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step of the hang
     - model
     - ``limit_lowered_resends``
   * - resend counts
     - one
     - 16
   * - packets in flight before the rewind
     - 2 at limit 2
     - 20 at limit 32 on each of 17 QPs
   * - lowering
     - to 1, after the rewind and before A's insert
     - to 2, before the timeouts
   * - rewinds that hold the counts
     - the timeout of A
     - the timeouts of the first 16 QPs to reach the pipe
   * - packets sent again before an ACK is needed
     - 1 of 2
     - 2 of 20 on each of the 16
   * - rewind at the head that waits
     - a NAK of A
     - the timeout of the 17th QP
   * - events behind it
     - a second NAK, or an ACK of A
     - the ACKs sent 300 cycles later
   * - end
     - the drain is unreachable
     - the drain ends with credits left (release 1.0's room logic,
       ``make rev2-faults``)

The writer of the model had to decide the following.

- The table has one entry and the model one line, so the table is full
  exactly while that line has packets to resend. This is the smallest size
  that shows the hang, and a second entry could never fill.
- Through the queue the receive engine sends an ACK or NAK only for a PSN in
  flight at the time, and a timeout only with packets in flight. Events still
  go stale while they wait. Events of any PSN would multiply the queue's
  states, and the runs of section Retire in the message model still apply
  them at once.
- The head is applied in one step with its gate. The block counts the rewinds
  between the queue and the pipe against the free entries, which the
  atomic step makes unnecessary.
- The drain property lets the host post more work. After a raise of the
  limit, a doorbell for a stuck QP inserts it and frees its count (Interface
  specification, section Window, allowance and issue). The hang therefore
  shows in the model only for a QP whose credits plus packets in flight are at
  the bound, where the doorbell is dropped. A host that posts nothing more for
  the QP, as in the bench case, meets it at any credit level.
- Credits plus packets in flight are at most 2, not 3 as in the other runs.
  At 3 the run of revision 2 took 1,497,980 states and 55 s, and the two
  runs together would have taken ``make model`` past five minutes.
- The allowance invariant is bounded by the highest limit, 2, since an entry
  keeps its allowance after a lowering. A further invariant bounds packets
  in flight plus the count still to resend by the same limit, so in flight
  never grows past what it was before the rewind.

The runs leave out ACK merging in the queue, resend entries of other lines,
the retire that forgets a count, the core reset, the retransmit flag and the
two counters of revision 2, and the exact in-flight bound after a lowering,
which the bench checks. The rule that the last issue of an entry re-arms a QP
with packets still to resend is never the deciding one here. An insert
grants at least the whole count, because the credits are at least the count,
and a copy of the revision-2 run in which only the issue re-arm used revision
1's room also passed, with the same 852,860 states. That re-arm matters
where picks in flight make the room look smaller, and the cycle model, which
has those picks, has no resend table.

Revision 2
----------

Revision 2 adds RESENDS_SENT and REWINDS (Interface specification, section
Revision 2) and mends the hang of section Listed misses, so that rewound
packets are sent again whatever the limit (section Window, allowance and
issue). Release 1.0's RTL, model and bench stay as committed, and the
changes for revision 2 are patches in ``eco/rev2/``, which ``make rev2``
applies to a copy in ``build/rev2/src``. It also writes the revision-2 design
file, ``build/rev2/design.json``, which the sign-off configuration
``signoff/txsched_rev2.toml`` names.

The tests that pass only with the fix are in the revision-2 patches beside
it: the limit writes in traffic of the ``random`` and ``backpressure`` runs,
``limit_lowered_resends`` in the ``limit`` run, and the model's exemption of
resent packets from the in-flight bound. The message model's run of revision
1's room rule fails the drain, and the run of revision 2's rule passes
(section Resend room in the message model). The committed bench of release 1.0
keeps every other case and passes on the released RTL.

The model counts every descriptor beat with the retransmit flag and every NAK
or timeout that it judges to rewind a QP. The block counts a rewind only when
it applies the event, which may wait in the event queue for a long time, so a
read of REWINDS is accepted down to the rewinds that have surely been
applied, namely those whose first resend has moved or whose QP has been
retired. At a quiet point the two bounds meet. Both counters are read with
the other counters at every quiet point, at the end of every run and in
traffic in the ``backpressure`` and ``random`` runs. The register checks
expect ID 0x5458_5302 and both registers read-only, 0 after reset.

The sign-off command takes twelve runs at most, so the new run ``counters``
contains the overflow run and takes its place in the revision-2 design file.
It runs the overflow run unchanged and then ``gobackn_counts``. In six rounds
a timeout and two NAKs rewind three QPs about twenty cycles apart with
``descriptor_ready`` high in 75% of cycles, so that some rewinds are applied
while another QP's resends move. Two NAKs that are not outstanding, two
timeouts with nothing in flight, a NAK and a timeout for a QP that is not
cached and a retire follow. REWINDS and RESENDS_SENT must then equal the
rewinds and the resent packets that the case counted from its own events.

``make rev2-faults`` applies each patch ``eco/rev2/faults/*.patch`` to a copy
of the revision-2 RTL and runs the bench run that the patch names. It passes
only when every such run fails with the message that the patch names.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fault
     - run
     - caught by
   * - REWINDS loses a rewind applied in the cycle after a resend moved
     - ``counters``
     - REWINDS after the rounds, 11 of 18
   * - REWINDS also counts dropped events
     - ``counters``
     - REWINDS after the dropped NAKs and timeouts, 6 too many
   * - REWINDS also counts a retire
     - ``counters``
     - REWINDS after the retire, 1 too many
   * - RESENDS_SENT counts every cycle in which a resend waits for
       ``descriptor_ready``
     - ``counters``
     - RESENDS_SENT after the rounds
   * - RESENDS_SENT loses a resend that moves in the cycle after another
     - ``counters``
     - RESENDS_SENT after the rounds
   * - the room of a line ignores its packets still to resend, which is
       release 1.0's logic
     - ``limit``
     - ``limit_lowered_resends``, a QP left with 18 credits at the drain

On revision 2 as integrated here, one run of the sign-off command's lock,
design, bench, coverage and mutant checks (``signoff/txsched_rev2.toml``)
passed: every run
of the bench, 99.5% of lines (1,489 of 1,497) and 98.6% of branches (617 of
626), and 30 of 30 mutants and 17 of 20 in control logic caught, with 3
proved equivalent and 2 set aside by the command's rule for RAM pins. The
draw differs from the release's after mutant 104. Mutants 98 and 104 survive
for the reasons given below. Mutant 107 holds bit 29 of REWINDS at 0, which
no run of the bench can reach, and it is the only mutant of the draw in the
revision-2 counters. Mutant 109, which holds the tag lookup's round robin at
its reset value while the core runs, is caught by the ``race`` run. The
branch of the fix for an issue merged with a retire of its line in the same
cycle is not covered. A run in which the directed case of ``counters`` came
before the overflow part let mutant 106, a parked-doorbell tail that never
moves for one fetch entry, survive, because the fetch entries were then in
another state. The overflow part therefore runs first. Before the fix and
the limit writes in traffic were added, the ``backpressure``, ``random``,
``gobackn``, ``counters``, ``miss`` and ``core_reset`` runs of revision 2
also passed on seeds 3, 4 and 101.

Revision 3
----------

Revision 3 adds STATUS[2], quiescent, and ID 0x5458_5303 (Interface
specification, section Revision 3). Its model and bench changes are the
patches ``eco/rev3/model.patch`` and ``eco/rev3/tb.patch``, which ``make
rev3`` applies on top of revision 2's. The bench checks STATUS[2] at every
STATUS read of every run against the model, and the ``random`` and
``backpressure`` runs read STATUS throughout their traffic and the drain
that follows it.

The model sees only the ports, so it sorts each core cycle into one of three
kinds. The block surely holds covered work when a descriptor or request is
offered and has not moved, when an input beat moved at the edge before, when
an accepted doorbell moved within the last six edges (its result at the
window is in cycle 6 of section Latency), or when some QP has a fetch
outstanding, a rewind not yet resent, packets still to resend, or credits with
room under every limit that may be in force. The block surely holds nothing
when none of that applies, no QP is in doubt, no retire is open and no input
beat has moved or waited at its port for 21 cycles. That bound is the hit's
12 cycles of section Latency, 7 cycles of waiting for a bank slot and two
lookup turns of section Throughput. Every other cycle is left open.

Credits that the limit holds back are not covered. A QP whose packets in flight
reached the highest limit in force and any allowance kept from before a
lowering has no entry and no room, so its credits are taken as held back
until an ACK, a rewind or an accepted doorbell. A raise of the limit re-arms
nothing, so after a raise a QP with credits stays in doubt until one of those
events. A QP whose retire is open is also in doubt.

A read captured at edge e must read 0 when the cycle that ends at edge e - 1
surely holds covered work. It must read 1 when that cycle surely holds
nothing, and the cycle before it can hold no window entry, re-armed QP or
resend count. A read with STATUS[1] set after a RETIRE write must read 0.
Other reads are not judged, and the bench prints how many reads it judged
each way. The ``random`` and ``backpressure`` runs fail if they judged no read
of either value.

Capture edge
~~~~~~~~~~~~

The specification places the capture at the core edge at which a write to
the register would take effect. A read whose address phase is taken while
the bridge has been idle for four fabric cycles is performed a fixed number of
core edges after that fabric edge, set by the phase of the two clocks. At
the start of the directed cases the bench places it at one phase in two
steps. Every directed read is placed at that phase, so that a trigger one
core cycle later moves the capture by exactly one edge.

First, eight QPs issue one descriptor per cycle, and writes of CONTROL[0] at
that phase stop and restart them. A write that takes effect at edge w stops
the picks from cycle w + 1, so the last descriptor before the gap moves at
edge w + 3 and the first after the write that clears it at edge w + 4. Three
pairs of writes must agree. The class of each pick is chosen one cycle ahead
(section Window, allowance and issue), and the specification leaves open
whether CONTROL[0] holds back the choice or the pick itself, so this places
the capture at the measured edge or the one before it.

Second, ``capture_from_counter`` decides between the two with
DESCRIPTORS_SENT. One descriptor held by ``descriptor_ready`` is the only
work, and its beat moves one, two or three edges before the measured capture
edge of a DESCRIPTORS_SENT read. The block holds nothing from the cycle after
the beat, so a read captured two edges after it must count it (section
Revision 3, the other counters are up to date at edge e). On revision 3 the
read measured two edges after the beat does not count it and the one three
edges after does, so the capture is the edge before the measured one. The
case fails if the read two edges after the beat counts it, since the edge
would then stay open. Every placed read is judged at that edge alone, and
each read of a sweep that is wrong there fails on its own. Reads that are
not placed, such as most of those in traffic, are judged over every edge from
the fabric edge that takes the address phase to the one that completes them.

Directed cases
~~~~~~~~~~~~~~

The directed cases run at the end of the ``latency`` run, which keeps its
name, so the design file keeps its twelve runs. Each sweep moves a trigger
beat by one core cycle per repetition against an isolated read, so that
every edge in its range is read once. Edge n counts from the edge at which
the trigger's beat moves.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - case
     - stimulus
     - STATUS[2] must read 0
   * - ``quiescent_doorbell_path``
     - a doorbell of one packet for an idle resident QP, edges -1 to 14, the
       descriptor moving at edge 10
     - at edges 2 to 11 (the example of section Revision 3), which covers the
       credit add in cycles 4 to 6
   * - ``quiescent_descriptor_held``
     - a descriptor held by ``descriptor_ready`` low, then released
     - until the edge after the descriptor moves
   * - ``quiescent_paused_entry``
     - one window entry while CONTROL[0] is set
     - while paused, and 1 after the pause is cleared
   * - ``quiescent_held_credits``
     - limit 8 and a doorbell of 20, eight packets in flight and no ACK
     - never, with 12 credits held back
   * - ``quiescent_at_limit_doorbell``
     - doorbells for that QP at its limit, edges -1 to 10
     - at edges 2 to 7
   * - ``quiescent_ack_path``
     - an ACK of one packet, which re-arms the QP through the ready bitmap
       for one pick, edges -1 to 24
     - from edge 2 to the edge after the descriptor, 21 edges after the ACK
   * - ``quiescent_timeout_path``
     - a timeout that rewinds and resends all eight, edges -1 to 8
     - from edge 2 on
   * - ``quiescent_issue_rearm``
     - the limit raised from 8 to 12 while the entry holds allowance behind
       ``descriptor_ready``, so the issue that ends the entry re-arms the QP,
       edges 6 to 13 after the first descriptor moves
     - at every one of them, the last of 12 descriptors moving at edge 24
   * - ``quiescent_intake_head``
     - a doorbell at the head of the intake whose set has four ways with
       packets in flight and no credits
     - while it waits, read at an even and an odd edge, because the head is
       looked up again every second cycle
   * - ``quiescent_fill_wait``, ``quiescent_request_wait``
     - a fetch held by ``fetch_ready`` low, then its fill held, then released
     - while either waits, and until the edge after the descriptor
   * - ``quiescent_fetch_alone``
     - a miss while 32 paused entries fill the window, the entries then sent
       while the fill is held
     - while the fill is held, with only the fetch entry and its parked
       doorbell in the block
   * - ``quiescent_dropped_event``, ``quiescent_unmatched_fill``
     - an event for a QP without a context and a fill that matches no fetch
     - from edge 2 in one piece, ending within the bound of 21 cycles
   * - ``quiescent_doorbell_count_0``
     - a doorbell of count 0
     - never
   * - ``quiescent_retire``
     - a retire that waits for its QP's fill, swept around the fill
     - in every read with STATUS[1] set and in the first with it clear
   * - ``quiescent_window_reject``
     - a doorbell for an idle resident QP that the window rejects while the
       scanner skips retired QPs, described below
     - at edge 8, when the reject on its way to the bitmap is the only work

The rise after the last work is checked at its exact edge in the doorbell,
descriptor, ACK and fill cases. The retire's own operation in the bank pipe
may end after STATUS[1] falls, so the retire case requires the rise within six
edges and no fall after it. On revision 3, STATUS[1] first reads 0 at edge 14
after the fill and STATUS[2] rises at edge 16, and the dropped event and the
unmatched fill read 0 at edges 2 to 4 and at edge 2. The rise after a write,
such as the clear of CONTROL[0], cannot be checked at its edge, because no
read is performed within about 15 core edges of a write.

``quiescent_window_reject`` makes the window's reject of a doorbell the only
work for one cycle. The scanner skips a QP whose retire has been applied since
its re-arm. The window is filled with 32 paused entries, 42 QPs of one bitmap
row are re-armed behind it by doorbells of one packet and retired, and
CONTROL[0] is cleared. The window then drains while the scanner skips the row
one QP per cycle. A doorbell for an idle resident QP whose credit add reaches
the window while the last skips are under way is re-armed, and in the cycle
of its re-arm nothing else holds work. In a first round a marker QP follows
the row through the scanner. On revision 3 the last edge at which a doorbell
is still re-armed lies 13 edges before the marker's descriptor, and each QP
more in the row moves it one edge later. The second round sets the length of
the row so that this edge is 42 edges after the clear, and the doorbell moves
there. In the runs below the first round put it 43 edges after the clear, so
the second round retired 41 QPs. A STATUS read whose address phase comes 24
fabric cycles after that of the write that clears the pause is captured at
edge 8 after the doorbell and must read 0. The round fails if the doorbell
was not re-armed, that is if its descriptor moves within 10 edges. If the last such edge moved two edges later on another RTL,
the doorbell would still be re-armed but no longer alone, and the case would
pass without showing the fault.

Runs and faults
~~~~~~~~~~~~~~~

The sign-off command's lock, design and bench checks passed on revision 3 with
these patches. The twelve runs took 36.5 s of simulation together in
Verilator, four at a time on a machine with a load of about 10. Revision 2's
bench took between 31 and 38 s on revision 2 on the same machine, the spread
coming from its load. The same bench fails every one of the twelve runs on
revision 2's RTL in the simulator, first on STATUS[2] reading 0 at the first
read after the sweep, and the ``latency`` run also on ID. The ``random`` run
on seeds 1, 3, 4, 5 and 101, ``backpressure`` on seeds 2 to 5 and 9999, every
other run on seed 3 and ``retire_heads`` passed in the simulator, and
``random`` on seeds 1 and 3 to 5, ``backpressure`` on 2 to 5, ``latency``,
``gobackn``, ``core_reset`` and ``fabric_reset`` on seed 3 passed in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 8 8 8 8 8

   * - run
     - ``workload``
     - ``latency``
     - ``miss``
     - ``gobackn``
     - ``limit``
     - ``counters``
     - ``backpressure``
     - ``random``
     - ``core_reset``
     - ``fabric_reset``
     - ``race``
     - ``classes``
   * - seconds
     - 2.6
     - 2.3
     - 6.1
     - 3.7
     - 4.6
     - 1.0
     - 4.6
     - 2.3
     - 2.4
     - 0.8
     - 2.8
     - 3.4

``capture_from_counter``, the judgement at the exact edge, the second read of
``quiescent_intake_head`` and ``quiescent_window_reject`` change only the
``latency`` run, which grew from 21,407 to 25,131 core cycles. With them, one
run of the sign-off command's lock, design and bench checks passed in
2 min 32 s on four threads, the twelve runs taking 42 s of simulation
together on a machine that other jobs kept at a load of about 11. One run of
the lock, design, bench, coverage and mutant checks then passed in 19 min 2 s
on four threads at a load of 11 to 15. It covered 99.5% of lines (1,491 of
1,499) and 98.7% of branches (618 of 626), one branch more than before, and
caught 29 of 30 mutants and 18 of 20 in control logic, with 3 proved
equivalent and 2 set aside by the command's rule for RAM pins. The survivors
are mutant 8, the retire (below), and mutants 98 and 107 as on revision 2.
Run one at a time on the same machine, the ``latency`` run took 2.2 to 3.3 s
before the change and 2.3 to 3.9 s after it over four runs each, and the
other runs are unchanged, so the change to the function checks is within the
spread that the load gives.

``make rev3-faults`` applies each patch ``eco/rev3/faults/*.patch`` to a copy
of the revision-3 RTL and runs the bench run that the patch names in the
simulator. It passes only when every such run fails with the message that the
patch names. Eighteen of the 20 faults are caught, all by the ``latency``
run.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - fault
     - caught by
   * - the descriptor output stage left out
     - ``quiescent_descriptor_held``
   * - the event pin register or the event queue left out
     - ``quiescent_dropped_event``, and ``quiescent_ack_path`` at edge 2
   * - the fetch entries left out
     - ``quiescent_fetch_alone``
   * - the fill register left out
     - ``quiescent_unmatched_fill``
   * - the doorbell intake left out
     - ``quiescent_intake_head`` at an odd edge, and the doorbell path at
       edge 2
   * - the re-arm of an issue left out
     - ``quiescent_issue_rearm``
   * - the lag one cycle longer
     - ``quiescent_doorbell_path``, 1 at edge 2
   * - the lag one cycle shorter (``lag_one_less``)
     - ``quiescent_doorbell_path``, 0 at edge 1
   * - the lookup stage, the side-op queue, the ready bitmap or the re-arm of
       a side operation left out
     - ``quiescent_ack_path``
   * - bank pipe stage P1, R1 or R2 left out
     - ``quiescent_doorbell_path``
   * - the window entries left out
     - ``quiescent_paused_entry``
   * - the resend counts left out
     - not caught
   * - the retire left out
     - not caught
   * - the window's rejected inserts left out
     - ``quiescent_window_reject``, and the model's judgement of the same read

Before the exact capture edge, ``quiescent_dropped_event`` and
``quiescent_intake_head`` caught the event pin and the intake by a read that
the two capture edges happened to allow. With the exact edge the doorbell and
ACK paths fail first at edge 2, and every later read that is wrong now fails
too, so the named cases still report.

Under the rules of section Revision 3 an open resend count always has its QP's
window entry, re-arm or pick beside it, and a retire always waits on a fetch
entry, a write-back in one, or the lookup and the bank pipe, except in the
first few edges after its write. A copy of the bench that read STATUS back to
back saw no read differ from revision 3 with either fault, over 12,175 reads
in eight of the twelve runs and 1,320 in ``random`` and ``backpressure`` on
two more seeds. A copy of the bench that watched the sources inside the
block, not kept, ran the twelve runs and ten more in the simulator
(``random`` on seeds 1, 3 and 4, ``backpressure`` on 2 and 3, and
``gobackn``, ``miss``, ``limit``, ``latency`` and ``core_reset`` on seed 3),
and all passed. In none of them was an open resend count or a reservation
the only source. The retire was the only source in five cycles, in
``counters`` and ``gobackn``: the cycle after the write to RETIRE and, for a
QP that was not cached, the third cycle after it, when the lookup has
missed. A read that could see either cycle would be captured two
or four edges after the write, which the bridge rules out (section Proof of
the bridge's spacing). The resend counts and the retire therefore stay misses
of the bench. The retire is also mutant 8 of the sign-off command's draw,
which survives.

Proof of the bridge's spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read shows a source of STATUS[2] alone only when it is captured at the edge
after a cycle in which that source is the only one. ``make rev3-formal``
proves on the patched RTL that the core performs two register accesses at
least five core edges apart. The checker ``formal/rev3/bridge_spacing.sv``
holds the register bridge and the register block with both clocks, both
resets and every input free, and asserts the spacing at every access once
both halves have been in reset. Its one assumption is that at least two core
edges fall between two fabric edges, which the periods of 1.2 and 2.5 ns
give. The proof uses sby with multiclock on and abc pdr, so it holds at every
depth, and it closed in under a second. The target fails unless the engine
reports a pass, so a counterexample, an unknown result, an error or the time
limit (``REV3_PROOF_SECONDS``, 1,800 s) fails it.

Five edges is the most that holds. After a fabric reset during an access
the next access can be performed five edges later, so a claim of six is
false, while with core resets alone six still holds. ``make
rev3-formal-case`` applies ``tests/cases/rev3_formal_gap6.patch``, which makes
that claim, and passes only when the engine refutes it. It did in both runs
of the target, with counterexamples of 72 and 76 steps.
Without resets after start-up, eight edges were proved and nine refuted in
the same way. In the twelve runs the copy of the bench that watched the
sources saw no two accesses closer than 12 edges, and those only in
``fabric_reset``.

The proof covers the bridge only. That the retire is alone only in the first
and third cycle after its write rests on the simulation above, and the rule
that an open resend count is never alone is not proved. Both were tried on
the whole core with abc pdr, the register bridge, the RAMs and the clock-gated
data registers cut free, and neither closed within 45 minutes, so neither is
kept as a proof.

Revision 4
----------

Revision 4 counts every dropped doorbell and event once, at a fixed lag, and
reads ID 0x5458_5304 (Interface specification, section Revision 4). Its model
and bench changes are the patches ``eco/rev4/model.patch`` and
``eco/rev4/tb.patch``, which ``make rev4`` applies on top of revision 3's.
``make rev4-patches`` writes them again from a mended copy.

The drops of a cycle reach DOORBELLS_DROPPED or EVENTS_DROPPED and
ERROR_STATUS[0] or [2] two edges later, so a read captured at edge d + 3 is
the first to show a drop at edge d. The model keeps every drop that no read
has yet shown with the edges between which it can fall. A doorbell of count
0 and an event of the reserved kind fall at the edge of their beat. The
other four sources fall after their beat, at an edge that the ports do not
bound. Every read of the two counters and of ERROR_STATUS, in every run, is
judged over the edges at which it can have been captured:

- a counter reads at least the drops that have surely fallen three edges
  before the earliest capture, and never less than the read before it,
- it reads at most the drops that can have fallen three edges before the
  latest capture, together with the late doorbells of a retired QP,
- it has grown by no more than three for each edge since the read before
  it, which is the rule that a cycle has at most three drops of a kind,
- ERROR_STATUS[0] or [2] reads 1 once a drop since the last write of 1 to it
  has surely been counted or a read has shown one, and 0 while none can have
  been counted,
- at a quiet point both counters and both bits equal the model's totals.

The ``random`` and ``backpressure`` runs read both counters and ERROR_STATUS
back to back every 20 to 200 cycles throughout their traffic. Drops whose
edge the ports do not bound are checked exactly only at quiet points, and in
``drop_retire`` and ``drop_link_loss`` after STATUS[2] has read 1.

Placed drops
~~~~~~~~~~~~

The directed cases run in the ``counters`` run, after its overflow part and
``gobackn_counts``, so the design file keeps its twelve runs. Placed reads use
the capture edge of section Capture edge. ``capture_calibration`` measures it
to within one edge, and ``drop_capture`` settles it with three reads beside an
event of the reserved kind, which holds STATUS[2] at 0 at edge 2 alone
(section Revision 3). On revision 4 the capture is the edge before the
measured one, and every placed read of the run must agree with that edge.

A source whose drop falls after its beat is placed by the offset from its
beat to its drop, which ``drop_offset`` measures in an idle block by reads on
either side of the drop. They are 5 edges for a doorbell that overflows
a resident QP's credits, 3 for an event whose QP is not resident and 6 for an
ACK whose PSN is not outstanding. The specification names the end of the
lookup and the side stage as the edges of these drops but places neither of
them in section Latency, so it gives no offset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - stimulus and check
   * - ``drop_lag``
     - a doorbell of count 0, and then an event of the reserved kind, each
       beside one isolated read of its counter at every edge from d - 1 to
       d + 5 and of ERROR_STATUS at edges d + 2 to d + 4. The read at d + 2
       must not show the drop and the read at d + 3 must.
   * - ``drop_combinations``
     - every combination of reserved kind, lookup miss and pipe drop in one
       cycle, and of count 0 and credit overflow. Reads at d + 2 and d + 3
       must differ by exactly the number placed, and ERROR_STATUS must be set
       after each, after clearing it, also for exactly two drops in one cycle.
   * - ``drop_retire``
     - a QP with doorbells of count 0, a NAK that is not outstanding and a
       retire by the host procedure of section Revision 3, then an ACK and a
       timeout for the retired QP. Both counters and ERROR_STATUS must equal
       the model in the first read after STATUS[2] reads 1, before and after
       the retire.
   * - ``drop_link_loss``
     - four QPs of one set with packets in flight that are never
       acknowledged, a doorbell of another QP of the set waiting at the head
       of the intake, and two doorbells of the first of the four behind it.
       The host reads STATUS six times, which must all read STATUS[2] = 0,
       retires the four, and reads STATUS until STATUS[2] reads 1. The two
       doorbells are then dropped at the head, and the counts must be exact
       in the next read.
   * - ``drop_stream``
     - the long stream described below, then a 5 ns core reset alone while
       drops are on their way. Reads posted back to back from the reset on
       must read 0 in the first read allowed after the sweep, and a doorbell
       of count 0 and an event of the reserved kind waiting at the ports must
       move at the first edge after the start bit and be counted as 1 each.
   * - ``drop_carries``
     - from 1 after that reset, single drops to 15, then two in one cycle of
       each kind (0x11), single drops to 30, then two doorbells (0x20) and
       three events (0x21) in one cycle
   * - ``drop_reset``
     - two drops of each kind at the edge at which the readies fall, placed
       from the reset of ``drop_stream``, followed by a pulse on
       ``rst_core_n`` seen at one edge only, which resets the core for one
       cycle. The first reads allowed afterwards must read 0, and the first
       drops after the start bit 1.

The long stream keeps each port busy for 3,200 cycles with beats that are
all dropped. Doorbells of count 0 fill every cycle that carries no other
doorbell. Each round parks 16 doorbells behind the fetch of a new QP,
the first of 65,535 credits, so that the other 15 overflow as the fill
replays them one a cycle beside the doorbells of count 0. Two more doorbells
of the QP wait in the intake and are dropped either by the QP's retire or as
overflows, the retire being written at a time that moves from round to
round. The first round is the example of section Revision 4: 15 overflows
beside 200 doorbells of count 0 must read as 215 drops. Events are chosen
each cycle so that their drops meet in threes, and events of the reserved
kind follow each stall of the event port while the held-up events drain. A
copy of the RTL that printed the number of drops of each cycle, not kept,
gave these figures for the stream of the ``counters`` run in the simulator,
which had 14 rounds (13 in Verilator):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - kind
     - drops in 3,193 cycles
     - cycles with 1
     - cycles with 2
     - cycles with 3
   * - doorbell
     - 3,136
     - 2,678
     - 208
     - 14
   * - event
     - 2,641
     - 952
     - 336
     - 339

Three drops of a kind in every cycle for thousands of cycles cannot be
driven. Every beat is dropped once and one beat moves per cycle on each port,
so drops of a kind average at most one a cycle. Higher rates come only in
bursts, where a fill replays parked doorbells, a retire drops the intake or
the event queue drains after a stall, and each burst lasts up to 16 cycles.
Doorbells meet in threes only where a retire drops the head of the intake
beside the last overflows.

Revision 3 on revision 4's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rev4-case-on-rev3`` runs the bench's ``drop_stream`` (not one of the
twelve runs) on revision 3's RTL and on revision 4's. It passes only when
revision 3 ends with BENCH FAIL and an error that names the drops lost, and
revision 4 with BENCH PASS. On revision 3 it printed::

  ERROR core cycle 939 (1127000): case drop_stream, the example of Revision 4: 15 parked doorbells that overflow as a fill replays them, beside 200 doorbells of count 0, read as 199 of 215 drops, 16 lost
  ERROR core cycle 3952 (4742000): case drop_stream, after 3124 doorbells and 2576 events dropped in 3304 cycles: DOORBELLS_DROPPED reads 2900, expected 3124, 224 lost
  ERROR core cycle 3971 (4764000): case drop_stream, after 3124 doorbells and 2576 events dropped in 3304 cycles: EVENTS_DROPPED reads 2456, expected 2576, 120 lost

Revision 3 reproduces the count of 199 of the specification's example. In
the ``counters`` run revision 3 fails first in ``drop_combinations``, where
two events in one cycle read as 1 at edge d + 3, and its single drops pass
``drop_lag``.

Faults
~~~~~~

``make rev4-faults`` applies each patch ``eco/rev4/faults/*.patch`` to a copy
of the revision-4 RTL and runs the bench run that the patch names in the
simulator. It passes only when every such run fails with the message that the
patch names. All twelve are caught.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - fault
     - caught by
   * - doorbells of count 0 left out of the count
     - the overflow part of ``counters``, 4 of 7
   * - retired heads of the intake left out
     - ``drop_link_loss``, 2 lost
   * - credit overflows left out
     - the overflow part of ``counters``, 3 of 7
   * - events of the reserved kind left out
     - ``drop_lag``, 3 lost by its first read
   * - lookup misses or pipe drops left out
     - ``gobackn_counts``, 4 and 2 of 6
   * - the lag one cycle longer
     - ``drop_lag``, no drop at edge d + 3
   * - ERROR_STATUS set from bit 0 of the number alone
     - ``drop_combinations``, two events in one cycle leave ERROR_STATUS[2]
       clear
   * - bit 1 of the number of doorbells, or of events, without its
       synchronous reset
     - ``drop_reset``, the first read after the reset reads 2
   * - the carry into bit 2 of DOORBELLS_DROPPED only that of a single drop
     - ``drop_combinations``, the count short after two doorbells in one
       cycle
   * - ID left at 0x5458_5303
     - ``register_checks`` in ``latency``

Runs
~~~~

The sign-off command's lock, design, bench, coverage and mutant checks passed
on revision 4 with these patches in run 031, first in one run of ``signoff
run`` with ``--only lock,design,bench,coverage,mutants`` on a copy of
``signoff/txsched_compact_rev4.toml`` whose design file is the one that
``make rev4`` writes, and then in revision 4's whole sign-off, with the same
figures. Every run of the bench passed, coverage reached 99.5%
of lines (1,487 of 1,495) and 98.7% of branches (618 of 626), and 29 of 30
mutants and 18 of 20 in control logic were caught, with 3 proved equivalent
and 2 set aside by the command's rule for RAM pins. The survivors are
mutants 8, 98 and 107, whose reasons are given in section Revision 3,
section Mutants that survive and section Revision 2. None of them is in the
drop counts. The draw's one mutant in the registers of revision 4 inverts
the read select of DOORBELLS_DROPPED and is caught by the ``fabric_reset``
run.

In that run the twelve runs took 43.9 s of simulation together, four at a
time beside the build for coverage and other jobs of the machine, and the
table gives each run's processor seconds. An earlier run of the same checks
on the same patches, apart from the wording of messages, took 32.6 s, so the
figure follows the machine's load. The ``counters`` run grew from 8,281 to
20,073 core cycles and executes 2.4 times the instructions of revision 3's,
and the ``fabric_reset`` run, which has no new case, 1.6% more, as counted by
an instruction counter outside the command. Run one after the other with a
load of about 12, revision 3's bench on revision 3 took 37.2 s and this bench
on revision 4 39.4 s.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 8 8 8 8 8

   * - run
     - ``workload``
     - ``latency``
     - ``miss``
     - ``gobackn``
     - ``limit``
     - ``counters``
     - ``backpressure``
     - ``random``
     - ``core_reset``
     - ``fabric_reset``
     - ``race``
     - ``classes``
   * - seconds
     - 3.5
     - 2.9
     - 8.4
     - 3.4
     - 4.1
     - 3.0
     - 5.6
     - 2.0
     - 2.3
     - 1.4
     - 3.1
     - 4.3

Register accesses of the new cases wait on the fabric clock rather than on
the count of completed accesses. Each wait on that count becomes an event
of its own in Verilator's build, which is evaluated in every cycle of every
run, and with such waits the new cases made every run about 13% slower.

The ``random`` run on seeds 1, 3 and 4, ``backpressure`` on seeds 2 and 3 and
``counters`` on seeds 2 and 3 also passed in the simulator. ``make
rev4-faults`` took 19 s and ``make rev4-case-on-rev3`` 3 s there.

Not checked
~~~~~~~~~~~

The wrap from 2^32 - 1 to 0 is not reached, since no run drops more than a
few thousand of each kind, and no case forces it. A drop at the head of the
intake falls when its doorbell leaves the intake, which the ports do not
show, so combinations with it are driven in the stream but not placed, and
the edge of the three doorbells in one cycle there is known only from the
copy that printed them. The offsets of the other sources are measured in an
idle block and used there alone. The case for bit 1 of the number relies on
a reset pulse seen at one edge, which the specification allows but a host
must not give, since a pulse must last at least 5 ns. A write of 1 to
ERROR_STATUS in the cycle in which a drop sets the bit is not placed. Drops are checked exactly at
quiet points and after STATUS[2] reads 1, and in traffic only within the
bounds above.

Revision 5
----------

Revision 5 keeps the rules of the specification in seven cases that the
earlier revisions break, and reads ID 0x5458_5305 (Interface specification, section
Revision 5). Its model and bench changes are the patches
``eco/rev5/model.patch`` and ``eco/rev5/tb.patch``, which ``make rev5``
applies on top of revision 4's. The model patch changes the ID and matches a
fill only to a fetch whose request moved at an earlier edge. The
bench already has twelve runs, so each directed case is a task called at the
end of an existing run, and the bench's AHB fabric drives ``ahb_hready`` as
an AHB-Lite multiplexor does, from the slave that owns the data phase, with a
default slave that answers other transfers at once.

Directed cases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - case
     - run
     - what is driven and judged
   * - ``turns_after_pause``
     - ``classes``
     - QUANTUM1 = QUANTUM5 = 1 and the others 8, four resident QPs of
       classes 1 and 5 with 240 packets each posted while CONTROL[0] holds
       the picks. The first 40 descriptors after CONTROL is written 0x2 must
       alternate between the two classes.
   * - ``turns_under_backpressure``
     - ``classes``
     - QUANTUM2 = 1 and QUANTUM4 = 7, two QPs of each class with ready
       entries throughout, ``descriptor_ready`` high in a random half of the
       cycles for 1,600 cycles. Every turn but the first and the last, which
       the window cuts, must be exactly its quantum, and at least 100 turns
       must be judged.
   * - ``ack_beside_busy_bank``
     - ``workload``
     - four bank-0 QPs stream one descriptor a cycle and bank 1 has nothing
       ready. A bank-0 QP with 10 packets in flight, no credits and no entry
       takes three ACKs 60 cycles apart. Exactly three descriptor slots may be
       lost, one after each ACK beat.
   * - ``fill_before_fetch_moved``
     - ``miss``
     - QP 0x7F4 of set 52 is filled, sends 21 packets, is evicted with a
       write-back of PSN 0x720E23, and a retire frees a way of the set. Its
       refetch is held by ``fetch_ready`` low while a copy of the first fill
       moves. The fill must count in FILLS_UNMATCHED and set
       ERROR_STATUS[1], the QP must send nothing, and after the refetch moves
       its first descriptor must carry PSN 0x720E23.
   * - ``fill_at_fetch_edge``
     - ``miss``
     - QP 0x7D4 of set 20 is filled from PSN 0x52F079, sends 21 packets, is
       evicted with a write-back of PSN 0x52F08E, and a retire frees a way
       of the set. Its refetch is held by ``fetch_ready`` low, then
       ``fetch_ready`` and a copy of the first fill are driven for the same
       edge, and the bench fails the case unless both moved at one edge.
       The fill of the refetch comes 200 cycles later. The copy must count
       in FILLS_UNMATCHED and set ERROR_STATUS[1], the QP must send nothing
       before its own fill, and its first descriptor must carry PSN
       0x52F08E.
   * - ``master_reset_write``
     - ``fabric_reset``
     - a write to INFLIGHT_LIMIT (three times) or CONTROL (twice) whose
       address phase is taken, after which ``rst_fabric_n`` falls 0.3 to
       2.4 ns after the edge while the master drives IDLE and 0x0000_1EFF on
       HWDATA. The register must hold its old value or the value written.
   * - ``reset_alone_access``
     - ``fabric_reset``
     - the block alone in a fabric reset while the fabric runs, 12 writes of
       0x200 and 4 reads of INFLIGHT_LIMIT whose address phase the bus takes
       with ``ahb_hready`` from the default slave, at different points of the
       reset. Each must be performed as issued with OKAY, or end with a
       two-cycle ERROR and leave the register unchanged.

Faults
~~~~~~

``make rev5-faults`` applies each patch ``eco/rev5/faults/*.patch`` to a
copy of the revision-5 RTL, which takes one mend out again, and runs the
bench runs that the patch names in the simulator. It passes only when every
such run fails with each message that the patch names. All six patches are
caught, with each of their eight messages.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - fault
     - caught by
   * - the class choice assumes a pick in a cycle whose pick is held
     - ``turns_after_pause`` (classes 1 1 5 1 5 ...) and
       ``turns_under_backpressure`` (turns of 1 and 2 packets of class 2)
   * - a wait blocks its bank again in the cycle after the blocked pick
     - ``ack_beside_busy_bank``, 6 slots lost for 3 ACKs
   * - a fetch matchable from the load of its request
     - ``fill_before_fetch_moved``, 3 descriptors from PSN 0x720E0E
   * - a fill compared with the fetched flags of the cycle after its edge
     - ``fill_at_fetch_edge``, 3 descriptors from PSN 0x52F079 before the
       fill of the refetch, FILLS_UNMATCHED unchanged
   * - a write requested at the edge that samples its data
     - ``master_reset_write``, INFLIGHT_LIMIT reads 0x0000_1EFF
   * - an address phase taken during the reset not held
     - ``reset_alone_access``, OKAY with the write not performed

The first six cases were written against revision 4's RTL, on which each
fails with the same message. On revision 4's RTL the miss run fails in
``fill_before_fetch_moved`` and does not reach ``fill_at_fetch_edge``, which
fails on revision 5's RTL without the copy of the fetched flags (its fault
patch). The register bridge's spacing of core accesses, on
which the capture-edge rules of section Revision 3 rest, is proved on
revision 5's RTL by ``make rev5-formal``. Each access now waits three fabric
edges more, so the proof also closes with a gap of 10 core edges, and its
case asks for 11 and is refuted.

Runs
~~~~

Revision 5's whole sign-off in run 033 passed the bench, coverage and
mutant checks. Every run of the bench passed, coverage reached 99.1% of
lines and 98.4% of branches, and 29 of 30 mutants and 19 of 20 in control
logic were caught, with mutants 14 and 15 set aside by the command's rule for
RAM pins and redrawn. Mutant 8 is the retire stuck at 0 in the busy OR of
STATUS[2] (section Revision 3). Mutant 106 holds bit 29 of REWINDS at 0,
which no run reaches, since a run rewinds a few thousand times at most. The
twelve runs took 32.5 s together in that sign-off, under the 40 s that the
sign-off command suggests; in run 032, on a loaded machine, they had taken
72 s. ``make rev5-faults`` catches all six fault patches. ``make
rev5-earlier-faults`` runs revision 3's and revision 4's fault
patches on revision 5's RTL with its bench: 18 of revision 3's 20 are caught
and 11 of revision 4's 12, as on those revisions. The resend counts and the
retire left out of STATUS[2] are not caught (section Revision 3), and the
patch that leaves ID at revision 3's value does not apply to revision 5's ID.

Not checked
~~~~~~~~~~~

The simulator's reset synchronizer always takes two edges, so the case of a
third edge after a fall inside the sampling window is not driven. Every cut
write of ``master_reset_write`` falls before its data are sampled, so a write
that is cut and still performed as issued does not occur. The cases of the
block alone in reset use word accesses to INFLIGHT_LIMIT, so an access of
another size or alignment taken during the reset, which must end with ERROR,
is not driven, and an access left open by a reset of the block alone is not
placed. The bench's own master paces itself on ``ahb_hreadyout``, and only
the directed AHB cases depend on the multiplexor. The class-choice cases hold
every ACK in their windows, so turns beside waiting operations and fallback
picks are judged only as the random runs reach them, and the turn that is one
packet off when a held bank meets a change of the chosen class's ready
entries within the flags' two cycles (Interface specification, section
Window, allowance and issue) is not placed. The waiting-operation case uses
an ACK in bank 0 alone. The fill at the edge of its fetch request is placed
once, for a QP whose refetch is the only request on the link; a stale fill
at that edge while another entry is allocated or freed, or with two
entries of one QP, is not placed.

Not covered by the bench
------------------------

Scan shift and the four-state reset check are own checks with benches of
their own (Results, section Own checks). Timing, crossings and layout are
left to the sign-off command. The bench must not reach inside the design, so
the rule that no issue reads the static RAMs in a fill's write cycle is
checked at the ports alone, by the static fields of every descriptor and the
exact slot count of ``fill_beside_issues``. The model takes
every descriptor of a retired QP after STATUS[1] reads 0 as an error, although
the specification allows one that ``descriptor_ready`` held in the output
stage, so every retire case keeps ``descriptor_ready`` high. A core reset
while a retire is open is checked only in the message model. The revision-2
counters are read in traffic only in the ``backpressure`` and ``random`` runs,
because reads added to the other runs would move the directed accesses that
land on a reset. Their high bits are not reached by any run.

The turn at the tag lookup is checked for a doorbell behind events and for
an event behind scanner inserts. No case offers all three kinds at once, and
the wait of a scanner insert is not checked. The model's bound after a lowering is wide in two
places, by design: between the write reaching the core and its completion it
allows the old limit, and after a rewind whose event moved before a
lowering it allows the highest limit since the event.

Listed misses
-------------

Release 1.0 can stop its event port for good after INFLIGHT_LIMIT is
lowered in traffic. A NAK or timeout is taken from the event queue only while
one of the 16 resend counts is free, and the events behind it wait
(Interface specification, section Go-back-N). A QP whose count is open may
resend only up to a lowered limit and then needs an ACK for room and a
re-arm, since a raise of the limit re-arms nothing. Once all 16 counts belong
to such QPs and another rewind reaches the head of the queue, their ACKs wait
behind it, ``ack_ready`` stays low and the drain ends with credits left. The
block does what its specification of revision 1 says, so the specification,
the model and the RTL change together in revision 2. A copy of the bench
that read the block's state, not kept, showed a rewind at the head of the
event queue and all 16 counts open at the end of the failing runs.

The committed bench has neither the limit writes in traffic nor
``limit_lowered_resends``, so release 1.0 passes it, and the miss is shown by
revision 2's bench. It fails in
``limit_lowered_resends`` and in the runs and seeds of section Seeds on the
revision-2 RTL with release 1.0's room logic, and ``make rev2-faults`` fails
if that copy ever passes the ``limit`` run. Every one of those runs passes on
revision 2. The fix makes the room of a QP at least its count of packets
still to resend, and the last issue of an entry re-arms a QP that still has
packets to resend, so every count drains without an ACK and in flight stays
at most what it was before the rewind. The message model finds the hang with
revision 1's room rule and drains with revision 2's (section Resend room in
the message model).

Mutants that survive
--------------------

The sign-off command draws its mutants from the RTL, and each survivor got a
directed test where the specification supports one. Mutant 33 inverts the
valid of the filling clear of a single line of the netlist (line 43). It
survived until ``filling_line_kept`` was added and the sweep of pinned lines
was made to fill every line while it is the line last cleared. Numbers below
are those of the sign-off command's report.

On release 1.0 with the committed bench, one run of the sign-off command's
lock, design, bench, coverage and mutant checks (``signoff/txsched.toml``)
passed with 99.6% of lines (1,458 of 1,464) and 98.7% of branches (598 of
606). Of 55 mutants, 48 were caught (30 of 30 and 18 of 20 in control
logic), 3 were proved equivalent, 2 were set aside by the command's rule for
RAM pins, and mutants 98 and 104 survived. Revision 2's figures are in
section Revision 2. Before the tests that need the fix moved to revision 2,
the check could not run on the bench, because every run must pass with no
mutant on.

Mutant 98 survives and changes nothing at the ports. It clears the bridge's
held write flag in every idle fabric cycle without a transfer, and the core
reads that flag only while a request holds it.

Mutant 108 inverts the reset condition of the round robin at the tag lookup,
so outside reset the turn stays at the doorbells, and doorbells, scanner
inserts and events go in fixed priority. It survived while the order among
them was left open. The Interface specification now gives the turn (section
Throughput), and ``scanner_beside_events`` catches it: the ack port stalls
for 163 cycles, where the RTL stalls it for 2. ``events_every_cycle`` does
not catch it, because it only favours the doorbells.

Mutant 106 keeps fetch entry 8 from advancing its parked tail. The traffic
of the ``random`` and ``backpressure`` runs catches it only as long as their
draws reach entry 8 (the release's check counts it caught by
``backpressure``), and ``parked_every_entry`` in the ``miss`` run catches it
directly (``tests/cases/parked_tail_stuck.patch``).

Mutant 104 still changes only behaviour that the specification leaves open.
The ready bitmap reads empty whenever the scanner has nothing loaded or on
offer, which moves the moment at which a re-arm makes the bitmap non-empty
for a later doorbell. It survives on both revisions. When the limit writes
in traffic were in the committed bench, the sign-off command counted it
caught by the ``random`` run of seed 2, only because that traffic ended in
the hang of section Listed misses.
