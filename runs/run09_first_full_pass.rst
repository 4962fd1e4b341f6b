==========================================================
Run 9: First Full Pass to GDS
==========================================================

Run 9 is the first run whose layout met every criterion of the flow and
every project check. It sizes the outline from the netlist after the scan
swap, so that the starting utilization is 63% of the cells that the core
must hold, and it places at a density of 0.62. The whole flow, synthesis
to the hand-off views, took about four minutes on eight threads, and a
second clean run gave the same figures.

The figures before and after the change are below.

==============================  ============  ============
Figure                          Run 8         Run 9
==============================  ============  ============
starting utilization            67.5%         63.1%
densest routed 20 um bin        92.2%         79.6%
setup slack, slow corner        +21.0 ps      +20.0 ps
hold slack, fast corner         +9.4 ps       +7.7 ps
router DRC markers              0             0
cells, fill and taps left out   not recorded  80,819
==============================  ============  ============

The worst setup path is the scalar unit's x u accumulation, a chain of
full adders from ``u_scalar.x_q`` to ``u_scalar.sum_q``:

::

   285.02 ^ u_scalar.x_q[3]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
   ...
   944.73 v u_scalar.sum_q[12]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L)
   964.76   data required time
    20.03   slack (MET)

The next are the lanes' Booth products from ``bcast_u_q`` to
``product_sum_q`` (+21 ps) and the sample inputs into
``u_capture.smp_data_q``. The path that missed in run 2,
``u_sequencer.token_pair_q`` to ``u_broadcast.gain_sum_q``, stays among
the tightest.

The flow's own criteria (``build/flow/reports/checks_func.txt``) read:

::

   PASS  unrouted_nets              0
   PASS  router_drc                 0 violations
   PASS  slvt_share                 2.2 % of cells (at most 28 %)
   PASS  unconstrained              0 endpoints
   PASS  setup_slow                 20.0 ps
   PASS  hold_slow                  23.2 ps
   PASS  setup_fast                 123.6 ps
   PASS  hold_fast                  7.7 ps

The project's checks all passed on this layout: floorplan at placement and
after routing, bit slices (1,656 registers, largest move 0.000 um), SLVT
share and size, the scan shift through all 16 chains, and the four-state
reset run. The repair added 7,821 hold buffers, 637 um2 or about 5% of the
cell area, for the 10 ps hold margin and the scan paths. These figures were
recounted in run 14, and this record first gave 9,432 and 6%. The grid uses
16% of the M5 tracks, more than the drop needs.
