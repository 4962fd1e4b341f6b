==========================================================
cid: Integration Notes
==========================================================

1 Block
=======

``cid`` is delivered as one hardened block for the read-channel top. It is
placed flat on ASAP7, with twelve 64 x 64 register files and one 64 x 256
RAM inside, and has no power domain or level of hierarchy of its own. The
outline is 200.826 x 125.280 um. The views come from release 1.4's layout:
release 1.3's layout (flow run 29, sign-off run 30), rebuilt byte for byte
from its commit and changed in metal alone by flow run 41, which wires 184
of its spare cells and moves, adds or resizes no cell (section 7). Sign-off
run 43 rebuilt it from a clean checkout and passed every check but the
crossing check, whose list lacked the spare flops of seven status bits;
the list was mended and that check then passed (release notes 1.4,
section 4).

The ports are listed below with their clocks, sides, pin layers and
budgets. Budgets count from the mean clock arrival at the block's
registers (section 3.2), and the minimum delay of every budget is 0.
Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives
3 fF.

==========================  ===========================================  ========  =====  =====  ========================
Interface                   Ports                                        Clock     Side   Layer  Budget
==========================  ===========================================  ========  =====  =====  ========================
sample stream               ``smp_valid``, ``smp_data[135:0]``           clk_core  south  M5     input 482 ps
kernel stream               ``krn_valid``, ``krn_data[79:0]``,           clk_core  north  M5     output 333 ps
                            ``krn_beat[4:0]``
kernel stream               ``krn_ready``                                clk_core  north  M5     input 333 ps
APB4                        ``apb_psel``, ``apb_penable``,               pclk      east   M4     input 2.0 ns
                            ``apb_pwrite``, ``apb_paddr[11:0]``,
                            ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
                            ``apb_pprot[2:0]`` (not used)
APB4                        ``apb_prdata[31:0]``, ``apb_pready``,        pclk      east   M4     output 2.0 ns
                            ``apb_pslverr``
core clock and reset        ``clk_core``, ``rst_core_n``                           west   M4     reset asynchronous
APB clock and reset         ``pclk``, ``presetn``                                  east   M4     reset asynchronous
scan                        ``scan_en``, ``scan_in[15:0]``,              shift     west   M4     5.0 ns in and out at
                            ``scan_out[15:0]``                                                   10 ns
==========================  ===========================================  ========  =====  =====  ========================

``scan_en`` must be low in functional mode. The interface specification
gives the protocols.

2 Views
=======

``make views`` writes the hand-off views into ``build/flow/views/`` from
the final layout. It took 62 and 68 s on four threads in two runs, of
which the two constraint files took 33 to 37 s and the three timing
models 27 to 30 s. The views are listed below with the way each is made.

=====================  ==========================================================================
File                   Content and origin
=====================  ==========================================================================
``cid.gds``            layout, merged by KLayout from the final DEF and the kit's cell layouts
``cid.lef``            abstract written from the routed database (``write_abstract_lef``
                       ``-bloat_occupied_layers``): outline, signal pins on M4 and M5, VDD and
                       VSS on M9, M1 to M9 blocked over the whole outline
``cid_SS.lib``         timing model at SS, 0.63 V, 100 C
``cid_TT.lib``         timing model at TT
``cid_FF.lib``         timing model at FF
``cid.v``              final netlist, scan chains stitched, fill and taps left out
``cid.spef``           parasitics extracted from the final layout (ASAP7 has one RC corner)
``func.sdc``           functional constraints, plain SDC
``shift.sdc``          scan shift constraints, plain SDC
``scan_chains.tsv``    scan description: chain, position, register, clock
``cid_scan.def``       the chains as a DEF ``SCANCHAINS`` section
=====================  ==========================================================================

``make check-views`` holds the views to the netlist, the layout and flat
timing (Project Checks, section 1). Its results on the views of release
1.4, from the build of sign-off run 43, are quoted in the sections below.

Release 1.4 changes the masks of M2 to M7 and V1 to V6 alone: every layer
below M1, V0 and M1 itself come out as in release 1.3's GDS
(``check-masks``). The abstract ``cid.lef`` is byte for byte release
1.3's, since the outline, the pins and the blocked layers are unchanged.
The timing models, the constraint files, the netlist, the parasitics and
the scan description are written again (sections 2.2, 2.3 and 5).

