==========================================================
Runs 14 to 17: Hold Cell Recovery
==========================================================

Release 1.0's routed layout carries 7,821 cells that hold repair inserted
(instances named ``hold<N>``), as ``check-hold-buffers`` counts them in
its final DEF. The release 1.0 documents gave 9,432. No count of that
layout gives that figure, so it is withdrawn. The target of release 1.1
is at most 4,700 hold cells, which is half of the withdrawn figure. Half of
the recount is 3,911.

Run 14 classes the cells of release 1.0 by the endpoint that each one
serves. Run 15 puts every fix that the classes justify into one layout,
judged at global route and then routed. Runs 16 and 17 try two further
changes at global route, and both were dropped. The whole sign-off of
run 15's layout is run 18 (``runs/run18_signoff.rst``).

1 Classes on Release 1.0 (Run 14)
=================================

``check-hold-buffers`` ran on the final DEF, netlist and SPEF of commit
a478b0a, rebuilt in the build folder. A fresh clone of that commit rebuilt
the same DEF byte for byte on this machine, so the commit still rebuilds
as it is. For each cell the check finds the endpoints whose worst
fast-corner path runs through it, in two timing sessions of the delivered
``func.sdc`` and ``shift.sdc``, and takes the one with the least slack
before the cells, which is the slack less the delay of the hold cells on
that path. The skew is the capture clock's arrival after pessimism removal
less the launch clock's arrival.

To see what repair itself saw, the tree stage of release 1.0 was run again
from its placed database with the fast-corner hold slack of every endpoint
written out just before hold repair. That script was a scratch copy of
``flow/cts.tcl`` and is not kept. The stage that inserted each cell comes
from the names present in the placed, tree and global-route DEFs.

The classes are listed below. Slack and skew are in ps, median and worst.
"Tree stage" is the layout's own slack just before hold repair, for the
cells inserted there. "By" counts the cells whose endpoint missed hold
before the cells in functional mode, only in shift mode, or in neither,
in which case only the flow's 10 ps margin asked for them.

===========================  =====  =========  ==============  ==========  =============  =============  =====  ===================
Class                        Cells  Endpoints  Inserted at     Tree stage  Func before    Shift before   Skew   By func/shift/margin
                                               place/tree/GR   slack
===========================  =====  =========  ==============  ==========  =============  =============  =====  ===================
scan-in hop between leaves   3,522  3,184      0/3,177/345     2.8         3.6 / -7.0     6.0 / -3.6     12.5   511/0/3,011
macro pin                    1,884  767        159/1,708/17    -5.0        -10.7 / -23.2  not timed      3.5    1,807/0/77
functional: weights          1,046  1,046      0/276/770       9.6         11.4 / 4.2     10.3 / 4.2     11.6   0/0/1,046
functional: broadcast        720    714        0/647/73        7.9         9.1 / 0.8      10.3 / 1.8     14.3   0/0/720
port: sample stream          518    137        0/402/116       -26.8       -20.0 / -22.8  not timed      port   518/0/0
functional: capture          54     50         0/15/39         10.2        8.2 / 5.4      8.2 / 5.4      16.6   0/0/54
on no endpoint's worst path  50     none       0/42/8          none        none           none           none   none
port: APB                    10     10         0/8/2           8.8         7.6 / 4.9      48.1 / 44.4    port   0/0/10
port: scan                   10     2          0/9/1           -31.5       not timed      -23.1 / -23.4  port   0/10/0
functional: lane read slice  3      3          0/2/1           14.6        15.9 / 14.8    not timed      17.7   0/0/3
functional: sequencer        3      3          0/0/3           none        14.3 / 13.5    14.3 / 13.5    16.2   0/0/3
functional: queue            1      1          0/0/1           none        11.6 / 11.6    11.6 / 11.6    15.1   0/0/1
===========================  =====  =========  ==============  ==========  =============  =============  =====  ===================

The lanes' update and write-back slices, the scalar unit, the registers
and the synchronizers needed no hold cell. No class calls for a change of
the RTL.

The guess that most cells sit on scan-in hops between registers on
different leaves holds for the largest class, 3,522 cells or 45%, but not
for a majority. Every one of those hops joins two leaves. The 7,750 hops
within a leaf took no cell: their skew is 0.3 ps (at most 2.9 ps) and their
slack before cells at least 10.5 ps. The 5,820 hops between leaves see
9.4 ps of skew (at most 22.0 ps), and 3,186 of them have hold cells on
their worst path. The table counts 3,184, because it gives each cell to
one endpoint only.

4,925 cells, 63%, served endpoints that met hold in both modes without
them: the 10 ps margin alone asked for them. Most were placed at the tree
stage, whose placement estimates differ from sign-off's slack before the
cells by -16.6 to +15.0 ps on the register endpoints. Of the weights cells, 770 came at global route, on
register copies between two gated branches of the tree: the ring
registers are clocked through ``u_ring_gate`` and the buffer registers
through ``u_buffer_gate``, about 24 ps apart before pessimism removal.

2,836 cells mend true misses at the fast corner in functional mode, and
10 on the scan ports mend misses of shift mode alone. A macro pin needs 50 ps
of hold at every corner, and its clock, which passes its bank's gate and
a root buffer, arrives 3.5 ps (median) after that of the register that
feeds it. The sample inputs are budgeted to change at the mean clock arrival
(``set_input_delay -min 0``), so each capture register needs its own hold
time, the 8 ps uncertainty and its clock's lateness after the mean: 20 to
23 ps. Both classes took two to four BUFx2 or BUFx4 cells an endpoint.

