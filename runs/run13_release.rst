==========================================================
Run 13: Release Sign-off of Release 1.0
==========================================================

Run 13 applied the release bars (``make signoff-release``, which runs
``signoff run --release``) to the build of run 12, in the same clean
checkout of commit a478b0a, right after it. Under these bars nothing may
be open, and extra benches do not count; the project has neither. The
report marks the run as a release run. It took
4,360 s with four cores and ended SIGNOFF PASS, with the record check passing
18 of 18 figures against ``runs/signoff.csv`` from run 12.

::

   PASS  slack        36 of 36 items passed, 2545 s
   PASS  ir           2 of 2 items passed, 3152 s
   PASS  gatesim      24 of 24 items passed, 3706 s
   PASS  drc          3 of 3 items passed, 4003 s
   PASS  mutants      2 of 2 items passed, 4344 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 12, since it judged the same files and
build. The points that the sign-off leaves unchecked are those of run 12
(``runs/run12_signoff.rst``, section 4).
