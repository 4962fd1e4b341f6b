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
