==========================================================
cid: Release 1.5
==========================================================

Release 1.5 of ``cid`` is commit 49fa424. It mends three faults of release
1.4. The DELTA register refuses a delta above 0.25, since a larger one
let u leave Q1.17 with full-scale decisions and the recursion ran to the
rails; a clear loads ``PEAK`` with the queue's level, since a status copy
taken in the cycle after a clear read ``PEAK`` 0 beside ``LEVEL`` 64; and
shift mode times ``scan_en`` against its 5.0 ns budget at the SE pin of
every scan register and clock gate, and the timing models carry its arcs.
The ``ID`` version stays 0x03. The change was tried in metal alone on
release 1.3's layout and missed setup by 202 ps, so release 1.5 is laid
out anew from synthesis in the frozen outline, and every mask and view
is new. The limits and the outline of ``cid`` do not change. The
three-lane derivative ``cid3``, added after release 1.4, takes the same
mends on a new layout of its own.

1 Changes
=========

The changes of release 1.5 are listed below.

==============================  ================================================================
Change                          Where
==============================  ================================================================
DELTA at most 0.25              ``rtl/cid_regs.sv``; specification, section 2.2; interface
                                specification, sections 4 and 4.1
PEAK loaded with the level at   ``rtl/cid_queue.sv``
a clear
``scan_en`` timed in shift      ``constraints/shift.sdc``, ``flow/settings.tcl`` (hold repair
mode                            at the budget's minimum); specification, section 6.4
timing models with the arcs of  ``Makefile`` (the models' constraints), ``flow/views.tcl``
``scan_en``, means from         (each corner's mean from an OpenSTA session)
OpenSTA
layout from synthesis (the      ``Makefile`` (``FLOW_MODE=full``), ``signoff/cid.toml`` (no
default of ``make``)            frozen table), ``flow/eco_diff.py`` (the fallback of the
                                metal-only patch)
crossings of shift mode         ``signoff/cid.toml``, ``signoff/cid3.toml``
model, testbench and faults     ``model/``, ``tests/cases``, ``tb/cid_tb.sv``,
                                ``tests/faults/``; the DELTA bound in ``init_prime`` and
                                ``apb_errors``, CLEAR at a full queue in ``overflow``
project checks                  ``check-scan-enable`` (new), ``check-views-liberty``
                                (``scan_en``'s arcs), ``check-xprop`` (refused writes)
mutant proofs                   ``proofs/`` (``lane_saturate`` and ``product_sign``, new)
three-lane derivative ``cid3``  ``rtl/cid3.sv``, ``designs/cid3.json``, ``signoff/cid3.toml``,
(added after release 1.4)       ``signoff/cid3.limits.toml``; specification, section 12
==============================  ================================================================

Release 1.4's metal-only flow (``flow/eco_diff.py``, ``flow/spare_map.py``,
``flow/eco_metal.tcl``, ``flow/eco_frozen.py``, ``signoff/cid.eco.toml``
and ``check-masks``) and release 1.2's ECO flow (``flow/eco.tcl``) stay in
the tree, outside the build and CI. They run as released at commit
17514f9 (release 1.4) and commit 20caee0 (release 1.2), where ``make``
builds those releases.

2 Against Release 1.4
=====================

The sign-off figures of run 43 (release 1.4) and run 56 (release 1.5)
are listed below.

==================================  ==============  ==============
Figure                              Release 1.4     Release 1.5
==================================  ==============  ==============
setup slack, SS                     +5.5 ps         +29.6 ps
hold slack, FF                      +5.6 ps         +0.9 ps
setup slack, shift, SS              +164.3 ps       +239.6 ps
hold slack, shift, FF               +5.6 ps         +0.9 ps
``scan_en`` timed at SE and TE      no pin          13,633 pins,
pins                                                hold +21.3 ps
synthesized cells                   64,317          64,321
cell area                           11,840.8 um2    11,897.1 um2
clk_core chains                     875 to 904      873 to 898
pclk chain                          302             302
power, workload                     99.75 mW        100.27 mW
wire length                         398,403 um      384,852 um
vias                                679,120         673,755
hold cells                          3,978           3,366
clock skew, clk_core                18.7 ps         20.8 ps
spare cells                         1,380, 184      1,350 in 90
                                    used            groups, none
                                                    used
changed masks                       M2 to M7, V1    every mask
                                    to V6
signal pins moved                   none            307 of 349
mutants caught, all and control     26/30, 17/20    27/30, 17/20
flow time                           572 s           about 2 min
==================================  ==============  ==============

The worst setup path at SS runs inside the scalar unit
(``u_scalar.x_q[19]`` to ``u_scalar.carry_q[18]``); release 1.4's paths
through spare cells are gone. Hold is the
thinnest of any release: the repair margin of 7 ps on the global-route
estimates lost 6.6 ps on the worst endpoint by extraction.

3 Sign-off
==========

Run 56, the whole sign-off of commit 70318cf from a clean checkout with
``--record``, passed 28 checks (equivalence, RTL, slack, clocks,
constrained, DRC, LVS, gate simulation, mutants and the six planted
faults among them) and failed the crossing check on the functional
inputs, which shift mode now reaches through the scan flops' D pins and
bounds without an input delay. Commit da50f82 lists them as static in
shift mode, and the crossing check alone then passed. The derivative's
whole sign-off, run 57 on commit 380d961, ended SIGNOFF PASS with 29
checks passed. The run record is ``runs/run52_release15.rst``.

Run 58, ``make signoff-release`` on a clean clone of the release commit
49fa424 with an empty home folder, ended SIGNOFF PASS under the release
bars with 30 checks passed, the fault check with its seven planted
faults among them (the surviving mutant of ``DROPS`` bit 25 is the
seventh); frozen, antenna, rebuilt and levels had nothing to judge. Its
slack is run 56's (setup +29.6 ps at SS, hold +0.9 ps at FF), and the
record check passed 18 of 18 items, every figure within its bound of run
56's. The project's checks (``make checks``) passed 16 of 16 in run 58's
clone on the release layout, and CI passed on a clean clone of 49fa424
in 1,399 s. ``make proofs`` closes seven proofs on this RTL: the three
control survivors, under the reset assumptions of the proofs' notes
(section 2), and two datapath survivors, from a start of zeros for
every input sequence with resets at any time. The derivative's release bars, run 59, ended
SIGNOFF PASS with 30 checks passed on its run 57 figures.

4 Open Items and Weak Points
============================

The weak points of release 1.5 are listed below.

- Hold at FF is +0.9 ps, the thinnest of any release. The hold repair's
  7 ps margin on the global-route estimates lost 6.6 ps on the worst
  endpoint by extraction, within ``check-hold-agreement``'s bound but
  close to it (specification, section 9.2).
- The new layout moved 307 of the 349 signal pins along their edges (7.2
  um on average, at most 66.2 um), so a top built on release 1.4's
  abstract must be placed and routed again on the new one. The flow has
  no way to keep a released pin placement.
- The ``ID`` version stays 0x03, so software cannot tell release 1.5 from
  1.4 by it; a write of 0x0040_0001 to ``DELTA``, refused only by 1.5,
  tells them apart.
- The bound on delta holds for decisions that excite every direction of
  P, as random full-scale decisions do. A stream that leaves a direction
  unexcited for long lets P grow there whatever delta is, and only the u
  flag reports it (specification, section 2.2).
- The test of PEAK after CLEAR relies on two ratios of the clock periods
  at which a status copy lands in the cycle after a clear (3 to 7 of 150
  clears on release 1.4's RTL). A change of the crossings' latency could
  move those cycles, and nothing checks that the run keeps that power.
- Three mutants of the draw survive the sign-off's mutant check over
  all modules. ``DROPS`` bit 25 stuck at 0 needs 2^25 drops, which only
  the preset run of ``check-drops-preset`` reaches, so it stands as a
  planted fault outside the sign-off bench. The other two, a saturation
  bit of a lane's P update and the top bit of a lane's product tree,
  and the three control survivors are proved equivalent by ``make
  proofs`` (the control proofs under the reset assumptions of their
  notes), not caught by a test.
- In shift mode the functional inputs are listed as static crossings on
  the reason alone, which the crossing check prints as not verified, and
  the delay of ``scan_en`` against the other clock is timed for setup at
  the shift period with no hold check.
- The metal-only attempt (run 52) did not give a usable patch, so the
  change needs a whole mask set. Power and IR drop remain estimates
  (typical-only macro views), and the DRC deck ran on 55 of the die's
  273 windows.
