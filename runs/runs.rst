==========================================================
cid: Runs
==========================================================

1 Table of Runs
===============

Every run below is of the full-size design (six lanes, twelve banks and the
queue), from the RTL through the stage named, except run 11, which
simulates the RTL at three, four and twelve lanes and makes no layout, and
runs 45 to 50, 54, 57 and 59, which are of the three-lane derivative ``cid3``.
Setup and hold are the worst slack at the slow and fast corners, from the
layout tool's own timing unless the sign-off command is named. Overflow
counts global-route edges over their adjusted capacity. DRC counts the
router's markers, or the sign-off deck's where it is named.

====  =================================  ==============  =========  =========  =======  ========  ===========  ==================
Run   Change                             Reached         WNS (ps)   TNS (ps)   Hold     Overflow  DRC          Cell area (um2)
====  =================================  ==============  =========  =========  =======  ========  ===========  ==================
1     first pass                         global route    +55.7 est  0          +10      0         not run      not recorded
2     macros on the 2.16 um grid         detailed route  -7.2       -70        +7.1     0         0            not recorded
3     threshold swaps after the tree,    detailed route  >= 0       0          +8.6     0         0            not recorded
      10 ps setup margin
4     supplies connected at every save   detailed route  +10.1      0          -42.8    0         0            not recorded
                                                                               (shift)
5     shift-mode hold on scan ports      finish          +9.4       0          +4.4     0         0            not recorded
6     grid rebuilt (M5, M8, M9 pitches)  sign-off        +21.3      0          +7.1     0         690 (deck,   not recorded
                                         subset          (+17.0                                   M6.W.2)
                                                         sign-off)
7     M8 straps 0.8 um at 2.7 um         sign-off        +22.2      0          +8.4     0         0 (deck)     not recorded
                                         subset
8     scan pins at their band's height   detailed route  +21.0      0          +9.4     0         0            not recorded
9     outline sized after the scan       finish, views   +20.0      0          +7.7     0         0            12,189
      swap; placement density 0.62
10    whole sign-off on run 9            sign-off        see        see        see      0         see record   12,189
                                                         record     record     record
11    testbench at 3, 4 and 12 lanes     RTL simulation  not run    not run    not run  not run   not run      not run
12    whole sign-off from a clean        sign-off        +26.6      0          +7.5     0         0 (deck)     12,189
      checkout, commit a478b0a
13    release bars on the build of       sign-off        +26.6      0          +7.5     0         0 (deck)     12,189
      run 12
14    hold cells of release 1.0 classed  analysis        not run    not run    not run  not run   not run      not run
      by endpoint
15    chains by clock leaf, delay cells  finish, views   +19.5      0          +6.4     0         0            11,566
      for hold, 7 ps hold margin
16    as 15, tree skew bound 12 ps       global route    lost       lost       lost     lost      not run      lost
17    as 15, macro clocks without root   global route    >= 0       0          +7.8     0         not run      11,615
      buffers
18    whole sign-off from a clean        sign-off        +25.1      0          +5.6     0         0 (deck)     11,566
      checkout, commit b5cc263
19    release bars on a clean checkout   sign-off        +25.1      0          +5.6     0         0 (deck)     11,566
      of commit e69c769
20    whole sign-off of commit 841be49   sign-off        +25.1      0          +5.6     0         0 (deck)     11,566
      on a new machine, clean checkout
21    release 1.2 by ECO on release      finish, views   +19.3      0          +6.5     0         0            11,564
      1.1's routed layout
22    release 1.2 RTL laid out from the  global route    +19.9 est  0          +8.7     0         not run      11,684
      floorplan, for comparison
23    whole sign-off from a clean        sign-off        +24.8      0          +5.8     0         0 (deck)     11,564
      checkout, commit 78d4fc0
24    release bars on the build of run   sign-off        +24.8      0          +5.8     0         0 (deck)     11,564
      23, commit 20caee0 (release 1.2)
25    release 1.2 RTL laid out anew      global route    +18.5 est  0          +7.9     0         not run      11,997
      with spare groups