2.1 Layout and Abstract
-----------------------

The GDS holds the standard cells' layouts and the routing. The kit has an
abstract and a Liberty view of each SRAM macro and no layout, so the
macros stand in the GDS as empty cells: ``fakeregfile_64x64`` (12
instances) and ``fakeram7_64x256`` (one), placed and named but without a
shape. The top must put the real macro layouts in before DRC and LVS.
Pin shapes lie on datatype 251 and their labels on datatype 2 of M4, M5
and M9.

The abstract's outline equals the routed die, and every signal pin has
the side and layer that the floorplan gives it and the shapes of the
routed layout (``check-views-lef``). The abstract blocks M1 to M9 over the
whole outline, so the top routes nothing across the block below the Pad
layer.

2.2 Constraints
---------------

``func.sdc`` and ``shift.sdc`` are the sign-off constraints, written out
as plain SDC by ``make views``. The sign-off files take their port budgets
from a helper of the sign-off command. The views script reads them on the
routed database with the three corners loaded, and writes every command
with its variables resolved and each budget referenced to one register's
clock pin. That register is the one nearest the mean clock arrival at
every corner among the registers that no clock gate drives, because in
shift mode ``scan_en`` holds the gates open and a static timer passes no
edge through them. The reference registers are listed below with their
arrival against the mean at SS, TT and FF, as the views session measured
them on the flow's own extraction.

========  =========================================  ====================
Clock     Reference pin                              Arrival off the mean
========  =========================================  ====================
clk_core  ``u_queue.rd_data_q[87]$_SDFF_PP0_/CLK``   0.0, -0.1, 0.0 ps
pclk      ``u_cdc.held_word_q[50]$_DFFE_PP_/CLK``    0.0, 0.0, +0.1 ps
========  =========================================  ====================

Both files read in a fresh session of the open static timer on ``cid.v``
and ``cid.spef`` with no message and without the helper, and give the
sign-off files' worst setup and hold slack, over every path and over the
port paths, within 0.25 ps at SS (``check-views-sdc``, tolerance 3 ps). A
run of the same check at TT and FF on release 1.0's views gave 1.6 ps at
most, and it was not repeated on later releases. The difference comes
from the mean that the helper takes in that timer, which leaves out the
gated registers in shift mode.

2.3 Timing Models
-----------------

Each model is written in a session that loads only its own corner, from
``func.sdc`` without ``set_driving_cell``, so that no other corner's
delays and no port driver count into its arcs. The models hold the
functional mode. Their setup and hold arcs include the block's derates
(5% on cells and nets, 10% on the macros), and their clock-to-output arcs
do not. The top must therefore apply its cell-delay derate
(``set_timing_derate -cell_delay``, 0.95 early and 1.05 late as in the
block's SDC) to the ``cid`` instance and no check derate. The models hold
no clock uncertainty. An output pin's capacitance is the internal wire of
its net, which the timer adds to the top's load (``scan_out[15]``, whose
wire crosses the block, has 29 fF).

The resets and the scan inputs have setup arcs only, because the block's
SDC bounds them with ``set_max_delay`` and takes them off the hold check.
``scan_en`` has no arc in functional mode, and ``apb_pprot`` none at all.

Each model holds every port of the netlist, both clocks and both resets.
Its values at the ports were compared with flat timing of the routed
netlist at the same corner, with 20 ps of slew on data inputs, 40 ps on
the clocks and 3 fF on the outputs, and the model timed under the
block's cell-delay derate (``check-views-liberty``). The results are
listed below.

======  ======  ====================  =====================================
Corner  Values  Most optimistic       Most pessimistic
======  ======  ====================  =====================================
SS      652     0.12 ps (late,        15.83 ps (hold, ``apb_paddr[3]``)
                ``scan_out[7]``)
TT      652     0.20 ps (late,        11.56 ps (hold, ``apb_paddr[3]``)
                ``apb_prdata[27]``)
FF      652     0.11 ps (late,        9.24 ps (hold, ``apb_paddr[3]``)
                ``scan_out[8]``)
======  ======  ====================  =====================================

