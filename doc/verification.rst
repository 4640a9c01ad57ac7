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

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - rule of the specification
   * - descriptor PSN, retransmit flag, class and static fields, reserved
       bits 0
     - Data formats, Go-back-N
   * - packets issued never above packets posted, in flight never above
       INFLIGHT_LIMIT
     - Window, allowance and issue
   * - fetch only for a QP neither resident nor being fetched, write-back
       only for an idle line and ahead of its fetch, at most 256 contexts
     - Misses, fills and parked doorbells; Eviction and the context DMA
   * - counters and ERROR_STATUS against the model at quiet points
     - Registers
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
       eviction and refetch over 468 QPs; a hit and a miss in one set on
       consecutive cycles; a QP's parked slots overfilled; pinned sets and a
       pinned cache; the two fill orderings that the protocol models found
     - R1, R4
   * - ``gobackn``
     - NAKs, timeouts, stale and reserved events across the PSN wrap; a full
       resend table. ``retire_cases``: a set held by four QPs whose peer never
       answers, with the intake blocked behind it, recovered by RETIRE; a
       retire while the QP's fetch is outstanding; a retire of an unknown QP;
       a second write while busy (ERROR); a reused QP number with a new image
     - R4, R16
   * - ``limit``
     - limits 8, 0 (read as 1) and 3 with long doorbells and late ACKs.
       ``at_limit_doorbell``: a doorbell for a QP at its limit makes no entry
       and the ACK restarts it. ``at_limit_window``: more QPs at their limit
       than window entries. ``limit_rearm``: an ACK re-arms a QP only when it
       has no entry or had no room, also at a room of exactly 0
     - R2, R14
   * - ``overflow``
     - credit overflow and count 0, counters and W1C, a core reset in traffic
     - R7
   * - ``backpressure``
     - random ready on every link and gaps on every source, DESCRIPTORS_SENT
       read during traffic
     - R10
   * - ``random``
     - 300 QPs, limit 24, other quanta, mixed events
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
       bitmap in round-robin order of rows
     - R2, R3, R19
   * - ``classes``
     - DWRR ratios, pause, one class alone, one QP streaming.
       ``class_kept``: class 5 kept through a scanner insert, a re-arm, a
       NAK and a timeout
     - R5, R15

Not covered by the bench
------------------------

Scan shift and the four-state reset check are own checks with benches of
their own (the README, section Own checks). Timing, crossings and layout are
left to the sign-off command. The Murphi protocol models (the Plan, section
Protocol models) leave out the retire command and the start bit.

Mutants that survive
--------------------

The sign-off command draws its mutants from the RTL, and each survivor got a
directed test where the specification supports one. Four survive the bench
for reasons given here. Two change nothing at the ports: the reset value of a
side-operation queue slot, which is written by every push before it is read,
and the clear of the bridge's held write flag, which the core reads only
while a request holds it. Two change behaviour that the specification leaves
open: the moment at which a re-arm makes the ready bitmap non-empty for a
later doorbell, and the order among doorbells, scanner inserts and events at
the tag lookup, for which no fairness is specified.
