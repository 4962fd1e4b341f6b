==========================================================
cid: Design Review
==========================================================

1 Method
========

The plan was reviewed before design work, from the requirements and the
plan alone. Concrete cases were worked through it step by step, and only
faults that a failing case could show were reported. A second reading of
the plan and the requirements added five cases (R1 to R5), found by
reasoning alone. Each fault, its fix and the test or run that covers it are
listed below.

2 Findings
==========

The table lists every finding. The last column names the testbench run
(``+test=NAME``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A prime pass run through the normal datapath with writes off formed
       u(1) from the forgotten P0 while the banks kept P0, so every later
       result differed from the model.
     - high
     - The prime pass forms u(1) = P0 x(1) from the values as read, with
       forgetting bypassed and nothing written (specification, section 2.5).
     - ``init_prime``; its vectors are checked to differ from a prime pass that forgets
   * - O2
     - m read at the lambda add and again in the forgetting of the next pass
       mixed two lambdas in one update when a change landed between them.
     - high
     - m is taken once per update at the lambda add and carried to that
       update's pass (specification, sections 2.1 and 5).
     - ``lambda``; a kernel that mixes two values of m matches no candidate
   * - O3
     - A rounding constant merged into the compressor rounds half up
       (P = 2, g u = 1.5 LSB gives 1 where round to nearest even gives 0).
     - high
     - P' is one rounding of the exact P - g u to nearest even, with the tie
       found from the dropped bits (specification, section 2.3).
     - ``rounding`` (1,107 ties in the P update), ``workload``
   * - O4
     - "u = P'x" read literally (P' before forgetting) gives
       g = P x/(1 + x^T P x), which is not RLS with lambda.
     - high
     - u is formed from the P written back, after forgetting, with the
       derivation stated (specification, section 2.1).
     - ``workload``, ``init_prime``
   * - L1
     - Toggle handshakes with synchronous resets took or lost the
       configuration after a core reset depending on the parity of past
       writes, and an APB reset pushed defaults into the running engine.
     - high
     - Four-phase level handshakes idle at the reset values; the receiver
       acts only on a request that rises after its own reset; the core asks
       for the whole configuration after its reset; an APB reset sends
       nothing (specification, section 6.3).
     - ``core_reset`` (odd and even write counts, a write 3 ns after the fall), ``apb_reset``, ``reset_edges``
   * - L2
     - Clock gates closed by the sequencer's reset left gated registers
       unreset, and a gate following "pass active" stopped a lane before
       its drain.
     - high
     - A gate's enable is its functional enable, or the synchronous reset,
       or any valid stage behind it (specification, section 6.1).
     - ``core_reset``; the four-state check ``check-xprop``; sign-off gatesim from random starts
   * - L3
     - Init, skew and decimation changes had no defined point of effect, so
       init mid-pass met write-backs in flight and old-skew windows were
       applied after init.
     - medium-high
     - Init acts at the update boundary and drops the queued windows; skew
       and decimation act as a break in capture (specification, sections
       3.2 and 5).
     - ``init_restart`` (init at three offsets in a pass)
   * - L4
     - Snapshots only at update boundaries withheld the newest kernel from
       a consumer that stalled across the last boundary.
     - medium
     - A newer-weights flag lets a snapshot be taken whenever the stream is
       idle (specification, section 4).
     - ``backpressure`` (krn_ready low across the last boundary)
   * - L5
     - A transfer in the first pclk cycle after presetn met a slave still in
       reset and was lost or hung.
     - medium
     - apb_pready stays low until the slave's synchronized reset has ended
       (specification, section 6.2).
     - ``reset_edges`` (first-cycle read and write after presetn)
   * - B1
     - The queue's band held only capture, leaving the rest of the block at
       about 91% local density, and two rows of three lanes did not fit the
       core height.
     - high
     - Lanes 4 and 5 flank the queue in the south band, lanes 0 to 3 sit
       above the spine, and a 5 um channel lies under the queue.
     - flow run 9 and ``check-floorplan-placed`` (regions and bin densities)
   * - B2
     - The macros' Liberty charges 1.345 pJ a clock edge, so ungated banks
       drew about six times the grid's plan.
     - high
     - Each bank's read and write clocks are gated by their enables, and the
       grid is sized for Liberty plus specified power.
     - sign-off power and ir on the ``workload`` activity
   * - R1
     - Rounding of g made g_i u_j and g_j u_i differ; forgetting grows the
       antisymmetric part of P by 1 + 2^-m an update, so P diverges within
       about 890 updates at m = 6 while a model with the same arithmetic
       matches bit for bit.
     - high
     - Both entries use g of the lower index times u of the higher, so P
       stays exactly symmetric (specification, section 2.1).
     - ``rounding``; the model's self-test holds P symmetric over 1,500 updates
   * - R2
     - A snapshot taken when the stream became idle in mid-pass mixed the
       weights of two updates.
     - high
     - A snapshot is taken only while no weight update or clear is in
       progress (specification, section 4).
     - ``backpressure`` (last beat accepted in mid-pass)
   * - R3
     - A receiver that left reset with the sender's request already high
       ignored it, so the handshake hung (core reset released before the
       APB reset, or an APB reset during a status transfer).
     - high
     - Each domain receives the other's reset state; a sender withdraws its
       request while the receiver is in reset and raises it again after;
       a minimum reset length is stated (specification, sections 6.2 and
       6.3).
     - ``reset_edges`` (both power-up orders 1 us apart), ``core_reset``
   * - R4
     - Windows taken just after a gap in smp_valid paired decisions of the
       new data with targets from before the gap.
     - high
     - A low smp_valid breaks the sequence, and no window is written until
       F contiguous samples have arrived (specification, section 3.2).
     - ``windows`` (gaps in smp_valid)
   * - R5
     - With the engine idle, init acted at once while the window in
       assembly still carried the old skew and became window 1.
     - medium
     - Init drops the window in assembly and restarts capture with the
       configuration that came with it (specification, sections 3.2 and 5).
     - ``init_restart`` (init with a new skew in mid-assembly)

3 Review of Later Changes
=========================

The RTL departed from the plan in five places: gains formed in the
broadcast unit, one window register, init acting once the pass in flight
has drained, handshakes with armed levels, and the update interval of
648/LANES - 1 + D + R. These changes were reviewed the same way, apart from
the RTL's authors, with cases worked through them in simulation. The
review found the five changes themselves sound, reported the faults below,
and measured the update interval at 236, 182, 128 and 74 cycles at three,
four, six and twelve lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - INIT written during a pass, then DELTA: the DELTA transfer reached
       the core before init acted, so P0 used the later delta, while with
       the engine idle the same sequence used the earlier one.
     - medium
     - None in the RTL. The specification now states that init uses the
       configuration that the core holds when it acts, and that the order
       of a configuration written before CMD_PEND falls is free
       (specification, section 5; interface specification, section 5).
     - ``init_restart`` (DELTA before INIT and SKEW after it in one pass; DELTA after INIT in a pass and idle, with a candidate for each delta)
   * - C2
     - INIT and CLEAR in one write during a pass: CLEAR acted at once and
       init about 100 cycles later, so windows counted in between stayed
       counted.
     - low
     - The interface specification now gives that order.
     - ``init_restart`` (INIT and CLEAR in one write while windows arrive)
   * - C3
     - The errors and alpha of update n + 1 are formed during pass n, so
       their sticky flags were set although update n + 1 never ran, while
       the model set none.
     - low
     - The specification (section 2.3) and the model now set the e and
       alpha flags when they are formed.
     - ``rounding`` (the last window alone sets the e flag, and in another experiment the alpha flag)
   * - C4
     - The floorplan script stops at three, four and twelve lanes, since it
       places six lanes of two banks each.
     - medium
     - None; six lanes is the only hardened count, and the specification
       now says so.
     - not applicable
   * - C5
     - The bench's rounding run overruns the queue at three and four lanes,
       and the workload's window rate equals the six-lane interval, so its
       128 cycles is an upper bound.
     - low
     - None for other lane counts. The overflow run measures the
       back-to-back rate at full queue and fails above the limit.
     - ``overflow``; ``make lanes`` at three, four and twelve lanes with
       paced vectors (run 11, ``runs/lanes.rst``)
   * - C6
     - The specification said the queue keeps its windows through the init
       pass, while the sequencer fetches window 1 during it.
     - low
     - The specification's wording was corrected (section 5).
     - not applicable

4 Review of Release 1.2
=======================

The adaptation hold of release 1.2 was reviewed the same way, apart from
the RTL's authors, from the requirements, the customer's request and the
documents. The RTL with ``HOLD`` at 0 ran beside release 1.1's RTL on
random APB traffic to every other offset, both resets, gaps in the sample
stream and kernel stalls (nine seeds of 200 to 400 us), and every output
agreed apart from the version in ``ID``. A copy that also removed the
unread store from every lane, not only lane 0, failed that comparison, so
it can fail. The cases below were simulated. None needs an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - HOLD at 1, an APB reset, then CLEAR alone: the command carries the
       whole configuration, now with HOLD at 0, so the core stops holding,
       while the ordering table said that only a configuration write does.
     - low
     - The interface specification's ordering row now names a command too
       (section 5). The RTL keeps release 1.1's rule that commands carry
       the configuration.
     - not covered by a testbench run
   * - H2
     - The first STATUS read after an APB reset returns a zero copy, so
       HELD reads 0 while the core still holds.
     - low
     - The interface specification now says that the copy reads zero after
       either reset until the first status transfer (section 4).
     - not covered; ``apb_reset`` reads STATUS after 64 pclk cycles
   * - H3
     - After a HOLD write, the read that first shows CFG_PEND low can still
       show HELD at 0, for up to one status renewal.
     - low
     - The interface specification now says so, and that software polls
       HELD itself (section 4).
     - not covered by a testbench run
   * - H4
     - A design that drops the window in assembly when HOLD rises, instead
       of writing it, passes every run. The case needs HOLD to reach the
       core within a cycle or two of a take, which an APB write through the
       crossing cannot aim at.
     - low
     - None in the RTL, which writes the window (specification, section
       3.4). The testbench now sweeps the set across a take. All its HOLD
       writes meet pclk in one phase, so a set arrives as long after its
       write as the release that started the windows, and its cycle
       against the take is known.
     - ``windows`` (HOLD set from 6 cycles before to 9 cycles after a take, in 16 pulses)

5 Review of Release 1.3
=======================

Release 1.3's spare cells, its flow changes and the ``HOLD`` sweep of the
testbench were reviewed from the code, the documents and the layout of
run 28, apart from their authors, with the review's own scripts on the
layout. The review ran no flow stage, sign-off or simulation. It confirmed
the spare groups against the plan (every cell where the plan put it, the
reach, the keep-outs and the ties) and found the faults below. Those
that the table marks fixed were fixed before run 29.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - ``make FLOW_MODE=eco BASE_COMMIT=...`` builds the base release
       with the outer make's mode, which reaches the inner make through
       the environment, so the base build runs as an ECO itself.
     - high
     - Fixed: the base build runs without the outer mode and commit.
     - ``make FLOW_MODE=eco BASE_COMMIT=0632fe8`` on the unchanged RTL:
       the base was release 1.3's DEF byte for byte, the patch empty and
       the routed DEF unchanged
   * - S2
     - The spare check, the chain check and the spare list take every
       ``spare_*`` cell as unused. After a metal-only fix the check fails
       on every rewired pin, and a used spare flop on no chain escapes
       the full-scan rule.
     - medium
     - Fixed in release 1.4: a metal-only change records the spares that
       it uses, and the three read the record (specification, section
       11.4).
     - ``check-spares``, seen to fail on a used spare flop left off every
       chain
   * - S3
     - The specification said that a change after release 1.3 takes its
       cells from the spares, but the ECO scripts place new cells and no
       script maps a patch onto spares.
     - medium
     - Fixed in the specification (section 10.5): the scripts change the
       base layers, and a metal-only change follows section 11.3.
     - not covered
   * - S4
     - In ECO mode the spare check finds no spare record, and the sign-off
       configuration no longer includes a frozen table.
     - medium
     - The start release's spare record is copied with its outline.
       Release 1.4 includes the frozen table again.
     - sign-off run 43 (frozen)
   * - S5
     - A group had no constant 1, so an unused input of NAND2, of an
       and-or gate's product or of OA21's and input needed a spare
       inverter on the tie net; the specification said that unused inputs
       stay low.
     - medium
     - Fixed: every group holds a TIEHIx1 with its output open, and
       section 11.3 gives the level for each kind of input.
     - ``check-spares`` (the mix)
   * - S6
     - The committed integration notes, README and runs table did not
       match the layout of run 28.
     - low
     - Fixed with the records of runs 25 to 31.
     - not covered
   * - S7
     - A scan join behind an arbitrary neighbour can cross clock leaves
       and need hold padding.
     - low
     - Section 11.3 now clocks the spare from the leaf of the register that
       it follows, and pads with the group's buffer and inverters.
     - not covered
   * - S8
     - Nothing held the committed spare list to the layout, and the check
       compares group places, not cell places.
     - low
     - ``check-spare-list`` writes the list again and compares it. Cell
       places inside a group are held only by the plan.
     - ``check-spare-list``
   * - S9
     - The testbench notes counted a window that waits two cycles in the
       assembly register as covered by the ``HOLD`` sweep, which arranges
       no such wait.
     - low
     - Fixed in the notes; release 1.4's ``windows`` run adds a sweep in
       which the window waits two cycles.
     - bench ``windows``, which fails a capture unit that drops such a
       window

6 Review of Release 1.4
=======================

Release 1.4's RTL change, its metal-only flow, its checks and its
documents were reviewed from the code, the documents and the layout of
flow run 40, apart from their authors. The review simulated the queue and
the status crossing on their own and ran the patch derivation on small
netlists of its own, and ran no flow stage or sign-off. It found the RTL
in line with the interface specification and the faults below. Those that
the table marks fixed were fixed before run 41, whose layout they left
byte for byte as it was.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The committed testbench expected ``ID`` version 0x02 after the RTL
       change had landed, and no committed test covered ``PEAK`` or the
       stop of ``DROPS``.
     - high
     - Fixed: the bench and the model landed before sign-off.
     - bench, ``check-drops-preset``
   * - R2
     - A correction on an input of the gate that drives a changed input
       reached every other load of that gate's net, which the proof did
       not cover; two different corrections on one pin kept the first.
     - medium
     - Fixed: every net up to the changed input must have one load, and
       two corrections on one pin stop the derivation.
     - ``make equiv`` and the sign-off's equivalence would fail
   * - R3
     - A shared place could change a net that also drives an output port.
     - low
     - Fixed: such a net is never a shared place.
     - not covered (every output is registered)
   * - R4
     - Scan stitching followed a buffer that also drives logic, and moved
       that logic onto the new flop.
     - medium
     - Fixed: only buffers that drive nothing but the chain are followed.
     - equivalence; none of release 1.4's leaders had such a buffer
   * - R5
     - The documents said that only the nets whose pins changed are routed
       again; the router also moved the wires of 14 other nets, one of
       them a clock leaf's M5 segment.
     - medium
     - Fixed in the documents; the figure of rerouted nets is the
       sign-off's (356).
     - sign-off run 43 (frozen figures)
   * - R6
     - Dead cells tied to a spare tie net would fail ``check-spares``.
     - medium
     - Fixed: the check accepts the cells that the stage lists as dead, and
       fails on a listed cell that is not tied.
     - ``check-spares``, seen to fail on a list naming an untied cell
   * - R7
     - A TIEHIx1 that the patch wires was not recorded.
     - low
     - Fixed.
     - not covered (release 1.4 needs no constant 1)
   * - R8
     - Repair stops at zero slack, not at the full flow's 10 ps margin;
       the worst setup slack is +5.5 ps at sign-off against +28.7 ps in
       release 1.3.
     - low
     - None: moving the loads of every path within 10 ps overloaded the
       nets in front of the buffers and took the flow's worst slack to
       -23 ps. The margin is listed as a weak point.
     - sign-off run 43 (slack)
   * - R9
     - The change is not packaged as an RTL patch in a folder of its own
       applied to a copy, and the sign-off configuration includes the
       frozen table for every mode, so a whole-flow build cannot pass it.
     - medium
     - None: the change asked for names the frozen table in the sign-off
       configuration, and release 1.3 stays buildable from its commit,
       whose own files and configuration ``make`` uses for the start. As
       in release 1.2.
     - not covered
   * - R10
     - The specification, README and records lagged the code.
     - medium
     - Fixed with the records of runs 32 to 44.
     - not covered
   * - R11
     - The mapping took every new register as a flop with CLK, D and QN
       without checking it.
     - low
     - Fixed: any other pin stops the mapping.
     - not covered
   * - R12
     - A second metal change would choose spares that the start layout
       already uses, and a removed register was ignored.
     - low
     - Fixed: the start layout's record of used spares is read, and a
       removed register stops the mapping.
     - release 1.4's patch mapped onto release 1.4's layout took none of
       its used spares
   * - R13
     - The derivation's log counted the held flag's corrections as the
       miter's condition.
     - low
     - Fixed.
     - not covered
   * - R14
     - The ordering table did not say how a window written or dropped in
       the cycle of a clear is counted.
     - low
     - Fixed in the interface specification, section 5.
     - not covered

7 Review of the Three-Lane Derivative
=====================================

The three-lane derivative ``cid3`` (specification, section 12) was
reviewed before design work by one reviewer, from the requirements and
the plan alone. The review looked for faults of ordinary operation, of
limits, errors and mode changes, and of the budgets across the whole
derivative, and worked concrete cases by reading. It
recomputed the following and found them sound: the update bound of 258
cycles with 236 simulated, the bank ownership, the cell, core and die
estimates, the width and height of the south band, the pin counts on each
edge, the bank power at three lanes (about 3.2 mW a bank with the
specified power), the sign-off's cell ceiling and the 16 chains. The
faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The sign-off bench instantiates ``cid`` and reads vectors paced for
       six lanes. At three lanes a window arrives every 128 cycles and one
       leaves every 236, so the 64-window queue is full after about 76
       updates and windows are dropped. On the RTL the bench elaborates six
       lanes and reports ``FIGURE lanes 6``, and the netlist of ``cid3``
       holds no module ``cid``.
     - high
     - The derivative's design description selects the module under test
       and the vectors paced for three lanes through the bench's defines,
       whose defaults leave the bench of ``cid`` as released. The model
       generates the three-lane vectors, which are committed with the
       others, and the derivative's runs take at most 40 s together.
     - the derivative's bench and gate-level runs at sign-off, with
       ``FIGURE lanes 3`` and the update interval held to 258 (run 49:
       passed, 236 cycles); the bench runs of ``cid``, unchanged
   * - D2
     - The derivative as a second level in ``make signoff`` would leave
       ``cid`` unsigned until the derivative passes, and CI would place and
       route both levels on every change.
     - medium
     - The two blocks are two products of one design, each with its own
       sign-off run, run record and state in the README. CI builds both
       side by side within its time.
     - each block's sign-off run (``cid3``: run 49); CI's time on a clean
       clone
   * - D3
     - With every requirement kept, the planned size stayed at 82,000
       instances, so the project's size check (0.75 to 1.25 of the
       planned count) would fail on a block of about 56,000 placed cells.
     - medium
     - The derivative is planned at about 55,000 instances, 82,000 less a
       third, and its area is reported against the measured die
       (specification, sections 12.2 and 12.8).
     - the project's size check on the derivative (run 49: 48,020
       cells, 0.873 of 55,000)
   * - D4
     - Spare groups add cells that do no work, and spare flops could leave
       endpoints unconstrained or off the scan chains.
     - none
     - No change. ``cid`` has carried 1,380 spare cells since release 1.3
       and passed sign-off with them, and the derivative follows the same
       rule (specification, section 12.6).
     - the derivative's spare check and sign-off run (run 49: 1,110
       spare cells, sign-off passed)
   * - D5
     - The rate at 258 cycles was given as 4.9 M updates/s instead of
       5.2 M. The bands were derived from a core of 1.6:1 while the outline
       rule sets the die at 1.6:1, which put the north band at 50 um
       instead of 51 um.
     - low
     - Corrected. The die is 1.6:1 and the bands are derived from its
       core.
     - the derivative's outline derivation (specification, section 12.3)

