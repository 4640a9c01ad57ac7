Run 020: revision 2 as a functional ECO
=======================================

Revision 2 adds the RESENDS_SENT and REWINDS counters, the new ID and the
resend-room fix to release 1.0's routed block (Plan, section Revision 2). Run
020 is the series of ECO runs that decided how the patch is taken and
placed, each from release 1.0's final database rebuilt by make (its DEF is
byte for byte that of run 017). The ECO stage takes under a minute at 4 and
8 threads, so each idea was judged on a routed result.

Taking the patch
----------------

Synthesis of the patched RTL maps the whole block anew. A structural match
of every net against release 1.0's netlist, down to registers and ports,
left 8,791 register inputs with a new structure and 32,699 cells to copy.
Proving each register input of the two netlists equal with the registers cut
open did not help: hundreds of registers whose RTL is unchanged, such as the
window's allowances and the age matrix, came out different in their cones,
since synthesis uses freedoms that only hold in reachable states. So the
changed registers are taken from the RTL patch, in
``flow/txsched/eco_rev2.changed``: the register block's read data, the side
op's room and its two re-arms. An equivalence run of the old and new RTL in
Yosys (outside the flow) found the same signals different (``op_room``,
``read_value``, ``ack_rearm``, ``issue_rearm`` and ``room_before_zero``,
which feeds ``ack_rearm``); it had not finished the macro models when it was
stopped. The sign-off's ``equiv`` and ``rtl`` checks then prove the routed
netlist against the patched RTL and its synthesis.

Placing it
----------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - stage as run
     - WNS at placement, after repair (ps)
     - WNS at global route (ps)
     - what it showed
   * - cones copied, new loads on release nets directly
     - -663.5, not repaired
     - not routed
     - ``side_r1_bank`` drove 258 ps more delay: the new gates hung on the
       flop's own net, in front of its repaired buffer tree
   * - a buffer for each release net with new loads
     - -219.2, not repaired
     - not routed
     - 822 new buffers; the resend flop was clocked from a gated leaf of the
       window, since the nearest flop was chosen through clock gates
   * - buffers only for nets with more than 8 loads, ungated leaves, repair
       with start cells held, 10 ps margin
     - -289.2, +3.7
     - -12.9
     - REWINDS increment, a 32-gate ripple chain
   * - 30 ps margin
     - -289.2, +45.1
     - +16.5
     - sign-off: setup +19.2 ps, hold +0.6 ps (a leaf with new flops clocked
       late); frozen failed (an except pattern matched no change) and
       electrical failed (``descriptor_ready`` read without its port buffer)
   * - ports read behind their buffers, two new flops a leaf at most, 50 ps
       margin
     - -289.2, +46.1
     - +6.7
     - the counters' increments are the block's worst paths
   * - synthesis with 300 ps held back
     - -0.7, +22.0
     - +19.5
     - the counters are still the worst paths
   * - synthesis with 500 ps held back (adopted)
     - +21.5, +34.3
     - +28.2
     - the hot-RAM forwarding path is the worst again; counters at +136 ps
       and +163 ps at placement

The last row is the stage as committed at 4efb40d, before the reuse check
below added four gates to the patch. Its paths read before routing::

    -to u_ahb_regs/resends_sent_count*                          163.1 ps
    -to u_ahb_regs/rewinds_count*                               136.2 ps
    -from resend_sent* -to u_ahb_regs/*                         163.1 ps
    -from u_context_pipe/u_hot_ram_* -to u_context_pipe/u_hot_ram_*   21.5 ps
    -to u_context_pipe/op_room*                                 125.0 ps

The hot-RAM forwarding path reads 21.5 ps at placement on release 1.0's
database as well, so it keeps its slack, and the counters' paths from the
descriptor output and go-back-N into the register block are not among the
block's worst.

Equivalence
-----------

The first whole sign-off of the adopted stage failed the equiv check, and the
equivalence of the delivered netlist with the RTL found a difference at
``ahb_hrdata[3]`` 288 cycles into a trace::

    FAIL  equiv        5 of 6 items passed
            fail registers: 64 of 9685 registers' next states differ from the synthesised
            netlist: u_ahb_regs.reg_read_data[0], ... and 59 more

The 64 registers were the read data and the two resend counts of the side op
and the issue. A simulation of the routed netlist's cones against the
resynthesized netlist, from the same random values of every register and
port, showed that the copied gates were right and that 181 of their inputs,
all on nets taken from release 1.0 by name, were not. One of them,
``u_ahb_regs/_0449_``, is the inverse of ``reg_request`` in synthesis. The
repairs of release 1.0 put an inverter pair behind ``reg_request`` and moved
the name one inverter down, so in the routed block it carries
``reg_request`` itself. The functions of the routed block are unchanged, but
its names no longer mean what they meant in synthesis.

``scripts/eco_patch.py`` now simulates each net that it would reuse, in
release 1.0's synthesized netlist and in its routed netlist, from 2,048
random values of the ports, registers and macro outputs, and takes a net
only when both agree. Three names failed and their cones are copied instead,
so the patch holds 2,910 gates. With it, the same simulation finds every
input of every copied gate equal to the resynthesized netlist, and the
routed netlist differs from release 1.0's synthesis only in the registers
that the patch changes. The sign-off's equiv and rtl checks pass (run 021).

Result
------

The ECO report of the adopted stage, at commit 4b1e30b::

    eco: 1868 nets of the start database feed the patch, 238 of them through a buffer
    eco: 3585 cells added (340 by repair), 946 removed, 0 start cells moved, 0 resized, 5658 nets routed again
    eco_rev2: wns 27.6 ps, tns 0.0 ps, worst hold 7.8 ps

Detailed routing of the touched nets ended with 0 violations. The
incremental global route left about 220 gcell edges over the adjusted
capacity, each with free tracks. The new registers went into all fifteen
``clk_core`` chains, which now hold 640 or 641 flops.

The stage counts every cell it made, 3,585, of which the repair took out 20
gates and 191 load buffers again. The 3,374 that remain are 2,890 gates of
the patch, 97 registers, 47 load buffers and 340 cells of repair, as
sign-off counts them. Sign-off also counts 7,524 nets routed again, more
than the stage's 5,658, since it includes nets whose wires the router moved
around the new ones. Both lie within the ECO's goals (6,006 and 9,746), and
run 021 has the whole sign-off.

Not run in this series: the own checks, which run 021 does.
