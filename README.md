# cid: two-dimensional intertrack channel identifier

`cid` identifies the two-dimensional channel of one read channel of a
shingled-recording SoC. It runs recursive least squares with exponential
forgetting and fits a joint 36-tap kernel (12 taps on the main track and on
each adjacent track) to the readback of two readers, which share one 36 x 36
inverse covariance P. It is one block, hardened flat on ASAP7 at 1.35 GHz
(SS, 0.63 V, 100 C): six update lanes around twelve 64 x 64 register files
that hold P, a 64-window regressor queue in one 64 x 256 RAM, a scalar unit
with an exact reciprocal, a weight unit with its kernel stream, and an APB4
register file on its own 250 MHz clock.

![Layout of cid](doc/images/cid_layout.png)

The design is **signed off**: the whole sign-off run 18, on commit
b5cc263 from a clean checkout, ended SIGNOFF PASS, and so did run 19, the
release bars on a clean checkout of commit e69c769. That commit is release
1.1 (`doc/release_1.1.rst`), which recovers the area and power of the hold
cells and changes no RTL. Release 1.0 is commit a478b0a
(`doc/release_1.0.rst`).

## Targets and results

The table gives each target of the specification, and the hold cell target
of release 1.1, against its measured figure. Figures come from sign-off
run 18 (`runs/run18_signoff.rst`), the whole sign-off of commit b5cc263
rebuilt from a clean checkout, unless the row names another source. Its
layout is byte for byte the one of flow run 15.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 22 ps setup uncertainty, 5% OCV | setup slack +25.1 ps (SS), +93.7 ps (TT), +127.4 ps (FF) | run 18 |
| pclk | 250 MHz, 120 ps setup uncertainty | functional: setup +1,355 ps (SS), hold +6.3 ps (FF); shift: setup +4,705 ps (SS), hold +12.2 ps (FF) | run 18 timing reports |
| Hold | 8 ps uncertainty, every corner | +5.6 ps (FF), +12.1 ps (TT), +22.9 ps (SS) | run 18 |
| Shift mode | 100 MHz on 16 chains, no chain mixing clocks | setup +230.7 ps (SS), hold +5.9 ps (FF); 15 clk_core chains and 1 pclk chain, shift simulated through all 16 | run 18, `check-scan-shift` |
| Update rate | at most 648/LANES + 42 = 150 cycles | 128 cycles at six lanes | run 18, bench `workload` and `overflow` |
| Lanes | planned 6, accepted 3 to 12 | 6 hardened (`runs/run00_size.rst`); 3, 4 and 12 simulated at 236, 182 and 74 cycles against 258, 204 and 96 | run 0, run 11 |
| Size | about 82,000 instances, 13 SRAM macros | 74,190 placed cells (64,320 synthesized), 13 macros | run 18, `check-cells` |
| Size ceiling (sign-off) | at most 1.5 x 164,000 synthesized cells | 64,320 | run 18 |
| Vt mix | SLVT at most 28% of instances | 1.8% | `check-cells` |
| Outline | 1.6:1 at 63% starting utilization, die at most 25,160 um2 | die 200.826 x 125.280 um (1.603, 25,159.5 um2), core 196.506 x 120.960 um, 63.1% | run 18, `check-floorplan-placed` |
| Static IR drop | 3% per rail, 1.5 mW a bank, 2.0 mW for the queue | 0.36% (2.5 mV) at 100.2 mW, fed at the M9 pins | run 18 (estimate: typical-only macro views) |
| Sample stream | input 482 ps | met | run 18 |
| Kernel stream | output and krn_ready input 333 ps | met | run 18 |
| APB | 2.0 ns in and out | met | run 18 |
| Layers | signals M1 to M7, grid on M8 and M9 | no signal above M7 | run 18, `check-floorplan-routed` |
| Bit slices | every scripted flop within 1 um of its site, order kept | 1,656 flops, largest move 0.000 um | `check-slices` |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | run 18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 16 of 20 | run 18 |
| Coverage | 90% of lines and branches | 100% and 100% | run 18 |
| Hold cells (release 1.1) | at most 4,700 | 3,216 (release 1.0: 7,821) | run 18, `check-hold-buffers` |

## Status

The RTL and the outline are frozen (specification, section 7.1), and the
testbench is locked: `tb/pending` lists no failing bench item. Sign-off
run 18 passed every check, and nothing stands in a pending list. Its
figures are recorded in `runs/signoff.csv`, and the release sign-off of
run 19 matched all of them, as did run 20, the whole sign-off of commit
841be49 from a clean checkout on a new machine of the same kind
(`runs/run20_signoff.rst`). Four mutants of the draw
survive over all modules and four in control logic, within the bars, and
the run records give the reason for each (run 12 record, section 3; run
18 record, section 3).

The hold cell recovery cut the hold cells from 7,821 to 3,216 by ordering
the scan chains by clock leaf, padding hold to a 7 ps margin derived in the
specification (section 9), and repairing with the kit's delay cells
(`runs/run14_hold_recovery.rst`). Cell area fell by 5.1% and workload
power by 0.65 mW. The fast-corner hold slack went from +7.5 to +5.6 ps.

Two bounds hold the size. The locked limits set a ceiling of 164,000
cells, twice the specification's estimate of about 82,000 instances,
because synthesis settings alone move the count by half; the sign-off size
check allows 1.5 times that ceiling in the synthesized netlist. The
project's own `check-cells` holds the synthesized netlist to 0.75 to 1.25
of the estimate.

Every project check (`checks/README.rst`) passes on the layout of run 18.
Only six lanes are hardened; `make lanes` runs the testbench on the RTL at
3, 4 and 12 lanes (`runs/lanes.rst`).
Flat timing across a hierarchy has nothing to join, since the block is one
level placed flat. The macros have typical timing views only, so paths
through them, power and IR drop are estimates. The IR drop is read with
the block fed at every M9 pin shape; bumps or a top grid will raise it
(`doc/integration.rst`, section 5).

## Using the repository

The project needs these installed tools: the sign-off command `signoff`,
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions, OpenROAD and KLayout for pictures and the GDS
merge, Verilator, and Python 3 with NumPy. `tools/` holds every command of
those four tools; the rest of the project is tool-neutral.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test and vector check, sign-off lock, design, bench, mutants and coverage, the full flow through detailed routing with its criteria, early sign-off of the placed design, equivalence of the final netlist with the RTL, and the project's own checks (the timing model at SS only) |
| `make` | RTL to GDS and the hand-off views (`build/flow/final/`, `build/flow/views/`) |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the project's own checks |
| `make signoff-release` | the whole sign-off under the release bars, on the same build; an open item fails it |
| `make checks` | the project's own checks (`checks/README.rst`) |
| `make lanes` | every testbench run on the RTL at 3, 4 and 12 lanes, with vectors paced for each count, and the update interval against its bound; outside CI |

`build/` is made by the first command; make it a link to a cache folder to
keep builds out of the work tree. Each stage of the flow runs again only
when the content of its inputs changes.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, number formats, passes, windows, configuration, clocks, resets, modes, floorplan, power |
| `doc/interface.rst` | ports, stream layouts, registers, error cases and ordering rules |
| `doc/integration.rst` | hand-off views, clocks, scan and power for the top |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/release_1.0.rst` | release 1.0: contents, what is signed off, what stays open |
| `doc/release_1.1.rst` | release 1.1: hold cell recovery, its sign-off and what stays open |
| `runs/runs.rst` | table of layout and sign-off runs and their decisions |
