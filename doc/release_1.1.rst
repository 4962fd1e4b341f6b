==========================================================
cid: Release 1.1
==========================================================

Release 1.1 of ``cid`` is commit e69c769. It holds the same RTL, testbench
and constraints as release 1.0 (commit a478b0a) and a layout whose hold
repair needs 3,216 cells instead of 7,821. It is signed off by sign-off
run 18 and by the release sign-off run 19.

1 Changes
=========

The RTL is frozen and unchanged, and the testbench is locked. The changes
of release 1.1 are listed below.

==============================  ================================================================
Change                          Where
==============================  ================================================================
scan chains ordered by clock    ``flow/scan_order.tcl``, after the clock tree (specification,
leaf                            section 9.1), with the band stitch after global placement kept
hold repair after the tree      ``flow/cts.tcl`` mends misses only, and ``flow/groute.tcl`` pads
mends misses, global route      to 7 ps, derived in the specification (section 9.2)
pads to 7 ps
delay cells in hold repair      HB1xp67 to HB4xp67, allowed in hold repair alone
hold cell and margin checks     ``check-hold-buffers`` (at most 4,700 cells) and
                                ``check-hold-agreement`` (Project Checks, section 1)
bench pending list              ``tb/pending``, locked with the testbench, lists no item
release 1.0 documents           hold cell count corrected from 9,432 to 7,821, no tag named
==============================  ================================================================

2 Sign-off
==========

Run 18 is the whole sign-off of commit b5cc263, which holds every change
of the layout, from a clean checkout. It wrote the figures of
``runs/signoff.csv``. The commits after it up to e69c769 change only
records, documents and the hold-buffer check's skew column. Run 19 is the
release sign-off of commit e69c769 from its own clean checkout, which
rebuilt the same layout. Later commits add records and documents only.
Their verdicts are given below.

==================================  ======================  ====================================
Command                             Verdict                 Record
==================================  ======================  ====================================
``make signoff`` (b5cc263)          SIGNOFF PASS            run 18 record
``make signoff-release`` (e69c769)  SIGNOFF PASS (release)  run 19 record
``make signoff`` (841be49)          SIGNOFF PASS            run 20 record, new machine
==================================  ======================  ====================================

The figures of release 1.0 and 1.1 are compared below (run 18 record,
section 1).

==========================  ================  ================  ============
Figure                      Release 1.0       Release 1.1       Limit
==========================  ================  ================  ============
hold cells                  7,821             3,216             4,700
placed (synthesized) cells  80,819 (64,320)   74,190 (64,320)   about 82,000
cell area                   12,188.5 um2      11,566.1 um2
power, workload             100.9 mW          100.2 mW
hold slack, FF              +7.5 ps           +5.6 ps           0
setup slack, SS             +26.6 ps          +25.1 ps          0
setup slack, shift, SS      +224.6 ps         +230.7 ps         0
wire length                 387,289 um        385,735 um
update interval             128 cycles        128 cycles        150 cycles
SLVT share                  2.2%              1.8%              28%
die area                    25,159.5 um2      25,159.5 um2      25,160 um2
static IR drop              0.36%             0.36%             3%
DRC and LVS                 0, clean          0, clean          0
coverage                    100%, 100%        100%, 100%        90%
mutants caught, control     16 of 20          16 of 20          14 of 20
mutants caught, all         26 of 30          26 of 30          26 of 30
==========================  ================  ================  ============

3 Open Points and Estimates
===========================

Nothing stands in a pending list. The points below are estimates, samples
or limits of what was checked.

- The fast-corner hold slack fell from +7.5 to +5.6 ps, and 82 endpoints
  lie within 10 ps instead of 24, because hold repair now pads to 7 ps. A
  top that times the block flat should keep its own allowance (integration
  notes, section 3.3).
- 1,912 of the 3,216 hold cells serve endpoints that meet hold without
  them at sign-off. Most sit on register copies between gated branches of
  the clock tree, where the global-route estimate read just under 7 ps.
  A tighter skew bound and macro clocks without root buffers were tried
  and raised the count (runs 16 and 17).
- The four control-logic mutant survivors cannot be caught through the
  locked testbench: two change no output, and two only under a core reset
  shorter than the specified 64 ns (run 18 record, section 3). Lane 0's
  ``store_q[0]`` (18 registers) is never read, and the RTL keeps it.
- Power and IR drop rest on the macros' typical-only views, and the DRC
  deck ran on 55 of the die's 273 windows.
- Only six lanes are hardened. The testbench runs at 3, 4 and 12 lanes on
  the RTL (``make lanes``).
- The timing models' clock-to-output arcs carry no on-chip-variation
  derate (integration notes, section 2.3).
