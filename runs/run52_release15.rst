============================================================
Runs 52 to 59: Release 1.5 of cid and the New Layout of cid3
============================================================

Release 1.5 mends three faults in both blocks: a delta that the DELTA
register accepted let u leave Q1.17 with full-scale decisions, a status
copy taken in the cycle after a clear read PEAK 0 beside LEVEL 64, and no
mode timed ``scan_en`` against its 5.0 ns budget. The RTL refuses a delta
above 0.25 and loads PEAK with the level on a clear, and shift mode times
``scan_en`` to every SE and TE pin. Run 52 tried the change in metal alone
on release 1.3's layout, as release 1.4 was made, and missed setup. Runs
53 and 54 lay both blocks out from synthesis in their frozen outlines,
run 55 settled the shift-mode constraints at sign-off timing, and runs 56
to 59 are the whole sign-offs. Every layout used eight threads
(``FLOW_THREADS=8``, the default).

1 Metal-only Attempt (Run 52)
=============================

``make FLOW_MODE=metal`` on release 1.3's layout (commit 0632fe8) first
stopped in the patch derivation with a Python error. After twelve refused
rounds of shared places the script asks for corrections without them, but
a local set named like the argument that turns them off kept them on. The
set was renamed (commit 0acb338), and the derivation then gave a patch of
253 cells on spares (release 1.4: 184), among them 37 inverters, 35
NOR2, 29 OA21, 11 OR2, 9 NAND2, 2 XOR2 and the 22 spare flops of release
1.4's registers.
Wired and routed, it missed setup by 201.9 ps at SS::

   Startpoint: u_core_reset_sync.sync_q$_DFF_P_
   Endpoint:   spare_g47_flop_1
     ...  spare_g57_nand2_0/Y   849.75
          spare_g33_ao21_0/Y    929.45
          spare_g56_ao32_0/Y   1054.09
          spare_g57_ao32_0/Y   1148.02
     -201.90 slack (VIOLATED)

The core reset now reaches the peak register's load through four spare
gates in a row, about 100 ps each, and a metal-only repair can only move
loads in front of buffers. The change was therefore laid out from
synthesis.

2 Layouts from Synthesis (Runs 53 and 54)
=========================================

``make`` (now ``FLOW_MODE=full``) and ``make cid3`` laid out the mended RTL
in the frozen outlines, with the flow reading ``scan_en`` at its budget's
minimum delay for hold repair. Each flow took about two minutes from
synthesis to GDS. The figures are the flow's own, at global route and on
the final database.

====  =====  ===================  ===================  ========  ==========
Run   Block  Setup, groute/final  Hold, groute/final   Overflow  Router DRC
====  =====  ===================  ===================  ========  ==========
53    cid    +19.1 / +21.0 ps     +8.5 / +2.3 ps       82        0
54    cid3   +18.6 / +19.6 ps     +7.0 / +1.9 ps       74        0
====  =====  ===================  ===================  ========  ==========

The overflow counts gcell edges over their adjusted capacity, none over
its full capacity. ``cid`` synthesized to 64,321 cells (release 1.4:
64,317) and ``cid3`` to 47,911 (run 49: 48,020). The spare planner placed
90 groups of 1,350 cells in ``cid`` (1.76% of the placed cells) and 78
groups of 1,170 in ``cid3`` (1.99%, against the bound of 2%).

3 Shift-mode Constraints at Sign-off Timing (Run 55)
====================================================

``signoff run --only timing`` on the layouts of runs 53 and 54 judged
four versions of ``shift.sdc``.

