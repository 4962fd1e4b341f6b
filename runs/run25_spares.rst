==========================================================
Runs 25 to 31: Spare Cells, Laid Out Anew
==========================================================

Release 1.3 lays release 1.2's RTL out again by the whole flow, from
synthesis, with spare cells placed as part of the design (specification,
section 11). Runs 25 to 29 are flow runs with ``make`` (``FLOW_MODE=full``
is now the default), at eight threads. Run 30 is the whole sign-off of
commit 7e75437 from a fresh clone with an empty build folder (``make
signoff SIGNOFF_FLAGS=--record``), which wrote the figures of
``runs/signoff.csv``, and run 31 the release sign-off of commit 0632fe8. Release 1.2's
comparison run 22 (the same RTL laid out anew to global route) was the
starting point: its worst paths were the lane 4 accumulator and the scalar
unit's sum, +19.9 ps at global route, and it held 3,990 hold cells.

1 Runs
======

The runs are listed below. Hold cells are the hold repair's cells in the
layout, spares and groups as the flow placed them.

====  ========================================  ==============  ========  =====  ======  ==========  ===========
Run   Change                                    Reached         Setup     Hold   Groups  Hold cells  Outline
====  ========================================  ==============  ========  =====  ======  ==========  ===========
25    spare groups after global placement       global route    +18.5     +7.9   101     4,718       200.610 um
26    clock gates kept at LVT                   finish, views   +25.9     +2.1   101     4,107       200.610 um
27    spare groups taken back when they land    finish, views   +24.4     +8.3   91      4,175       200.610 um
      away from their spot; no hold pass
      after the tree
28    outline kept at the frozen rows and       finish, views   +21.3     +5.4   92      2,994       200.826 um
      sites
29    a tie-high cell in every group            finish, views   +22.1     +7.0   92      3,978       200.826 um
====  ========================================  ==============  ========  =====  ======  ==========  ===========

Setup and hold are the flow's own worst slack after detailed routing on
its extraction (run 25: global route estimates), in ps. Every run routed
with 0 router violations, and every global route had free tracks on all
edges.

Run 25 placed 101 groups of 14 cells. Its first attempt had stopped in
the spare step (ODB-0369), because the cells were marked as not to be
touched before their inputs were tied; the mark now follows the ties. A
second attempt left 28 spare cells outside the rows, because the planner
read a site slice past the row's end as free; it now refuses such a
slice. At global route the layout held 4,718 hold cells, above the
4,700 of the target. Setup repair after the tree had swapped 30 of the 37
clock gates to SLVT, which clocks their branches earlier than the others:
the worst copies were broadcast ``u_next_q`` to ``u_current_q`` across two
gates of different threshold (capture 21 ps after launch). Run 26 keeps
the gates at LVT (specification, section 9.3), and the hold cells fell to
4,107 at unchanged setup.

A sign-off of run 26's layout with ``--only structure, equiv, crossings,
placement, slack, electrical, clocks, constrained`` passed all eight
(setup +32.9 ps, hold +3.5 ps). It also showed a die area of 25,132 um2:
release 1.2's netlist derives a core four sites narrower than the frozen
outline, and the floorplan followed it. The project's checks of the
spares found 14 pairs of groups touching, stacked by the planner's second
pass, where a group landed away from the spot that had scored best and
the same spot won again.

Run 27 tries each spot once and takes back a group that covers less than
half of what its spot promised (91 groups). It also drops the hold pass
after the tree. On run 27's placement, that pass had put in 2,575 cells on
placement estimates, and the layout held 4,530 hold cells with it and
4,175 without it (specification, section 9.2). The weight unit's copies
from ``ring_q`` to ``buffer_q`` dominate both: the two gated branches end
a tree level apart, and the capture clock comes 30 to 33 ps after the
launch at FF.

Run 28 keeps the outline at release 1.0's 448 rows of 3,639 sites
(die 200.826 x 125.280 um) and records the netlist's own derivation
(448 rows, 3,635 sites) beside it. Its placement was also taken through
the tree and global route with the tree's hold pass put back, in a scratch
folder: 3,853 hold cells against 2,994, at the same setup (+19.5 ps at
global route).

A review of run 28 (design review, section 5) found, among others, that a
group had no constant 1 for the unused inputs of an and term. Run 29 adds
a TIEHIx1 to every group, with its output open, and is the layout of
release 1.3. The hold cells rose from 2,994 to 3,978 with that small change
of the placement. Both counts meet the target, and the spread between
runs 27 to 29 (2,994 to 4,175) shows how far the count moves with the
placement alone.

