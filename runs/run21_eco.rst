==========================================================
Runs 21 to 23: ECO of the Adaptation Hold
==========================================================

Release 1.2 adds the adaptation hold (specification, section 3.4) and
removes lane 0's unread ``store_q[0]``. Run 21 laid the change into the
routed layout of release 1.1 by ECO (specification, section 10), with
``make`` on commit 78d4fc0. Run 22 laid the same RTL out from the
floorplan to global route, for comparison only (``make compare``). Run 23
is the whole sign-off of commit 78d4fc0 from a fresh clone with an empty
build folder (``make signoff SIGNOFF_FLAGS=--record``), which wrote the
figures of ``runs/signoff.csv``. Its routed DEF is byte for byte run 21's.

1 Patch
=======

``make base`` rebuilt release 1.1 from commit e69c769 in 264 s, and its
routed and final DEFs are byte for byte those of sign-off run 20, which
had rebuilt the same commit's files. The new RTL synthesized to 63,861
cells against 64,320. The patch derivation compared 29,376 inputs of
registers, clock gates, macros and ports in the miter and found the 272
below changed. Random simulation alone called 209 of them equal.

=====================================  ======  ==============================================
Register                               Inputs  Cause
=====================================  ======  ==============================================
``u_capture.window_q``                 232     a change of ``HOLD`` breaks the sequence
``g_lane[0].u_lane.own_u_q``           18      ``store_q[0]`` no longer feeds the selection
``u_capture.position_q``               14      break
``u_regs.prdata_q``                    4       ``ID`` version, ``HOLD`` and ``HELD`` read back
``u_regs.pslverr_q``                   1       0x028 is now mapped
``u_cdc.cfg_dirty_q``                  1       a ``HOLD`` write is configuration
``u_capture.primed_q``                 1       break
``u_capture.held_q``                   1       break
=====================================  ======  ==============================================

The patch and the layout changes of run 21 are listed below, from the
ECO's report (``build/flow/reports/eco.rpt``) and the frozen check of run
23.

=========================================  ==========
Item                                       Count
=========================================  ==========
registers added                            6
registers removed                          18
gates copied from the new netlist          443
layout gates reused in the copied cones    507
start gates removed as dead logic          438
repair buffers added, net                  77
start cells resized                        0
start cells moved                          0
nets whose pins changed                    1,391
=========================================  ==========

The six new registers are ``u_regs.hold_q``, ``u_cdc.held_word_q[64]`` and
``u_cdc.copy_q[111]`` on pclk, and ``u_cdc.cfg_hold``,
``u_cdc.snapshot_q[111]`` and ``u_capture.hold_q`` on clk_core. Each took
the clock leaf of the nearest flop on its branch and joined that flop's
chain: three joined the pclk chain 15, and one each the clk_core chains
5, 7 and 8. The 18 removed registers left chains 5 (7) and 6 (11). The
clk_core chains still hold 873 to 899 registers.

Before repair the patched paths missed setup by 259.9 ps at the global
route estimate, from ``u_cdc.cfg_hold`` through the break to
``u_capture.window_q[226]``, because the new break and take signals drive
232 registers unbuffered. Design rule repair inserted 40 buffers on 11
nets, setup repair resized 225 patch cells and inserted 69 buffers while
removing 35 of those just added, and hold repair inserted 3 buffers.
After repair the estimate met setup and read +7.78 ps of hold at the fast
corner. Detailed routing of the changed nets left no violation.

The patched netlist is proved equivalent to the new synthesized netlist
register by register (``make equiv``), and the new netlist to the RTL. The
sign-off command's own equiv and rtl checks passed in run 23.

2 Comparison with a New Layout
==============================

Run 22 took the new RTL from the floorplan to global route with the full
flow. The table compares it with release 1.1 and with the ECO, all at
global route, from the flow's own timing. Cells and areas exclude taps and
fill.

===============================  ================  ================  ================
Figure                           Release 1.1       ECO (run 21)      New layout (22)
===============================  ================  ================  ================
placed cells                     74,190            74,260            75,689
cell area                        11,566.1 um2      11,563.7 um2      11,684.3 um2
delay cells (HB)                 2,889             2,892             3,544
setup slack, worst path          +16.95 ps         +15.61 ps         +19.91 ps
hold slack, worst path, FF       +7.84 ps          +7.78 ps          +8.65 ps
flow time, synthesis to route    206 s             125 s             (to global
                                                                     route) 264 s
===============================  ================  ================  ================

