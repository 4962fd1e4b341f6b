==========================================================
cid: Two-Dimensional Intertrack Channel Identifier
==========================================================

1 Design
========

The block identifies the two-dimensional channel of one read channel of a
shingled-recording SoC. It runs recursive least squares (RLS) with
exponential forgetting and fits a joint 36-tap kernel to the readback of two
readers: 12 taps on the main track and 12 on each adjacent track. Both
readers share one inverse covariance P (36 x 36). Each reader has its own
weight vector of 36 taps, so the kernel holds 72 weights. The result is each
reader's two-dimensional pulse response together with its intertrack
interference terms.

The block is one level, ``cid``, placed flat on ASAP7. It runs from
``clk_core`` at 1.35 GHz (740.7 ps) and from the APB clock ``pclk`` at
250 MHz, which is asynchronous to ``clk_core``. It contains about 82,000
standard cells and 13 SRAM macros: twelve 64 x 64 register files that hold P
and one 64 x 256 RAM that queues regressor windows.

The data flow is shown below as a list of units, in the order in which data
passes through them.

==================  ==========  ==================================================
Unit                Clock       Function
==================  ==========  ==================================================
``cid_capture``     clk_core    sample registers, reader skew lines, decimation,
                                window assembly
``cid_queue``       clk_core    64-window regressor queue on one single-port RAM
``cid_sequencer``   clk_core    init, prime and update passes, bank addresses
``cid_broadcast``   clk_core    window register, u storage, gain products, column
                                broadcast to the lanes
``cid_lane``        clk_core    P update, forgetting, u accumulation
``cid_scalar``      clk_core    x^T u, lambda add, alpha clamp, reciprocal
``cid_weights``     clk_core    errors, weight update, kernel snapshot and stream
``cid_regs``        pclk        APB4 slave, configuration and status registers
``cid_cdc``         both        configuration and status handshakes
==================  ==========  ==================================================

The number of lanes is the parameter ``LANES``. It is 6 in this design, and
the RTL accepts 3, 4, 6 and 12. The banks stay at twelve for every value.
Six lanes are hardened as ``cid``, which the sections below describe, and
three as the derivative ``cid3`` (section 12).

2 Function
==========

2.1 Recursion
-------------

Window n holds the regressor x(n) (36 decisions) and the two targets
d_0(n) and d_1(n). The recursion for update n is listed below. The vector
u(n) is formed in the pass of update n - 1, so one pass over P both updates
P and prepares the next window.

====  =========================================================  ==============
Step  Operation                                                  Unit
====  =========================================================  ==============
1     alpha(n) = lambda(n) + x(n)^T u(n), clamped                scalar
2     r(n) = 1/alpha(n), 24-bit mantissa                         scalar
3     g(n) = r(n) u(n)                                           broadcast
4     e_k(n) = d_k(n) - w_k^T x(n), for reader k = 0, 1          weights
5     w_k = w_k + g(n) e_k(n)                                    weights
6     P' = P - sym(g(n) u(n)^T), then P = P' + rne(P' >> m)      lanes
7     u(n+1) = P x(n+1), from the P written back in step 6       lanes
====  =========================================================  ==============

Step 7 uses the P after forgetting. This is the exponentially weighted RLS
recursion: with P(n) = (P(n-1) - g u^T)/lambda and u(n+1) = P(n) x(n+1),
the gain of the next update is P(n) x/(lambda + x^T P(n) x) as the
algorithm requires. A vector u formed before forgetting would give
P x/(1 + x^T P x) instead. The factor 1/lambda is applied as 1 + 2^-m,
which is the first-order expansion of 1/(1 - 2^-m).

Step 6 forms the product for the entries (i, j) and (j, i) from the same
operands, g of the lower index times u of the higher:

    sym(g u^T)(i, j) = g_min(i,j) u_max(i,j)

The subtracted matrix is then exactly symmetric, and so is P after every
update, because forgetting acts on each entry alone and the init pass
writes a symmetric P. Without this, the rounding of g makes g_i u_j and
g_j u_i differ by up to one LSB. Subtraction of a symmetric term never
reduces the antisymmetric part of P, and forgetting multiplies it by
1 + 2^-m at every update, so an error of one LSB grows to 2^-4 in about 890
updates at m = 6.

Lambda is 1 - 2^-m, with m from 6 to 12. The value of m is taken once per
update, at the lambda add of step 1, and the forgetting of the same update
uses that value.

2.2 Number formats
------------------

Every quantity is two's complement unless the table says otherwise. Qa.b
means a integer bits, the sign included, and b fractional bits.

==========================  ======  ========  ==================================
Quantity                    Bits    Format    Range and note
==========================  ======  ========  ==================================
decision x                  6       Q1.5      -1 to 31/32
target d                    8       Q1.7      -1 to 127/128
P entry                     32      Q8.24     -128 to 128 - 2^-24
delta (P init)              32      Q8.24     above 0, at most 0.25
u                           18      Q1.17     -1 to 1 - 2^-17
g                           18      Q1.17     -1 to 1 - 2^-17
alpha                       28      UQ6.22    unsigned after the clamp,
                                              0.5 to 37
reciprocal mantissa r_m     24      UQ1.23    2^22 <= r_m <= 2^23
error e                     18      Q3.15     -4 to 4 - 2^-15
weight w                    20      Q4.16     -8 to 8 - 2^-16
==========================  ======  ========  ==================================

The formats follow from the data. P starts at delta I and in steady state
holds about 2^-m R^-1, where R is the correlation of the decisions, so its
entries lie far inside the Q8.24 range, and u = P x lies below 2^-m times a
small factor, so Q1.17 keeps 11 bits of u at m = 6. The start sets the
bound on delta. u(1) = delta x(1), and after the first update P = (1 + 2^-m)(delta I -
delta^2 x(1) x(1)^T / alpha(1)), so that

    u(2)_i = (1 + 2^-m) delta (x(2)_i - delta x(1)_i (x(1) . x(2)) / alpha(1)).

With full-scale decisions on all 36 taps the second term can come close to
-x(2)_i, so u(2) reaches nearly twice delta, and the windows that follow before P
settles reach up to 3.1 delta at m = 6 and 2.0 delta at m = 12 in the
model's self-test (40 random full-scale streams of 150 windows at each m).
Delta is therefore at most 0.25, its reset value, which keeps u below 0.8
there, and the DELTA register refuses a larger value
(interface specification, section 4.1). A stream whose decisions leave some
direction unexcited lets P grow in it by 1 + 2^-m a window whatever delta
is, and the u flag reports the saturation that follows. While P keeps its
definiteness alpha is at least lambda, so the magnitude of g is below that
of u, and the clamp keeps alpha at 0.5 or more in any case. The products
of section 2.3 are exact, and each result is rounded once.

2.3 Arithmetic
--------------

All arithmetic is on integers that carry the stated number of fractional
bits. Two operations narrow a result:

- ``rne(v, k)`` drops the k lowest bits of the integer v and rounds to
  nearest, ties to even: with q = floor(v/2^k) and t = v - q 2^k, the result
  is q + 1 if t > 2^(k-1), or if t = 2^(k-1) and q is odd, and q otherwise.
  Floor rounds toward minus infinity, so the rule treats negative values
  like positive ones.
- ``sat(v, W)`` clamps v to the W-bit two's complement range, -2^(W-1) to
  2^(W-1) - 1, and sets the saturation flag of its class when it clamps.

Every step is listed below with its exact integers. Capitals are the
integers behind the quantities of section 2.2 (U = u 2^17, P = p 2^24 and
so on), and the sums run over the 36 taps c.

=============  =================================================================  ========
Result         Integer operation                                                  Flag
=============  =================================================================  ========
alpha          A = L + sum X_c U_c, with L = 2^22 - 2^(22-m) the lambda           alpha
               of this update at 22 fractional bits (X U carries 22); if
               A < 2^21 then A = 2^21 (alpha = 0.5)
reciprocal     R_m = (floor(2^(24+p) / A) + 1) >> 1, with p the position of
               the leading one of A (21 <= p <= 27)
gain           G_i = sat(rne(U_i R_m, p + 1), 18)                                 g
error          E_k = sat(rne(D_k 2^14 - sum W_k,c X_c, 6), 18)                    e
weight         W_k,c = sat(W_k,c + rne(G_c E_k, 16), 20)                          w
P update       P'_ij = sat(rne(P_ij 2^10 - G_lo U_hi, 10), 32), with lo and hi    P
               the lower and higher of i and j
forgetting     P_ij = sat(P'_ij + rne(P'_ij, m), 32)                              P
u              U_i = sat(rne(sum P_ij X_j, 12), 18)                               u
=============  =================================================================  ========

