==========================================================
cid: Release 1.4
==========================================================

Release 1.4 of ``cid`` is commit 17514f9, the first metal spin of
release 1.3. ``DROPS`` stops at 0xFFFF_FFFF instead of wrapping,
``STATUS`` bits 30:24 give ``PEAK``, the highest queue level since CLEAR
or a core reset, and the ``ID`` version is 0x03 (interface
specification, section 4). The change is made on release 1.3's routed
layout by rewiring its spare cells and cells already placed: no cell is
added, removed, moved or resized, and every layer below M1 is release
1.3's (specification, section 11.5). Release 1.3 stays buildable from its
commit (0632fe8), and ``make`` rebuilds it from there, byte for byte,
before it lays the change in. The limits and the outline do not change.
Sign-off run 43 passed every check but crossings, which commit 70c42e6
mended; the release sign-off run 44 is the whole run on the release
commit, which ended SIGNOFF PASS (section 4).

1 Changes
=========

The changes of release 1.4 are listed below.

==============================  ================================================================
Change                          Where
==============================  ================================================================
``DROPS`` held at all ones,     ``rtl/cid_queue.sv``, ``rtl/cid_cdc.sv``, ``rtl/cid_regs.sv``,
``STATUS`` ``PEAK``, ``ID``     ``rtl/cid.sv``; interface specification, sections 4 and 5 and
version 0x03                    the revision history
model and testbench             ``model/``, ``tests/cases``, ``tb/``
metal-only flow (the default    ``Makefile`` (``FLOW_MODE=metal``), ``flow/eco_diff.py``,
of ``make``)                    ``flow/spare_map.py``, ``flow/eco_metal.tcl``,
                                ``flow/finish.tcl``; specification, section 11.5
used spares in the checks and   ``checks/spares.py``, ``checks/chains.py``,
the list                        ``flow/spare_list.py``, ``doc/spare_cells.tsv``; specification,
                                section 11.4
mask comparison                 ``checks/masks.py`` (``check-masks``)
frozen table in the sign-off    ``flow/eco_frozen.py``, ``signoff/cid.eco.toml``
hold agreement on the start     ``flow/hold_agreement.tcl``
layout's global route
==============================  ================================================================

2 The Change in Metal
=====================

The patch keeps the old logic of every changed register input and adds
one condition on a gate input where it takes effect; new registers take
their cones from the new netlist. Every condition and place is proved by
SAT before it is taken, and the final netlist is proved equal to the new
synthesized netlist register by register (``make equiv``) and by the
sign-off's equivalence check. The figures below are those of flow run 41,
which sign-off run 43 rebuilt byte for byte from a clean checkout.

=====================================  ==========================================================
Figure                                 Release 1.4
=====================================  ==========================================================
cells added, removed, resized, moved   0, 0, 0, 0 (sign-off frozen check)
new registers                          22: ``peak_q`` 7, ``snapshot_q[118:112]`` 7,
                                       ``copy_q[118:112]`` 7, ``drops_held_q``
changed register inputs                40: ``snapshot_q[31:0]`` (held flag),
                                       ``prdata_q[30:24]`` (PEAK), ``prdata_q[8]`` (version)
spares used                            184 of 1,380 in 29 of 92 groups (integration notes,
                                       section 7)
nets with changed pins                 342; the sign-off counts 356 nets rerouted, since the
                                       router also moved the wires of 14 other nets
farthest pin that a used spare serves  108.7 um (a fanout buffer of a status-crossing net)
changed masks                          M2 to M7 and V1 to V6; every layer below M1, V0 and M1
                                       unchanged (``check-masks``)
abstract                               ``cid.lef`` byte for byte release 1.3's
flow time                              572 s from an empty build folder (release 1.3's layout
                                       180 s, patch 247 s, mapping 12 s, wiring and routing
                                       42 s, finish and GDS about 75 s), against 208 s for the
                                       whole flow of release 1.3 from synthesis to finish
=====================================  ==========================================================

3 Against Release 1.3
=====================

