==========================================================
cid: Interface Specification
==========================================================

1 Ports
=======

The block has the ports below. Budgets count from the mean clock arrival at
the registers. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every
output drives 3 fF.

=====================  =====  =========  ========  =====  ==========================
Port                   Dir    Width      Clock     Side   Budget
=====================  =====  =========  ========  =====  ==========================
``clk_core``           in     1                    west   1.35 GHz
``rst_core_n``         in     1          async     west   active low
``smp_valid``          in     1          clk_core  south  input 482 ps
``smp_data``           in     136        clk_core  south  input 482 ps
``krn_valid``          out    1          clk_core  north  output 333 ps
``krn_data``           out    80         clk_core  north  output 333 ps
``krn_beat``           out    5          clk_core  north  output 333 ps
``krn_ready``          in     1          clk_core  north  input 333 ps
``pclk``               in     1                    east   250 MHz
``presetn``            in     1          async     east   active low
``apb_psel``           in     1          pclk      east   input 2.0 ns
``apb_penable``        in     1          pclk      east   input 2.0 ns
``apb_pwrite``         in     1          pclk      east   input 2.0 ns
``apb_paddr``          in     12         pclk      east   input 2.0 ns
``apb_pwdata``         in     32         pclk      east   input 2.0 ns
``apb_pstrb``          in     4          pclk      east   input 2.0 ns
``apb_pprot``          in     3          pclk      east   input 2.0 ns, not used
``apb_prdata``         out    32         pclk      east   output 2.0 ns
``apb_pready``         out    1          pclk      east   output 2.0 ns
``apb_pslverr``        out    1          pclk      east   output 2.0 ns
``scan_en``            in     1          shift     west   input 5.0 ns at 10 ns
``scan_in``            in     16         shift     west   input 5.0 ns at 10 ns
``scan_out``           out    16         shift     west   output 5.0 ns at 10 ns
=====================  =====  =========  ========  =====  ==========================

``scan_en`` must be low in functional mode. ``scan_in[14:0]`` and
``scan_out[14:0]`` are the clk_core chains and bit 15 the pclk chain.

2 Sample Stream
===============

In each cycle with ``smp_valid`` high, ``smp_data`` carries four samples.
Sample s (0 to 3) lies in bits 34 s + 33 to 34 s, and sample 0 is the
oldest. Each sample is laid out as below.

==========  ======  ==========================================
Bits        Format  Content
==========  ======  ==========================================
5:0         Q1.5    decision of the main track
11:6        Q1.5    decision of adjacent track A
17:12       Q1.5    decision of adjacent track B
25:18       Q1.7    sample of reader 0
33:26       Q1.7    sample of reader 1
==========  ======  ==========================================

There is no back-pressure. A cycle with ``smp_valid`` low breaks the sample
sequence (section 3.2 of the specification). The stream is ignored while the
core is in reset and while P is not valid.

A window, as the queue stores it, places x_c in bits 6 c + 5 to 6 c
(c = 0 to 35), d_0 in bits 223 to 216 and d_1 in bits 231 to 224. Bits 255
to 232 are written as zero.

3 Kernel Stream
===============

The kernel stream is a valid/ready interface. A beat transfers in a cycle in
which ``krn_valid`` and ``krn_ready`` are both high. Once ``krn_valid`` is
high, it stays high and ``krn_data`` and ``krn_beat`` stay stable until the
beat transfers.

A kernel is 18 beats, ``krn_beat`` 0 to 17 in order. Beat b carries the
weights 4 b to 4 b + 3, weight 4 b + q in bits 20 q + 19 to 20 q, each in
Q4.16. Weight 36 k + c is tap c of reader k, with the taps numbered as the
window's x_c: main track 0 to 11, adjacent A 12 to 23, adjacent B 24 to 35.
Each kernel is one complete weight set, the newest at its snapshot
(section 4 of the specification). ``krn_valid`` is low during a core reset.

4 Registers
===========

The APB4 slave decodes ``apb_paddr[11:0]`` and answers every transfer with
no wait state, except while its own reset is in effect. ``apb_pprot`` is not
used. Byte strobes apply to every writable register: a byte whose strobe is
low keeps its value, and the merged word is checked as a whole. The
registers are listed below.

======  ==========  ======  ============  ===============================================
Offset  Name        Access  Reset         Fields
======  ==========  ======  ============  ===============================================
0x000   ID          RO      0xC1D0_03LL   31:16 block code 0xC1D0, 15:8 version 0x03,
                                          7:0 LANES