The error uses the weights before update n (a priori error), and the weight
update uses g(n) of the same update. The two readers are updated with the
same gains. The errors and alpha of update n + 1 are formed during pass n,
so their sticky flags (e and alpha) are set when they are formed, even if
update n + 1 never runs because no further window arrives.

2.4 Reciprocal
--------------

The reciprocal is a 24-bit mantissa R_m and the position p of the leading
one of A. R_m is the nearest integer to 2^(23+p)/A, formed from the
quotient to one more bit:

    R_m = (floor(2^(24+p) / A) + 1) >> 1

A tie would need A to divide 2^(24+p) with an odd quotient, which no A in
range gives (A = 2^p divides it with an even quotient). Rounding half up is
therefore the same as rounding to nearest even here, and the result lies in
[2^22, 2^23]. The gain scales by p + 1 bits, as the table of section 2.3
shows, because g = u/alpha = U 2^22/A and 1/A is about R_m 2^-(23+p).

2.5 Passes
----------

P lives in the twelve banks. Bank b holds rows 3b to 3b + 2, each row as 18
words of two entries: row i, columns 2j and 2j + 1 are word 18 (i - 3b) + j,
with column 2j in bits 31 to 0. Words 54 to 63 are not used. Lane l owns the
36/LANES rows starting at row 36 l/LANES and the 12/LANES banks that hold
them.

A pass visits every entry of P once. In each cycle each lane reads one word
of one of its rows, with rows in ascending order and words in ascending
order within a row. All lanes work on the same column pair in the same
cycle, so a pass takes 648/LANES cycles (108 at six lanes), and the column
pair, its two u values, two g values and two x values are broadcast to all
lanes. The word is written back to the same address after the lane's
pipeline. Every word is read once a pass, so a read never meets a write to
the same word within a pass.

The sequencer runs four kinds of pass:

==========  ==========================================================
Pass        Action
==========  ==========================================================
init        writes P = delta I, clears both weight vectors
prime       reads P and forms u(1) = P x(1) from the values as read;
            nothing is written and forgetting is not applied
update n    steps 3 to 7 for window n, with x(n+1) as the broadcast x
(idle)      none; the banks' clocks are stopped
==========  ==========================================================

The prime pass runs once after init, as soon as window 1 is held. Update
pass n starts when window n and window n + 1 are both held and r(n) is
known. Window n is retired at the end of its pass, so the newest window
waits for its successor before it is applied (a lag of one window).

2.6 Update interval
-------------------

The interval between two update passes is the pass length plus two
latencies. D runs from the cycle after the last g u product of a pass to
the last u leaving its lane. R runs from that u, through x^T u, the
reciprocal and the gain, to the first g u product of the next pass, so the
interval is 648/LANES - 1 + D + R cycles. The requirement is an interval of
at most 648/LANES + 42 cycles, with R at most 24. The depths of the RTL are
given in the table below.

==========================================  ======  ==========================================  ======
Recursion stage (R)                         Cycles  Lane stage (D)                              Cycles
==========================================  ======  ==========================================  ======
u into the scalar unit's register           1       g u product, P and rounding constant in     1
                                                    carry-save form
x u products, carry-save accumulate         1       adder, tie fix, saturate (update_q)         1
lambda add and clamp                        1       forgetting adder, saturate (write_q)        1
leading one, normalize, three times the     1       P x product and accumulate                  1
divisor
two radix-4 digits a cycle                  6       u adder, tie fix, saturate; u leaves the    1
                                                    lane
round and scale the reciprocal              1
sequencer starts the pass                   1
column pair's u selected                    1
gain product                                1
gain round and saturate                     1
gain into the lane's register               1
total                                       16      total                                       5
==========================================  ======  ==========================================  ======

The interval is 128 cycles at six lanes, against the requirement's 150. It
is 236 cycles at three lanes, 182 at four and 74 at twelve. The figure
``update_cycles`` of the sustained workload of the testbench measures it,
and the README gives its value.

