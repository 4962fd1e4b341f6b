==========================================================
Runs 32 to 44: Release 1.4 in Metal Alone
==========================================================

Release 1.4 stops ``DROPS`` at all ones, adds ``STATUS`` bits 30:24
``PEAK`` and sets the ``ID`` version to 0x03 (interface specification,
section 4). It is made on release 1.3's routed layout (commit 0632fe8,
rebuilt byte for byte from that commit) by rewiring spare cells and cells
already placed (specification, section 11.5). Runs 32 to 41 are runs of
the metal-only stage on that layout, at eight threads, judged on the
router's layout with the flow's own extraction. Run 42 times the result
with the sign-off command's timing checks alone, run 43 is the whole
sign-off and run 44 the release sign-off.

1 Runs
======

The runs are listed below. Spares are the spare cells that the patch
wires; nets are the nets whose pins changed and that were routed again.
Every run ended with 0 cells added, removed, resized or moved and 0 router
violations.

====  ==============================================  =========  =========  =====  ======  =====
Run   Change                                          WNS (ps)   TNS (ps)   Hold   Spares  Nets
====  ==============================================  =========  =========  =====  ======  =====
32    each changed register input ORed with the       -296.5     -6,471     +7.0   177     337
      difference of the old and new cones, rebuilt
      over the registers; spare masters only
33    the difference as a product of nets of the      -383.7     -9,904     +7.0   136     251
      old cone, deepest first
34    spare functions with inputs joined or held      -281.0     -6,367     +7.0   138     277
      low; delay-oriented mapping
35    wide fanout split behind spare buffers          -157.3     -702       +7.0   160     298
36    the correction on the earliest gate input       -205.9     -3,086     +7.0   171     305
      ahead of the register input
37    divisors within four gates of the registers;    -241.8     -1,859     +7.0   182     334
      new flops follow a flop with a plain scan path
38    one place in the carry chain serves the bits    -202.2     -1,480     +7.0   192     344
      above it
39    RTL: a flag set while the count is all ones,    -470.1     -7,208     +7.0   264     482
      next to the count
40    RTL: the count wraps and a held flag makes it   -3.2       -3.2       +7.0   184     342
      read as all ones; a new register's output as
      the condition
41    a failing path's load moved in front of its     >= 0       0          +6.4   184     342
      fanout buffer (one round)
====  ==============================================  =========  =========  =====  ======  =====

2 Diagnosis
===========

The first patch (run 32) ORed every bit of ``drops_q`` with the condition
that the new count stops, rebuilt from the registers as a 35-input AND.
That is a tree of five spare gates, each 100 to 180 ps at SS because the
spares of one function lie about 15 um apart:

::

   u_queue.drops_q[29]/QN       415.8
   spare_g82_nor2_0/Y           525.2
   spare_g58_oa21_0/Y           628.9
   spare_g65_ao32_0/Y           771.0
   spare_g84_oa21_0/Y           948.7
   spare_g66_ao32_0/Y          1115.0
   u_queue.drops_q[2]/D        1121.4   required 957.4   slack -164.0

Runs 33 to 35 shortened the condition. Taking it as a product of nets
that the old incrementer already has put it at the end of the carry chain
(run 33, the AND3 ``u_queue._0852_`` slowed from 33 to 288 ps by the new
load). Gates with joined or tied inputs let one group give an AND2 or an
OR2 four ways, and a buffer in front of each cluster of loads took the
condition's fanout of 32 off one AO32 (364 ps in run 34). Run 35 still
missed by 157 ps: the OR stood behind the carry chain, whose last bits
arrive within 30 ps of their required time in release 1.3.

Runs 36 to 38 moved the correction ahead of the carry chain's late end: onto
an early input of the last gates (run 36), and into the chain, where one
place serves every bit above it (run 38). Neither closed: the low bits need
a condition of their own, and the condition, a product of up to 18 nets,
took 400 ps of spare gates. One place in the chain also failed its SAT
proof for one bit of the 16 it served, which simulation had passed; the
proof refused it.