=======  ============================================  =====================================
Version  Change                                        Result
=======  ============================================  =====================================
1        ``scan_en`` at 5.0 ns against both clocks,    sdc fails: ``set_max_delay: 10 (at
         the other clock's delay and the functional    most 0.74)``, the locked limit
         ports bounded to 10 ns
2        functional ports with their functional        sdc fails: no limit gives the
         budgets, the other clock's delay false        functional ports a budget in shift
                                                       mode; constrained fails: ``no bound
                                                       on the paths to`` 302 pclk and
                                                       13,331 clk_core SE pins
3        crossing bounds between the two clocks'       slack fails: hold -102.1 ps at SS,
         registers, the other clock's delay timed      ``scan_en to g_lane[4].u_lane.
                                                       product_sum_q[41]/SE``, the pclk
                                                       delay at clk_core registers
4        as 3, with the other clock's delay off the    every timing check passes on both
         hold check, functional ports bounded to       blocks
         740 ps
=======  ============================================  =====================================

Version 4 is the committed one. In shift mode ``cid`` reads setup +239.6
ps at SS (the 740 ps bound of the APB inputs) and the same hold as in
functional mode. ``check-scan-enable`` reads, on ``cid``, 13,633 enable
pins (37 of them clock gates) timed from ``scan_en`` with setup at least
+3,608.6 ps and hold at least +21.3 ps (FF), and on ``cid3`` 11,269 pins
(34 clock gates) with hold at least +32.2 ps.

4 Whole Sign-offs
=================

Run 56 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 70318cf with an empty home folder, at four jobs. Its layout came
out byte for byte that of run 53 (the same SHA-256 of the final DEF and
netlist), and it took 67 minutes with the flow. Its summary::

   PASS  equiv        6 of 6 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 201 s
   FAIL  crossings    7 of 8 items passed, 254 s
           fail unlisted/shift: 993 crossings with no [[crossing]] entry: apb_paddr[5]
           (asynchronous) to u_regs.skew1_q[5] (pclk), ...
   PASS  slack        36 of 36 items passed, 1779 s
   PASS  power        4 of 4 items passed, 1986 s
   PASS  coverage     3 of 3 items passed, 2321 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  bench        16 of 16 items passed, 2499 s
   PASS  constrained  19 of 19 items passed, 2500 s
   PASS  gatesim      24 of 24 items passed, 2782 s
   PASS  drc          3 of 3 items passed, 2836 s
   PASS  mutants      2 of 2 items passed, 3059 s
   PASS  faults       6 of 6 items passed, 293 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cid (not signed off): 28 passed; failed: crossings

With ``scan_en`` free in shift mode, the functional inputs reach their
registers through the D pins, and shift mode bounds them without an input
delay, so the crossing check took them as asynchronous. Commit da50f82
lists them as static in shift mode alone, and ``--only crossings`` on the
same layout then passed (8 of 8). No other check failed.

The mutant draw of the new RTL left three survivors over all modules: the
clear value of ``DROPS`` bit 25 stuck at 0 (reached only after 2^25
drops), a bit of the saturated value of a lane's P update
(``cid_lane.sv``, line 401), and bit 43 of a compressor level of a lane's
product; one more was proved equivalent. The three control survivors
are those that ``make proofs`` answers. After run 56, commit 49fa424
planted the ``DROPS`` survivor as a fault that ``check-drops-preset``
catches (``DROPS holds fdfffffd``), and commit 0fffa58 proved the other
two equivalent (``lane_saturate``, ``product_sign``); ``make proofs``
then closed all seven proofs on this RTL with each false property
rejected (``proofs/README.rst``).

Run 57 is ``make signoff-cid3 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 380d961 with an empty home folder, at four jobs, beside a CI
run. Its layout came out byte for byte that of run 54, and it ended::

   PASS  crossings    9 of 9 items passed, 197 s
   PASS  slack        36 of 36 items passed, 1169 s
   PASS  constrained  19 of 19 items passed, 1704 s
   PASS  bench        16 of 16 items passed, 1932 s
   PASS  mutants      2 of 2 items passed, 2285 s
   PASS  faults       2 of 2 items passed, 252 s
   SIGNOFF PASS cid3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its mutant survivors are run 49's two: the test enable of a bank's read
gate inverted, and ``start_pass`` stuck at 0 for ``token_bank_q``.

The figures of the two blocks are listed below, against their runs
before this change (run 43 for ``cid``, run 49 for ``cid3``).

==============================  ==============  ==============  ==============  ==============
Figure                          cid, run 43     cid, run 56     cid3, run 49    cid3, run 57
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +5.5 ps         +29.6 ps        +11.8 ps        +27.7 ps
hold slack, FF                  +5.6 ps         +0.9 ps         +2.5 ps         +5.5 ps
setup slack, shift, SS          +164.3 ps       +239.6 ps       +274.5 ps       +275.9 ps
synthesized cells               64,317          64,321          48,020          47,911
cell area                       11,840.8 um2    11,897.1 um2    9,116.2 um2     9,091.4 um2
power, workload at TT           99.75 mW        100.27 mW       75.21 mW        75.22 mW
static IR drop                  0.31%           0.31%           0.34%           0.32%
wire length                     398,403 um      384,852 um      307,138 um      301,628 um
timed endpoints                 56,774          70,408          47,438          58,708
exceptions                      22              23              22              23
mutants, all and control        26/30, 17/20    27/30, 17/20    29/30, 19/20    29/30, 19/20
==============================  ==============  ==============  ==============  ==============

The timed endpoints grow by the enable pins that shift mode now times from
``scan_en``, 13,633 on ``cid`` and 11,269 on ``cid3``, and one more on
each.

Run 58 is ``make signoff-release`` on a clean clone of commit 49fa424,
the release commit, with an empty home folder, at four jobs.

Its layout came out that of CI's clone of the same commit byte for byte
(the same SHA-256 of the final DEF and netlist), and the flow and
sign-off together took 48 minutes. Its summary::

   PASS  equiv        6 of 6 items passed, 273 s
   PASS  slack        36 of 36 items passed, 1208 s
   PASS  crossings    9 of 9 items passed, 1403 s
   PASS  bench        16 of 16 items passed, 1592 s
   PASS  gatesim      24 of 24 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2282 s
   PASS  mutants      2 of 2 items passed, 2474 s
   PASS  faults       7 of 7 items passed, 256 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its slack is run 56's at every corner and mode (setup +29.6, +114.6 and
+142.2 ps at SS, TT and FF; hold +18.0, +10.6 and +0.9 ps; shift setup
+239.6 ps at SS), and the record check passed 18 of 18 items, every
figure within its bound of run 56's. Its worst setup path at SS is
``u_scalar.x_q[19]`` to ``u_scalar.carry_q[18]`` (+29.6 ps); it read a
clock latency of 268.8 ps and a skew of 20.8 ps on ``clk_core``, 673,755
vias, and the DRC deck ran on 55 of the die's 273 windows, as in every
sign-off (``--seed`` draws others). The seventh fault, ``drops_bit25_low``,
ended as the others of ``DROPS``: ``the command exited with 2 and
printed 'FAIL drops_preset'``.