On an idle engine, update pass n starts 7 cycles after the valid cycle
that completes window n + 1, and its update boundary comes 24 cycles after
the pass starts, at every lane count. A window that waits behind a queue
read (section 3.3) starts its pass one cycle later. A pass whose r(n) is
not yet known starts when it is, one update interval after pass n - 1 (or
the prime pass) started.

The gains are formed in the broadcast unit, two a cycle, as their column
pair is broadcast, and each lane takes the gain of its own row as that
row's column pair passes. The broadcast unit holds one window register.
The errors of update n are formed from the broadcast x during the first
row of pass n - 1, so the one-window lag seen at the ports is unchanged.

3 Windows
=========

3.1 Sample stream
-----------------

Each valid cycle of ``smp_valid`` carries four consecutive samples. Every
sample holds the soft decisions of the main track and of both adjacent
tracks and one sample of each reader. Section 2 of the interface
specification gives the bit layout. The ADC delivers exactly four samples a
cycle, so a cycle without ``smp_valid`` is missing signal, not a stall. It
breaks the sample sequence.

3.2 Window assembly
-------------------

A window taken at sample t contains the decisions and targets below, where
main, adjacent A and adjacent B are the three decision tracks and y_k is
reader k:

===========  ==========================
Entry        Value
===========  ==========================
x_c          main(t - c), c = 0 to 11
x_(12+c)     A(t - c), c = 0 to 11
x_(24+c)     B(t - c), c = 0 to 11
d_k          y_k(t - s_k), k = 0, 1
===========  ==========================

The skews s_0 and s_1 run from 0 to 63 samples, and the decimation N runs
from 64 to 65,532 samples in steps of four.

Capture counts the contiguous valid samples since the last break, the
current cycle's four included. The samples of a valid cycle in which a
break takes effect are not counted. A window is taken at the last sample of a
valid cycle when the count is F + kN for some k >= 0, where F is
12 + max(s_0, s_1) rounded up to a multiple of four. F is the number of
samples that fills the 12 taps and the longer skew line, so no window holds
a sample from before a break. The count restarts at zero on each of these
events:

- a cycle with ``smp_valid`` low,
- a change of either skew, of the decimation or of ``HOLD`` reaching the
  core,
- an init command, which also drops the window waiting in the assembly
  register,
- the end of a core reset.

Capture takes windows only while P is valid and the core's copy of
``HOLD`` is 0 (section 3.4). Decisions and targets are taken as they
arrive, and the window order is the sample order.

3.3 Queue
---------

The queue holds up to 64 windows, one a word of the 64 x 256 RAM, in the
layout that section 2 of the interface specification gives for a window.
The RAM has one port, which serves one access a cycle. The sequencer's
reads take precedence, and a window waits in the assembly register until
the port is free. Windows arrive at most once in 16 cycles and reads occur
at most twice an update, so the wait is at most one cycle. A window that
meets a full queue is dropped and counted in ``DROPS``.

3.4 Adaptation hold
-------------------

The register ``HOLD`` stops adaptation across servo fields and media
defects without losing P or the weights. While the core's copy of
``HOLD`` is 1, capture takes no window, so none is written to the queue or
counted in ``WINDOWS`` or ``DROPS``. The windows already queued are
processed, and P, the weights, the kernel stream and the commands work as
in normal operation.

``HOLD`` is configuration. It reaches the core by the configuration
handshake (section 6.3), ``CFG_PEND`` covers it, and the ordering rules of
section 5 apply to it. Each change of the core's copy is a break (section
3.2), so the first window after a hold is taken once F samples have
followed its end. A write that leaves ``HOLD`` at its value changes
nothing in capture. A window that capture took in the cycles before the
change reached the core may still be waiting in the assembly register, and
it goes to the queue as usual, or is dropped and counted at a full queue.

An update pass needs its window and the next one (section 2.5). The last
window taken before a hold is therefore held in the broadcast unit until
the first window after the hold arrives, and its update uses that window as
x(n+1). The sequencer does not wait on ``HOLD`` itself.

``STATUS`` bit 5 (``HELD``) is the core's copy of ``HOLD``, sent with the
status copy. A core reset returns the core's copy to 0 until the
configuration arrives again, and an APB reset leaves it as it is (section
6.2). With ``HOLD`` at 0 the block behaves as release 1.1, apart from the
register itself and the version in ``ID``.

4 Weights and Kernel Stream
===========================

The weight unit holds 72 weights of 20 bits in registers. It forms e_0(n)
and e_1(n) before update pass n reaches it, and updates each weight once
when that column's gain is broadcast. The set for update n is complete when
the last of the 72 weights has been written. That point is the update
boundary: it sets the newer-weights flag and increments ``UPDATES``.

A kernel snapshot copies the 72 weights into the stream buffer. It is taken
in the first cycle in which the stream is idle, the newer-weights flag is
set, and no weight update or clear is in progress. A stream that becomes
idle in mid-update therefore waits for the next boundary, and a kernel
never mixes two updates. The snapshot clears the flag. The stream then sends
18 beats of four weights, beat 0 first. Beat 0 is presented in the cycle
after the snapshot. A consumer that stalls receives the
newest complete kernel as soon as it accepts the last beat of the previous
one, and the engine never waits for the stream.

5 Configuration and Commands
============================

The APB registers hold the master copy of the configuration (m,
decimation, skews, delta, hold). A write to any of them sends the whole
configuration to the core, and each command (init, clear) travels with the
configuration that was current when it was written. Init uses the delta, skews and decimation
that the core holds when init acts. A configuration written after a
command and before CMD_PEND falls, or before a pending init acts, may
therefore reach the core first and be applied by that init, so software
that needs a given configuration for an init writes it before the
command. The core applies the values as below.

=============  ==================================================================
Item           Point of effect in the core
=============  ==================================================================
m              at the next lambda add (step 1), so the first update that uses
               it is the one whose alpha is formed after its arrival
skew, decim    at once in capture, as a break (section 3.2)
delta          read only by the next init pass
hold           at once in capture, as a break (section 3.2), and windows
               stop or resume there (section 3.4)
init           once the pass in flight has drained (after its last write-back
               and its last u), or at once when no pass runs; it drops the
               queued windows, the window held in the broadcast unit, the
               window waiting in the assembly register and the window being
               assembled,
               restarts capture with the configuration that came with it,
               writes P = delta I and clears the weights and the
               newer-weights flag. P_VALID and the capture enable rise in
               the cycle in which init acts, so capture runs during the
               init pass, and the first window may leave the queue for
               the broadcast unit before the init pass ends
