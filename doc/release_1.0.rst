==========================================================
cid: Release 1.0
==========================================================

Release 1.0 of ``cid`` is commit a478b0a. It holds the
six-lane block hardened flat on ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C), its
RTL, testbench, constraints, flow and hand-off views, and it is signed off
by sign-off run 12.

1 Contents
==========

The release contains the items listed below.

=======================  ==============================================================
Item                     Content
=======================  ==============================================================
RTL                      ``rtl/``: capture, regressor queue, sequencer, broadcast unit,
                         six update lanes, scalar unit with the reciprocal, weight unit,
                         APB4 registers, clock-domain crossings, and wrappers for the
                         twelve 64 x 64 register files, the 64 x 256 queue RAM, the
                         clock gates and the synchronizers
Testbench and model      ``tb/cid_tb.sv``, twelve runs on vectors in ``tests/cases/``
                         from the NumPy model in ``model/``
Constraints              ``constraints/func.sdc`` and ``shift.sdc``
Flow                     synthesis (``tools/``), floorplan, scan, power grid,
                         placement with bit slices, clock tree, routing and finish
                         (``flow/``), driven by the Makefile
Hand-off views           ``make views``: GDS, LEF, Liberty at SS, TT and FF, netlist,
                         SPEF, plain SDC of both modes, the scan chains as a table and
                         as a DEF ``SCANCHAINS`` section (integration notes, section 2)
Documents                specification, interface specification, integration notes,
                         design review, run records
=======================  ==============================================================

The block has 80,819 placed cells (64,320 synthesized) and 13 macros on a
die of 200.826 x 125.280 um. The macros appear in the GDS as empty cells,
since the kit has abstracts and Liberty for them and no layout.

2 Sign-off
==========

Two whole sign-off runs were made from one clean checkout of commit
a478b0a, with an empty build folder, so that every level was rebuilt from
committed files. Their verdicts are given below.

==================================  ======================  ====================================
Command                             Verdict                 Record
==================================  ======================  ====================================
``make signoff``                    SIGNOFF PASS            ``runs/run12_signoff.rst`` (run 12)
``make signoff-release``            SIGNOFF PASS (release)  ``runs/run13_release.rst`` (run 13)
==================================  ======================  ====================================

The main figures of run 12 are listed below against their limits.

==========================  ======================  ======================
Figure                      Run 12                  Limit
==========================  ======================  ======================
setup slack, SS             +26.6 ps                0
setup slack, shift, SS      +224.6 ps               0
hold slack, FF              +7.5 ps                 0
update interval, six lanes  128 cycles              150 cycles
placed cells, synthesized   80,819, 64,320          about 82,000
SLVT share                  2.2%                    28%
die area                    25,159.5 um2            25,160 um2
static IR drop              0.36%                   3%
power, workload             100.9 mW
DRC and router violations   0 and 0                 0
LVS                         clean
lines and branches covered  100%, 100%              90%
mutants caught              26 of 30, 16 of 20      26 of 30, 14 of 20
==========================  ======================  ======================

3 Open Points and Estimates
===========================

Nothing stands in a pending list. The points below are estimates, samples
or limits of what was checked.

- Four mutants of the draw survive, within the bar. Three change no port
  by reasoning over the RTL, and DROPS bit 25 needs 2^25 dropped windows
  (run 12 record, section 3).
- Power and IR drop rest on the macros' typical-only views and on the
  specified macro power. The IR drop was read with every M9 pin shape held
  at the supply; the top's grid adds its own drop (integration notes,
  section 5).
- The DRC deck ran on 55 of the die's 273 windows.
- Only six lanes are hardened and signed off. The testbench runs at 3, 4
  and 12 lanes in ``make lanes``. At this commit that target failed at
  three and twelve lanes on one experiment of ``init_restart`` (INIT with
  CLEAR during a pass), whose stream was sized for six-lane timing. A
  later commit re-lays that experiment and changes no RTL (``runs/lanes.rst``,
  section 5).
- The timing models' clock-to-output arcs carry no on-chip-variation
  derate, so the top must derate the ``cid`` instance's cell delays
  (integration notes, section 2.3).
- The hold repair added 7,821 cells, 637 um2 or 5.2% of the cell area.
  This note first gave 9,432 cells and 6%, figures that no count of the
  layout supports (record of runs 14 to 17, section 1).
- The records of flow runs 1 to 8 carry figures without report excerpts.