0x004   CTRL        WO      0             0 INIT, 1 CLEAR; reads as 0
0x008   LAMBDA      RW      8             3:0 m, 6 to 12
0x00C   DECIM       RW      1024          15:0 samples, 64 to 65,532, a multiple of 4
0x010   SKEW        RW      0             5:0 skew of reader 0, 13:8 skew of reader 1
0x014   DELTA       RW      0x0040_0000   31:0 delta in Q8.24, above 0 and at most 0.25
                                          (0.25 at reset)
0x018   STATUS      RO      see below     state and sticky flags
0x01C   UPDATES     RO      0             updates completed since init or clear
0x020   WINDOWS     RO      0             windows written to the queue since clear
0x024   DROPS       RO      0             windows dropped at a full queue since clear,
                                          stops at 0xFFFF_FFFF
0x028   HOLD        RW      0             0 HOLD (1 stops window capture), 31:1 reserved
======  ==========  ======  ============  ===============================================

The fields of STATUS are listed below.

=====  ===========  =============================================================
Bits   Name         Meaning
=====  ===========  =============================================================
0      P_VALID      P has been initialized and not lost to a core reset
1      BUSY         an init is pending or running, or a pass is in progress, from
                    its first read to its last u leaving the lanes; BUSY is low
                    between passes
2      CORE_READY   the core is out of reset and holds the configuration
3      CMD_PEND     a command has been written and not yet acknowledged; outside
                    resets it falls at most 12 pclk cycles after the write, at the
                    rated clocks
4      CFG_PEND     a configuration write has not yet reached the core; outside
                    resets it falls at most 12 pclk cycles after the write, at the
                    rated clocks
5      HELD         the core's copy of HOLD
13:8   STICKY       saturation flags: 8 P, 9 u, 10 g, 11 e, 12 w, 13 alpha clamp
22:16  LEVEL        windows held in the queue, 0 to 64
30:24  PEAK         highest LEVEL since CLEAR or a core reset, 0 to 64
=====  ===========  =============================================================

STATUS bits 0, 1, 5, 13:8, 22:16 and 30:24 and the three counters are a
copy that the core sends over the status handshake. The core samples a new
copy 64 clk_core cycles after the previous transfer ends, about every 18
pclk cycles at the rated clocks, and a read returns a copy that the core
sampled at most 70 clk_core cycles and 9 pclk cycles earlier. After a core
reset or an APB reset the copy reads zero until the first transfer
completes. HELD
follows CFG_PEND's fall within one renewal, so software that waits for the
hold to act polls HELD itself. The sticky flags and
``UPDATES`` are cleared by init, and the sticky flags, PEAK and all counters
by CLEAR and by a core reset. Init empties the queue but keeps PEAK, as it
keeps ``WINDOWS`` and ``DROPS``.

PEAK takes a new highest level one clk_core cycle after LEVEL reaches it,
and holds it while the level falls. After CLEAR it restarts from the level
at that time. Software can compare it with 64 to see how close the queue
came to a drop when it sets the decimation.

``DROPS`` stops at all ones and stays there until CLEAR or a core reset.
At a decimation of 64 a window falls due every 16 clk_core cycles (84
million a second) and an update takes 128 cycles, so about 74 million
windows a second are dropped and a wrapping count would return to zero in
about 58 s. A wrap between two reads would hide a loss. ``WINDOWS`` and
``UPDATES`` are rate counters, which software reads as differences modulo
2^32, so they wrap.

4.1 Errors
----------

A transfer completes with ``apb_pslverr`` high, and changes nothing, in each
case below.

=============================================  ====================================
Case                                           Register
=============================================  ====================================
offset above 0x028, or ``apb_paddr[1:0]``      any
not zero
write to a read-only register                  ID, STATUS, counters
m outside 6 to 12                              LAMBDA
value below 64, above 65,532, not a            DECIM
multiple of 4, or any of bits 31:16 set
zero, negative, or above 0x0040_0000 (0.25)    DELTA
a command while CORE_READY is low or CMD_PEND  CTRL
is high
=============================================  ====================================

Reserved bits of CTRL, SKEW, LAMBDA and HOLD are ignored on writes and read
as zero. A write of zero to CTRL is accepted and does nothing.

5 Ordering
==========

Requests that meet on one address or resource resolve as below.

========================================  ==========================================================
Case                                      Outcome
========================================  ==========================================================
queue port: capture write and sequencer   the read goes first; the window waits in the assembly
read in one cycle                         register for one cycle
window arriving at a full queue           dropped and counted; the windows already queued stay.
                                          A window that waits one cycle behind a read meets the
                                          queue after that read, so at a full queue it is written
