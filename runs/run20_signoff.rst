==========================================================
Run 20: Whole Sign-off of the Head on a New Machine
==========================================================

Run 20 is ``make signoff`` on a fresh clone of commit 841be49 with an
empty build folder, on a new machine of the same kind as runs 18 and 19,
under sign-off command 1.6d. That commit holds the RTL, scripts and
settings of release 1.1 (commit e69c769) and differs from it only in
records and documents. The make command took 4,821 s: synthesis and the
flow through the final stage in 175 s (the GDS merge is not timed), the
hand-off views in 54 s, the whole sign-off with four cores in 4,059 s, and
the project's checks after it. It ended
SIGNOFF PASS, and every project check passed.

::

   signoff 1.6d: cid (block, asap7); logs in build/signoff/cid
   PASS  slack        36 of 36 items passed, 1943 s
   PASS  clocks       16 of 16 items passed, 3343 s
   PASS  gatesim      24 of 24 items passed, 3677 s
   PASS  drc          3 of 3 items passed, 3705 s
   PASS  mutants      2 of 2 items passed, 4059 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS hold_buffers: 3216 hold buffers in build/flow/final/cid.def, at most 4700
   PASS hold_agreement: worst loss 2.51 ps within the margin of 7.0 ps
   PASS scan_shift: 16 chains of 292 to 899 registers, 1822 bits checked, 0 errors
   PASS views_liberty: every port, both clocks and resets, 1956 values at SS TT FF,
        most optimistic 0.28 ps (SS late scan_out[13] on clk_core, limit 1.0),
        most pessimistic 14.28 ps (SS hold apb_pstrb[1] on pclk, limit 20.0)

The record check compared all 16 figures of ``runs/signoff.csv`` (run 18)
and found them equal: setup slack +25.1 ps at SS, hold slack +5.6 ps at
FF, 11,566 um2 of cells and 100.23 mW on the workload among them. The databases of run 18 are not on this machine, so its DEF
could not be compared byte for byte; the CI run of the same commit beside
it (``.ci/run`` on a fresh clone with an empty home folder, 1,968 s,
passed) routed a DEF byte for byte equal to this run's. The mutant check
left the eight survivors of run 18, whose reasons stand in the records of
runs 12 and 18 (section 3 of each).

Each corner's timing model is written in a session that loads that corner
alone (``flow/views.tcl``), and ``check-views-liberty`` compares each
model's port values with flat timing of the routed block at the same
corner. At FF the model was at most 0.06 ps optimistic, so no slow-corner
delay stands in the fast model.
