==========================================================
Runs 45 to 50: The Three-Lane Derivative cid3
==========================================================

The derivative ``cid3`` is the shared RTL at three lanes with its own
outline and floorplan (specification, section 12). Runs 45 to 48 took it
from its first synthesis through global routing, detailed routing and
sign-off timing, and run 49 is its first whole sign-off from a clean
checkout. Run 50 tried a fix that a review of the built floorplan
asked for, and was taken back. Every run used eight threads for the layout
(``make BLOCK=cid3 FLOW_THREADS=8``), except runs 45 to 47 to global
route, which used four.

1 Outline
=========

The first synthesis of ``cid3`` (run 45) gave 48,020 standard cells and
the 13 macros, 11,235 of the cells registers, and 7,247 um2 of standard
cells. After the scan swap and the
port buffers the floorplan stage counted 8,088.9 um2 of cells and 4,365.1
um2 of macros, and derived the outline below by the rule of the
specification's outline section. The outline was then frozen in the
flow's settings (408 rows of 3,318 sites).

=========================  ====================================
Item                       Figure
=========================  ====================================
core target at 63%         19,768.2 um2
core                       179.172 x 110.160 um
die                        183.492 x 114.480 um, ratio 1.603
die area                   21,006.2 um2 (cid: 25,159.5 um2)
starting utilization       63.1%
=========================  ====================================

2 Floorplan and Global Route
============================

Run 45 placed the plan's first floorplan: the three lanes and the queue in
the south band, each lane's four banks in two facing stacks with the lower
bank flipped, and an 8 um channel at the queue's pin edge. Placement met
setup with the flow's 10 ps margin, and global route met setup and hold,
but 358 gcell edges exceeded their adjusted capacity, by 419 tracks. The
congestion report put 200 of them in x 80 to 90 um, over lane 1's east
stack beside the queue, and the rest at the middle of each lane's
datapath. The nets there were the queue's write data, driven by hold
buffers and by capture's window registers placed at x = 80 um, in lane
1's datapath::

   net13671: hold16815/Y@79.866,32.94  u_cid.u_queue.u_ram.u_ram/wd_in[71]@101.736,8.64
   net4835:  rebuffer4835/Y@81.486,27.0  u_cid.u_capture.window_q[35]/SE@80.352,29.7 ...

The 8 um channel was narrower than the shortest row piece that keeps its
taps, so it had no rows, and the placer put the queue's registers and
buffers in the nearest rows, across the stack. Run 46 widened the channel
to 14.04 um, which gives it rows, and made the derivative's global
placement routability driven. The overflow fell to 94 edges, almost all
at the middle of each lane's datapath, where the read data of four banks
(256 pins a lane) enter. Run 47 held the cells in that band to 45%
density during global placement; 73 edges remained over their adjusted
capacity by one or two tracks, none over its full capacity ("all have
free tracks"), 27 of them partial gcells at macro edges.

=====  ====================================  =====  ======  =========
Run    Change                                Edges  Tracks  Hold (ps)
=====  ====================================  =====  ======  =========
45     first floorplan, 8 um queue channel   358    419     +8.2
46     14.04 um channel, routability         94     96      +7.3
47     read band at 45% density              73     73      +7.7
=====  ====================================  =====  ======  =========

Run 47 was routed with that overflow left, rather than with none. The
router ended with 0 violations after its sixth iteration, and the
remaining overflow was not worked on further.

3 Sign-off Timing
=================

``signoff run signoff/cid3.toml --only timing`` on run 47's layout passed
setup at every corner (+31.1 ps at SS) and failed hold on 13 sample
inputs::

   fail hold/func/FF: -0.002899 ns (at least 0), smp_data[133] to
        u_cid.u_capture.smp_data_q[133]$_DFF_P_/D; 13 of 23564 endpoints miss

The failing sample registers stood at the south edge, and their clock
arrived 13 ps after the ports' reference pin (0.1498 against
0.1366 ns at FF), while the flow's global-route view had given those
paths its full 7 ps hold margin. Run 48 repairs the derivative's clocked
inputs for hold against a minimum input delay 10 ps below the budget's,
in the flow only. The same check then passed 36 of 36 items, with setup
+11.8 ps at SS and hold +2.5 ps at FF; the flow's own criteria read setup
+12.1 ps at the slow corner and hold +4.2 ps at the fast one, with 0
router violations.

=====  ===========  ==========  ==========  =========  ==========
Run    Setup SS     Hold FF     Skew        Latency    Hold cells
=====  ===========  ==========  ==========  =========  ==========
47     +31.1 ps     -2.9 ps     24.9 ps     247 ps     3,276
48     +11.8 ps     +2.5 ps     23.2 ps     278 ps     3,175
=====  ===========  ==========  ==========  =========  ==========