The fault lay in the function, not the layout. Run 39 set a flag next to
the count (stop when the flag is set), which put the next-state compare
into the count's own path (-470 ps). Run 40 leaves the count and its carry
chain as release 1.3 has them: the count wraps, and ``drops_held_q``, set
by the drop that wraps it and cleared only by CLEAR or a core reset, makes
``DROPS`` read as all ones. The stop then lies in front of the status
snapshot, which has a whole cycle, and the 32 corrections use the flag's
output directly on the snapshot multiplexers' data inputs. Its only miss,
3.2 ps, ran through a spare buffer that the fanout split had put in front
of the held flag's own next state. Run 41 adds a repair round that moves a
failing path's load in front of that buffer and routes the two nets again.

3 Result of run 41
==================

The patch adds 22 registers (``peak_q`` 7, ``snapshot_q[112:118]`` 7,
``copy_q[112:118]`` 7, ``drops_held_q``) and corrects 40 register inputs
(``snapshot_q[31:0]`` with the held flag, ``prdata_q[30:24]`` with PEAK and
``prdata_q[8]`` with the version). Every correction is proved by SAT; the
patch's logic is 162 gates on spare cells, and the final netlist is
proved equal to the new synthesized netlist register by register
(``make equiv``).

::

   patch: 22 new registers, 0 removed registers, 60 copied gates, 40 rewired pins, 14 layout gates reused
   spares used: AO21x1 21, AO22x1 21, AO32x1 22, BUFx4 24, INVx2 16, NAND2x1 9, NOR2x1 17, OA21x2 13, OR2x2 19, SDFHx1 22
   cells added 0, removed 0, resized 0, moved 0; nets with changed pins 342
   repair round 1: spare_g52_ao32_0/B1 moves in front of spare_g34_buf_0

A fresh clone of commit 92a7f29 rebuilt the same final DEF byte for byte
(``make finish views``, 572 s from an empty build folder: release 1.3's
layout 180 s, synthesis 16 s, patch derivation 247 s, mapping 12 s,
wiring and routing 42 s, finish and GDS about 75 s).

4 Not Done or Unchecked
=======================

- No hold padding was needed, so the path that pads a new flop's hold
  from its group's buffer and inverters has not run.
- The shared-place search offers a new register's output and the changed
  inputs' own differences as conditions; a refused place and condition is
  not offered again, which took six proof rounds in run 40 (247 s of the
  derivation).
- The farthest pin that a used spare serves is 108.7 um away (a fanout
  buffer of a ``u_cdc`` net that the snapshot corrections read); timing
  holds, but the wire is long.

5 Sign-off
==========

Run 42 ran the sign-off's frozen, slack and electrical checks alone on the
layout of run 40 with one repair round (the layout of run 41): frozen 5 of
5, setup +5.47 ps at SS, hold +5.61 ps at FF, 356 nets rerouted.

Run 43 cloned commit 182f575 into an empty folder, built it (``make finish
views``, 14 min), pulled the testbench, the DROPS preset check and the
planted faults up to commit 47bb0dc (no stage of the layout changed), and
ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty home folder,
from 04:36 to 06:15 (about 5,900 s, beside the CI run below). Its final
DEF is byte for byte run 41's. Lines of its log:

.. code-block:: text

   PASS frozen table: signoff/cid.eco.toml matches the ECO
   PASS  frozen       5 of 5 items passed, 343 s
   PASS  lvs          7 of 7 items passed, 478 s
   FAIL  crossings    5 of 6 items passed, 1258 s
           fail unlisted/func: 7 crossings with no [[crossing]] entry: spare_g33_flop_0 (clk_core)
           to spare_g42_flop_0 (pclk), spare_g57_flop_0 (clk_core) to spare_g34_flop_1 (pclk), ...
   PASS  equiv        6 of 6 items passed, 1803 s
   PASS  slack        36 of 36 items passed, 2167 s
   PASS  bench        16 of 16 items passed, 3695 s
   PASS  rtl          6 of 6 items passed, 3802 s
   PASS  gatesim      24 of 24 items passed, 4685 s
   PASS  drc          3 of 3 items passed, 5051 s
   PASS  mutants      2 of 2 items passed, 5393 s
   PASS  faults       4 of 4 items passed, 571 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cid (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, levels, record

The crossing check failed on the seven status snapshot bits that the
change put on spare flops: the qualified crossing names
``u_cdc.snapshot_q``, and the spare flops keep their own names. The
frozen table's generator now adds those flops, read from the record of
used spares, to a crossing of the same scheme (commit 70c42e6), and the
crossing check alone then passed on the same layout:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 132 s

Because the sign-off failed, ``make signoff`` stopped before the
project's checks. They ran on the build of the working tree, whose final
DEF is byte for byte run 43's, and all passed, ``check-masks`` and
``check-drops-preset`` among them:

.. code-block:: text

   PASS spares: 92 groups, 1,380 cells, 1.80% of placed cells (1% to 2%), ... 184 used, farthest site
        from an unused spare 15.82 um, farthest pin served by a used spare 108.70 um
   PASS hold_agreement: worst loss 2.50 ps within the margin of 7.0 ps
   PASS scan_shift: 16 chains of 302 to 904 registers, 1892 bits checked, 0 errors
   PASS views_scan: start, stop, order, clock, length and inversions as traced in the netlist; ...
   PASS masks: no layer below M1 and no V0 differs; 42 layers compared, 17 held, 12 changed masks
        (20/0 M2 drawing, 21/0 V1 drawing, ..., 70/0 M7 drawing)
   PASS drops_preset: DROPS preset to fffffffd, 11 windows dropped after it, DROPS read ffffffff

A clean clone of commit 70c42e6 passed ``.ci/run`` with an empty home
folder in 3,816 s, beside run 43; the clone rebuilt release 1.3's layout
for its flow stage.

The figures of release 1.3 (run 30) and release 1.4 (run 43) are compared
below, all from the sign-off command's report but the hold cells and
masks, which the project's checks give.

===================================  ===============  ===============  ============
Figure                               Run 30 (1.3)     Run 43 (1.4)     Change
===================================  ===============  ===============  ============
placed cells                         76,855           76,855           0
cells added, removed, resized,       not applicable   0, 0, 0, 0
moved
nets rerouted                        not applicable   356
spare cells used                     0                184 of 1,380
synthesized cells                    63,861           64,317           +456
registers                            13,574           13,596           +22
cell area                            11,840.8 um2     11,840.8 um2     0
power, workload                      99.69 mW         99.75 mW         +0.06 mW
leakage, all cells (TT)              1.780 mW         1.780 mW
setup slack, SS                      +28.7 ps         +5.5 ps          -23.2 ps
setup slack, shift, SS               +259.8 ps        +164.3 ps        -95.5 ps
hold slack, FF                       +5.6 ps          +5.6 ps          0
hold slack, shift, FF                +5.6 ps          +5.6 ps          0
clk_core chains                      874 to 902       875 to 904
pclk chain                           295              302
wire length                          388,327 um       398,403 um       +2.6%
vias                                 674,667          679,120          +0.7%
hold cells (check-hold-buffers)      3,978            3,978            0
static IR drop                       0.31%            0.31%
clock skew, clk_core                 15.7 ps          18.7 ps          +3.0 ps
changed masks                        not applicable   M2 to M7, V1 to V6
mutants caught, all                  26 of 30         26 of 30
mutants caught, control              17 of 20         17 of 20
flow time                            208 s            572 s from an empty folder
===================================  ===============  ===============  ============

The worst setup path at SS runs from the core reset's synchronizer
through its repair buffers and three spare cells (AO32x1, BUFx4, AO32x1)
into the spare flop of ``peak_q[1]`` (+5.5 ps). The shift-mode setup worst path is
``apb_penable`` into ``u_regs.prdata_q[25]`` through the spare OA21x2 of
the PEAK correction (+164.3 ps). The synthesized cell count is that of the
new RTL's netlist, which equivalence compares; the layout has none of its
new cells, since the patch is on spares. The clock skew grew by 3 ps with
22 new clock sinks on existing leaves. The flow time of release 1.4
includes the rebuild of release 1.3's layout (180 s); the patch itself
takes about 390 s.

6 Release Sign-off
==================

Run 44 runs ``make signoff-release`` in run 43's clone after pulling the
release commit 17514f9, which adds the crossing entries and run 43's
figures; no stage of the layout ran again. It ran from 06:20 to 07:50. Lines of
its log:

.. code-block:: text

   signoff run signoff/cid.toml --release --out build/signoff/release -j 4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 336 s
   PASS  crossings    7 of 7 items passed, 648 s
   PASS  slack        36 of 36 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 4599 s
   PASS  mutants      2 of 2 items passed, 4912 s
   PASS  faults       4 of 4 items passed, 516 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid: 31 passed; not applicable: antenna, rebuilt, levels

Every check passed under the release bars, the crossing check included, and every recorded figure came out within 2% of run 43's.