2 Release 1.3 Layout
====================

The flow took 208 s from synthesis to finish in run 28 (synthesis 18,
floorplan 4, placement 70, tree 37, global route 29, detailed route 27,
finish 23) and 61 s for the views. The spare check (``check-spares``) on
run 29 read:

.. code-block:: text

   spares: 92 groups in the layout, 92 hold exactly the mix of 14 cells and a TIELOx1_ASAP7_75t_L
   spares: 3,128 inputs on their group's tie net (0 off), 1,288 outputs (0 driving a net), 184 flop clocks tied (0 not), 0 foreign pins on tie nets
   spares: 184 spare flops, 0 of them among the 13,574 registers of the scan description
   spares: 1,248,800 site centres in the rows, farthest 14.96 um (Manhattan) from a spare cell at (111.213, 72.225) um, nearest spare_g65_flop_0; 0 beyond 15.0 um
   spares: 1,380 spare cells of 76,855 placed standard cells (taps, fill, decap and macros left out): 1.80%
   spares: groups per 1,000 placed cells of the unit with the most cells within 15 um: control units 2.54 (24 groups, 9,462 cells), the rest 1.03 (68 groups, 66,013 cells)
   spares: leakage of the 1,380 spare cells, from the state-independent leakage_power of each master (the kit's Liberty has no cell_leakage_power): TT 1.839 uW, SS 17.686 uW
   PASS spares: 92 groups, 1,380 cells, 1.80% of placed cells (1% to 2%), farthest site 14.96 um (15 um), closest to a column 1.08 um (1.08 um), to macro pins 5.02 um (5 um), groups per 1,000 cells 2.54 in control units against 1.03, leakage TT 1.839 uW, SS 17.686 uW
   PASS spare_list: doc/spare_cells.tsv matches the final layout

The plan placed 62 groups on the lattice, 16 for control-unit cells
beyond 13 um and 14 for sites beyond 15 um. The check was seen to fail on
a copy of run 26's final DEF with group ``spare_g48`` removed (the group
missing from the layout against the flow's record, and 119 sites beyond
15 um) and on a copy with one input moved to another group's tie net, an
output joined to it and one cell left unfixed. ``check-spare-list`` was
seen to fail on an edited copy of the list.

The hold cells of run 29 are classed below by ``check-hold-buffers``,
with each endpoint's fast-corner slack before its cells. 2,349 of the
3,978 cells serve endpoints that meet hold without them in both modes
(release 1.1 left 1,912 such). Most are single delay cells on the weight
unit's copies from ``ring_q`` to ``buffer_q`` (1,251) and the broadcast
copies (798), which run between gated branches of the tree and which the
7 ps margin pads: their median slack before the cells is 6.6 and 10.4 ps.

.. code-block:: text

   class                        buffers  endpoints  func slack     shift slack  skew  by func  by shift  by margin
   macro pin                    1354     932        -16.8 / -40.3  nan / nan    9.2   1294     0         60
   functional: weights          1251     1129       6.6 / 0.8      nan / nan    17.2  0        0         1251
   functional: broadcast        798      603        10.4 / 2.2     9.1 / 8.5    12.8  0        0         798
   scan-in hop, other leaf      242      219        3.4 / -8.3     3.3 / -4.3   15.3  74       0         168
   port: sample stream          236      137        -17.0 / -26.0  nan / nan    nan   236      0         0
   functional: capture          66       55         10.9 / 1.6     10.9 / 1.6   17.2  0        0         66
   on no endpoint's worst path  24       0          nan / nan      nan / nan    nan   0        0         0
   PASS hold_buffers: 3978 hold buffers in build/flow/final/cid.def, at most 4700
   PASS hold_agreement: worst loss 2.67 ps within the margin of 7.0 ps

3 Sign-off
==========