Setup fell by 19 ps. The review of section 6 found the cause: run 49's
worst setup path at SS runs from ``smp_data[100]`` to
``smp_data_q[100]`` through its port buffer and four hold cells, and 130 of
the 137 sample inputs carry three to five hold cells from the margin. Only
68 of the 137 sample registers stand under the queue.

4 Whole Sign-off
================

Run 49 is the first whole sign-off of ``cid3``. It was made on a clean
clone of commit 1beacf3 with an empty home folder, by the command below,
and took 37.6 minutes, of which the sign-off command took 35.3 minutes at
four jobs.

::

   make signoff-cid3 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

The layout of that commit is byte for byte run 48's, and a rebuild at
commit 838b1a2, whose flow settings changed only in the views step, gave
the same final DEF. The verdict and the checks' lines are these::

   PASS  slack        36 of 36 items passed, 1212 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  ir           2 of 2 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  mutants      2 of 2 items passed, 2116 s
   N/A   lock         there is no ../shared/lock, so nothing was compared
   figures: bench_lanes=3 bench_update_cycles=236 synth_cells=48020 die_area_um2=21006
            core_area_um2=19738 cell_area_um2=9116.2 wire_length_um=3.0714e+05 power_mw=75.209
            period_ns=0.7407 setup_slack_ns=0.011786 hold_slack_ns=0.002492 ...
            update_cycles_over_bound=-22
   SIGNOFF PASS cid3: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which lies outside
the project's own folder; ``signoff lock`` in the work tree passed on the
same files. The goal on the die area is not yet among the locked limits,
so the outline was judged by the project's floorplan check alone. The
figures are recorded in ``runs/signoff.csv`` under ``cid3``.

=================================  ===================================
Figure                             Run 49
=================================  ===================================
setup slack, func SS / TT / FF     +11.8 / +80.3 / +118.6 ps
hold slack, func SS / TT / FF      +20.6 / +13.9 / +2.5 ps
setup slack, shift SS              +274.5 ps
clock latency, skew                277.7 ps, 23.2 ps
port skew                          8.8 ps
power at TT (workload)             75.2 mW, 40.5 mW of it the macros'
static IR drop                     0.34% (2.37 mV), VDD
DRC                                0 violations (46 of 228 windows)
mutants                            29 of 30, 19 of 20 in control logic
coverage                           100% of lines, 99.7% of branches
wire length                        307,138 um
=================================  ===================================

Two mutants survived. One inverts the test enable of a bank's read clock
gate, which only scan shift raises; the other holds the sequencer's
``start_pass`` low as the condition of ``token_bank_q``. Both are within
the bars and neither was worked on. The uncovered branch is the all-ones
arm of ``DROPS``, which only ``check-drops-preset`` reaches, as for
``cid``. Power and IR drop are estimates, because the macros have
typical views only, and the IR drop is read with the block fed at every
M9 pin shape.

5 Project Checks
================

The project's own checks ran in the same clone after run 49
(``make checks-cid3``).
The first pass stopped at ``check-spare-list``, because
``doc/cid3_spare_cells.tsv`` was not yet in commit 1beacf3, and a second
at ``check-drops-preset``, because the preset bench still named cid's
path to the queue. Both were committed (d3af766, 9bbb528), the clone was
brought to 9bbb528, whose layout is byte for byte run 49's, and every
check passed::

   PASS floorplan placed: ratio 1.603, utilization 63.1%, 349 pins, chains of 302 to 729 registers, densest bin 73.5%
   PASS floorplan routed: ratio 1.603, utilization 63.1%, 349 pins, chains of 302 to 747 registers, densest bin 76.1%
   PASS slices: 828 registers in 18 columns, largest move 0.000 um (limit 1.0 um)
   PASS cells: SLVT 1.7% of 57757 (limit 28%), synthesized 48020 cells = 0.873 of 55000 (0.75 to 1.25)
   PASS spares: 74 groups, 1,110 cells, 1.89% of placed cells (1% to 2%), farthest site 14.90 um (15 um), ...
   PASS spare_list: doc/cid3_spare_cells.tsv matches the final layout
   PASS hold_buffers: 3175 hold buffers in build/cid3/flow/final/cid3.def, at most 4700
   PASS hold_agreement: worst loss 2.70 ps within the margin of 7.0 ps
   PASS scan_shift: 16 chains of 302 to 747 registers, 1741 bits checked, 0 errors
   PASS xprop: 1466 samples, 0 unknown, init finished at 430 ns
   PASS drops_preset: DROPS preset to fffffffd, 16 windows dropped after it, DROPS read ffffffff
   PASS views_sdc: plain SDC, read without the helper, func and shift at SS, largest slack difference 1.102 ps (tolerance 3.0 ps)
   PASS views_liberty: every port, both clocks and resets, 1956 values at SS TT FF, ...
   PASS views_lef: outline 183.492 x 114.480 um, 349 of 349 signal pins on the floorplan's side and layer, ...
   PASS views_scan: start, stop, order, clock, length and inversions as traced in the netlist; 16 chains ...

