==========================================================
Run 10: Whole Sign-off of the First Full Pass
==========================================================

Run 10 is the first whole sign-off run, on the layout of flow run 9 and the
files of commit 014a7aa, both modes at the slow, typical and fast corners,
with four cores. It took 3,411 s to its last check. It ended SIGNOFF FAIL
on one check, ``record``, because ``runs/signoff.csv`` did not exist yet,
with the mutant check open. Every other check passed or had nothing to
judge.

::

   PASS  slack        36 of 36 items passed, 1112 s
   PASS  clocks       16 of 16 items passed, 2831 s
   PASS  ir           2 of 2 items passed, 2850 s
   PASS  gatesim      24 of 24 items passed, 3199 s
   PASS  drc          3 of 3 items passed, 3411 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cid: run once with --record, and commit it
   SIGNOFF FAIL cid (not signed off): 27 passed; failed: record; open: mutants

The main figures are below.

==========================  ================  ==============================
Figure                      Value             Limit
==========================  ================  ==============================
setup slack, SS             +26.6 ps          0
setup slack, shift, SS      +224.6 ps         0
hold slack, FF              +7.5 ps           0
clock skew, clk_core        13.2 ps
clock slew at registers     23.5 ps           60 ps
port skew                   5.1 ps
power, workload             100.9 mW
of which macros             54.7 mW
static IR drop              0.36% (2.5 mV)    3%
placed cells                80,819
synthesized cells           64,320
utilization (with taps)     70.1%
wire length                 387,289 um
router violations           0                 0
DRC violations              0                 0
update cycles               128               150
lines and branches covered  100%, 100%        90%
mutants caught              83%, 80%          85%, 70%
==========================  ================  ==============================

The five survivors of the mutant draw over all modules are the DROPS bit
25 (reached only after 2^25 drops), bit 9 of the P' saturation value
(always saturated again by forgetting), bit 1 of a lane's bank select
(constant with two banks a lane), a carry-save sign bit of a lane's
product (constant), and lane 4's first-stage valid after reset (overwritten
by the init that must follow). No short test reaches them, and the draw and
the design stay as they are. The item is listed in ``signoff/pending``.

The DRC deck ran on a sample of 55 windows, and its 99,789 markers in rules
that stock blocks also break were not judged. The power and IR drop rest on
the macros' typical views and the specified macro power, so they are
estimates. The figures were then written to ``runs/signoff.csv`` by a run
of the figure-giving checks with ``--record``.
