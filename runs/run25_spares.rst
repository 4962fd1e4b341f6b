==========================================================
Runs 25 to 31: Spare Cells, Laid Out Anew
==========================================================

Release 1.3 lays release 1.2's RTL out again by the whole flow, from
synthesis, with spare cells placed as part of the design (specification,
section 11). Runs 25 to 29 are flow runs with ``make`` (``FLOW_MODE=full``
is now the default), at eight threads. Run 30 is the whole sign-off of
commit 7e75437 from a fresh clone with an empty build folder (``make
signoff SIGNOFF_FLAGS=--record``), which wrote the figures of
``runs/signoff.csv``, and run 31 the release sign-off. Release 1.2's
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
