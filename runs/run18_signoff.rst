==========================================================
Run 18: Whole Sign-off of the Hold Cell Recovery
==========================================================

Run 18 is the whole sign-off of commit b5cc263, from a fresh clone with an
empty build folder. It ran ``make signoff SIGNOFF_FLAGS=--record``:
synthesis and the flow to GDS (216 s), the hand-off views, the whole
sign-off with four cores in 4,646 s, and the project's own checks. It ended SIGNOFF
PASS, and every project check passed after it. Its figures were written to
``runs/signoff.csv``. The routed DEF is byte for byte the one of flow run
15 (``runs/run14_hold_recovery.rst``), and the picture in the README
shows it.

::

   PASS  slack        36 of 36 items passed, 2301 s
   PASS  clocks       16 of 16 items passed, 3482 s
   PASS  power        4 of 4 items passed, 4020 s
   PASS  gatesim      24 of 24 items passed, 4258 s
   PASS  ir           2 of 2 items passed, 4276 s
   PASS  drc          3 of 3 items passed, 4331 s
   PASS  mutants      2 of 2 items passed, 4646 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS hold_buffers: 3216 hold buffers in build/flow/final/cid.def, at most 4700
   PASS hold_agreement: worst loss 2.51 ps within the margin of 7.0 ps

1 Before and After
==================

The figures of release 1.0 (run 12) and of run 18 are compared below. All
come from the sign-off command's report, except three. The hold cells
come from ``check-hold-buffers``, and their area from the cells' sizes in
the kit's LEF. The endpoints near zero were counted in a timing session of
sign-off's own netlist and fast-corner parasitics with the delivered
``func.sdc``, which read the worst hold slack as 7.50 ps on release 1.0
(sign-off: 7.50 ps) and 5.89 ps on run 18 (sign-off: 5.58 ps).

===================================  ===============  ===============  ============
Figure                               Release 1.0      Run 18           Change
===================================  ===============  ===============  ============
hold cells                           7,821            3,216            -58.9%
hold cell area                       637.1 um2        211.1 um2        -426.0 um2
placed cells                         80,819           74,190           -6,629
cell area                            12,188.5 um2     11,566.1 um2     -5.1%
power, workload                      100.89 mW        100.23 mW        -0.65 mW
  of which combinational             18.71 mW         17.27 mW         -1.43 mW
  of which sequential                20.46 mW         21.21 mW         +0.74 mW
hold slack, FF                       +7.5 ps          +5.6 ps          -1.9 ps
hold endpoints within 5 ps, FF       0                0
hold endpoints within 10 ps, FF      24               82
setup slack, SS                      +26.6 ps         +25.1 ps         -1.5 ps
setup slack, shift, SS               +224.6 ps        +230.7 ps        +6.1 ps
wire length                          387,289 um       385,735 um       -0.4%
vias                                 687,543          663,165          -3.5%
static IR drop                       0.36%            0.36%
clock skew, clk_core                 13.2 ps          14.9 ps
===================================  ===============  ===============  ============

The power saved is less than the combinational share alone, because the
sequential share rose by 0.74 mW. The sign-off report does not break that
share down further, and its cause was not analysed.

2 The Paths Named in Release 1.0
================================

The worst paths of release 1.0 are traced again below, in the same timing
sessions (slow corner for setup, fast corner for hold).

==================================================  ===========  ===========
Path                                                Release 1.0  Run 18
==================================================  ===========  ===========
setup, ``smp_data`` to ``u_capture.smp_data_q``     +26.0 ps     +26.3 ps
setup, ``u_scalar.x_q`` to ``u_scalar.sum_q``       +26.7 ps     +25.3 ps
hold, ``u_broadcast.gain_sum_q`` to                 +7.5 ps      no path
``u_broadcast.u_next_q``
hold, ``u_queue.rd_data_q`` to                      +8.3 ps      +6.7 ps
``u_broadcast.window_q``
==================================================  ===========  ===========

