==========================================================
Run 19: Release Sign-off of Release 1.1
==========================================================

Run 19 is ``make signoff-release`` on a fresh clone of commit e69c769 with
an empty build folder. It rebuilt synthesis, the layout and the views, and
applied the release bars (``signoff run --release``), under which nothing
may be open. The routed DEF is byte for byte the one of run 18 (and of
flow run 15). It took 3,873 s with four cores, beside a CI run of the same
commit, and ended SIGNOFF PASS. Its record check passed 18 of 18 items,
which hold all 16 figures of ``runs/signoff.csv`` from run 18.

::

   PASS  slack        36 of 36 items passed, 1859 s
   PASS  ir           2 of 2 items passed, 2714 s
   PASS  gatesim      24 of 24 items passed, 3375 s
   PASS  drc          3 of 3 items passed, 3564 s
   PASS  mutants      2 of 2 items passed, 3873 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 18. The mutant check caught 26 of 30 and
16 of 20 again, with the same eight survivors (run 18 record, section 3).
The CI run of commit e69c769 beside it (``.ci/run`` on a fresh clone, with
an empty home folder) passed in 2,155 s, every project check included.
The points that the sign-off leaves unchecked are those of run 18
(``runs/run18_signoff.rst``, section 4).
