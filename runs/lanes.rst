==========================================================
Run 11: The Testbench at 3, 4 and 12 Lanes
==========================================================

The RTL accepts 3, 4, 6 and 12 lanes, but the testbench's vectors were
written for six. Run 11 ran every testbench run of the sign-off
configuration on the RTL at three, four and twelve lanes, against vectors
paced for each count, and held the measured update interval to the
specification's bound of 648/N + 42 cycles. Every run passed at every
count, and every interval is within its bound. No layout was made at these
counts.

The run was made on the files of commit b08d4e5 with the command below.
It took under two minutes in the simulator of ``tools/``, which runs
in four states.

::

   make lanes

1 Results
=========

The results by lane count are listed below. The interval is the workload's
``FIGURE update_cycles``, the longest time between two kernels from the
third update on with ``krn_ready`` high. The window period is that of the
workload's vectors at that count.

=====  ===========  =========  =====  =============  ==================================
Lanes  Runs passed  Interval   Bound  Window period  Runs paced for the count
=====  ===========  =========  =====  =============  ==================================
3      12 of 12     236        258    128            ``apb_reset``, ``rounding``
4      12 of 12     182        204    128            ``apb_reset``, ``rounding``
12     12 of 12     74         96     54             ``workload``
=====  ===========  =========  =====  =============  ==================================

The intervals equal the specification's figures for the RTL's depths,
648/N + 20 cycles. All twelve runs were used at every count. The
``overflow`` run, which fills the queue and measures the rate at a full
queue, also holds at other counts, because its windows from the 65th on
are equal and it takes its bound from the lane count that the ID register
reports. It dropped 29, 27 and 14 windows at 3, 4 and 12 lanes, read a
queue level of 64, and its longest interval was 236, 182 and 74 cycles.

2 Pacing
========

Before pacing, the six-lane vectors failed at three and four lanes and gave
a meaningless interval at twelve. The lines below are from the same target
run on the committed vectors.

::

   ERROR apb_reset: APB reset: DROPS 2, expected 0
   ERROR rounding: rounding experiment 8: DROPS 7, expected 0      (3 lanes)
   ERROR rounding: rounding experiment 8: DROPS 1, expected 0      (4 lanes)
   FAIL lanes 12: 12 of 12 runs passed, update interval 128 cycles (bound 96,
     windows every 128 cycles); update interval 128 cycles above the bound of 96

``apb_reset`` sends 80 windows 40 cycles apart, and the last experiment of
``rounding`` 92 windows 53 cycles apart, faster than three or four lanes
take them, so the queue overran. At twelve lanes the workload's windows
came every 128 cycles, slower than the engine, so the interval measured
the stream.

The generator now paces the windows for a lane count and keeps every
window and kernel. The changes are listed below.

=====  ===============  ==============================================
Lanes  Run              Change
=====  ===============  ==============================================
3      ``apb_reset``    decimation 252 in place of 160
3      ``rounding``     35 more idle cycles before each window of
                        experiment 8
4      ``apb_reset``    decimation 200 in place of 160
4      ``rounding``     17 more idle cycles before each window of
                        experiment 8
12     ``workload``     decimation 216 in place of 512
=====  ===============  ==============================================

The same target at six lanes (``make lanes LANES_COUNTS=6``) paced the
workload to windows every 108 cycles and measured 128 cycles, so the
six-lane figure of sign-off run 10 is the engine's own interval and not
only the window rate of its vectors.

3 Sign-off Bench
================

The testbench file was not changed. A wrapper written into each count's
build folder sets ``LANES`` by a hierarchical ``defparam``, so the
sign-off bench still instantiates ``cid`` without overrides. The sign-off
run ``signoff run signoff/cid.toml --only design,bench,coverage`` passed on
commit b08d4e5 with ``bench_lanes=6`` and ``bench_update_cycles=128``, and
its twelve logs equal those of the same run before these changes apart
from the simulator's timing lines.

4 Not Checked
=============