The new layout needs 1,429 more cells and 120.6 um2 more area than the
ECO, 652 of them delay cells. Its placement and tree differ from release
1.1's throughout, so its hold repair starts again from scratch. Run 22
does not ship. The ECO's times are those of the clean clone of run 23:
patch derivation 56 s, ECO stage 45 s and finish 24 s, against 206 s for
release 1.1's stages from synthesis through finish.

3 Sign-off
==========

Run 23 rebuilt release 1.1, the patch, the finish stage and the views on a
fresh clone in about ten minutes, and its final DEF is byte for byte run
21's. The whole sign-off with four cores took 5,243 s and ended SIGNOFF
PASS, with the frozen check passing. The project's own checks ran after
it and passed.

::

   PASS  frozen       6 of 6 items passed, 466 s
           note: placement: frozen.except allows 456 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  equiv        6 of 6 items passed, 1061 s
   PASS  slack        36 of 36 items passed, 1335 s
   PASS  rtl          6 of 6 items passed, 2360 s
   PASS  bench        16 of 16 items passed, 4080 s
   PASS  drc          3 of 3 items passed, 4933 s
   PASS  mutants      2 of 2 items passed, 5243 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS hold_buffers: 3219 hold buffers in build/flow/final/cid.def, at most 4700
   PASS scan_shift: 16 chains of 295 to 899 registers, 1834 bits checked, 0 errors

The frozen table (``signoff/cid.eco.toml``) lists the 456 removed start
cells and the six new registers, whose clock pins change the tree's
sinks. The added cells are not listed, since they change no start cell,
and the sign-off command refuses a listed name that matches no change.
``flow/eco_frozen.py`` writes the table from the ECO's record, and
``make signoff`` stops if the committed copy differs from the build's.

The figures of release 1.1 (run 20, which equal run 18's) and of run 23
are compared below, all from the sign-off command's report.

===================================  ===============  ===============  ============
Figure                               Release 1.1      Run 23           Change
===================================  ===============  ===============  ============
placed cells                         74,190           74,260           +70
synthesized cells                    64,320           63,861           -459
registers                            13,586           13,574           -12
cells added, removed (sign-off)                       526, 456
cells resized, moved                                  0, 0
nets rerouted (sign-off)                              1,898
cell area                            11,566.1 um2     11,563.7 um2     -2.4 um2
power, workload                      100.23 mW        100.24 mW        +0.01 mW
setup slack, SS                      +25.1 ps         +24.8 ps         -0.4 ps
setup slack, shift, SS               +230.7 ps        +200.4 ps        -30.3 ps
hold slack, FF                       +5.6 ps          +5.8 ps          +0.2 ps
hold slack, shift, FF                +5.9 ps          +5.9 ps
wire length                          385,735 um       394,829 um       +2.4%
vias                                 663,165          670,440          +1.1%
hold cells (check-hold-buffers)      3,216            3,219            +3
static IR drop                       0.36%            0.36%
clock skew, clk_core                 14.9 ps          15.0 ps
mutants caught, all                  26 of 30         26 of 30
mutants caught, control              16 of 20         17 of 20
===================================  ===============  ===============  ============

The sign-off command counts 1,898 nets rerouted, more than the 1,391 whose
pins changed, because the router also moved wires of neighbouring nets to
fit the new ones. That is also why the wire length grew by 2.4% while the
cells grew by 70. The shift-mode setup slack fell by 30.3 ps and stays
large. Its worst path is the same in both releases, from ``apb_paddr[2]``
to ``u_regs.prdata_q[11]``. The patched decode reads ``apb_paddr[2]``
behind its port buffer ``input5``, which now drives 16 loads (10.29 fF)
instead of 10 (6.73 fF), and its slower edge costs every path from that
input. Design rule repair left the buffer alone, since it is a start cell.

The mutant draw changed with the RTL. The lane 0 survivor of run 18
(``store_q[0]``) is gone with those registers, so control logic catches 17
of 20. Over all modules the four survivors are those of run 12 (run 12
record, section 3).

4 Not Checked
=============

- The patch derivation's miter is the project's own use of ABC. A wrong
  miter would show as a failed equivalence, which passed in ``make
  equiv`` and in the sign-off command's equiv and rtl checks.
- A patch that the miter cannot decide is copied rather than reused, so
  an undecided point costs cells, not correctness.
- Power and IR drop stay estimates on the macros' typical-only views, and
  the DRC deck ran on 55 of the die's 273 windows.
- Run 22's figures come from the flow's own timing at global route, not
  from sign-off, and its layout was not routed further.