clear          at once: counters and sticky flags to zero. A clear
               written together with an init acts at once, and the init
               when the pass in flight has drained
=============  ==================================================================

A kernel already in the stream when init acts is sent to its last beat.
Init clears the newer-weights flag, so a weight set completed before init
and not yet taken by a snapshot is not sent.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The clocks are listed below with their limits.

========  ==================  ============  =================  ================
Clock     Functional period   Shift period  Setup uncertainty  Hold uncertainty
========  ==================  ============  =================  ================
clk_core  740.7 ps            10 ns         22 ps              8 ps
pclk      4.0 ns              10 ns         120 ps             8 ps
========  ==================  ============  =================  ================

Either clock may run slower than its functional period, at any ratio and
phase to the other.

Clock gates stop each lane, the window registers, the weight registers and
each bank's read and write clocks. A gate's enable is its functional
enable, or its domain's synchronous reset, or any valid stage still in the
pipeline behind it. A reset therefore always reaches the gated registers,
and a pass drains before its lane's clock stops.

6.2 Resets
----------

Each reset port (``rst_core_n``, ``presetn``) is active low and
asynchronous at the port. A reset synchronizer in its own domain drives the
synchronous reset of every register of that domain, so the clock must run
while reset is asserted. Each reset must be asserted for at least 16 cycles
of each clock (64 ns at the rated clocks), which both domains detect.

A core reset alone empties the queue, stops the engine, clears the weights
and marks P invalid. The APB side stays accessible. After the reset the
core requests the whole configuration and accepts no command until it holds
it. P stays invalid until the next init.

An APB reset alone returns the registers to their reset values and leaves
the engine running on its own copy of the configuration. It sends nothing
to the core.

No port accepts a transfer while the logic behind it is in reset. Capture
ignores ``smp_valid``, ``krn_valid`` is low, and ``apb_pready`` is low until
the slave's own synchronized reset has ended, so a transfer that starts in
the first pclk cycle after ``presetn`` rises is stretched and then completes.

6.3 Crossings
-------------

Configuration moves to the core, and status to the APB side, by four-phase
level handshakes. Each request and acknowledge is a level that is idle at
its register's reset value and passes through a two-flop synchronizer. The
data are held stable from the request's rise to the acknowledge's fall.

A receiver is armed once it has seen the request low after its own reset
has ended, and the armed level, not the raw reset, is what crosses back to
the sender. A sender withdraws its request while the receiver is not armed,
waits for the acknowledge to fall, and raises the request again once the
receiver is armed. The request and acknowledge synchronizers reset high, so
neither side acts on a level that it has not seen low. The core's own "not
configured" state is itself a request for the whole configuration, so a
core reset, an APB reset, or both overlapping in either order, never leave
a handshake half-done. A command in flight at a core reset is sent again
after it, which is harmless because init and clear can repeat. A command
written but not yet sent when an APB reset arrives is dropped.

An APB command (init, clear) written while the APB side sees the core in
reset, or while the previous command is still in flight, completes with
``PSLVERR`` and has no effect.

6.4 Modes
---------

The block has two modes: ``func`` and ``shift``. In ``shift``, ``scan_en``
is high while the chains shift and both clocks run at 100 MHz from their
own ports. ``scan_en`` is timed there as an input of both clocks, 5.0 ns at
10 ns, to the SE pin of every scan register and the test enable of every
clock gate. Every register
is a scan register. Every control register, and every register that reaches
an output, has a synchronous reset. The reset synchronizers, the sample port
registers (the input budget leaves no room for a gate ahead of them) and
data registers that are always loaded before use have none. The 16 chains are split by
clock: chains 0 to 14 hold the clk_core registers and chain 15 the pclk
registers, so no chain mixes clocks. No chain ends on the first stage of a
synchronizer. Each clock gate's test enable is ``scan_en``. The order of
the registers within a chain follows the clock tree (section 9.1).

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the synthesized netlist after the scan swap and
the port buffers, because those are the cells that the core must hold at
its start. The figures below are those of the final flow run of the first
full pass (runs table, run 9).

==============================  ==============================================
Item                            Value
==============================  ==============================================
standard cells, synthesized     64,320 cells, 9,627 um2
standard cells, after scan      10,641.9 um2
swap and port buffers
macros                          12 x 8.36 x 28.0 + 33.25 x 46.8 = 4,365.1 um2
core at 63% utilization         (10,641.9 + 4,365.1) / 0.63 = 23,820.5 um2
core                            196.506 x 120.960 um (448 rows of 3,639 sites)
die                             200.826 x 125.280 um, ratio 1.603
starting utilization            63.1%
==============================  ==============================================

The core is snapped to whole rows and sites, which leaves it 0.1 point
above 63%. The margin between core and die is 2.16 um on every side.

The RTL and this outline are frozen: the die is 200.826 x 125.280 um
(25,159.5 um2) and the core 196.506 x 120.960 um (23,769.4 um2). A later
RTL change needs a reason from a report, a review or a failing test.
Release 1.2 changes the RTL for the adaptation hold (section 3.4) and keeps
this outline.

7.2 Regions
-----------

The floorplan follows the data flow from south to north. The regions are
listed below with their heights, which add up to the core height.

==============  ========  ===========================================================
Region          Height    Contents
==============  ========  ===========================================================
south band      54.36 um  queue macro in the middle, 6.48 um above the south edge so
                          that the sample registers have a channel under it; lanes 4
                          and 5 on either side; capture logic between them
spine           8.10 um   the broadcast spine; sequencer, scalar unit and broadcast
                          root fill in around the queue's top
north row       58.50 um  lanes 0 to 3, each 49.13 um wide; weight unit and kernel
                          registers along the north edge
east edge                 APB registers and synchronizers beside the pins
==============  ========  ===========================================================

Each lane's two banks face each other across the lane's datapath, the left
bank mirrored (MY) and the right bank unturned (R0), so that both banks'
data pins face the lane. The lane's read, update and write-back registers
and its copies of the broadcast u, g and x are placed by script in
bit-ordered columns between the banks, and the placer fills the logic
around them. The macros sit on a 2.16 um grid, where the M4 tracks of
their pins meet the rows, with a 1.08 um halo.