26    as 25, clock gates kept at LVT     finish, views   +25.9      0          +2.1     0         0            12,119
27    spare groups taken back when       finish, views   +24.4      0          +8.3     0         0            12,076
      stacked, no hold pass after the
      tree
28    as 27, frozen outline              finish, views   +21.3      0          +5.4     0         0            11,960
29    as 28, tie-high cell in every      finish, views   +22.1      0          +7.0     0         0            11,946
      group (release 1.3 layout)
30    whole sign-off from a clean        sign-off        +28.7      0          +5.6     0         0 (deck)     11,841
      checkout, commit 7e75437
31    release bars on the build of run   sign-off        +28.7      0          +5.6     0         0 (deck)     11,841
      30, commit 0632fe8 (release 1.3)
32    release 1.4 in metal: OR at the    finish          -296.5     -6,471     +7.0     0         0            11,841
      changed inputs (run 32 record)
33    condition from nets of the old     finish          -383.7     -9,904     +7.0     0         0            11,841
      cone
34    spare gates with inputs joined     finish          -281.0     -6,367     +7.0     0         0            11,841
      or held low
35    fanout split behind spare          finish          -157.3     -702       +7.0     0         0            11,841
      buffers
36    correction on an early gate        finish          -205.9     -3,086     +7.0     0         0            11,841
      input
37    divisors near the registers        finish          -241.8     -1,859     +7.0     0         0            11,841
38    one place in the carry chain       finish          -202.2     -1,480     +7.0     0         0            11,841
39    RTL: flag next to the count        finish          -470.1     -7,208     +7.0     0         0            11,841
40    RTL: count wraps, held flag        finish          -3.2       -3.2       +7.0     0         0            11,841
      reads all ones
41    load moved in front of a fanout    finish, views   >= 0       0          +6.4     0         0            11,841
      buffer (release 1.4 layout)
42    sign-off frozen, slack and         sign-off        +5.5       0          +5.6     0         not run      11,841
      electrical on run 41
43    whole sign-off from a clean        sign-off        +5.5       0          +5.6     0         0 (deck)     11,841
      checkout, commit 47bb0dc;
      crossings failed
44    release bars on the build of run   sign-off        +5.5       0          +5.6     0         0 (deck)     11,841
      43, commit 17514f9 (release 1.4)
45    cid3: first floorplan, 8 um queue  global route    >= 0       0          +8.2     358       not run      9,149
      channel without rows
46    cid3: 14.04 um queue channel,      global route    >= 0       0          +7.3     94        not run      9,048
      routability-driven placement
47    cid3: read band at 45% density     sign-off        +31.1      0          -2.9     73        0            9,174
                                         timing                                (FF)
48    cid3: input hold repaired with a   sign-off        +11.8      0          +2.5     72        0            9,188
      10 ps port margin                  timing
49    cid3: whole sign-off from a clean  sign-off        +11.8      0          +2.5     72        0 (deck)     9,116
      checkout, commit 1beacf3
50    cid3: queue channel 15.12 um with  sign-off        see        0          see      47        0            9,208
      rows; taken back (spares 2.08%)    timing          record                record
51    cid: whole sign-off from a clean   sign-off        +5.5       0          +5.6     0         0 (deck)     11,841
      checkout, commit cf53eeb, after
      the derivative's changes
52    cid: the three mends in metal      finish          -201.9     unknown    unknown  0         0            11,841
      alone on release 1.3's layout
53    cid: the three mends laid out      finish, views   +21.0      0          +2.3     82        0            11,897
      from synthesis (release 1.5)
54    cid3: the three mends laid out     finish, views   +19.6      0          +1.9     74        0            9,091
      from synthesis
55    shift-mode constraints judged on   sign-off        +29.6      0          +0.9     82        not run      11,897
      runs 53 and 54, four versions      timing
56    cid: whole sign-off from a clean   sign-off        +29.6      0          +0.9     82        0 (deck)     11,897
      checkout, commit 70318cf;
      crossings failed