- At twelve lanes the vectors no longer show every rounding fault of a
  single lane. The generator's fault classes for a wrong tie in one lane
  and entry were run by hand with each lane's rows taken for the lane
  count. At three and four lanes the workload and ``apb_reset`` still
  expose every one. At twelve lanes the workload's kernels equal the
  model's with a wrong tie of forgetting in lane 0 (entry 0) or of the P
  update in lane 7 (entry 0) or lane 8 (both entries), and those of
  ``apb_reset`` equal the model's with a lost sticky bit in five lane and
  entry pairs. A pass at twelve lanes does not rule these faults out.
- The lane-count runs used the simulator of ``tools/`` alone. Verilator,
  which the sign-off command runs, refuses a hierarchical ``defparam``, so
  it ran only the six-lane bench.
- No synthesis, layout or timing was run at 3, 4 or 12 lanes. The
  floorplan script places six lanes only.
- The queue's peak is estimated by the generator, not measured. Every run
  but ``overflow`` checks ``DROPS`` at zero, and none dropped a window.

5 INIT with CLEAR at Other Lane Counts
======================================

Experiment 13 of ``init_restart`` writes INIT and CLEAR in one CTRL write
while windows arrive. When it was added, ``make lanes`` failed at three and
twelve lanes and passed at four and six. The lines below are from the
logs of that target on commit f95a9c2.

::

   lanes 3:  ERROR init_restart: INIT and CLEAR in one write during a pass:
             0 kernels after init, at least 8 expected
   lanes 12: ERROR init_restart: INIT and CLEAR in one write during a pass:
             WINDOWS 28 with 28 windows after init leaves 0 between CLEAR
             and init, 1 to 6 expected

5.1 Cause
---------

The experiment was sized for six lanes. It wrote the command 10 cycles
after the first beat of kernel 2, which comes 27 cycles into update pass 2,
and played a stream of 700 cycles with a window every 17 cycles. The
cycles of each event were taken from a scratch copy of the bench that
printed the sequencer's passes, the queue's writes and the command's
arrival in the core. That copy was not committed. The table below counts
cycles from the experiment's first stream cycle.

=====  ============  ===============  ==========  =========  ===========  ==============
Lanes  Update pass   Kernel 2, first  Command in  Init acts  Windows      Kernels after
       2 starts      beat             the core                between      init (least)
=====  ============  ===============  ==========  =========  ===========  ==============
3      483           510              540         709        9            0 (8)
4      376           403              433         548        6            8 (8)
6      268           295              325         386        4            18 (8)
12     160           187              217         224        0            27 (8)
=====  ============  ===============  ==========  =========  ===========  ==============

At three lanes the pass in flight drained 169 cycles after the command
arrived, 9 cycles after the stream had ended, so no window followed init.
At twelve lanes the command arrived 7 cycles before the pass drained,
less than one window period, so no window fell between CLEAR and init. In
both cases CLEAR acted at once, init acted when the pass in flight had
drained, and every window written between them stayed counted, as the
interface specification states. Neither is an RTL fault. Four lanes passed
with no margin, because init acted at stream cycle 548 and the experiment
counted its least number of kernels from cycle 550.

5.2 Fix
-------

Windows 1 and 2 of the experiment now each follow a gap of 298 cycles,
longer than the update interval's bound at any lane count, so the engine
waits for window 3 and update pass 2 starts when it arrives. The write
goes at stream cycle 618, eight cycles after window 3, instead of after a
kernel. The stream is constant from window 3 on and runs to cycle 1116.
The bench now requires exactly one kernel to have started at the write and
exactly two kernels before init, where it allowed two or three before. The
other checks are unchanged. The vectors' description is in Testbench
Vectors, section 3.

5.3 Results
-----------

The results below come from commit 0abc684, with the command below, which
adds six lanes to the target's counts.

::

   make lanes LANES_COUNTS="3 4 6 12"

Every count passed 12 of 12 runs, with update intervals of 236, 182, 128
and 74 cycles against bounds of 258, 204, 150 and 96. The experiment's
events are listed below, counted as in section 5.1. The upper limit on the
windows between CLEAR and init is one update interval's windows at the
bound.

=====  ============  ==========  =========  ===========  ==============
Lanes  Update pass   Command in  Init acts  Windows      Kernels after
       2 starts      the core               between      init (least)
