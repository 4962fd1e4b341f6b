==========================================================
cid: Release 1.3
==========================================================

Release 1.3 of ``cid`` is commit 0632fe8, the tape-out database. It lays release 1.2's
RTL out again by the whole flow, from synthesis, with spare cells placed
as part of the design, so that a fix after tape-out can be made in metal
alone (specification, section 11). The RTL, the locked limits and the
outline are release 1.2's. Release 1.2 stays buildable from its commit
(20caee0), and the ECO scripts stay in the flow for a change on this
release's layout (specification, section 10.5). It is signed off by
sign-off run 30 and by the release sign-off run 31.

1 Changes
=========

The changes of release 1.3 are listed below.

==============================  ================================================================
Change                          Where
==============================  ================================================================
spare groups: 92 groups of 15   ``flow/spare_mix.tsv``, ``flow/spares.tcl``,
cells, placed after global      ``flow/spare_plan.py``, ``flow/place.tcl``; specification
placement and locked before     section 11
detailed placement
spare check and list            ``checks/spares.py`` (``check-spares``), ``check-spare-list``,
                                ``flow/spare_list.py`` (``make spare-list``),
                                ``doc/spare_cells.tsv``; scan, hold-cell, slice and cell checks
                                count the spares apart
whole flow by default           ``Makefile`` (``FLOW_MODE=full``); the ECO mode needs
                                ``BASE_COMMIT``; the frozen table left the sign-off
                                configuration
clock gates kept at LVT         ``flow/settings.tcl``; specification section 9.3
hold repair at global route     ``flow/cts.tcl``; specification section 9.2
only
frozen outline kept             ``flow/settings.tcl``, ``flow/floorplan.tcl``; specification
                                section 7.1
``HOLD`` swept across a window  ``model/``, ``tests/cases/windows``, ``tb/cid_tb.sv``; closes
take                            finding H4 of release 1.2's review
review of the release           design review, section 5 (S1 to S9)
==============================  ================================================================

2 Spare Plan
============

Each group holds two SDFHx1, two INVx2, a BUFx4, NAND2x1, NOR2x1, OR2x2,
XOR2x1, AO21x1, OA21x2, AO22x1, AO32x1, a TIEHIx1 with its output open
and a TIELOx1 that ties every input low, all LVT (specification, section
11.1). The figures below are those of ``check-spares`` on the release
layout (run 29, rebuilt byte for byte by run 30).

=====================================  ============================  ==========================
Figure                                 Release 1.3                   Target
=====================================  ============================  ==========================
groups                                 92 (62 on the lattice, 16
                                       for the control units, 14
                                       for the remaining sites)
spare cells                            1,380, 1.80% of 76,855        1% to 2%
                                       placed cells
farthest standard-cell site            14.96 um                      15 um (Manhattan)
groups per 1,000 cells                 2.54 in the control units,    more in the control units
                                       1.03 elsewhere
closest to a bit-slice column          1.08 um                       outside, 1.08 um margin
closest to macro pins                  5.02 um                       5 um
spare flops on a chain or clocked      0 of 184                      0
inputs off their group's tie net       0 of 3,128                    0
leakage of the spares                  1.84 uW (TT), 17.7 uW (SS)
=====================================  ============================  ==========================

3 Sign-off
==========