The unit areas after the scan swap set the densities. The north row holds
four lanes (about 870 um2 each) and the weight unit (2,308 um2), at 64.5%
of its free area. The south band holds two lanes, capture (743 um2) and the
queue's controller, at 52.4%. The broadcast unit (1,163 um2) and the
scalar unit (631 um2) fill the spine and the space above the queue.

7.3 Pins and layers
-------------------

The sample stream enters on the south edge, the kernel stream leaves on
the north edge, and the APB, pclk and presetn are on the east edge.
clk_core and rst_core_n are on the west edge at the spine's height, and
the scan ports on the west edge at the height of the band that their
chains serve. Signals are routed on M1 to M7. M8 and M9 carry the grid.

8 Power and IR Drop
===================

The grid has M1 and M2 followpins, M5 straps (0.216 um every 2.7 um) that
take the current down from M8, M8 straps (0.8 um every 2.7 um) and M9
straps (1.6 um every 10.8 um), which are also the block's supply pins. A
macro grid of M5 straps crosses every bank and the queue and joins their
M4 supply pins. The vias from M5 to M8 use a cut pitch of 0.078 um and at
most seven rows, and those from M8 to M9 a cut pitch of 0.114 um, as the
design rules of the upper vias require.

Power is taken on the workload of the testbench at the typical corner,
with the specified 1.5 mW for each bank and 2.0 mW for the queue added to
the macros' Liberty power. The banks' read and write clocks are gated by
their enables, so each bank's clock pins toggle only in the cycles of its
passes. The README gives the power and the static IR drop of the latest
sign-off run against the limit of 3% of the supply on each rail. The drop
is read with the block fed at its M9 pins, which is how the top connects
to it. The top's own drop adds to it (integration notes, section 5).

9 Hold Closure
==============

9.1 Scan chain order
--------------------

A scan-in hop joins the QN of one register to the SI of the next with
little or no logic between them, so its hold slack is set by the clock skew
between the two registers. Two registers on one leaf of the clock tree see
almost none, and release 1.0's layout needed no hold cell on any such hop.
Hops between leaves needed 3,522 of its 7,821 hold cells.

The chains are first stitched by band after global placement, which lets
the placer see the scan wires. Once the tree is built they are ordered
again by leaf. Each clk_core chain takes a band of whole leaves, cut where
the running count of registers passes each chain's share. A chain walks the
lower half of its band's leaves eastwards and the upper half back west, so
both ends stay near its pins on the west edge, and inside a leaf it goes
from each register to the nearest one not yet taken. The 15 clk_core chains
may then differ in length by at most 5%. Chain 15 takes every pclk register
in the same way.

9.2 Hold repair margin
----------------------

Hold repair runs once, after global route, and pads every endpoint of the
fast corner to a margin M. It does not run after the clock tree, because
the wire estimates there come from the placement and misjudge hold slack
by more than 10 ps either way (release 1.0: from -16.6 to +15.0 ps against
sign-off, on the register endpoints that it padded), and a cell put in for
a miss that the placement estimates alone show stays in the layout.
Releases 1.1 and 1.2 mended the misses after the tree as well; on the
first placement of release 1.3 that pass put in 2,575 cells, and dropping
it took the layout from 4,530 to 4,175 hold cells. The kit's delay cells
(HB1xp67 to HB4xp67) are allowed in hold repair and nowhere else. Setup
repair at placement and after the tree also mends the hold misses that it
meets, which added 265 cells of the 3,216 in run 15.

M covers the loss of hold slack between the global-route estimate and the
extracted layout, and the difference between the layout's own timing and
sign-off's, which read the same constraints::

   M >= max over near-critical endpoints (estimate - extracted) + (layout - sign-off)

The near-critical endpoints are those that repair left within 5 ps of the
margin. On release 1.0's layout 2,466 of them lost at most 6.45 ps (99.9%
within 4.43 ps), and the layout's worst fast-corner hold slack was 7.7 ps
where sign-off's was 7.5 ps. M is therefore 6.45 + 0.2, rounded up to
7 ps. ``check-hold-agreement`` measures the loss again on every layout and
fails if it exceeds M.

The margin holds within the block only. A top that times the block flat,
with its own parasitics around it, can read hold inside the block a few
picoseconds worse, and should keep its own allowance for that
(integration notes, section 3.3).

9.3 Clock gates
---------------

The 37 clock gates keep the LVT cell that synthesis gives them. Setup
repair after the tree would otherwise swap most of them to SLVT to meet
their enable paths, and a faster gate clocks its branch earlier than the
free branches and the other gated ones. Copies between such branches
(broadcast ``u_next`` to ``u_current``, weight ``buffer``) then miss hold.
In the first layout of release 1.3, 30 gates were swapped and global
route needed 4,718 hold cells; with the gates kept at LVT it needed 4,107,
and setup stayed met.

10 ECO of Release 1.2
=====================

10.1 Start
----------

Release 1.2 is laid into the routed layout of release 1.1 (commit
e69c769) as a functional ECO, so that the closed layout is not laid out
again. The start database is rebuilt from that commit's own files and
Makefile at eight threads, which gives the signed-off layout byte for
byte. The outline, the pins and their order, the place of every start
cell and the clock tree are kept, and the sign-off command's frozen check
holds them against the start.

10.2 Patch
----------

The old and the new RTL are synthesized with the same settings. Every
input of a register, clock gate, macro and output port that both netlists
have is compared in one combinational miter, with the registers, macros
and ports as shared free inputs, and SAT sweeping proves which inputs are
equal. Random simulation at several densities of ones is not enough for
this: it missed 209 of the 272 changed inputs, whose difference shows for
one address or one value of ``HOLD`` alone.

Each changed input, and each input of a new register, takes its cone from
the new netlist. A gate of that cone whose output a second miter proves
equal to a net of the layout is taken from the layout, and every other
gate is copied. The layout's own netlist is searched rather than the old
synthesized one, because repair has moved inverters across some of the
synthesized gates. A changed input is cut where its old logic ends, so
buffers that serve only that input stay in front of it. Logic that then
drives nothing is removed. The registers keep their names, and the
equivalence of the final netlist with the new synthesized netlist,
register by register, is the test that the patch took the whole change.

10.3 Placement, clocks and scan
-------------------------------