The sign-off figures of run 30 (release 1.3) and run 43 (release 1.4) are
listed below.

==================================  ==============  ==============
Figure                              Release 1.3     Release 1.4
==================================  ==============  ==============
setup slack, SS                     +28.7 ps        +5.5 ps
worst path through a spare          none            +5.5 ps (the
                                                    worst path,
                                                    into ``peak_q[1]``)
hold slack, FF                      +5.6 ps         +5.6 ps
setup slack, shift, SS              +259.8 ps       +164.3 ps
hold slack, shift, FF               +5.6 ps         +5.6 ps
clk_core chains                     874 to 902      875 to 904
pclk chain                          295             302
power, workload                     99.69 mW        99.75 mW
wire length                         388,327 um      398,403 um
vias                                674,667         679,120
hold cells                          3,978           3,978
clock skew, clk_core                15.7 ps         18.7 ps
changed masks                       (whole set)     M2 to M7, V1 to V6
mutants caught, all and control     26/30, 17/20    26/30, 17/20
flow time                           208 s           572 s (180 s of it
                                                    release 1.3's layout)
==================================  ==============  ==============

4 Sign-off
==========

Run 43, the whole sign-off of commit 47bb0dc from a clean checkout with
``--record``, passed 29 checks (frozen 5 of 5, equivalence, RTL, slack,
DRC, LVS, gate simulation, mutants and the four planted faults among
them) and failed the crossing check on seven crossings from the spare
flops of snapshot bits 118:112 to those of the APB copy, which the
crossing list did not name. Commit 70c42e6 adds them, generated from the
record of used spares, and the crossing check alone then passed (7 of 7).
The project's checks pass on the same layout; ``make equiv`` proves the
final netlist equal to the new RTL. CI passed on a clean clone of
70c42e6 in 3,816 s. The run record is ``runs/run32_metal.rst``.

Run 44, ``make signoff-release`` on commit 17514f9 in run 43's clone,
ended SIGNOFF PASS under the release bars: every check passed, the
crossing check included, and every recorded figure came out within 2%
of run 43's.

5 Open Items and Weak Points
============================

The weak points of release 1.4 are listed below.

- The worst setup slack at SS fell from +28.7 ps to +5.5 ps. The new
  paths run from the core reset's synchronizer through three spare cells
  into ``peak_q[1]``; the metal-only repair stops at zero slack, not at
  the full flow's 10 ps margin (design review, section 6, R8).
- The stop of ``DROPS`` needs 2^32 drops. The sign-off's testbench may
  not reach into the design, so the preset of the counter runs in
  ``check-drops-preset``, outside the sign-off's runs, and coverage lacks
  the all-ones arm of ``DROPS`` (lines 100%, branches 99.67%). The mutant
  draw holds no mutant of the new functions; four planted faults stand in
  for them, two caught by the bench and two by ``check-drops-preset``.
- The count of ``DROPS`` wraps inside the design and a held flag makes it
  read as all ones. The function at the interface is the one specified;
  a read of the internal count (by scan, say) shows the wrapped value.
- The windows run's new sweep covers a first queue read 124 to 136 cycles
  after the first take, and this RTL's is 125, at the low edge.
- The farthest pin that a used spare serves is 108.7 um away, and the
  spares around the queue's counters, the status crossing and the APB
  registers are partly used, so a further fix there reaches a free spare
  up to 15.82 um away, over the 15 um of specification section 11.2.
- No hold padding was needed, so that path of the metal-only flow has not
  run. The router moved the wires of 14 nets whose pins did not change,
  one a clock leaf's M5 segment; the sign-off's timing includes them.
- The change is not packaged as an RTL patch applied to a copy, as the
  requirements describe for an ECO; release 1.3 is rebuilt from its own
  commit instead, as release 1.2 did with release 1.1 (design review,
  section 6, R9). The frozen table is included for every mode, so a
  whole-flow build (``FLOW_MODE=full``) cannot pass the sign-off's frozen
  check.
- Power and IR drop remain estimates (typical-only macro views), and the
  DRC deck ran on a sample of the die's windows.