window written or dropped in the cycle    counted after the clear (``WINDOWS`` or ``DROPS`` reads
of a clear                                1); one a cycle earlier is cleared with the count
configuration written after a command,    order is free: the later configuration may reach the
before CMD_PEND falls or init acts        core first and be applied by that init
configuration write during a transfer     the new value is sent by the next transfer (CFG_PEND
in flight                                 high until then); the core sees every configuration
                                          in write order, possibly skipping intermediate values
m written during a pass                   takes effect at the next lambda add; the update in
                                          flight keeps its m
skew or decimation written while          the core applies it as a break; the window being
streaming                                 assembled is lost; a complete window waiting in the
                                          assembly register is written, or dropped and counted at
                                          a full queue
HOLD changed while streaming              the core applies it as a break, and no window is taken
                                          while its copy is 1; a window taken before the change
                                          reached the core is written, or dropped and counted at
                                          a full queue
HOLD set during a pass                    the pass completes, and so does every update whose
                                          window and next window are queued; the last window
                                          waits in the broadcast unit for the first window after
                                          HOLD is cleared
HOLD set with the queue full              no window reaches the queue and DROPS stays; the queued
                                          windows are applied and LEVEL falls as they leave
HOLD and init                             init acts as without HOLD, with the HOLD that reached
                                          the core with it or before it; with HOLD at 1 no window
                                          is taken, so the prime pass waits for the first window
                                          after HOLD is cleared
init written during a pass                acts once the pass in flight has drained; the update
                                          in flight completes, and its kernel is sent only if a
                                          snapshot took it before init acted
init written with the engine idle         acts at once
kernel snapshot against an update         waits for the update boundary; never mixes two updates
consumer stalls across updates            receives the newest complete kernel after it accepts
                                          the last beat of the previous one; older ones are skipped
two commands in one CTRL write            clear acts at once, init when the pass in flight has
                                          drained; windows counted in between stay counted
core reset alone                          queue emptied, engine stopped, weights cleared, P
                                          invalid, krn_valid low; APB stays accessible and
                                          commands get PSLVERR until CORE_READY is high again
core reset with HOLD at 1                 HOLD keeps its value; the core's copy and HELD read 0
                                          until the configuration arrives again, and no window
                                          is taken either way, since P is invalid until init
APB reset alone                           registers return to their reset values; the engine runs
                                          on with its own copy; nothing is sent to the core
APB reset during the configuration        the core holds either the configuration from before the
transfer that follows a core reset        APB reset or the reset values, never a mix; CORE_READY
                                          rises with either
APB reset with HOLD at 1                  HOLD reads 0, but the core keeps holding until the next
                                          configuration write or command reaches the core, since
                                          a command carries the whole configuration; HELD reads 1
                                          from the first status transfer after the reset
transfer in the first pclk cycle after    apb_pready stays low until the slave's synchronized
presetn rises                             reset has ended, then the transfer completes
samples in the first clk_core cycle       ignored, since P is invalid until the next init
after rst_core_n rises
========================================  ==========================================================

6 Three-Lane Derivative
=======================

The derivative ``cid3`` (section 12 of the specification) has the ports,
streams, registers, errors and ordering of sections 1 to 5, with the two
differences below.

==================  ==============================  ==============================
Item                cid                             cid3
==================  ==============================  ==============================
``ID`` 7:0 LANES    6, ``ID`` reads 0xC1D0_0306     3, ``ID`` reads 0xC1D0_0303
update interval     at most 150 cycles, 128 in      at most 258 cycles, 236 in
                    simulation                      simulation
==================  ==============================  ==============================

The reset decimation of 1,024 samples gives a window every 256 cycles,
which the engine keeps up with at 236 cycles an update. A decimation of
1,032 samples or more keeps the window rate within the bound of 258
cycles.

7 Revision History
==================

The changes of the interface in each release are listed below.

=======  ==========================================================================
Release  Change
=======  ==========================================================================
1.0      first release
1.1      none
1.2      register ``HOLD`` at 0x028 and ``STATUS`` bit 5 ``HELD`` (section 4),
         ``ID`` version 0x02, ``apb_pslverr`` above offset 0x028 instead of
         0x024, and the ordering of ``HOLD`` against streaming, passes, a full
         queue, init and resets (section 5)
1.3      none
1.4      ``STATUS`` bits 30:24 ``PEAK``, ``DROPS`` stops at 0xFFFF_FFFF instead
         of wrapping, ``ID`` version 0x03 (section 4)
1.5      ``DELTA`` above 0.25 answers ``PSLVERR`` (section 4.1); ``PEAK``
         restarts from the level at CLEAR in every status copy; ``scan_en``
         carries its budget in shift mode (section 1); ``ID`` version stays
         0x03
=======  ==========================================================================