=====  ============  ==========  =========  ===========  ==============
3      617           638         843        12 (1-16)    15 (11)
4      618           638         790        9 (1-13)     18 (11)
6      618           638         736        6 (1-9)      22 (11)
12     618           638         682        3 (1-6)      25 (11)
=====  ============  ==========  =========  ===========  ==============

The sign-off run ``signoff run signoff/cid.toml --only design,bench,coverage
-j 4`` passed on the same commit with ``bench_lanes=6`` and
``bench_update_cycles=128``, 100% of lines and branches, and 2.5 s of
simulation for all twelve runs. ``python3 model/cases.py --check`` and
``python3 model/selftest.py`` passed.

The check was seen to fail on these scratch inputs: the write moved 60
cycles earlier, before window 3 (one kernel before init and no window
between, at six and twelve lanes), and 60 cycles later (two kernels started
at the write, at six lanes), MINIMUM set to 40, one digit changed in the
first kernel after init, and an RTL copy whose WINDOWS and DROPS counters
are also cleared by init (no window between, at six and twelve lanes).

5.4 Not Checked
---------------

- The write must reach the core early in update pass 2. The margin was
  seen only as measured: the command arrived 20 cycles after the pass
  started, and 44 cycles before init at twelve lanes. A design with a much
  longer APB or handshake latency would fail the kernel count or the
  window count, not pass them silently.
- The mutant check was not run with the new vectors, so the survivors in
  ``signoff/pending`` were not compared.
- As in run 11, the simulator of ``tools/`` alone ran three, four and twelve
  lanes.

6 The Adaptation Hold at Other Lane Counts
==========================================

Release 1.2 adds HOLD to the RTL and its checks to the ``windows``,
``overflow``, ``init_prime``, ``core_reset``, ``apb_reset`` and
``apb_errors`` runs (Testbench Vectors, section 4). The target was run on
commit 0a849e5 with the command below and passed at every count.

::

   make lanes

The results by lane count are listed below. The pacing is the one of
section 2. No hold experiment needed pacing at any count.

=====  ===========  ========  =====  ==================================
Lanes  Runs passed  Interval  Bound  Runs paced for the count
=====  ===========  ========  =====  ==================================
3      12 of 12     236       258    ``apb_reset``, ``rounding``
4      12 of 12     182       204    ``apb_reset``, ``rounding``
12     12 of 12     74        96     ``workload``
=====  ===========  ========  =====  ==================================

The hold checks printed the figures below. The six-lane row comes from the
bench of the sign-off run ``--only lock,design,bench,mutants,coverage`` on
commit e13e008, which has the same testbench and vectors. The release is
counted in stream cycles from the completion of the write of HOLD = 0 to
the cycle of the one candidate that matched. The vectors allow it 8 to 48
cycles from the start of the write, and it came 17 to 18 cycles after the
start at every count. The overflow columns give STATUS LEVEL, WINDOWS and
DROPS read while held, with the queue full when HOLD was written.

=====  =======  ==========  ======================  ===========  ================
Lanes  Release  LEVEL held  WINDOWS and DROPS held  DROPS total  Longest interval
=====  =======  ==========  ======================  ===========  ================
3      7        63          72 and 41               57           236
4      8        62          74 and 39               53           182
6      8        62          79 and 34               45           128
12     8        60          89 and 24               26           74
=====  =======  ==========  ======================  ===========  ================

While held, WINDOWS and DROPS stood still at every count. After the
release they rose by exactly the 23 windows that the stream sends after
it, and before it they added up to 113, within the plan's range of 111
to 123.

6.1 Not Checked
---------------

- The simulator of ``tools/`` alone ran three, four and twelve lanes, as
  in run 11.
- The window of 8 to 48 cycles in which a HOLD write must reach capture is
  the testbench's allowance for the bus and the configuration handshake.
  The specification states no such latency. A slower design fails the
  ``windows`` run with no matching candidate.
- The generator's checks that a wrong capture matches no candidate depend
  only on the stream, not on the lane count, and were not repeated per
  count.
