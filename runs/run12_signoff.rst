==========================================================
Run 12: Whole Sign-off from a Clean Checkout
==========================================================

Run 12 is the whole sign-off of commit a478b0a, from a fresh clone with an
empty build folder, so that every level was rebuilt from committed files.
It ran ``make signoff SIGNOFF_FLAGS=--record`` in 5,764 s: synthesis, the
flow to GDS (206 s), the hand-off views (67 s), the whole sign-off with
four cores and the project's own checks. It ended SIGNOFF PASS. Its
figures were written to ``runs/signoff.csv``, which the README quotes.

The sign-off took 5,002 s to its last check, against 3,411 s for run 10,
because a CI run and a mutant run shared the machine. The routed DEF is
byte for byte the one of flow run 9, since the RTL, the constraints and the
flow scripts are unchanged and the thread count is pinned. The picture
in the README (``doc/images/cid_layout.png``) therefore shows this layout.

::

   PASS  slack        36 of 36 items passed, 3192 s
   PASS  ir           2 of 2 items passed, 4251 s
   PASS  gatesim      24 of 24 items passed, 4480 s
   PASS  drc          3 of 3 items passed, 4662 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5002 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Changes since Run 10
======================

The changes between the two runs are listed below. None of them touches
the RTL, the constraints or the layout scripts.

====================================  ============================================
Change                                Effect on sign-off
====================================  ============================================
locked limits gain the die-area goal  ``goals`` judges 25,159.5 against 25,160 um2
bench runs for review findings C1     ``init_restart`` and ``rounding`` grow; the
to C3                                 mutant check catches 26 of 30 (was 25)
mutant row taken out of the pending   nothing is left open, so the verdict can be
list                                  PASS
hand-off views written as plain SDC,  ``make signoff`` builds and checks them
a scan DEF and checked models
====================================  ============================================

2 Figures
=========

The main figures are compared with run 10 below. Every layout figure is
unchanged.

==========================  ================  ================  ==============
Figure                      Run 10            Run 12            Limit
==========================  ================  ================  ==============
setup slack, SS             +26.6 ps          +26.6 ps          0
setup slack, shift, SS      +224.6 ps         +224.6 ps         0
hold slack, FF              +7.5 ps           +7.5 ps           0
clock skew, clk_core        13.2 ps           13.2 ps
clock slew at registers     23.5 ps           23.5 ps           60 ps
power, workload             100.9 mW          100.9 mW
static IR drop              0.36%             0.36%             3%
placed cells                80,819            80,819
synthesized cells           64,320            64,320            246,000
die area                    25,159.5 um2      25,159.5 um2      25,160 um2
router and DRC violations   0 and 0           0 and 0           0
update cycles               128               128               150
lines and branches covered  100%, 100%        100%, 100%        90%
mutants caught              25 and 16         26 and 16         26 of 30 and
                                                                14 of 20
RTL simulation, all runs    1.9 s             2.3 s             40 s
==========================  ================  ================  ==============

The project's checks that followed passed as well. Their lines are below.

::

   PASS floorplan routed: ratio 1.603, utilization 63.1%, 349 pins, chains of 292 to 887 registers, densest bin 79.6%
   PASS slices: 1656 registers in 36 columns, largest move 0.000 um (limit 1.0 um)
   PASS cells: SLVT 2.2% of 80819 (limit 28%), synthesized 64320 cells = 0.784 of 82000 (0.75 to 1.25)
   PASS scan_shift: 16 chains of 292 to 887 registers, 1630 bits checked, 0 errors
   PASS xprop: 1005 samples, 0 unknown, init finished at 286 ns
   PASS views_sdc: plain SDC, read without the helper, func and shift at SS, largest slack difference 1.833 ps (tolerance 3.0 ps)
   PASS views_liberty: every port, both clocks and resets, 1956 values at SS TT FF, most optimistic 0.27 ps (SS late scan_out[15] on pclk, limit 1.0), most pessimistic 14.86 ps (SS hold apb_pstrb[1] on pclk, limit 20.0)
   PASS views_lef: outline 200.826 x 125.280 um, 349 of 349 signal pins on the floorplan's side and layer, VDD 18 shapes on M9, VSS 19 shapes on M9
   PASS views_scan: start, stop, order, clock, length and inversions as traced in the netlist; 16 chains of 292 to 887 registers, 13586 registers in all, chains 3 7 11 14 inverting

3 Mutant Survivors
==================

The draw over all modules is the one of run 10, since the RTL is
unchanged. The bench now catches 26 of its 30 mutants, against the bar of
26. Lane 4's first-stage valid held high in reset, a survivor in run 10,
is caught by the ``rounding`` run's experiment 9, whose last window alone
sets the e flag: the mutant adds a P saturation flag (STATUS sticky flags
001001 against the model's 001000). The reasoning given for it in run 10,
that it changes no port, was therefore wrong.

The four survivors are listed below with the reason why no run catches
them. For the last three this is reasoning over the RTL, not a proof. The
sign-off command's own proof of each stopped undecided.

``drops_q`` bit 25 stuck at 0 (``cid_queue.sv``)
   DROPS counts windows dropped at a full queue, at most one a window.
   The smallest decimation (64 samples) gives a window every 16 core
   cycles, so bit 25 first rises after at least 2^25 x 16 = 536,870,912
   cycles (0.40 s at 740.7 ps). The RTL bench simulates 35 to 95 us of
   core time a second, so one such run would take one to three hours,
   against 40 s for all runs together, and the gate-level and mutant
   checks repeat every run. DROPS is read-only and returns to zero only on
   CLEAR or a core reset, and the bench may not reach inside the design,
   so it cannot be preloaded near the carry.

bit 9 of the positive saturation value of P' - g u (``cid_lane.sv``, lane 2)
   P' overflows only in an update pass, since init and prime passes
   multiply by zero operands and pass P through unchanged. A positive
   overflow then writes 0x7FFFFDFF in place of 0x7FFFFFFF. The forgetting
   stage of the same pass adds rne(P' >> m) with m at most 12, which is at
   least 0x7FFFF, so the sum overflows again and saturates to 0x7FFFFFFF
   in both cases. The overflow flag is set in both cases too, so the word
   written back, the u accumulated from it and the sticky flags agree.

bit 43 of a product compressor's sum word stuck at 1 (``cid_compress.sv``, lane 2)
   The sign-extension constants of the Booth rows make the XOR of the
   top column 1 for every g, u and P. A combinational satisfiability run
   over ``cid_booth`` and ``cid_compress`` with the lane's parameters,
   made by hand outside the project, found no operands that give 0.

``bank3_q`` bit 1 stuck at 0 (``cid_lane.sv``, lane 2)
   At six lanes each lane holds six rows of 18 pairs, 108 tokens a pass
   in two banks of 54 words. The sequencer's bank field starts each pass
   at 0 and counts to 1 only, so bit 1 is 0 in every cycle.

4 Not Checked
=============

The DRC deck ran on a sample of 55 of 273 windows, and its 99,789 markers
in rules that stock blocks also break were not judged. Power and IR drop
rest on the macros' typical views and the specified macro power, so they
are estimates, and the IR drop is read with the block fed at every M9 pin
shape. The sign-off covers six lanes only. The ``lanes`` target
(``runs/lanes.rst``) failed at three and twelve lanes on the files of
this commit, on the INIT with CLEAR experiment, whose timing was sized for
six lanes; the experiment was re-laid in a later commit (``runs/lanes.rst``,
section 5), with no change to the RTL.