A new cell is first placed at the centre of the cells that it connects to,
and then legalized into free sites with every start cell locked. A new
register becomes a scan flop. Its clock comes from the leaf net of the
nearest flop on its own branch of the tree (its clock port or clock gate),
its scan enable from the net of that same flop, and it joins that flop's
chain right behind it. A removed register leaves its chain, and its
successor takes its scan input. The chains keep their clocks, and the 15
clk_core chains stay within 5% of one another in length.

10.4 Repair and routing
-----------------------

The patch is applied inside an incremental global route. Design rule,
setup and hold repair then work on the patched nets alone: every start
cell is marked as not to be touched and stays locked, so repair may only
resize patch cells and buffer patched nets. The margins are those of the
full flow (10 ps setup, 7 ps hold, section 9.2). Nets whose pins changed
lose their wires and are routed again, and every other net keeps its
wires. Fill, extraction and the GDS follow as in the full flow.

10.5 Later changes
------------------

The ECO scripts stay in the flow (``FLOW_MODE=eco``) for a change on a
released layout, with ``BASE_COMMIT`` naming the release whose layout is
the start. They place new cells, which changes the base layers. A change
in metal alone takes its cells from the spare groups instead
(``FLOW_MODE=metal``, section 11.5), as release 1.4 did.

11 Spare Cells
==============

11.1 Group
----------

The layout carries groups of unused cells so that a fix after tape-out
can be made by changing metal and vias only. Every group holds the same
cells, chosen from the functions that the control units use (``u_regs``,
``u_cdc``, ``u_sequencer``, ``u_capture`` and ``u_scalar``, 10,215
synthesized cells). The counts of the most used functions in those units
are given below, with the spare cells that serve them.

================  =====  =========================  =====================================
Function          Cells  Spare cell                 Use in a fix
================  =====  =========================  =====================================
register          2,564  2 x SDFHx1                 a state bit or a pipeline stage
inverter          2,588  2 x INVx2                  polarity, a small buffer
and-or 3-2        1,340  AO32x1                     register load enables
exclusive or        584  XOR2x1                     compare, parity; XNOR with an inverter
and-or 2-2          301  AO22x1                     a two-way select
or                  272  OR2x2                      merge of conditions
and-or 2-1          241  AO21x1                     a qualified set
nand, nor           233  NAND2x1, NOR2x1            any small function
or-and 2-1          127  OA21x2                     a qualified clear
buffer                   BUFx4                      a long new wire or a split fanout
constant 1               TIEHIx1                    an input held high
================  =====  =========================  =====================================

The adders of the scalar unit (463 full adders) and the three-level
and-or gates are left out, since a fix there needs more cells than a
group holds. All spare cells are LVT, the threshold of most of the
design, at drive strengths 1 and 2 (4 for the buffer). A group holds 13
cells, a TIEHIx1 and a TIELOx1, 15 cells in three rows 2.7 to 3.3 um wide.
Together the spares are to make 1% to 2% of the placed standard cells.

11.2 Placement
--------------

Groups are placed after global placement, so that their sites are chosen
among the placed logic, and are locked before detailed placement. They
are placed in three passes:

1. on every second crossing of a 15 um grid whose lines lie on the core's
   edges, each on the free sites nearest its point (within 7.5 um);
2. where a control-unit cell is farther than 13 um from every group, at
   the spot that brings the most such cells within reach;
3. where a site of any row is farther than 15 um from every group, in the
   same way.

Distances are Manhattan, from the centre of a site or cell to the nearest
cell of a group. After the third pass every standard-cell site is within
15 um of a group, and the control units have more groups for their cells
than the rest of the block. A group keeps out of each lane's bit-slice
columns (their bounding box, with a 1.08 um margin) and at least 5 um from
the pins of every macro, so that the pin channels stay free for routing.

Each group's inputs are tied low through its own TIELOx1, whose net holds
no other pin. The outputs, the TIEHIx1's among them, are open. The flops'
clock, data, scan enable and scan input are tied with the rest, so they
are neither clock sinks nor part of a scan chain, and they draw no
dynamic power. Timing
repair, the clock tree and hold repair neither use nor move the spares.
Every spare cell's name begins with ``spare_``, followed by its group
(``spare_g07``) and its function (``spare_g07_nand2_0``); the tie cell is
``spare_g07_tie`` and its net ``spare_g07_lo``.

11.3 Use
--------

A metal-only fix connects spares as follows.

