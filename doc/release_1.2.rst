==========================================================
cid: Release 1.2
==========================================================

Release 1.2 of ``cid`` is commit 20caee0. It adds the adaptation hold: the
register ``HOLD`` stops window capture across servo fields and media
defects without losing P or the weights (specification, section 3.4). The
change was laid into the routed layout of release 1.1 (commit e69c769) as
a functional ECO, so that no cell of release 1.1 moved or changed size
(specification, section 10). It is signed off by sign-off run 23 and by
the release sign-off run 24. Later commits add records, the kept mutant
proofs and corrections of the documents only.

1 Changes
=========

The changes of release 1.2 are listed below.

==============================  ================================================================
Change                          Where
==============================  ================================================================
register ``HOLD`` at 0x028,     ``rtl/cid_regs.sv``, ``rtl/cid_cdc.sv``, ``rtl/cid_capture.sv``,
``STATUS`` bit 5 ``HELD``,      ``rtl/cid.sv``; specification sections 3.2, 3.4 and 5; interface
``ID`` version 0x02, PSLVERR    specification sections 4 and 5, with the ordering of ``HOLD``
above 0x028                     against streaming, passes, a full queue, init and both resets
lane 0's unread ``store_q[0]``  ``rtl/cid_lane.sv``, for area
removed (18 registers)
model and testbench             ``model/``, ``tests/cases/``, ``tb/cid_tb.sv``; twelve runs, the
                                hold checks added to six of them (``tests/cases/README.rst``)
ECO on the release 1.1 layout   ``make base``, ``flow/eco_diff.py``, ``flow/eco.tcl``,
                                ``flow/eco_frozen.py``; frozen table ``signoff/cid.eco.toml``
floorplan picture               ``flow/floorplan_image.py``, ``doc/images/cid_floorplan.png``
mutant survivor proofs          ``proofs/``, ``make proofs``: five proofs, each with a false
                                property that must be rejected, on release 1.1's and 1.2's RTL
review of the change            design review, section 4 (H1 to H4)
==============================  ================================================================

2 Sign-off
==========

Run 23 is the whole sign-off of commit 78d4fc0 from a clean checkout,
which holds every change of the RTL, the bench and the layout. It wrote
the figures of ``runs/signoff.csv``. The commits after it change only
records, documents and pictures. Run 24 is the release sign-off on the
release commit, in the same clone. A clean clone of the release commit
also passed ``.ci/run``. Their verdicts are given below.

==================================  ======================  ====================================
Command                             Verdict                 Record
==================================  ======================  ====================================
``make signoff`` (78d4fc0)          SIGNOFF PASS            run 21 record, section 3 (run 23)
``make signoff-release`` (20caee0)  SIGNOFF PASS (release)  run 24 record
``.ci/run`` (20caee0)               pass, 2,834 s           run 24 record
==================================  ======================  ====================================

The figures of release 1.1 and 1.2 are compared below (run 21 record,
sections 1 to 3). ECO time is that of the clean clone of run 23.

==========================  ================  ================  ============
Figure                      Release 1.1       Release 1.2       Limit
==========================  ================  ================  ============
cells added, removed                          526, 456
start cells resized, moved                    0, 0              0 moved
nets rerouted                                 1,898
placed (synthesized) cells  74,190 (64,320)   74,260 (63,861)   about 82,000
cell area                   11,566.1 um2      11,563.7 um2
power, workload             100.23 mW         100.24 mW
setup slack, SS             +25.1 ps          +24.8 ps          0
setup slack, shift, SS      +230.7 ps         +200.4 ps         0
hold slack, FF              +5.6 ps           +5.8 ps           0
wire length                 385,735 um        394,829 um
hold cells                  3,216             3,219             4,700
update interval             128 cycles        128 cycles        150 cycles
SLVT share                  1.8%              1.8%              28%
die area                    25,159.5 um2      25,159.5 um2      25,160 um2
static IR drop              0.36%             0.36%             3%
DRC and LVS                 0, clean          0, clean          0
coverage                    100%, 100%        100%, 100%        90%
mutants caught, control     16 of 20          17 of 20          14 of 20
mutants caught, all         26 of 30          26 of 30          26 of 30
flow time                   206 s (synthesis  125 s (patch,
                            to finish)        ECO, finish)
==========================  ================  ================  ============

3 Open Points and Estimates
===========================

Nothing stands in a pending list. The points below are estimates, gaps
or limits of what was checked.

- The review of the change (design review, section 4) found four low
  faults. H1 to H3 were faults of the interface specification's wording and
  are fixed there, but no testbench run covers them. H4 is a gap of the
  testbench: a design that drops the window in assembly when ``HOLD``
  rises passes every run.
- The specification gives no delay for a configuration write to reach the
  core. The testbench allows 8 to 48 stream cycles for ``HOLD``.
- The router moved wires of 507 nets beside the 1,391 whose pins changed,
  so the wire length grew by 2.4%. The shift-mode setup slack fell by
  30.3 ps, because the patch added six loads to the port buffer of
  ``apb_paddr[2]``, which the ECO may not resize (run 21 record, section
  3).
- The three control-logic mutant survivors cannot be caught by the
  testbench: one changes no output, and two act only under a core reset
  shorter than the specified 64 ns (run 18 record, section 3). Their
  proofs are kept in ``proofs/`` and pass on both releases. Lane 0's
  equality with release 1.1 is proved only with no core reset after
  power-up (``proofs/README.rst``).
- Power and IR drop rest on the macros' typical-only views, and the DRC
  deck ran on 55 of the die's 273 windows.
- Only six lanes are hardened. The testbench runs at 3, 4 and 12 lanes on
  the RTL (``make lanes``, ``runs/lanes.rst``).
- The timing models' clock-to-output arcs carry no on-chip-variation
  derate (integration notes, section 2.3).
