==========================================================
cid: Integration Notes
==========================================================

1 Block
=======

``cid`` is delivered as one hardened block for the read-channel top. It is
placed flat, with twelve register-file macros and one RAM macro inside, and
has no power domain or level of hierarchy of its own. The ports, their
sides and their budgets are those of the interface specification,
section 1.

2 Views
=======

``make views`` writes the hand-off views into ``build/flow/views/``. They
are listed below.

===================  ============================================================
File                 Content
===================  ============================================================
``cid.gds``          layout, cells and macros as instances, pins on their layers
``cid.lef``          abstract: outline, signal pins on M4 to M7, VDD and VSS on
                     M9, obstructions
``cid_SS.lib``       timing model at SS, 0.63 V, 100 C
``cid_TT.lib``       timing model at TT
``cid_FF.lib``       timing model at FF
``cid.v``            final netlist, scan chains stitched
``cid.spef``         parasitics of the final layout
``func.sdc``         functional constraints
``shift.sdc``        scan shift constraints
``scan_chains.tsv``  scan description: chain, position, register, clock
===================  ============================================================

Each timing model is written in a session that loads only its own corner,
from constraints without the driving cells, so no other corner's delays
and no port driver are counted into its arcs.

3 Clocks and Resets
===================

``clk_core`` and ``pclk`` are asynchronous to each other and must come from
sources with no fixed phase. Every crossing inside the block ends in a
two-flop synchronizer, and the SDC bounds each crossing path to 740 ps
without a hold check. The top should not add clock groups between the two
clocks, since that would remove those bounds.

Both resets are asynchronous at the ports and are synchronized inside, so
each clock must run while its reset is asserted. Each reset must be held for
at least 16 pclk cycles (64 ns). The resets can be released in either order.

The sample stream's budget leaves 237 ps inside the block, so the sample
registers sit at the south pins and the top must deliver ``smp_*`` within
482 ps of the mean clock arrival at the block's registers. The kernel
stream's outputs leave registers at the north pins.

4 Scan
======

The block has 16 chains, each entered at ``scan_in[k]`` and left at
``scan_out[k]``. Chains 0 to 14 hold the clk_core registers and chain 15 the
pclk registers. The scan flops of this library have only an inverted
output, so a chain inverts the pattern when it holds an odd number of
inversions. The scan description gives each chain's registers in order, and
the chain check of the project (``make check-scan-shift``) shifts a pattern
through all 16 chains of the final netlist. Shift runs at 100 MHz on both
clocks with ``scan_en`` high. Clock gates take ``scan_en`` as their test
enable, so every gated register shifts.

5 Power
=======

VDD and VSS are reached on M9 straps over the whole block. The top must
connect to them on M9 or above. The static IR drop of the block is held to
3% of the supply at the workload's power, the specified 1.5 mW for each bank
and 2.0 mW for the queue included. In a hierarchy the drops of the levels
add, so the top's own grid must keep its drop at the block's pins within
the share that the chip's budget leaves after the block's 3%.