2 Fixes (Run 15)
================

Run 15 takes one fix for each class, in one layout. The scripts changed
and the RTL did not.

=========================  ============================================  ===================
Class                      Fix                                           Cells, 1.0 to 15
=========================  ============================================  ===================
scan-in hop between        chains ordered again after the tree, leaf     3,522 to 278
leaves                     by leaf (specification, section 9.1)
margin only                tree stage mends misses only, global route    4,925 to 1,912
                           pads to 7 ps (specification, section 9.2)
macro pin                  the kit's delay cells HB1xp67 to HB4xp67      1,884 to 1,060
                           allowed in hold repair
sample stream              the same delay cells                          518 to 244
=========================  ============================================  ===================

The 15 clk_core chains hold 873 to 899 registers (3% apart) and chain 15
holds 292. 630 hops still join two leaves, at band and chain ends. The
scan description, the scan DEF and the shift simulation follow the new
order, and ``check-scan-shift`` passed through all 16 chains.

3 Runs at Global Route
======================

The runs are compared below at global route, with the layout's own
fast-corner hold slack after repair.

====  ==================================  ==========  ============  ===========  =========
Run   Change                              Hold cells  Hold (flow)   Area (1)     Decision
====  ==================================  ==========  ============  ===========  =========
9     release 1.0                         7,821       +10.0 ps      16,659 um2   baseline
15    leaf order, delay cells, 7 ps       3,216       +7.8 ps       16,036 um2   kept
      margin after the tree's misses
16    as 15, tree skew bound 12 ps        5,180       lost          lost         dropped
      instead of 30 ps
17    as 15, macro clocks without their   4,103       +7.8 ps       16,085 um2   dropped
      root buffers
====  ==================================  ==========  ============  ===========  =========

(1) The layout's design area, macros (4,365.1 um2) and taps (105.2 um2)
included.

Run 16 aimed at the skew between gated branches. With the bound at 12 ps
the tree builder reported a skew of 17.1 ps (run 15: 20.3 ps) and a
latency of 307 to 324 ps (run 15: 282 to 302 ps). Its tree stage
found 1,107 endpoints missing hold (run 15: 669), and the cell count is
read from its stage logs, since its databases were overwritten by run 17.

Run 17 took out the 25 root buffers between the banks' and the queue's
clock gates and their macros, so that the macros are clocked about 20 ps
earlier than the registers that feed them. The tree stage then found 983
endpoints missing hold instead of 669. Those endpoints were not classed,
so the cause is not established. A likely one is that the macros' read
data, launched by the earlier clock, reach their registers earlier too.
The skew bound stays at 30 ps and the macro clocks keep their buffers.

4 Run 15 Routed
===============

Run 15 routed with no router violation and no overflow, 385,735 um of
wire and a fast-corner hold slack of +6.43 ps in the layout's own final
report. Sign-off run 18 read the same layout again from a clean checkout,
byte for byte. Of its 3,216 hold cells, the hold pass after the tree
inserted 1,286 and the pass at global route 1,665. The other 265 came from
setup repair, which also mends the hold misses that it meets: 159 at
placement and 106 after the tree. The route figures and the two hold
checks read as below.

::

   router_violations 0
   wiring_faults 0
   PASS hold_buffers: 3216 hold buffers in build/flow/final/cid.def, at most 4700
   PASS hold_agreement: worst loss 2.51 ps within the margin of 7.0 ps

The classes of the routed layout are below, from ``check-hold-buffers``.

===========================  =====  =========  =============  =============  =====  ===================
Class                        Cells  Endpoints  Func before    Shift before   Skew   By func/shift/margin
===========================  =====  =========  =============  =============  =====  ===================
macro pin                    1,060  795        -12.9 / -28.5  not timed      3.6    994/0/66
functional: weights          810    810        11.6 / 7.5     15.3 / 11.7    11.5   0/0/810
functional: broadcast        761    751        8.2 / 3.2      8.1 / 5.5      15.1   0/0/761
scan-in hop between leaves   278    242        4.6 / -5.7     4.6 / -4.6     12.9   41/0/237
port: sample stream          244    137        -15.0 / -21.9  not timed      port   242/0/2
functional: capture          33     22         10.7 / 5.8     10.7 / 5.8     13.9   0/0/33
on no endpoint's worst path  24     none       none           none           none   none
port: scan                   3      2          not timed      -17.9 / -21.7  port   0/3/0
functional: sequencer        2      2          18.8 / 15.8    18.8 / 15.8    15.9   0/0/2
port: APB                    1      1          5.6 / 5.6      49.4 / 49.4    port   0/0/1
===========================  =====  =========  =============  =============  =====  ===================

Of the 3,216 cells, 2,783 are delay cells. The 1,912 cells that the margin
alone asked for are mostly single HB1xp67 cells on the weights and
broadcast copies between gated branches, where the global-route estimate
read the slack before the cell just under 7 ps. A further cut there would
need a tree that balances gated branches more tightly than run 16 reached,
or a routed-layout step that removes cells where extraction shows room.
Neither was tried.

5 Not Checked
=============

- The slack before the cells is the slack less the cells' own delay on the
  worst path. The wire that a cell splits is not put back, and another
  path may become the worst once a cell is gone.
- The tree-stage slack comes from a scratch rerun of release 1.0's tree
  stage, which is not part of the flow.
- Run 16's figures come from its logs alone.