Run 30 is the whole sign-off of commit 7e75437 from a clean checkout,
which holds every change of the flow and the layout. It wrote the figures
of ``runs/signoff.csv``. The commits after it change only records,
documents and pictures. Run 31 is the release sign-off in the same clone,
on the release commit 0632fe8 (29 passed, every recorded figure equal to
run 30's). Later commits add its record and corrections of the documents
only. A clean clone of commit c7b2020, whose flow files
are those of 7e75437, passed ``.ci/run`` in 2,568 s, beside run 30. Its
final DEF is byte for byte run 30's and run 29's.

==================================  ======================  ====================================
Command                             Verdict                 Record
==================================  ======================  ====================================
``make signoff`` (7e75437)          SIGNOFF PASS            run 25 record, section 3 (run 30)
``make signoff-release`` (0632fe8)  SIGNOFF PASS (release)  run 25 record, section 4 (run 31)
``.ci/run`` (c7b2020)               pass, 2,568 s           run 25 record, section 3
==================================  ======================  ====================================

The figures of release 1.2 (sign-off run 23) and 1.3 (sign-off run 30) are
compared below. Release 1.2's layout is release 1.1's with the ECO laid
in, so its hold cells and flow time are those of that path.

==========================  ================  ================  ============
Figure                      Release 1.2       Release 1.3       Limit
==========================  ================  ================  ============
placed (synthesized) cells  74,260 (63,861)   76,855 (63,861)   about 82,000
spare cells                 0                 1,380 in 92       1% to 2%
                                              groups
cell area                   11,563.7 um2      11,840.8 um2
utilization (sign-off)      67.5%             68.6%
power, workload             100.24 mW         99.69 mW
leakage, all cells (TT)     1.778 mW          1.780 mW
leakage, spares             none              1.84 uW (TT),
                                              17.7 uW (SS)
setup slack, SS             +24.8 ps          +28.7 ps          0
hold slack, FF              +5.8 ps           +5.6 ps           0
setup slack, shift, SS      +200.4 ps         +259.8 ps         0
hold slack, shift, FF       +5.9 ps           +5.6 ps           0
hold cells                  3,219             3,978             4,700
hold cells on endpoints     1,926             2,349
that meet hold without
wire length                 394,829 um        388,327 um
vias                        670,440           674,667
clock skew, clk_core        15.0 ps           15.7 ps
clock latency, clk_core SS  262.8 ps          279.1 ps
static IR drop              0.36%             0.31%             3%
SLVT share                  1.8%              2.0%              28%
die area                    25,159.5 um2      25,159.5 um2      25,160 um2
DRC and LVS                 0, clean          0, clean          0
coverage                    100%, 100%        100%, 100%        90%
mutants caught, control     17 of 20          17 of 20          14 of 20
mutants caught, all         26 of 30          26 of 30          26 of 30
flow time                   125 s (patch,     208 s (synthesis
                            ECO, finish)      to finish)
==========================  ================  ================  ============

The hold cells of release 1.2 are those of release 1.1's layout (3,216)
with the ECO's three. Laid out anew, the same RTL needed 3,990 at global
route without spares (run 22), and runs 27 to 29 of release 1.3 gave 2,994 to
4,175 with the placement alone changing (run 25 record, section 1).

4 Open Points and Estimates
===========================

Nothing stands in a pending list. The points below are estimates, gaps
or limits of what was checked.

- The sign-off configuration does not list the spares under its
  structure allowances, as was planned. Sign-off's structure check finds
  nothing in them, since their outputs are open, and it fails an
  allowance that matches no finding (seen in a probe run). The reason
  stands as a comment in ``signoff/cid.toml``.
- 2,349 of the 3,978 hold cells serve endpoints that meet hold without
  them, more than the 1,912 that release 1.1 left. Most pad the weight
  unit's copies from ``ring_q`` to ``buffer_q`` and the broadcast copies,
  which run between gated branches of the tree whose ends lie a level
  apart, to the 7 ps margin.
- The hold cell count moves by about a thousand with small changes of the
  placement (run 25 record, section 1). Release 1.3 meets its target of
  4,700 with 722 to spare.
- No script maps a fix onto spares, and the spare check and list take
  every spare as unused (design review, section 5, S2). A metal-only
  change must record the spares that it uses.
- The ECO mode ran on release 1.3's layout only with the unchanged RTL
  (run 25 record, section 4): the patch was empty and the routed DEF came
  out unchanged. An ECO's sign-off must include a frozen table again
  (specification, section 10.5).
- The ``HOLD`` sweep of the ``windows`` run covers a set one cycle after a
  take, not a window that waits two cycles in the assembly register.
- Power and IR drop rest on the macros' typical-only views, and the DRC
  deck ran on 55 of the die's 273 windows.
- Only six lanes are hardened. The testbench runs at 3, 4 and 12 lanes on
  the RTL (``make lanes``, ``runs/lanes.rst``).
- The timing models' clock-to-output arcs carry no on-chip-variation
  derate (integration notes, section 2.3).