57    cid3: whole sign-off from a clean  sign-off        +27.7      0          +5.5     74        0 (deck)     9,091
      checkout, commit 380d961
58    cid: release bars, commit 49fa424  sign-off        +29.6      0          +0.9     82        0 (deck)     11,897
      (release 1.5)
59    cid3: release bars, commit         sign-off        +27.7      0          +5.5     74        0 (deck)     9,091
      57164f1
====  =================================  ==============  =========  =========  =======  ========  ===========  ==================

The layout tool's logs of runs 1 to 8 were not kept, so those rows carry
the figures that were read at the time, without report excerpts. Runs 9 and
10 have records of their own, and so have run 11 (``runs/lanes.rst``) and
runs 12 and 13 (``runs/run12_signoff.rst``, ``runs/run13_release.rst``),
whose rows give the sign-off command's figures. Runs 14 to 17 share one
record (``runs/run14_hold_recovery.rst``); the databases of run 16 were
overwritten by run 17, so its figures are lost. Runs 18, 19 and 20 have
their own (``runs/run18_signoff.rst``, ``runs/run19_release.rst``,
``runs/run20_signoff.rst``). Runs 21 to 23, the ECO of release 1.2, its
comparison and its sign-off, share one record (``runs/run21_eco.rst``),
and run 24 has its own (``runs/run24_release.rst``). Runs 25 to 31,
release 1.3 laid out anew with spare cells and its sign-offs, share one
record (``runs/run25_spares.rst``). The cell areas of runs 25 to 29 are
the layout tool's design area less the macros. Runs 32 to 44, release 1.4 made
in metal alone on release 1.3's layout and its sign-offs, share one record
(``runs/run32_metal.rst``); runs 32 to 41 rewire spare cells only, so the
cell area stays release 1.3's, and they were routed without global-route
overflow. Runs 45 to 50, the derivative ``cid3`` from its first
synthesis to its first whole sign-off and a fix taken back, share one record
(``runs/run45_cid3.rst``); their overflow is the count of gcell edges over
their adjusted capacity, none over its full capacity, their setup and
hold from run 47 on are the sign-off command's, and their cell area
is the layout tool's design area less the macros (run 49: the sign-off's
cell area). Run 51, the whole sign-off of ``cid`` after those changes, is
recorded there too. Runs 52 to 59, release 1.5 with its metal-only
attempt, the new layouts of both blocks and their sign-offs, share one
record (``runs/run52_release15.rst``); their cell area is the sign-off's,
and their setup and hold from run 55 on are the sign-off command's (run
55: ``cid``'s).

2 Decisions of Runs 1 to 8
==========================

Run 1 stopped in detailed routing because 2,993 macro pins lay off the M4
tracks. The macros are now placed on a 2.16 um grid, where the rows
(0.27 um) and the M4 tracks meet.

Run 2 missed setup by 7.2 ps on ``u_sequencer.token_pair_q`` to
``u_broadcast.gain_sum_q``, about 670 ps of operand select and carry-save
add in one cycle. Threshold swaps were allowed after the clock tree and a
10 ps setup margin was set for repair, and the path closed in run 3.

Run 3 left 42 supply pins unconnected, on cells that repair had resized.
Every stage now connects the supplies before it saves its database.

Run 4 missed hold by 42.8 ps in shift mode from the scan inputs to the
first scan flops, which the functional constraints do not time. Shift-mode
hold checks on the scan ports were added to the repair of the flow.

Run 5 estimated a static drop of 14.2% on the first grid, which had only
M1, M2, M8 and M9. M5 straps and a denser M8 were added.

Run 6 broke the deck's rule M6.W.2 at 690 places, on M6 landings of the
M5 to M8 via stacks 1.54 um tall. The stacks are now held to at most seven
rows of cuts, and the M8 straps were narrowed to 0.8 um in run 7, after
which the deck found nothing and the sign-off drop read 0.31%.

Run 8 met timing but its floorplan check read 67.5% starting utilization,
because the outline had been sized from the area before the scan swap, and
a routed bin of 92.2% density. Run 9 sizes the outline after the swap and
places at a density of 0.62.
