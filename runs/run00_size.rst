==========================================================
Run 0: Size at the First Synthesis and the Lane Count
==========================================================

The whole RTL was synthesized at the slow corner with every register kept.
The cell counts by unit are those of the synthesis report of flow run 9
(``build/flow/reports/floorplan.rpt``), after the scan swap and the port
buffers.

==========  =======  =============
Unit        Cells    Area (um2)
==========  =======  =============
lane 0      5,500    870.2
lane 1      5,533    871.9
lane 2      5,521    867.1
lane 3      5,418    862.7
lane 4      5,546    871.9
lane 5      5,565    870.4
capture     3,694    742.8
queue       873      163.5
sequencer   419      74.4
broadcast   6,077    1,163.3
scalar      4,670    631.1
weights     13,045   2,307.7
regs        445      73.7
cdc         1,121    201.9
top         1,205    69.2
==========  =======  =============

The synthesized netlist has 64,320 cells at six lanes (sign-off's size
check counted 64,180 in run 10). The engine's own trial syntheses, with
the same libraries at default effort, gave 44,445 cells at three lanes,
49,761 at four and 92,382 at twelve. Layout adds the clock tree, repair
and hold buffers and the taps: at six lanes the routed block holds 80,819
standard cells, fill and taps left out (run 9), a growth of 1.26 over the
synthesized count.

The requirement asks for about 82,000 standard-cell instances in the
hardened block. Six lanes give 80,819 placed instances. Twelve lanes would
give about 92,000 synthesized and, at the same growth, about 116,000
placed, beyond the machine's reach for one sign-off level. Six lanes, the
planned count, is therefore kept.