===============  ===========================================================================
Spare            Change
===============  ===========================================================================
logic gate       cut the inputs that the fix uses from the tie net and wire them to their
                 signals; the output drives the new load. An unused input of an or
                 term stays low; an unused input of an and term (NAND2, an and-or
                 gate's product, the and input of OA21) moves to the group's TIEHIx1
register         wire D, and cut CLK from the tie net and join it to the leaf net that
                 clocks the register it will follow in the scan chain. The output is
                 QN alone, so a true output takes an inverter of the group. To scan it,
                 join SE to that register's scan enable net and insert it between that
                 register's QN and the next SI; the chain then inverts once more, and the
                 scan description is written again. A hop between clock leaves can need
                 hold padding, which the group's buffer and inverters give
buffer           cut a long net and drive its far part
===============  ===========================================================================

The nearest spare of a function is found in the generated list of spare
cells (integration notes, section 7).

11.4 Record of used spares
--------------------------

A fix lists every spare that it wires in the record of used spares
(``build/flow/eco/spare_use.tsv``), one row per spare below a header line:
instance, master, group, use and signal, separated by tabs. The use is
``logic`` or ``hold`` for a gate, buffer or inverter, whose signal is the
net that its output drives alone, and ``register`` for a flop, whose
signal is the register's name in the new netlist. A TIEHIx1 that a fix
connects is listed as ``logic``. Spares keep their instance names, and a
spare missing from the record must stay tied as section 11.2 describes.
An input that a used gate leaves on a tie cell must not stop another of
its inputs from reaching the output, so an or term may stay low but an
and term is never left partly on the tie net. A used flop takes its clock
from a leaf of the tree, its scan enable from the register that it follows
in its chain, and a place in exactly one chain of the scan description,
where it counts towards the 5% balance of section 9.1. Every site stays
within 15 um of a spare cell, used or not, since the placement does not
change. The spare check, the chain checks and the spare list read the
record (Project Checks, section 3).

11.5 Metal-only change
----------------------

A metal-only change starts from the final layout of a release, fill
included, and adds, removes, moves or resizes no cell. The changed
register inputs are found as in section 10.2. Each keeps its old logic
and gets one added condition, N = O | c, N = O & ~c or N = O ^ c, placed
on the gate input nearest the registers where it takes effect, so that
the old logic's late paths keep their length. Every net from that input
up to the changed register input has one load, so the correction reaches
no other logic. One place in a shared cone may serve many inputs. The condition is a new register's output where one serves, a
product of nets of the old cone that lie within three gates of the
registers otherwise, or else the miter's difference rebuilt over the
registers and ports. Random patterns alone cannot tell two wide AND terms
apart, so patterns next to the condition (one register or port flipped)
are added, and every place and condition is taken only where a SAT proof
shows that the patched cone equals the new one. New registers take their
cones from the new netlist as in section 10.2.

The patch is mapped by ABC onto the functions that the spare groups give
(section 11.1), including a gate with inputs joined or held low (an AO21
with B low is an AND2, with A1 and A2 joined an OR2). A net with more
than six loads is split by place behind spare buffers. Each patch cell
then takes the nearest free spare of a master that gives its function
(a spare that the start layout's record lists as used is not free),
the cells whose functions the fewest masters give going first; the places
are refined over eight rounds and the round with the least half-perimeter
wire is kept. A new register takes a spare flop and follows the nearest
chained flop clocked straight from its own clock port (section 11.3).
Logic that a change leaves without loads stays in place with its inputs on
the nearest group's tie net, and is listed. The nets whose pins changed
lose their wires and are routed again; the router may also move the wires
of their neighbours, which only the metal masks see. Timing may be
repaired only with spare buffers and inverters and by routing: a path
that misses setup has its load moved in front of the fanout buffer on it,
for up to three rounds. Repair stops at zero slack rather than at the
10 ps margin of the full flow, because each move loads the net in front of
the buffer, and moving the loads of every path within 10 ps made the worst
slack worse. The sign-off's frozen table holds the base
layers, ports, pins, pin order and outline against the start, and
``check-masks`` holds every layer below M1, and V0, to the released GDS.

12 Three-Lane Derivative
========================

12.1 Design
-----------

The derivative ``cid3`` is a second block built from the same RTL with
``LANES`` at 3, for a read channel that needs an update every 258 cycles or
fewer. Its top module ``cid3`` holds the shared RTL as the instance
``u_cid``, and its hand-off views carry the cell name ``cid3``, so that
both blocks can stand in one library. It has its own outline, floorplan,
sign-off run and views, and ``cid`` is unchanged by it.

The function is that of sections 2 to 6 at three lanes. The ports, clocks,
modes, constraints and budgets are those of ``cid`` (section 6.1 and the
interface specification, section 1), and so are the 13 macros, the scan
of 16 chains, the clock gating, the limit on the SLVT share, the routing
layers and the IR drop limit of 3% of the supply.

12.2 Banks and update rate
--------------------------

At three lanes, lane l owns rows 12 l to 12 l + 11 of P, which banks 4 l
to 4 l + 3 hold (section 2.5). Each lane reads its twelve rows of 18 words
in turn, so a pass takes 216 cycles.

The update interval must not exceed 648/3 + 42 = 258 cycles. With the
depths of section 2.6 it is 648/3 - 1 + 5 + 16 = 236 cycles (648/N + 20
at N lanes), and the testbench measured 236 at three lanes (runs table,
run 11). At 1.35 GHz the bound gives 5.2 million updates a second and
the simulated interval 5.7 million.

The planned size is about 55,000 instances, the 82,000 of ``cid`` less a
third. The project's size check holds the synthesized cell count to 0.75
to 1.25 of it (41,250 to 68,750 cells).

12.3 Outline
------------

The outline is derived as in section 7.1, from the synthesized netlist
after the scan swap and the port buffers. The cells and the macros fill
the core at 63%, so the core area A is (S + 4,365.1)/0.63 um2, where S
is the cell area in um2. The die is 1.6 times as wide as high and the margin m
between core and die is 2.16 um on every side, so a core of height h is
1.6 h + 1.2 m wide, and h is the root of::

    1.6 h^2 + 1.2 m h - A = 0

The height is rounded to an even number of rows of 0.270 um and the width
to whole sites of 0.054 um. The same rule gives the outline of ``cid`` in
section 7.1. The derived outline is fixed with the derivative's RTL, from
its first synthesis (runs table, run 45). The figures are listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
standard cells, synthesized     48,020 cells, 7,247 um2
standard cells, after scan      8,088.9 um2
swap and port buffers
macros                          12 x 8.36 x 28.0 + 33.25 x 46.8 = 4,365.1 um2
core at 63% utilization         19,768.2 um2
core                            179.172 x 110.160 um (408 rows, 3,318 sites)
die                             183.492 x 114.480 um (21,006.2 um2, 1.603:1)
starting utilization            63.1%
==============================  ==============================================

12.4 Floorplan
--------------

The three lanes and the queue share a south band, and every other unit
lies in the north band. Lanes 0 and 1 are placed west of the queue and
lane 2 east of it. Each lane's four banks stand in two stacks of two that
face each other across the lane's datapath, the west stack mirrored (MY)
and the east stack as drawn (R0), so that the data pins of both stacks
face the datapath. The lower bank of each stack is also flipped
vertically (R180 in the west stack, MX in the east), so that the data
read-data pins of both banks meet at the stack's middle. The lane's
registers are placed by script in columns there, one bit a row, bits
ascending upwards, one column for each register serving all four banks.
The column ascends with the upper banks' pins, while a flipped bank's
pins descend, so every pair of bits between a column and a lower bank
crosses. ``read_q`` reaches its farthest bank pin 15.8 um away vertically
(31 um Manhattan). ``write_q`` stands between the two banks' write-data
pins, which lie 17 um apart, and reaches its farthest 23 um away
vertically (39 um Manhattan). The layout meets timing with these lengths,
and the order is a fault of the floorplan that the review of section 8
of the design review records.

The upper bank's origin is on the 2.16 um macro grid. The pins of a
flipped bank count down from its top edge and land on M4 tracks only if
its origin lies 0.008 um above a multiple of the 0.048 um track pitch, so
the two banks of a stack stand 2.184 um apart instead of two halos
(2.16 um). The south band is as tall as a stack with its halos, and the
north band takes the rest of the core height.

The queue sits 6.48 um above the south edge, as in ``cid``, so that the
sample registers have a channel under it, where 68 of the 137 stand; the
others were placed at its ends, above the queue or in the north band. Its
pins face west in R0, into a channel of 14.04 um between lane 1's east
stack and the queue. The channel was meant to hold the capture unit's
window registers and the hold buffers of the queue's inputs, but the tap
step drops row pieces under 14 um and this piece came out just under it,
so it has no rows, and those cells stand in lane 1's datapath as in the
first layout (8 um, runs table, run 45). A channel of 15.12 um with rows
was laid out as run 50 and improved timing, but put the spare cells over
their bound of 2% of the placed cells, and was taken back. The queue with its halos (35.41 um) and the channel leave
the rest of the core width to the three lanes in equal parts. Each lane's
datapath takes the width that its two stacks (10.52 um each with halos)
leave.

The read data of a lane's four banks, 256 pins, enter its datapath within
a band of about 15 um at the stack's middle, and their wires need most of
the horizontal tracks there. Global placement holds the cells in that band
to 45% density, and the derivative is placed with routability-driven
spreading (runs table, runs 46 and 47). Legalization, repair and hold
cells raise the band to 51.8% to 53.1% in the final layout.

The north band holds the weight unit and the kernel registers along the
north edge, and the broadcast root, the scalar unit and the sequencer in
the middle, just above the lanes and the queue. Capture lies above the
queue, fed by the sample registers, and the APB registers and the
synchronizers lie on the east edge beside their pins.

The regions are listed below. Their heights add up to the core height.
The south band's density counts the lanes' cells against the lanes' area
less the banks and their halos, and the north band's counts every other
cell against the band's whole area.

==============  ===============  ===============  ==================================================
Region          Height           Density          Contents
==============  ===============  ===============  ==================================================
south band      61.48 um         68.0%            lanes 0 and 1 west of the queue and lane 2 east
                                                  of it, four banks each; the queue macro 6.48 um
                                                  above the south edge, the sample registers under
                                                  it and its pin channel to the west
north band      48.68 um         60.2%            weight unit and kernel registers along the north
                                                  edge; broadcast root, scalar unit and sequencer
                                                  in the middle; capture above the queue
east edge                                         APB registers and synchronizers beside the pins
core            110.16 um        57.0%
==============  ===============  ===============  ==================================================

12.5 Pins and layers
--------------------

The pins are on the sides of section 7.3. The sample stream enters on the
south edge, below the queue and its channel, and the kernel stream leaves
on the north edge, above lane 1 and the queue. The APB, pclk and presetn
are on the east edge above the south band. clk_core and rst_core_n are on
the west edge in the lower half of the north band, and the scan ports on
the west edge at the height of the band that their chains serve. Signals
are routed on M1 to M7, and M8 and M9 carry the grid of section 8.

12.6 Spare cells
----------------

The derivative is a tape-out database of its own and carries spare groups
by the rule of section 11 (release 1.3). The groups hold the cells of
section 11.1 and are placed, tied and named as section 11.2 describes,
with the same keep-outs around the lanes' bit-slice columns and the
macros' pins. The rule and the figures of the layout are listed below.

=======================================  ================================  ===============
Item                                     Rule                              Layout
=======================================  ================================  ===============
spare groups                             15 cells each                     78 groups
spare cells, share of placed cells       1% to 2%                          1,170, 1.99%
farthest site from a group               at most 15 um                     14.90 um
=======================================  ================================  ===============

12.7 Scan chains
----------------

The 16 chains are split by clock as in section 6.4. Chains 0 to 14 take
the clk_core registers in horizontal bands from south to north, ordered
by clock leaf as section 9.1 describes, and chain 15 takes every pclk
register. The chain lengths are listed below.

=============================  =================================  ===============
Chains                         Rule                               Layout
=============================  =================================  ===============
0 to 14, clk_core              lengths within 5% of one another   719 to 741
15, pclk                       every pclk register                302
=============================  =================================  ===============

12.8 Area against cid
---------------------

The requirements expect three lanes to take about a third off the area.
The lanes' own logic is about half of the cell area, and the twelve banks
and the queue stay, so the die shrinks by much less. The plan estimated a
die some 17% smaller than that of ``cid``. The measured figures are
listed below, for ``cid`` from release 1.3's layout, whose outline
releases 1.4 and 1.5 keep, and for ``cid3`` from its first layout (runs
table, run 45). The
die is 16.5% smaller, the standard-cell area 23.7%, and neither reaches a
third.

==============================  ========================  ========================
Item                            cid (release 1.3)         cid3
==============================  ========================  ========================
synthesized cells               63,861                    48,020 (-24.8%)
cells after scan swap           10,604.7 um2              8,088.9 um2 (-23.7%)
lanes' cells                    5,192.5 um2 (six lanes)   2,835.3 um2 (three lanes)
die                             200.826 x 125.280 um      183.492 x 114.480 um
die area                        25,159.5 um2              21,006.2 um2 (-16.5%)
==============================  ========================  ========================

13 Revision History
===================

The releases of this specification are listed below.

=======  ==========================================================================
Release  Change
=======  ==========================================================================
1.0      first release
1.1      hold closure added (section 9): scan chain order by clock leaf and the
         hold repair margin. Function, ports and registers are unchanged
1.2      adaptation hold (section 3.4): register ``HOLD`` at 0x028, ``STATUS``
         bit 5 ``HELD``, ``ID`` version 0x02, and a change of ``HOLD`` as a
         break (section 3.2). Lane 0 no longer stores the u of row 0, which
         no column reads. With ``HOLD`` at 0 the function is that of 1.1.
         Laid into the release 1.1 layout by ECO (section 10)
1.3      spare cells (section 11), clock gates kept at LVT (section 9.3) and hold
         repair at global route alone (section 9.2). The RTL of 1.2 is laid out
         anew from synthesis in the frozen outline; function, ports and registers
         are unchanged
1.4      ``DROPS`` stops at all ones, ``STATUS`` bits 30:24 ``PEAK`` and ``ID``
         version 0x03 (interface specification, section 4), made in metal
         alone on the release 1.3 layout with its spare cells (section 11.5)
1.5      delta at most 0.25 (section 2.2), ``PEAK`` loaded with the level at
         a clear, and ``scan_en`` timed in shift mode (section 6.4). Laid out
         anew from synthesis in the frozen outline
=======  ==========================================================================