The limits are 1 ps optimistic and 20 ps pessimistic. The pessimism lies
on the APB inputs. The models are written by the layout tool's timer,
whose delays through some complex gates on those paths are longer than
those of OpenSTA, which sign-off runs. No port's path inside the block reaches a macro, so
no port arc rests on the macros' typical-only views. The models'
``minimum_period`` is the period less the worst internal setup slack,
uncertainty included (738.3 ps at SS in release 1.4's model, 718.6 ps in
release 1.3's).

The models of release 1.4 have the same pins and arcs as release 1.3's.
The patch reads the APB decode and the ready flag, and the arcs that
changed most are listed below at SS; every one stays within its budget.

==================================  ==========  ==========
Arc (SS, largest table value)       1.3         1.4
==================================  ==========  ==========
``apb_psel`` setup to ``pclk``      445.4 ps    547.1 ps
``apb_penable`` setup to ``pclk``   442.2 ps    548.9 ps
``apb_pready`` from ``pclk``        617.8 ps    704.5 ps
``pclk`` minimum period             835.6 ps    1,018.1 ps
``clk_core`` minimum period         718.6 ps    738.3 ps
==================================  ==========  ==========

3 Clocks and Resets
===================

3.1 Clocks
----------

The clocks are listed below as the SDC defines them.

========  ==================  ============  =================  ================
Clock     Functional period   Shift period  Setup uncertainty  Hold uncertainty
========  ==================  ============  =================  ================
clk_core  740.7 ps            10 ns         22 ps              8 ps
pclk      4.0 ns              10 ns         120 ps             8 ps
========  ==================  ============  =================  ================

In shift mode both clocks take 120 ps of setup uncertainty. ``clk_core``
and ``pclk`` are asynchronous to each other and must come from sources
with no fixed phase. Every crossing inside the block ends in a two-flop
synchronizer, and the SDC bounds each crossing path to 740 ps without a
hold check. The top should not add clock groups between the two clocks,
since that would remove those bounds.

3.2 Insertion Delay
-------------------

The insertion delay is the mean clock arrival at the block's registers,
from the clock port, with the macros, clock gates and dividers left out
as sinks. Sign-off run 43 measured it as below, the same in both modes.

========  ========  ========  ========
Clock     SS        TT        FF
========  ========  ========  ========
clk_core  279.5 ps  207.2 ps  165.8 ps
pclk      97.1 ps   70.8 ps   55.7 ps
========  ========  ========  ========

The views session of ``make views`` measured 278.6, 206.2 and 164.7 ps
for ``clk_core`` and 97.6, 71.1 and 55.9 ps for ``pclk`` on the flow's
own extraction. Run 43 read a clock skew of 18.7 ps on ``clk_core``
(release 1.3: 15.7 ps); release 1.4's 22 new registers are sinks on
existing leaves.

The port budgets count from this arrival. Data may reach ``smp_*`` up to
482 ps after the clock edge at the block's registers, which is 482 ps
plus the insertion delay after the edge at the ``clk_core`` pin, and
``krn_*`` settle at the pins 333 ps before the next such edge. The top's
clock should therefore reach its own registers on these interfaces about
one insertion delay later than the block's clock pin, or the difference
comes out of the top's own share of the cycle. The models carry the
delay as clock tree arcs, 268.1 ps (earliest) to 298.6 ps (latest) at SS
with 40 ps of slew at the pin in release 1.3's model; release 1.4's
tables are at most 8 ps longer.

3.3 Hold inside the Block
-------------------------

Hold repair pads every fast-corner endpoint to 7 ps on its global-route
estimates, a margin that covers the largest loss seen between those
estimates and the extracted layout (specification, section 9.2). Sign-off
run 43 read +5.6 ps on the worst path. The margin covers the
block's own analysis only. A top that times the block flat, with its own
wires around and over it, can read hold inside the block a few
picoseconds worse and should keep an allowance of its own, or time the
block through its FF model, whose hold arcs come from the block's
extraction.

3.4 Resets
----------

The resets are listed below.

==============  ========  ==========  =========================================
Reset           Clock     Active      Least assertion
==============  ========  ==========  =========================================
``rst_core_n``  clk_core  low         16 cycles of each clock (64 ns at the rated
                                        clocks), clk_core running
``presetn``     pclk      low         16 cycles of each clock (64 ns at the rated
                                        clocks), pclk running
==============  ========  ==========  =========================================

Both resets are asynchronous at the ports and are synchronized inside, so
each clock must run while its reset is asserted. The resets can be
released in either order. The SDC bounds each reset path to 740 ps
without a hold check, and the top should bound its reset nets to the
block in the same way rather than time them as synchronous inputs.

4 Scan
======

The block has 16 chains, each entered at ``scan_in[k]`` and left at
``scan_out[k]``. Chains 0 to 14 hold the clk_core registers and chain 15
the pclk registers. Shift runs at 100 MHz on both clocks with ``scan_en``
high, and the clock gates take ``scan_en`` as their test enable, so every
gated register shifts.

``cid_scan.def`` gives each chain in DEF form: ``START PIN scan_in[k]``,
the registers in order from ``scan_in`` (``ORDERED``, each with ``SI`` in
and ``QN`` out), ``STOP PIN scan_out[k]``, and a partition named after the
chain's clock with the chain's length as ``MAXBITS``. The scan flops of
this library have only an inverted output, so every register inverts,
and a comment table in the file gives each chain's inversions. The
chains are listed below.

=====  ========  =========  =======================
Chain  Clock     Registers  Pattern at ``scan_out``
=====  ========  =========  =======================
0      clk_core  877        inverted
1      clk_core  886        as shifted in
2      clk_core  891        inverted
3      clk_core  884        as shifted in
4      clk_core  877        inverted
5      clk_core  903        inverted
6      clk_core  877        inverted
7      clk_core  904        as shifted in
8      clk_core  875        inverted
9      clk_core  882        as shifted in
10     clk_core  901        inverted
11     clk_core  882        as shifted in
12     clk_core  886        as shifted in
13     clk_core  881        inverted
14     clk_core  888        as shifted in
15     pclk      302        as shifted in
=====  ========  =========  =======================

Within each chain the registers follow the clock tree leaf by leaf
(specification, section 9.1), so the order differs from layout to layout
and ``cid_scan.def`` is the reference for the pattern generator. Release
1.4 puts its 22 new registers (spare flops) into chains 5, 6, 7, 9, 13 and
15, each behind a register of its own clock leaf, which turns the
pattern of chains 5, 6, 7 and 15 against release 1.3's.

The DEF and the table agree with the chains traced in ``cid.v``
(``check-views-scan``), and the project's shift simulation passes a
pattern through all 16 chains of the final netlist
(``check-scan-shift``). OpenROAD's DEF reader read the final DEF with
this section added, without a message.

5 Power
=======

VDD and VSS are the block's M9 straps: 1.6 um wide at a pitch of 10.8 um,
running north to south over the whole core (18 for VDD, 19 for VSS). The
top must connect to them on M9 or from the Pad layer above.

Sign-off run 43 read a static IR drop of 0.31% (2.1 mV) of 0.63 V at
99.8 mW, the power of the testbench's workload at the typical corner
with the specified 1.5 mW for each bank and 2.0 mW for the queue. The
limit is 3% per rail. The drop was read with every M9 pin shape held at
the supply. In a hierarchy the drops of the levels add, so where the chip
holds each rail to 3% at the cells, the top's grid may drop at most
2.64% (16.6 mV) at the block's M9 pins. The block draws about 160 mA.

6 Estimates
===========

The macros have typical Liberty views only and no layout. These figures
rest on them and are estimates:

- timing inside the block on paths into and out of the macros, which
  carry a 10% derate in place of corner views,
- the power and the static IR drop of section 5.

No port arc of the timing models passes through a macro. The comparison
of the models with flat timing covers one slew and load point of each
table. The constraints were compared with the sign-off files at SS by the
check, and at TT and FF once by hand on release 1.0's views.

7 Spare Cells
=============

The layout holds 92 groups of spare cells for a fix in metal alone
(specification, section 11): 1,380 cells, 1.8% of the placed standard
cells. Every group holds two SDFHx1, two INVx2, a BUFx4, NAND2x1,
NOR2x1, OR2x2, XOR2x1, AO21x1, OA21x2, AO22x1, AO32x1 and a TIEHIx1, all
LVT, and its own TIELOx1, which ties every input of the group low. The
outputs are open. Every standard-cell site lies within 15 um (Manhattan) of a group,
and the control units (registers, crossings, sequencer, capture and scalar
unit) have 2.5 groups for every 1,000 of their cells against 1.0 for the
rest of the block. No group lies in a lane's bit-slice columns or within
5 um of a macro's pins. Together the spares leak 1.8 uW at TT and 17.7 uW
at SS, from the kit's Liberty (``check-spares``).

``doc/spare_cells.tsv`` lists every spare cell with its group, function,
master and centre, and the unit that most of the cells around its group
belong to. It is generated from the final layout by
``flow/spare_list.py`` (``make spare-list``) and must be written again
whenever the layout changes. The nearest spares of a function to a point
are found from the list::

   python3 flow/spare_list.py --list doc/spare_cells.tsv --near 100 60 --function nand2 --count 3

The spares are named ``spare_gNN_FUNCTION_K``, with the group's tie cell
``spare_gNN_tie`` on net ``spare_gNN_lo``. A fix that clocks a spare flop
from a leaf of the tree or joins it to a chain changes the scan
description, and ``cid_scan.def`` and ``scan_chains.tsv`` must then be
written again.

Release 1.4 uses 184 spares in 29 of the 92 groups, and lists each with
the signal that it serves in ``doc/spare_cells.tsv`` and in the record of
used spares (specification, section 11.4). Its 22 spare flops are clock
sinks on their neighbours' leaves and stand in the scan chains. The
spares used and those left for a further fix are listed below.

=========  ======  ====  ====
Master     Placed  Used  Left
=========  ======  ====  ====
SDFHx1     184     22    162
INVx2      184     16    168
BUFx4      92      24    68
NAND2x1    92      9     83
NOR2x1     92      17    75
OR2x2      92      19    73
XOR2x1     92      0     92
AO21x1     92      21    71
OA21x2     92      13    79
AO22x1     92      21    71
AO32x1     92      22    70
TIEHIx1    92      0     92
=========  ======  ====  ====

The used spares sit around the queue's counters, the status crossing and
the APB registers. There the nearest free spare can be farther than the
15 um of section 11.2: the farthest site from a free spare is 15.82 um
away (``check-spares``). A further metal-only fix follows the same flow
(``FLOW_MODE=metal`` with ``BASE_COMMIT`` at release 1.4's commit), which
leaves the spares that its start layout records as used out of the choice
(specification, section 11.5).

8 Three-Lane Derivative
=======================

``cid3`` is delivered as a second hardened block beside ``cid``, built
from the same RTL at three lanes (specification, section 12). Its ports,
sides, pin layers, budgets, clocks, resets, modes and scan are those of
sections 1, 3 and 4, and its views are those of section 2 with the cell
and library names ``cid3``, ``cid3_SS``, ``cid3_TT`` and ``cid3_FF``, so
that both blocks can stand in one library. ``make cid3`` writes them into
``build/cid3/flow/views/`` from the layout of sign-off run 49. The
figures that differ from ``cid``'s are listed below.

==========================  ===============================  ===============================
Item                        cid                              cid3
==========================  ===============================  ===============================
outline                     200.826 x 125.280 um             183.492 x 114.480 um
clk_core insertion, SS      section 3.2                      277.7 ps mean at the registers
clk_core chains             875 to 904 registers             717 to 747 registers
pclk chain                  302 registers                    302 registers
power, workload at TT       99.8 mW                          75.2 mW
static IR drop              0.31%                            0.34%
spare cells                 1,380 in 92 groups               1,110 in 74 groups, none used
==========================  ===============================  ===============================

The reference registers of ``cid3``'s constraint files are taken against
the mean clock arrival that the sign-off helper gives in each mode, which
leaves out the gated registers in shift mode (274.0 ps at SS against
277.0 ps in functional mode). ``func.sdc`` is referenced to
``u_cid.u_scalar.alpha_q[7]`` and ``shift.sdc`` to
``u_cid.u_queue.rd_data_q[77]`` on clk_core, both to
``u_cid.u_cdc.copy_q[31]`` on pclk. ``cid``'s files keep release 1.4's
choice, taken against the functional mean in both modes, which lies 0.3 ps
from the shift-mode mean at SS (section 2.2). The spare cells of ``cid3``
are listed in ``doc/cid3_spare_cells.tsv``.