Run 30 cloned commit 7e75437 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` with an empty home folder, from 20:41 to 22:15
(5,605 s, beside the CI run below). Its final DEF is byte for byte run
29's. Lines of its log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  slack        36 of 36 items passed, 1345 s
   PASS  rtl          6 of 6 items passed, 2792 s
   PASS  clocks       16 of 16 items passed, 3820 s
   PASS  constrained  19 of 19 items passed, 3820 s
   PASS  gatesim      24 of 24 items passed, 4313 s
   PASS  drc          3 of 3 items passed, 4486 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4757 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS spares: 92 groups, 1,380 cells, 1.80% of placed cells (1% to 2%), farthest site 14.96 um (15 um), ...
   PASS hold_buffers: 3978 hold buffers in build/flow/final/cid.def, at most 4700
   PASS scan_shift: 16 chains of 295 to 902 registers, 1882 bits checked, 0 errors
   PASS views_liberty: every port, both clocks and resets, 1956 values at SS TT FF, most optimistic 0.20 ps ...

Every project check passed after it. The sign-off's equiv check proved
the clocks of 13,574 registers, those of the synthesized netlist, so the
184 spare flops, which drive nothing, are not among its points. ``make
equiv`` in the CI run proved the final netlist, spares included, equal to
the synthesized one register by register.
The frozen check is not applicable, since the configuration no longer
includes a frozen table.

The worst paths are lane 5's ``update_q[42]`` to ``write_q[52]`` for
setup at SS (+28.7 ps) and lane 5's ``write_q[58]`` into its bank's
``wdata_in[58]`` for hold at FF (+5.6 ps). The shift-mode setup worst
path is ``apb_paddr[2]`` to ``u_regs.prdata_q[31]`` (+259.8 ps), 59 ps
better than release 1.2's, whose ECO had loaded that port's buffer with
six more pins.

A clean clone of commit c7b2020 (whose flow files are those of 7e75437)
passed ``.ci/run`` with an empty home folder in 2,568 s, beside run 30;
its final DEF is byte for byte run 30's. An earlier CI attempt was
stopped by hand in its mutant check and is not counted.

The figures of release 1.2 (run 23) and release 1.3 (run 30) are
compared below, all from the sign-off command's report but the hold
cells, which ``check-hold-buffers`` counts.

===================================  ===============  ===============  ============
Figure                               Release 1.2      Run 30           Change
===================================  ===============  ===============  ============
placed cells                         74,260           76,855           +2,595
spare cells                          0                1,380
synthesized cells                    63,861           63,861
registers                            13,574           13,574
cell area                            11,563.7 um2     11,840.8 um2     +2.4%
utilization                          67.5%            68.6%
power, workload                      100.24 mW        99.69 mW         -0.55 mW
leakage, all cells (TT)              1.778 mW         1.780 mW
setup slack, SS                      +24.8 ps         +28.7 ps         +3.9 ps
setup slack, shift, SS               +200.4 ps        +259.8 ps        +59.4 ps
hold slack, FF                       +5.8 ps          +5.6 ps          -0.2 ps
hold slack, shift, FF                +5.9 ps          +5.6 ps          -0.3 ps
wire length                          394,829 um       388,327 um       -1.6%
vias                                 670,440          674,667          +0.6%
hold cells (check-hold-buffers)      3,219            3,978            +759
static IR drop                       0.36%            0.31%
clock skew, clk_core                 15.0 ps          15.7 ps
clock latency, clk_core, SS          262.8 ps         279.1 ps         +16.3 ps
mutants caught, all                  26 of 30         26 of 30
mutants caught, control              17 of 20         17 of 20
===================================  ===============  ===============  ============

The spares account for 1,380 of the 2,595 more placed cells; the rest are
hold cells (+759) and the repair and tree buffers of a new layout. The
clock latency grew by 16 ps with the new tree, and the port budgets
follow it (integration notes, section 3.2).

4 Release Sign-off
==================

Run 31 ran ``make signoff-release`` in run 30's clone after pulling the
release commit 0632fe8, from 22:16 to 23:36 (4,813 s). The commits since
7e75437 change records, documents and pictures only (no file of the flow,
the RTL, the bench, the constraints or the sign-off configuration), so no
stage ran again. Lines of its log:

.. code-block:: text

   signoff run signoff/cid.toml --release --out build/signoff/release -j 4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1832 s
   PASS  drc          3 of 3 items passed, 4585 s
   PASS  mutants      2 of 2 items passed, 4820 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure came out equal to run 30's.

A scratch clone of the release commit also ran ``make FLOW_MODE=eco
BASE_COMMIT=0632fe8 route`` on the unchanged RTL, to try the ECO mode on
release 1.3's layout. The base build's final DEF was byte for byte run
30's, the patch derivation compared 29,388 inputs and found none
changed, and the ECO's routed DEF was byte for byte the base's.

5 Not Checked
=============

- The hold cell count of a layout moves by about a thousand with small
  changes of the placement (section 1). The counts were not averaged over
  seeds, which the flow does not vary.
- The metal-only use of the spares (specification, section 11.3) was not
  tried on the layout: no cut of a tie net, no reroute and no sign-off of
  a fix. The ECO mode ran on release 1.3 only with the unchanged RTL
  (section 4).
- Power and IR drop stay estimates on the macros' typical-only views, and
  the DRC deck ran on 55 of the die's 273 windows.
