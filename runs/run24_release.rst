==========================================================
Run 24: Release Sign-off of Release 1.2
==========================================================

Run 24 is ``make signoff-release`` on commit 20caee0, release 1.2, in the
clone of run 23, not in a second fresh clone. The commits between 78d4fc0 and 20caee0 change only
records, documents and pictures, so no stage ran again: every stamp held
the same content, and the routed DEF is run 21's. The sign-off command
ran under the release bars with four cores and compared its figures with
``runs/signoff.csv``, written by run 23.

It took 4,504 s and ended SIGNOFF PASS under the release bars, with
every figure within its recorded value and nothing open.

::

   PASS  frozen       6 of 6 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  slack        36 of 36 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 4211 s
   PASS  mutants      2 of 2 items passed, 4504 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 23's: setup slack +24.8 ps at SS, hold slack
+5.8 ps at FF, cell area 11,563.7 um2, workload power 100.24 mW, no start
cell moved or resized, and 1,898 nets rerouted.

A clean clone of commit 20caee0 also ran ``.ci/run`` with an empty home
folder, beside run 24, and passed in 2,834 s. It rebuilt release 1.1 from
its commit and the ECO, and its final DEF is byte for byte run 21's. The
mutant check alone took 1,390 s there with run 24 sharing the cores.
