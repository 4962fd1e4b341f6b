==========================================================
cid: Integration Notes
==========================================================

1 Block
=======

``cid`` is delivered as one hardened block for the read-channel top. It is
placed flat on ASAP7, with twelve 64 x 64 register files and one 64 x 256
RAM inside, and has no power domain or level of hierarchy of its own. The
outline is 200.826 x 125.280 um. The views come from release 1.5's layout,
laid out from synthesis in the frozen outline by flow run 53 and rebuilt
byte for byte from a clean checkout by sign-off run 56 (release notes
1.5).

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
the final layout. In the flow of sign-off run 58 the two constraint files
took 37 and 38 s and the three timing models 2 to 3 s each. The views are listed below
with the way each is made.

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
1.5, from the build of flow run 53, which sign-off run 56 rebuilt byte for
byte, are quoted in the sections below.

Release 1.5 is a new layout, so every mask and every view is written
again. The abstract keeps release 1.4's outline and each pin's side and
layer, but the pin placer put 307 of the 349 signal pins at other places
along their edges, 7.2 um from release 1.4's on average and at most
66.2 um (``apb_pprot[1:0]``), so the top must take the new ``cid.lef``.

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
from an SDC procedure of the sign-off command (``at_mean_arrival``). The
views script reads them on the routed database, takes each corner's mean
from that procedure in an OpenSTA
session of that corner alone, and writes every command with its variables
resolved and each budget referenced to one register's clock pin. That
register is the one nearest the mean clock arrival at every corner among
the registers that no clock gate drives, because OpenSTA passes no edge
through a clock gate whose enable a top holds at 1 by case analysis. The
reference registers are listed below with their
arrival against the mean at SS, TT and FF, as the views session measured
them on the flow's own extraction.

========  =========================================  ====================
Clock     Reference pin                              Arrival off the mean
========  =========================================  ====================
clk_core  ``u_capture.reader_q[87]$_DFF_P_/CLK``     +0.1, -1.0, -2.0 ps
pclk      ``u_cdc.copy_q[55]$_SDFFE_PP0P_/CLK``      0.0, 0.0, -0.1 ps
========  =========================================  ====================

Both files read in a fresh session of the open static timer on ``cid.v``
and ``cid.spef`` with no message and without that procedure, and give the
sign-off files' worst setup and hold slack, over every path and over the
port paths, within 0.16 ps at SS (``check-views-sdc``, tolerance 3 ps). A
run of the same check at TT and FF on release 1.0's views gave 1.6 ps at
most, and it was not repeated on later releases. The difference comes
from the reference register's distance from the mean.

2.3 Timing Models
-----------------

Each model is written in a session that loads only its own corner, from
``func.sdc`` without ``set_driving_cell``, so that no other corner's
delays and no port driver count into its arcs, and without the case
analysis on ``scan_en``. The models hold the functional mode and the
setup and hold arcs of ``scan_en`` to both clocks, which shift mode
needs: a top that holds ``scan_en`` low in functional mode leaves them out
there. Their setup and hold arcs include the block's derates
(5% on cells and nets, 10% on the macros), and their clock-to-output arcs
do not. The top must therefore apply its cell-delay derate
(``set_timing_derate -cell_delay``, 0.95 early and 1.05 late as in the
block's SDC) to the ``cid`` instance and no check derate. The models hold
no clock uncertainty. An output pin's capacitance is the internal wire of
its net, which the timer adds to the top's load (``scan_out[15]``, whose
wire crosses the block, has 29 fF).

The resets and ``scan_in`` have setup arcs only, because the block's
SDC bounds them with ``set_max_delay`` and takes them off the hold check.
``apb_pprot`` has no arc at all.

Each model holds every port of the netlist, both clocks and both resets.
Its values at the ports were compared with flat timing of the routed
netlist at the same corner, with 20 ps of slew on data inputs, 40 ps on
the clocks and 3 fF on the outputs, and the model timed under the
block's cell-delay derate (``check-views-liberty``). The results are
listed below.

======  ======  ====================  =====================================
Corner  Values  Most optimistic       Most pessimistic
======  ======  ====================  =====================================
SS      656     0.29 ps (setup,       14.82 ps (setup, ``apb_paddr[4]``)
                ``scan_en``)
TT      656     0.18 ps (late,        10.69 ps (setup, ``apb_paddr[2]``)
                ``apb_prdata[16]``)
FF      656     0.12 ps (hold,        8.72 ps (setup, ``apb_paddr[2]``)
                ``scan_en``)
======  ======  ====================  =====================================

The limits are 1 ps optimistic and 20 ps pessimistic. The pessimism lies
on the APB inputs. The models are written by the layout tool's timer,
whose delays through some complex gates on those paths are longer than
those of OpenSTA, which sign-off runs. No port's path inside the block reaches a macro, so
no port arc rests on the macros' typical-only views. The models'
``minimum_period`` is the period less the worst internal setup slack,
uncertainty included (719.8 ps for ``clk_core`` and 809.7 ps for
``pclk`` at SS).

The arcs of ``scan_en`` are listed below, with the range of their table
values. A hold arc counts from the clock edge at the port, so ``scan_en``
must stay until 238.9 ps after the ``clk_core`` edge at SS, which the
shift budget's minimum, counted from the mean arrival of 268.9 ps, keeps.

==========================  ====================  ====================
Arc                         SS                    FF
==========================  ====================  ====================
setup to ``clk_core``       934.3 to 1,036.7 ps   490.9 to 560.9 ps
hold to ``clk_core``        141.8 to 238.9 ps     79.5 to 140.9 ps
setup to ``pclk``           966.2 to 1,089.1 ps   540.8 to 606.3 ps
hold to ``pclk``            -570.3 to -476.4 ps   -319.9 to -259.5 ps
==========================  ====================  ====================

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
as sinks. Sign-off run 56 measured it as below, the same in both modes.