8 Review of the Derivative's Floorplan as Built
===============================================

The derivative's floorplan departs from the plan: the lower bank of each
stack is flipped, the queue's pin channel is widened, the lanes' read
bands are placed at a lower density, and the flow adds a hold margin on
the clocked inputs and takes the views' means from OpenSTA. These were
reviewed, apart from their author, from the scripts, the documents and
the layout of sign-off run 49. The review recomputed the pin tracks of the
flipped banks, the slice columns against the banks' pins, the widths and
heights, the outline derivation and the run record's figures, and ran no
flow stage or sign-off. It found the faults below. The fix of F3 and F5
was laid out as run 50 and taken back, because it pushed the spare cells
over their bound. The derivative's new layout (run 54) comes
from the same floorplan scripts, so the faults stand there too and are
recorded for a later layout change.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Each slice column ascends in bit order with the upper banks' data
       pins, but a flipped lower bank's pins descend, so every pair of
       bits between a column and a lower bank crosses (2,016 of 2,016
       pairs of ``read_q`` and ``write_q`` in the six lower banks). No
       check looks at the order of the pins that a column serves.
     - high
     - Not fixed. The order of the lower banks' words would have to be
       reversed in the bank wrapper, or the stacks laid out anew; both
       change the RTL or the floorplan's plan and are left to the next
       layout change. The specification now states the crossing.
     - not covered; ``check-slices`` holds only the scripted sites
   * - F2
     - The specification said that one column serves all four banks
       within about 15 um. The ``write_q`` column lies between the two
       banks' write-data pins and reaches the farthest bit 23 um away
       vertically (39 um Manhattan), ``read_q`` 31 um.
     - high
     - The specification was corrected to the measured distances. A
       column that serves four banks cannot stand within 15 um of both
       write-data groups, which lie 17 um apart.
     - specification, section 12.4
   * - F3
     - The 14.04 um queue channel held no rows, because the tap step drops
       pieces under 14 um and the piece came out just under it. The
       window registers and the hold buffers of the queue's inputs stood
       in lane 1's datapath, as in run 45, and the worst hold path at FF
       (+2.5 ps) ran from ``window_q[110]`` to the queue.
     - high
     - Not fixed. Run 50 widened the channel to 15.12 um (172 rows) and
       stopped the floorplan when it held none: setup at SS rose from 12.1
       to 30.0 ps and hold at FF from 4.2 to 6.2 ps in the flow, and the
       hold cells fell from 3,175 to 2,222. The channel's sites then
       needed spare groups of their own, and the spares came to 2.08% of
       the placed cells, over the bound of 2%, so the change was taken
       back. The spare plan must first cover the channel within the
       bound.
     - run 50 (runs table)
   * - F4
     - The port hold margin of 10 ps put three to five hold cells on 130
       of the 137 sample inputs, and run 49's worst setup path at SS
       (+11.8 ps) was a sample input through four of them. Only 68 of the
       137 sample registers stood under the queue; the run record said
       that they all did.
     - medium
     - The record was corrected. Placing the sample registers under the
       queue by script, and then lowering the margin, is left to the next
       layout change.
     - run 50's sign-off timing
   * - F5
     - The read bands' density limit was met only at global placement
       (50.6% to 53.1% in the layouts, against 45%), and placement removed
       every blockage of the block, not only those limits.
     - low
     - Not fixed. The fix went with run 50 and was taken back with it. The
       layout holds no other blockage, so nothing else was removed. The
       specification gives the final density.
     - not covered
   * - F6
     - The cid column of the area comparison mixed releases: 64,317
       synthesized cells of release 1.4 against 10,642 um2 of release
       1.0.
     - very low
     - Corrected to figures of one release.
     - specification, section 12.8