Run 59 is ``make signoff-release-cid3`` on a clean clone of commit
57164f1 with an empty home folder, at four jobs: the derivative's
release bars, which no earlier run had applied. After run 57's commit
only documents, records, the proofs and ``cid``'s sign-off configuration
changed, and its recorded figures equal run 57's. It ended::

   PASS  crossings    9 of 9 items passed, 593 s
   PASS  slack        36 of 36 items passed, 652 s
   PASS  constrained  19 of 19 items passed, 1530 s
   PASS  bench        16 of 16 items passed, 1642 s
   PASS  gatesim      24 of 24 items passed, 1941 s
   PASS  mutants      2 of 2 items passed, 2034 s
   PASS  faults       2 of 2 items passed, 222 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its setup slack is +27.7, +96.3 and +129.4 ps at SS, TT and FF, hold
+22.7, +11.0 and +5.5 ps, and shift setup +275.9 ps at SS; clock latency
269.6 ps and skew 14.1 ps on ``clk_core``, 511,352 vias. ``cid3`` has no
release number, so the run signs off the layout but names no release.

5 Project Checks
================

``make checks`` in run 58's clone (commit 49fa424, on the release
layout) and ``make checks-cid3`` in run 59's clone (commit 57164f1)
passed every check, with the timing models at all three corners: 16 for
``cid`` (``check-masks`` serves a metal-only change and is left out) and
16 for ``cid3``. The new ``check-scan-enable`` failed on release 1.4's
shift constraints (none of the 13,633 enable pins timed) and passes on
the new ones. ``check-views-liberty`` failed on a model without
``scan_en``'s arcs and on model constraints that hold it. The mended
``check-xprop`` fails on its old configuration, whose DELTA of 1.0 the
register now refuses. The figures that changed most are listed below.

========================  ==================================  ==================================
Check                     cid (run 58's clone)                cid3 (run 59's clone)
========================  ==================================  ==================================
``check-scan-enable``     13,633 pins, 37 clock gates; hold   11,269 pins, 34 clock gates; hold
                          +21.3 ps (FF), setup +3,608.6 ps    +32.2 ps (FF), setup +3,744.9 ps
``check-hold-buffers``    3,366 (release 1.4: 3,978)          3,215 (run 49: 3,175)
``check-hold-agreement``  worst loss 6.63 ps of 7.0           worst loss 3.18 ps of 7.0
``check-spares``          1,350 cells, 90 groups, 1.76%       1,170 cells, 78 groups, 1.99%
``check-views-liberty``   0.29 ps optimistic, 14.82 ps        0.25 ps optimistic, 18.87 ps
                          pessimistic                         pessimistic
``check-views-sdc``       0.156 ps                            1.025 ps
========================  ==================================  ==================================

6 CI
====

``.ci/run`` on a clean clone of commit 49fa424 (the release commit) with
an empty home folder passed in 1,399 s (``cid`` 1,375 s, ``cid3`` 1,253
s; the function checks 864 and 743 s), beside run 58. CI of commit
380d961 passed in 1,538 s beside run 57. An earlier CI of commit
7efe6e4 passed in 1,821 s beside run 56; at that
commit ``check-xprop`` still wrote a DELTA of 1.0, which the register
refused without failing the check (mended in commit ee76a34).

7 Not Done
==========

- No sign-off bench test catches the three datapath mutant survivors
  of ``cid``: one is caught by ``check-drops-preset`` outside the
  bench, and two are proved equivalent.
- The pin placement of release 1.4 was not kept; 307 pins moved.
- The derivative's floorplan faults F1 to F5 (design review, section 8)
  were left as they are.
- No metal-only path was found for the three mends; the spare mapper was
  not taught to break the chain of four spare gates of run 52.