Release 1.0's worst hold path was the scan-in hop from
``gain_sum_q[93]`` to ``u_next_q[558]``, which the leaf order no longer
makes. Sign-off's worst setup path is now ``u_weights.step_carry_q[37]`` to
``u_weights.step_q[41]`` (+25.1 ps), and its worst hold path the sample
input ``smp_data[33]`` (+5.6 ps), which two delay cells now serve. The 7 ps
margin lets repair leave an endpoint just above it, so the fast-corner
hold slack of the block moved from +7.5 to +5.6 ps as expected, and 82
endpoints sit within 10 ps instead of 24.

3 Mutants
=========

The mutant check caught 26 of 30 over all modules and 16 of 20 in control
logic. The four survivors over all modules are those of run 12 (run 12
record, section 3).

The four control survivors are below. For each, a copy of the RTL with the
mutant switched on ran all twelve testbench runs in the simulator and in
Verilator, and a bounded and inductive proof compared the mutated logic
with the original under free inputs. Each proof was also run once with a
false property added, which it rejected. Proofs of the four, each with
its false property, are now kept in ``proofs/`` and rerun by ``make -f
proofs/proofs.mk proofs``. The Mutant Proofs page, section 1, gives their
results on release 1.1 and on release 1.2's RTL. None of the four can be
caught by new vectors for an existing run: the testbench is locked and
the lengths of its resets are written in it, not read from the vectors.

``rtl/cid_cdc.sv`` line 231, the core reset stuck at 1 in the logic of ``cmd_init``
   The two command registers lose their reset and keep loading
   ``cfg_take`` with the held command. They differ from the original only
   in the first cycle of a core reset, if the core takes a command in that
   cycle, and the sequencer and queue are in reset in the next cycle and
   drop the pulse. The proof finds a difference only for a synchronized
   reset of one cycle. A test would pulse ``rst_core_n`` across a single
   clk_core edge in the cycle that the core takes an INIT, and check that
   ``P_VALID`` and ``WINDOWS`` stay 0 until ``CORE_READY`` returns. The
   specification requires 16 pclk cycles of reset (section 6.2), so such a
   test lies outside it.

``rtl/cid_sequencer.sv`` line 108, ``!init_pending_q && primed_q`` stuck at 1 in ``start_update``
   ``start_init`` takes precedence wherever ``start_update`` is used, and
   holding or awaiting a reciprocal implies ``primed_q``: reset and init
   clear all three, and only a prime sets ``expect_recip_q`` while
   ``primed_q`` is low. The proof over the whole sequencer found every
   output equal in every cycle, so no test can catch it. The term is
   redundant in the RTL.

``rtl/cid_lane.sv`` line 576, ``row7_q == 4'(row)`` inverted in lane 0's ``store_q``
   Only the comparison for row 0 survives, and inverting it for rows 1 to 5
   fails every run. Lane 0's row 0 has row index 0, and the lane's own u
   is selected only for columns below the row index, so ``store_q[0]`` is
   written but never read. The proof over the sequencer and lane 0 found
   the stored value never selected outside reset. No test can catch it.
   Those 18 registers and their multiplexer input serve no function. The
   RTL is frozen, and they are listed for its next change.

``rtl/cid_broadcast.sv`` line 265, ``delay_valid_q[1]`` stuck at 1 in ``x_valid_q``
   ``x_valid`` then rises with the delayed kind alone, in 889 to 19,392
   idle cycles a run. The weight unit uses it only with
   ``x_first_row``, and idle tokens stand at row 6, so the error
   accumulation never changes. The proof over the sequencer and the
   broadcast unit found them equal for resets of six cycles or more. A
   test would need a core reset of under about 8 ns, ending just after row
   0 pair 17 of an update pass on data whose partial error saturates, and
   a read of ``STATUS`` before the next init: again outside the
   specification.

Sign-off's own proof assumes no least reset width, so the first and last
of these stay survivors there. The middle two need an inductive proof,
which that check gives up after about a minute. The counts meet the bars
of 26 of 30 and 14 of 20.

4 Not Checked
=============

- The sign-off command does not trace the scan chains. The project's shift
  simulation and scan-DEF checks do, on the delivered netlist.
- Power and IR drop stay estimates on the macros' typical-only views.
- The DRC deck ran on 55 of the die's 273 windows, as in run 12.
- The mutant proofs of section 3 first ran in a scratch folder. They
  were written again in ``proofs/``, and the Mutant Proofs page, section
  2, lists what they leave out.