========  ========  ========  ========
Clock     SS        TT        FF
========  ========  ========  ========
clk_core  268.8 ps  198.5 ps  157.9 ps
pclk      111.5 ps  81.7 ps   64.4 ps
========  ========  ========  ========

The views session of ``make views`` measured 268.9, 198.3 and 157.5 ps
for ``clk_core`` and 111.4, 81.5 and 64.2 ps for ``pclk`` on the flow's
own extraction. Run 56 read a clock skew of 20.8 ps on ``clk_core``.

The port budgets count from this arrival. Data may reach ``smp_*`` up to
482 ps after the clock edge at the block's registers, which is 482 ps
plus the insertion delay after the edge at the ``clk_core`` pin, and
``krn_*`` settle at the pins 333 ps before the next such edge. The top's
clock should therefore reach its own registers on these interfaces about
one insertion delay later than the block's clock pin, or the difference
comes out of the top's own share of the cycle. The models carry the
delay as clock tree arcs, 257.4 ps (earliest) to 289.8 ps (latest) for a
rising edge at SS with 40 ps of slew at the pin.

3.3 Hold inside the Block
-------------------------

Hold repair pads every fast-corner endpoint to 7 ps on its global-route
estimates, a margin that covers the largest loss seen between those
estimates and the extracted layout (specification, section 9.2). Sign-off
run 56 read +0.9 ps on the worst path at FF: the worst endpoint lost 6.6
ps of its margin between the global-route estimates and the extraction
(``check-hold-agreement``). The margin covers the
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
gated register shifts. ``shift.sdc`` times ``scan_en`` as an input of
both clocks, 5.0 ns at 10 ns from each clock's mean arrival, to the SE pin
of every scan register and clock gate (``check-scan-enable``).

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
0      clk_core  889        inverted
1      clk_core  881        inverted
2      clk_core  882        as shifted in
3      clk_core  897        inverted
4      clk_core  879        inverted
5      clk_core  898        as shifted in
6      clk_core  873        inverted
7      clk_core  887        inverted
8      clk_core  889        inverted
9      clk_core  887        inverted
10     clk_core  896        as shifted in
11     clk_core  881        inverted
12     clk_core  884        as shifted in
13     clk_core  892        as shifted in
14     clk_core  879        inverted
15     pclk      302        as shifted in
=====  ========  =========  =======================

Within each chain the registers follow the clock tree leaf by leaf
(specification, section 9.1), so the order differs from layout to layout
and ``cid_scan.def`` is the reference for the pattern generator.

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

Sign-off run 56 read a static IR drop of 0.31% (2.1 mV) of 0.63 V at
100.3 mW, the power of the testbench's workload at the typical corner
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

The layout holds 90 groups of spare cells for a fix in metal alone
(specification, section 11): 1,350 cells, 1.76% of the placed standard
cells, none of them used. Every group holds two SDFHx1, two INVx2, a BUFx4, NAND2x1,
NOR2x1, OR2x2, XOR2x1, AO21x1, OA21x2, AO22x1, AO32x1 and a TIEHIx1, all
LVT, and its own TIELOx1, which ties every input of the group low. The
outputs are open. Every standard-cell site lies within 15 um (Manhattan) of a group,
and the control units (registers, crossings, sequencer, capture and scalar
unit) have 2.45 groups for every 1,000 of their cells against 1.01 for the
rest of the block. No group lies in a lane's bit-slice columns or within
5 um of a macro's pins. Together the spares leak 1.8 uW at TT and 17.3 uW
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

A metal-only fix on this layout follows the flow of release 1.4
(``FLOW_MODE=metal`` with ``BASE_COMMIT`` at release 1.5's commit), which
records the spares that it uses in ``doc/spare_cells.tsv`` and in the
record of used spares (specification, sections 11.4 and 11.5).

8 Three-Lane Derivative
=======================

``cid3`` is delivered as a second hardened block beside ``cid``, built
from the same RTL at three lanes (specification, section 12). Its ports,
sides, pin layers, budgets, clocks, resets, modes and scan are those of
sections 1, 3 and 4, and its views are those of section 2 with the cell
and library names ``cid3``, ``cid3_SS``, ``cid3_TT`` and ``cid3_FF``, so
that both blocks can stand in one library. ``make cid3`` writes them into
``build/cid3/flow/views/`` from the layout of flow run 54, which sign-off
run 57 rebuilt. The figures that differ from ``cid``'s are listed below.

==========================  ===============================  ===============================
Item                        cid                              cid3
==========================  ===============================  ===============================
outline                     200.826 x 125.280 um             183.492 x 114.480 um
clk_core insertion, SS      268.8 ps (section 3.2)           269.6 ps (sign-off run 59)
clk_core chains             873 to 898 registers             719 to 741 registers
pclk chain                  302 registers                    302 registers
power, workload at TT       100.3 mW                         75.2 mW
static IR drop              0.31%                            0.32%
spare cells                 1,350 in 90 groups               1,170 in 78 groups
==========================  ===============================  ===============================

The reference registers of ``cid3``'s constraint files are
``u_cid.u_weights.error_q[15]`` on clk_core (+0.8, -1.0 and -2.1 ps from
the mean at SS, TT and FF) and ``u_cid.u_cdc.copy_q[18]`` on pclk, in both
modes. The spare cells of ``cid3`` are listed in
``doc/cid3_spare_cells.tsv``.