Before commit 838b1a2 the constraint check failed on cid3 at 3.044 ps:
the views step had referenced the shift-mode file to the functional mean
(277.0 ps at SS), while the helper's shift-mode mean leaves out the gated
registers (274.0 ps). ``cid``'s files keep release 1.4's choice, 0.3 ps
from the shift-mode mean.

6 Review of the Built Floorplan and Run 50
==========================================

A review of run 49's floorplan, apart from its author, found six faults
(design review, section 8). The two that concern the data pins stand:
each column ascends in bit order with the upper banks' pins while the
flipped lower banks' pins descend, so all 2,016 bit pairs to the lower
banks cross, and ``write_q`` lies between the two write-data groups, up
to 23 um from a pin. The review also found that the 14.04 um queue
channel holds no rows. Run 49's floorplan DEF has no row in it, and
65 of the queue's write-data gates and 49 of the 232 window registers
stand in lane 1's datapath, as in run 45.

Run 50 widened the channel to 15.12 um, stopped the floorplan when the
channel holds no row (it stopped at 14.04 um), and removed only the
read bands' density limits after global placement. The channel got 172
rows, and against run 49:

=====================================  ==========  ==========
Figure                                 Run 49      Run 50
=====================================  ==========  ==========
global route, edges over capacity      72          47
flow setup, slow corner                +12.1 ps    +30.0 ps
flow hold, fast corner                 +4.2 ps     +6.2 ps
hold cells                             3,175       2,222
spare groups, cells                    74, 1,110   82, 1,230
spare share of placed cells            1.89%       2.08%
=====================================  ==========  ==========

Sign-off timing passed 36 of 36 items on run 50. The channel's sites,
however, needed spare groups of their own, and with fewer hold cells the
spares came to 2.08% of the placed cells, over release 1.3's bound of 2%::

   - spare cells are 2.08% of the placed standard cells, not 1% to 2%
   FAIL spares: 1 faults; 82 groups, 1,230 cells, 2.08% of placed cells (1% to 2%), ...

A trial placement with a control-unit reach of 14.5 um in place of 13 um
planned 78 groups, still near the bound, and was not pursued, because it
would tune a release rule's setting to the count. Run 50 was taken back,
and the layout, spare list and pictures stay run 49's. The next layout
change must let the spare plan cover the channel within the bound before
the channel gets its rows.

7 cid after the Derivative's Changes
====================================

Run 51 is the whole sign-off of ``cid`` at commit cf53eeb, the code of
the derivative's work with its documents, made on a clean clone with an
empty home folder by ``make signoff FLOW_THREADS=8``, without
``--record``. It rebuilt release 1.3's layout from its commit and laid
release 1.4's change into it, and its final DEF and netlist are byte for
byte those of commit 4966f83, the head before this work, built beside it.
The sign-off compared every recorded figure with ``runs/signoff.csv``::

   PASS  frozen       5 of 5 items passed, 239 s
   PASS  faults       4 of 4 items passed, 295 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=6 bench_update_cycles=128 synth_cells=64317 die_area_um2=25159 ...
            power_mw=99.753 period_ns=0.7407 setup_slack_ns=0.00547 hold_slack_ns=0.00561 ...
   SIGNOFF PASS cid: 30 passed; not applicable: lock, antenna, rebuilt, levels

The crossing check, which failed in run 43, passed 7 of 7 with the list
that commit 70c42e6 mended. The project's checks that follow in the same
command all passed with the figures of run 43, ``check-masks`` and
``check-drops-preset`` among them (hold cells 3,978, spares 1.80%, largest
slice move 0.000 um, views' constraints within 0.252 ps). The command took
73 minutes, the sign-off 55 of them at four jobs.

8 Not Done
==========

- The outline is not among the locked limits, so no sign-off goal holds
  the die area yet, and the release bars were not run.
- The sample stream's pins stand at both ends of the queue's span rather
  than under its middle, only 68 of the 137 sample registers stand under
  the queue, and the broadcast root and scalar unit were placed in the
  north-west, not above the queue as planned. Timing met, and none was
  changed.
- The faults of the review that stand (design review, section 8, F1 to
  F5) are left for the next layout change, with run 50's finding that
  the channel's rows need a spare plan within the bound.
- Hold at FF is +2.5 ps, thinner than ``cid``'s +5.6 ps.
- The hold-cell limit of release 1.1 (4,700) is ``cid``'s and was applied
  to ``cid3`` unscaled.
- The two mutant survivors were judged equivalent at three lanes by
  reasoning and simulation, not by a proof.
