..
   ===========================================================================
   interface.rst : Carnlough-TRK ports and registers
   ===========================================================================

===================================
Carnlough-TRK interface
===================================

1. Introduction
===============

This document specifies what is seen at the ports and registers of
``carnlough_trk`` fully enough to verify the block from them. The data path
behind the registers is given in the Carnlough-TRK specification.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` outside the block and every output loads 10 fF
unless the integration notes say otherwise.

=========================  =====  ======  ==========  ===================================
Port                       Dir    Width   Clock       Function
=========================  =====  ======  ==========  ===================================
``clk_core``               in     1                   core clock, 75 or 80 MHz
``clk_cfg``                in     1                   configuration clock, half of clk_core
``rst_core_n``             in     1       clk_core    core reset, active low
``rst_cfg_n``              in     1       clk_cfg     configuration reset, active low
``rst_rx_n``               in     1       rx_fclk     capture reset, active low
``rx_fclk``                in     1                   forwarded lane clock, 60 or 64 MHz
``rx_d``                   in     20      rx_fclk     DDR lanes, sum and difference I/Q
``rx_v``                   in     1       rx_fclk     DDR valid lane
``s_axil_awaddr``          in     8       clk_cfg     write address
``s_axil_awprot``          in     3       clk_cfg     ignored
``s_axil_awvalid``         in     1       clk_cfg
``s_axil_awready``         out    1       clk_cfg
``s_axil_wdata``           in     32      clk_cfg
``s_axil_wstrb``           in     4       clk_cfg     byte enables
``s_axil_wvalid``          in     1       clk_cfg
``s_axil_wready``          out    1       clk_cfg
``s_axil_bresp``           out    2       clk_cfg     always OKAY
``s_axil_bvalid``          out    1       clk_cfg
``s_axil_bready``          in     1       clk_cfg
``s_axil_araddr``          in     8       clk_cfg     read address
``s_axil_arprot``          in     3       clk_cfg     ignored
``s_axil_arvalid``         in     1       clk_cfg
``s_axil_arready``         out    1       clk_cfg
``s_axil_rdata``           out    32      clk_cfg
``s_axil_rresp``           out    2       clk_cfg     always OKAY
``s_axil_rvalid``          out    1       clk_cfg
``s_axil_rready``          in     1       clk_cfg
``err_tdata``              out    40      clk_core    ``{error Q, error I}``, 20 bits each
``err_tvalid``             out    1       clk_core
``err_tready``             in     1       clk_core
``scan_clk``               in     1                   scan clock, 25 MHz
``scan_mode``              in     1                   test mode, 0 in operation
``scan_en``                in     1       scan_clk    shift enable, 0 in operation
``scan_in``                in     8       scan_clk    chain inputs
``scan_out``               out    8       scan_clk    chain outputs, defined in scan_mode
=========================  =====  ======  ==========  ===================================

Each ``scan_out`` bit follows the last register of its chain, so it is defined
only while ``scan_mode`` is 1 and the chains have been loaded. In operation it
carries no information.

2.2 ADC lanes
-------------

The lanes are centre-aligned DDR against ``rx_fclk`` at the pins. Data and
valid are stable from 1.3 ns before to 1.3 ns after each rx_fclk edge, and the
duty cycle is 45 to 55%. ``rx_d[9:0]`` carry sum I on the rising edge and sum
Q on the falling edge, ``rx_d[19:10]`` difference I and Q in the same way. A
sample is valid when ``rx_v`` is 1 in both halves of one rx_fclk cycle (rising
edge, then falling edge). A cycle whose halves differ is a framing error: the
sample is dropped, ``FRAMING_ERRORS`` counts it, and the next sample delivered
to the core carries the gap flag. After a gap flag no decision is correlated
until 16,384 decisions have been made, while the loops recover from the
slip, so the result after a dropped sample comes that much later
(Carnlough-TRK specification, section 4.8). The ADC sends at most one sample per rx_fclk
cycle, at most 60 MSps in the specification's speed grade and 64 MSps in the
80 MHz grade (section 2.5).

2.3 Error stream
----------------

``err_tdata`` and ``err_tvalid`` follow the AXI4-Stream rule: once
``err_tvalid`` is 1, neither changes until a rising edge of clk_core with
``err_tready`` 1. ``err_tdata[19:0]`` is error I and ``err_tdata[39:20]`` error
Q, both two's complement. The value 2^19 stands for a ratio of 64 between the
correlation and the sum power, a pointing error of 1 on the scale of the
Carnlough-TRK specification, section 4.10.

From register map revision 2 on, a result whose sum power is zero is not
offered on the stream. Such a result arises when the sum channel carries
nothing for a whole integration (ADC lanes idle or held at zero, or the
upstream disabled), and both of its halves are 524287. It does not enter the
stream register, does not wait in the slot and does not replace a waiting
result, and it counts no overrun, so the stream acts as in a cycle in which
no result arrives. It is still the newest result (section 3.2), and
``STATUS.ZERO_POWER`` is its flag. In revision 1 such a result is offered
like any other.

2.4 AXI4-Lite slave
-------------------

The slave runs on clk_cfg. A write is accepted only when ``s_axil_awvalid``
and ``s_axil_wvalid`` are both 1 and no write response is pending: then
``s_axil_awready`` and ``s_axil_wready`` are 1 together in that cycle, both
handshakes complete at the same rising edge, the register is written at that
edge and ``s_axil_bvalid`` rises. A further write waits until the response is
taken. ``s_axil_arready`` is 1 whenever no read data is pending. At the edge of
a read handshake ``s_axil_rdata`` is loaded with the register's value before
that edge, and ``s_axil_rvalid`` rises. Responses are always OKAY. Only bytes
whose ``s_axil_wstrb`` bit is 1 are written. Address bits [1:0] are ignored.
All ready and valid outputs are 0 while ``rst_cfg_n`` is low, from the port's
fall, and until the synchronised reset has released: a write held valid during
the reset is taken at the fourth clk_cfg rising edge after ``rst_cfg_n``
rises. ``err_tvalid`` is likewise 0 while
``rst_core_n`` is low.

2.5 Timing
----------

The block is delivered in two speed grades on one layout: the
specification's, with ``clk_core`` at 75 MHz, and an 80 MHz grade. Every
port behaves the same in both, cycle by cycle, and the grades differ only
in their clock rates and in the port budgets that follow from them
(Carnlough-TRK specification, section 2.1). In both, ``clk_cfg`` runs at
half the rate of ``clk_core`` with rising edges aligned, and ``rx_fclk`` is
asynchronous to both.

A budget is the delay that the chip takes outside the block against the
port's clock. An input may change up to that delay after the clock edge,
and an output must be stable that long before the next edge. Each budget
has a minimum of 0 ns, so an input may change at the edge and an output
holds until it. The table gives the clocks and the port timing of each
grade.

=======================================  =========================  =========================
Item                                     75 MHz grade               80 MHz grade
=======================================  =========================  =========================
``clk_core``                             75 MHz (13.3333 ns)        80 MHz (12.5 ns)
``clk_cfg``                              37.5 MHz (26.6666 ns)      40 MHz (25.0 ns)
``rx_fclk``, at most                     60 MHz (16.6666 ns)        64 MHz (15.625 ns)
``scan_clk``, at most (shift)            25 MHz (40 ns)             25 MHz (40 ns)
``rx_d``, ``rx_v`` change after an edge  1.3 ns at the earliest,    1.3 ns at the earliest,
                                         7.0333 ns at the latest    6.5125 ns at the latest
``s_axil_*`` budget, in and out          12 ns                      11.25 ns
``err_*`` budget, in and out             5.5 ns                     5.156 ns
``scan_in``, ``scan_out`` budget         10 ns                      10 ns
Sustained sample rate, no sample lost    60 MSps                    64 MSps
=======================================  =========================  =========================

The lane window and duty cycle of section 2.2 are the ADC's and hold in ns
in both grades, so a lane bit changes at the latest 1.3 ns before the next
edge, half a period less 1.3 ns after its own. The AXI4-Lite and stream
budgets are the same share of their clock's period in both grades, 45% of
``clk_cfg`` and 41.25% of ``clk_core``. Because ``s_axil_awready`` and
``s_axil_wready`` follow ``s_axil_awvalid`` and ``s_axil_wvalid`` in the
same cycle (section 2.4), the chip's delay to those inputs, the block's path
between them and the chip's delay from those outputs all fall within one
``clk_cfg`` cycle. The scan ports are timed in shift mode against
``scan_clk``.

3. Registers
============

3.1 Register map
----------------

The register map has three revisions, which ``INFO.REVISION`` tells apart.
The table gives the release that introduced each revision and what it
changes. A later release keeps the revision of the release before it, so
release 1.0.1 has revision 0, releases 2.0 and 2.1 have revision 1 and
releases 2.2 and 3.0 have revision 2.

========  =======  ======================================================
Revision  Release  Change
========  =======  ======================================================
0         1.0      every register below except those of revision 1
1         1.1      adds ``ERROR_I``, ``ERROR_Q`` and ``INFO.REVISION``
2         2.2      adds no register, and a result without sum power is
                   not offered on the error stream (section 2.3)
========  =======  ======================================================

Revision 2 has the registers of revision 1, so the map below serves both,
and its Revision column gives the revision that first has each register or
field. A block of revision 0 treats the offsets of later registers as
unlisted and reads 0 in ``INFO[23:16]``.
Writes to a read-only register are ignored. An address not listed reads 0 and
ignores writes. Fields not listed read 0. Where the Reset column names no
port, the register takes its reset value on the configuration reset
(``rst_cfg_n``).

=======  ====================  ======  ========  ====================  ============================================
Offset   Name                  Access  Revision  Reset                 Fields
=======  ====================  ======  ========  ====================  ============================================
0x00     ``CTRL``              RW      0         0x0                   [0] ENABLE, [2:1] MOD (0 QPSK, 1 8PSK,
                                                                       2 16APSK, 3 32APSK)
0x04     ``STATUS``            RO      0         0x0 (``rst_core_n``)  [0] FILLED, [1] ZERO_POWER, [2] OFFERED,
                                                                       [3] WAITING
0x08     ``SKEW``              RW      0         0x0                   [9:0] skew of the difference channel,
                                                                       0 to 1000 samples
0x0C     ``INT_LEN``           RW      0         0xA                   [4:0] L, 2^L symbols per result, 10 to 20
0x10     ``TIMING_STEP``       RW      0         0x1000000             [26:0] W0, samples per symbol times 2^23
0x14     ``TIMING_GAIN``       RW      0         0x120A                [4:0] KP, [12:8] KI
0x18     ``CARRIER_GAIN``      RW      0         0x0E08                [4:0] KP, [12:8] KI
0x1C     ``AMP_CTRL``          RW      0         0x62000               [15:0] INIT, [19:16] SHIFT
0x20     ``FRAMING_ERRORS``    RO      0         0x0 (``rst_rx_n``)    [15:0] saturating count
0x24     ``OVERFLOWS``         RO      0         0x0 (``rst_rx_n``)    [15:0] saturating count
0x28     ``OVERRUNS``          RO      0         0x0 (``rst_core_n``)  [15:0] saturating count
0x2C     ``SAMPLES``           RO      0         0x0 (``rst_core_n``)  [31:0] samples that reached the core
0x30     ``ALIGN_DROPS``       RO      0         0x0 (``rst_core_n``)  [15:0] decisions dropped by the queue
0x34     ``INFO``              RO      0         constant              [7:0] MF_TAPS, [15:8] LAG,
                                                                       [23:16] REVISION (revision 1)
0x38     ``ERROR_I``           RO      1         0x0 (``rst_core_n``)  [31:0] error I of the newest result,
                                                                       sign-extended from bit 19
0x3C     ``ERROR_Q``           RO      1         0x0 (``rst_cfg_n``)   [31:0] error Q of the result that the last
                                                                       ``ERROR_I`` read returned, sign-extended
                                                                       from bit 19
0x40     ``COEF0``             RW      0         0x0                   [11:0] h[0], signed
...      ...                   ...     ...       ...                   ...
0x70     ``COEF12``            RW      0         0x0                   [11:0] h[12], signed
=======  ====================  ======  ========  ====================  ============================================

``COEFk`` exists for k below ``MF_TAPS``; the others read 0 and ignore writes.
``INFO`` reads ``MF_TAPS``, a ``LAG`` of 16 and the register map revision
(1 or 2) in ``REVISION``.

3.2 Field rules
---------------

- ``SKEW``: a written value above 1000 is stored as 1000.
- ``INT_LEN``: a written value below 10 is stored as 10, above 20 as 20.
  The clamp applies to the whole written word after byte strobes, so 0x400
  is stored as 1000 and 0x20 as 20.
- ``TIMING_STEP``: the step is clamped in operation to 0.5 .. 2.5 samples.
- ``STATUS.FILLED`` is 1 while fired decisions are marked for accumulation.
  ``ZERO_POWER`` is the flag of the newest result. ``OFFERED`` equals
  ``err_tvalid`` and ``WAITING`` shows a result in the waiting slot.
- A counter is cleared only by the reset named in the map, so a reset of
  another domain leaves it as it is. A read of ``FRAMING_ERRORS`` or
  ``OVERFLOWS`` in the first cycle after ``rst_cfg_n`` returns the count.
- ``SAMPLES`` counts a sample at the end of its cycle 0 (Carnlough-TRK
  specification, section 3.3), ``OVERRUNS`` counts at the clk_core edge at
  which a newer result replaces the waiting one, and ``ALIGN_DROPS`` at the
  edge at which the queue drops or discards the decision.
- Around an rx reset, ``FRAMING_ERRORS`` and ``OVERFLOWS`` read either the
  count before the reset or 0. They read 0 from the assertion of the
  synchronised rx reset until the fourth ``rx_fclk`` rising edge after its
  release, seen through two ``clk_cfg`` registers
  (Carnlough-TRK specification, section 3.4).
- ``ERROR_I`` and ``ERROR_Q`` are two's complement, in the scale of the error
  stream (section 2.3).

The newest result is the last result that the normalizer completed, whether
the stream then offers it, holds it in the waiting slot, puts it in place of
a waiting result (an overrun) or, from revision 2 on, does not offer it for
zero sum power (section 2.3). Its I and Q are exactly the values that
``err_tdata[19:0]`` and ``err_tdata[39:20]`` carry, or would carry, for it.
The newest result changes at the clk_core rising edge at which the normalizer
completes a result. That edge comes one clk_core cycle before the edge at
which the stream offers the result on ``err_tdata`` or takes it into the
waiting slot. From a core reset until the first result after it
completes there is no newest result, and both of its halves count as 0.

A read of ``ERROR_I`` takes both halves of the newest result at the clk_cfg
edge of its read handshake, with the value before that edge as for every
register. It returns I and stores Q, and a read of ``ERROR_Q`` returns the Q
stored by the last ``ERROR_I`` read. An ``ERROR_I`` read followed by an
``ERROR_Q`` read thus returns both halves of one result. A read of
``ERROR_Q`` leaves the stored Q as it is.

The newest result belongs to the core domain and the stored Q to the
configuration domain. The table gives what the resets do to the two
registers. In operation ``rst_core_n`` clears the newest result at the
second clk_core rising edge after it falls, through the reset synchroniser
(Carnlough-TRK specification, section 5).

==============================  =============================================  =============================================
Reset                           ``ERROR_I``                                    ``ERROR_Q``
==============================  =============================================  =============================================
``rst_core_n`` alone            reads 0 until the first result after the       keeps the Q of the last ``ERROR_I`` read,
                                reset completes                                until the next ``ERROR_I`` read
``rst_cfg_n`` alone             still returns the newest result, because the   reads 0 until the next ``ERROR_I`` read
                                core is not reset
both                            reads 0 until the first result after the       reads 0 until the next ``ERROR_I`` read
                                core reset completes
==============================  =============================================  =============================================

An ``ERROR_I`` read made before the first result after a core reset returns 0
and stores a Q of 0.

3.3 Concurrent requests
-----------------------

Where two requests meet on one register or resource, the outcome is fixed as
below. In revision 1 the rows for a completing result apply to every result.
From revision 2 on they apply to a result with sum power, and a result
without it follows the rows marked revision 2.

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
Write and read of one register at the same edge    the read returns the value before the write
Write to ``CTRL``, ``SKEW``, ``INT_LEN`` or a      the new value acts from the second clk_core cycle;
coefficient while the receiver runs                the fill counter and the correlator clear, and the
                                                   next result uses only the new setting. Every
                                                   accepted write to these registers restarts,
                                                   whatever its strobes and value. A write to an
                                                   absent coefficient is ignored and restarts
                                                   nothing
Write to a gain, ``TIMING_STEP`` or ``AMP_CTRL``   acts from the second clk_core cycle, no clear
while the receiver runs
Counter read while it counts                       the value at the edge of the read handshake; an
                                                   rx counter lags by up to three rx_fclk and two
                                                   clk_cfg cycles
Result completes while a beat is offered           it waits in the slot, or replaces the waiting
                                                   result and counts an overrun
Result completes at the edge a beat is taken       the waiting result, if any, is offered and the
                                                   new one waits; with none waiting the new one is
                                                   offered
Result without sum power completes while the       nothing is offered, and ``err_tvalid`` stays 0
stream is idle (revision 2)
Result without sum power completes while a beat    the offered beat stays until it is taken, and
is offered and not taken, none waiting             nothing waits in the slot
(revision 2)
Result without sum power completes while a         the waiting result stays in the slot, and
result waits (revision 2)                          ``OVERRUNS`` does not count
Result without sum power completes at the edge a   the waiting result, if any, is offered and the
beat is taken (revision 2)                         slot is left empty; with none waiting
                                                   ``err_tvalid`` falls
Result completes between an ``ERROR_I`` read and   ``ERROR_Q`` returns the Q of the result that the
the ``ERROR_Q`` read that follows it               ``ERROR_I`` read returned
Result completes at the edge of an ``ERROR_I``     the read returns the previous newest result, and
read handshake                                     ``ERROR_Q`` then returns that result's Q
Another ``ERROR_I`` read, by any master, between   ``ERROR_Q`` returns the Q of the most recent
an ``ERROR_I`` read and its ``ERROR_Q`` read       ``ERROR_I`` read, because the slave serves one
                                                   read at a time
``ERROR_Q`` read with no ``ERROR_I`` read since    reads 0
the configuration reset
``ERROR_I`` read whose handshake edge comes        the I returned is undefined, and ``ERROR_Q`` is
within one clk_cfg period after ``rst_core_n``     undefined until the next ``ERROR_I`` read
falls
Out-of-range ``SKEW`` or ``INT_LEN``               clamped as in section 3.2
=================================================  ==================================================

In each row for a result without sum power, that result becomes the newest
result, so an ``ERROR_I`` read and the ``ERROR_Q`` read after it return
524287 and ``STATUS.ZERO_POWER`` reads 1.

In the undefined case the clear of the newest result reaches its bits at
different times, so the read can take a mixture of two results. The
testbench makes no check of such a read.

4. Test mode
============

Test mode serves the scan test of the manufactured block. It is entered with
``scan_mode`` at 1, and in operation both ``scan_mode`` and ``scan_en`` are 0.
The two controls are static. They may change only while ``clk_core``,
``clk_cfg``, ``rx_fclk`` and ``scan_clk`` are all low, because the clock
multiplexers that ``scan_mode`` switches are plain multiplexer cells and can
pass a short pulse otherwise.

4.1 Modes
---------

The table gives the modes that the two controls select.

=============  ===========  ==========  ===============================================
``scan_mode``  ``scan_en``  Mode        Registers
=============  ===========  ==========  ===============================================
0              0            operation   each on its own functional clock
1              1            shift       on ``scan_clk``, the chains shift from
                                        ``scan_in`` to ``scan_out``
1              0            capture     on ``scan_clk``, each loads its functional
                                        input
0              1            not used
=============  ===========  ==========  ===============================================

In capture mode the block works as in operation, with every domain on
``scan_clk``. In the RTL there are no chains, so shift mode differs from
capture mode only in the clock gate, whose test input holds it open.

4.2 Clocks
----------

While ``scan_mode`` is 1, the multiplexer at the root of each functional clock
selects ``scan_clk``. Every register and all six SRAMs are then clocked by
``scan_clk``, at 25 MHz at most. The 42 capture registers sample ``rx_d`` and
``rx_v`` on both ``scan_clk`` edges as they do on ``rx_fclk``, so lane words
centred on the ``scan_clk`` edges are captured, pass the FIFO and reach the
core. Edges on ``clk_core``, ``clk_cfg`` and ``rx_fclk`` change no register.

4.3 Resets
----------

While ``scan_mode`` is 1, each reset synchroniser is bypassed and the reset
port drives the asynchronous clear of its domain directly. The table gives
what each reset port does in test mode. The registers that each domain clears
are those of the Carnlough-TRK specification, section 5.

================  =========================================================
Reset             In test mode
================  =========================================================
``rst_core_n``    Clears the core at once, with no clock edge: ``SAMPLES``,
                  ``OVERRUNS``, ``ALIGN_DROPS`` and ``ERROR_I`` read 0 and
                  the FIFO read side holds no word. Words already in the
                  FIFO stay there while ``scan_clk`` is stopped. While it
                  runs, the read side discards one word per cycle, as in
                  operation. ``err_tvalid`` is 0 while the port is low.
``rst_cfg_n``     Returns every register to its reset value at once, with no
                  clock edge, and ``ERROR_Q`` reads 0 until the next
                  ``ERROR_I`` read. The AXI ready and valid outputs are 0
                  while the port is low, and a write held valid is taken at
                  the second ``scan_clk`` rising edge after the port rises.
``rst_rx_n``      Clears the capture stage, ``FRAMING_ERRORS`` and
                  ``OVERFLOWS`` at once, with no clock edge. Words already in
                  the FIFO stay there. The first cycle captured after the
                  port rises is the one whose rising edge is the first
                  ``scan_clk`` rising edge after the rise, so both halves of
                  its word are sampled after the release, and no framing
                  error is counted at the release.
================  =========================================================

A domain leaves reset when its port rises, with no synchroniser delay. In
test mode the FIFO pointers are cleared while both ``rst_rx_n`` and
``rst_core_n`` are low, at once. In operation they are cleared by a handshake
between the two domains (Carnlough-TRK specification, section 3.3). A reset
port held at 1 leaves its domain as it is, so entering and leaving test mode
with the clocks stopped changes no register.

When test mode is left, each domain takes its reset from its synchroniser
again, whose registers hold whatever the scan test left in them. Before
operation, each reset port must therefore be held low for its minimum length
with its clock running, and ``rst_rx_n`` and ``rst_core_n`` must overlap as
after power-up (Carnlough-TRK specification, section 5). Every
register holds an undefined value after a scan shift until the reset of its
domain. ``ERROR_I`` is defined again after ``rst_core_n`` and ``ERROR_Q``
after ``rst_cfg_n``, so both resets are needed before the pair can be read.

4.4 SRAMs
---------

While ``scan_mode`` is 1, both chip selects of every SRAM (``csb0`` and
``csb1``) are held at 1, so the SRAMs are neither written nor read. Every word
stored before test mode is kept, and the difference samples that reach the
delay line in test mode are never stored.

The read data of an SRAM is undefined in test mode, so the delay line's read
register and window take undefined words while samples flow on ``scan_clk``.
A result whose integration uses a delay-line read made in test mode is
undefined. A later result does not depend on the difference samples that
reached the delay line in test mode. A read after test mode of an address
that was due to be written in test mode returns the word stored there before.

4.5 Outputs
-----------

Each ``scan_out`` bit follows the last register of its chain in the netlist.
The chains are stitched after placement, so in the RTL ``scan_out`` is tied to
0. It is never unknown, and it is defined in shift mode once the chains have
been loaded. In operation it carries no information.

``err_tvalid`` is 0 while ``rst_core_n`` is low, and the AXI ready and valid
outputs are 0 while ``rst_cfg_n`` is low, in every mode. The other outputs
follow their registers as in operation, clocked by ``scan_clk``. In shift mode
they change with the shifted contents and carry no information.
