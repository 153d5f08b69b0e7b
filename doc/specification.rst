..
   ===========================================================================
   specification.rst : Carnlough-TRK datasheet and specification
   ===========================================================================

=====================================
Carnlough-TRK tracking receiver
=====================================

1. Overview
===========

Carnlough-TRK is the blind data-aided tracking receiver of a teleport antenna
controller. It captures the sum and TE21 difference channels from the ADC
neighbour on 21 source-synchronous DDR lanes, demodulates the sum channel
without a beacon, remodulates each decision and correlates it with the
difference channel. The correlation, normalized by the sum power, is the
coherent pointing error. One 40-bit result per integration leaves on a
valid/ready stream to the servo block, except that from register map
revision 2 on a result without sum power stays off the stream (section 4.11).
Configuration is a 32-bit AXI4-Lite slave, through which the newest result
can also be read from register map revision 1 on. Where a rule holds for
one revision only, the text names it.

The block is one flat level, ``carnlough_trk``, in sky130hd with six
``sky130_sram_1kbyte_1rw1r_8x1024_8`` macros. Its sign-off timing modes are
``func`` and ``shift``. One layout is signed off in two speed grades, with
``clk_core`` at 75 MHz or 80 MHz, which have the same function cycle by
cycle (section 2.1).

The ports and registers are specified in the interface specification
(Carnlough-TRK interface, sections 2 and 3). This document gives the data
path, its arithmetic bit by bit, the pipeline, clocks, resets, test and the
floorplan. The reference model in ``model/`` implements sections 4 to 7
exactly, and every bench compares against it.

1.1 Notation
------------

All arithmetic is on two's-complement integers. ``a >>> k`` is the arithmetic
right shift, which rounds towards minus infinity. ``satN(x)`` limits ``x`` to
the range of an N-bit signed number and ``usatN(x)`` to 0 .. 2^N - 1. ``mod``
gives a result in 0 .. m - 1. A register "at the end of cycle t" is loaded by
the rising edge that ends core cycle t and holds the new value during cycle
t + 1.

Cycle 0 of a sample is the core cycle in which the sample is on the FIFO's
registered read output (section 3.3).

1.2 Main parameters
-------------------

The parameters below are fixed at synthesis.

========================  ======  ==============================================
Parameter                 Value   Meaning
========================  ======  ==============================================
``MF_TAPS``               7       matched-filter taps, 7 to 13 accepted
``LAG``                   16      delay-line read lag, samples
``QUEUE_DEPTH``           16      decision queue entries
``FILL_MARGIN``           48      fill count above the skew before correlation
``SETTLE_DECISIONS``      16384   decisions after a gap word before correlation
========================  ======  ==============================================

2. Clocks and modes
===================

Every clock enters on its own port and passes a clock multiplexer that selects
``scan_clk`` while ``scan_mode`` is 1. The table lists the clocks of the
specification's speed grade. The 80 MHz grade of section 2.1 has the same
clocks and relations, with ``clk_core``, ``clk_cfg`` and ``rx_fclk`` faster.

=============  ==========  ===========  ==========================================
Clock          Frequency   Period (ns)  Relation
=============  ==========  ===========  ==========================================
``clk_core``   75 MHz      13.3333      synchronous to ``clk_cfg``
``clk_cfg``    37.5 MHz    26.6666      1:2 with ``clk_core``, rising edges aligned
``rx_fclk``    60 MHz      16.6666      forwarded with the lanes, asynchronous
``scan_clk``   25 MHz      40.0         ``shift`` mode only
=============  ==========  ===========  ==========================================

``clk_core`` and ``clk_cfg`` come from one clock generator. Every clk_cfg
rising edge coincides with a clk_core rising edge, so paths between them are
ordinary synchronous paths. The core registers every setting once in
clk_core before use, so a register written at clk_cfg edge E acts from the
second core cycle after E, and the restart pulse of section 4.8 reaches the
core in the second and third core cycles after E. ``rx_fclk`` is asynchronous
to both and is crossed only by the FIFO (section 3.3) and the event counters
(section 3.4).

``clk_core`` and ``clk_cfg`` may stop together in operation. Words that then
find the FIFO full are dropped and counted in ``OVERFLOWS``, and the next word
carries the gap flag.

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0 and the three functional
clocks run. In ``shift`` mode both are 1 and ``scan_clk`` clocks every
register through the multiplexers.

2.1 Speed grades
----------------

One layout is signed off in two speed grades: the specification's, with
``clk_core`` at 75 MHz, and an 80 MHz grade that serves an ADC of up to
64 MSps at the same ratio of core clock to sample rate. The targets of the
specification's grade stand as they are. The function is the same in both
grades, because every register holds the same value in every cycle. The
latencies of section 4.13, the resets' minimum lengths and the bench's checks
are therefore counted in the same cycles, and only the clock periods and the
figures derived from them differ. The layout is closed at the 80 MHz grade,
and the specification's grade is signed off on the same layout.

The table gives both grades. Setup is signed off at ss (1.60 V, 100 C) and
hold at ss and ff.

=========================================  =======================  =======================
Item                                       75 MHz (specification)   80 MHz
=========================================  =======================  =======================
``clk_core`` period, setup uncertainty     13.3333 ns, 0.26667 ns   12.5 ns, 0.25 ns
``clk_cfg`` period, setup uncertainty      26.6666 ns, 0.53333 ns   25.0 ns, 0.5 ns
``rx_fclk`` period, setup uncertainty      16.6666 ns, 0.33333 ns   15.625 ns, 0.3125 ns
ADC sample rate, at most                   60 MSps                  64 MSps
Duty term, rx_fclk half-cycle paths        0.83333 ns               0.78125 ns
``scan_clk`` period, setup uncertainty     40 ns, 0.8 ns            40 ns, 0.8 ns
Hold uncertainty                           0.05 ns                  0.05 ns
Lane input delay at the pin, both edges    1.3 to 7.0333 ns         1.3 to 6.5125 ns
AXI4-Lite budget, input and output         12 ns                    11.25 ns
Error stream budget, input and output      5.5 ns                   5.156 ns
Scan budget, input and output (shift)      10 ns                    10 ns
Crossing bound, rx_fclk and clk_core       13.3333 ns               12.5 ns
Crossing bound, rx_fclk to clk_cfg         16.6666 ns               15.625 ns
Sustained input (``FIGURE input_msps``)    at least 60 MSps         at least 64 MSps
SRAM power at full rate, each              4 mW                     4.27 mW
Power at the workload (8PSK, 2 sps)        at most 119.48 mW        at most 127.45 mW
                                           at 60 MSps               at 64 MSps
Static IR drop per rail                    3%                       3%
Lane skew, clock skew and insertion        section 8                the same in ns
Outline, utilization, layers, cells        section 7, 80,000 cells  the same
=========================================  =======================  =======================

Each figure of the 80 MHz grade follows from the periods by the rules that
give the specification's figures at 75 MHz:

- Setup uncertainty is 2% of each period.
- Paths between the rising and falling halves of ``rx_fclk`` lose a further
  5% of its period, because the ADC's duty cycle may be 45%.
- The lane window is the ADC's, 1.3 ns on either side of each ``rx_fclk``
  edge at the pins, and stays in ns. A lane bit changes 1.3 ns after an edge
  at the earliest and 1.3 ns before the next edge at the latest, so its
  latest change is half a period less 1.3 ns after the edge.
- The AXI4-Lite budget is 45% of the ``clk_cfg`` period, the error stream's
  41.25% of the ``clk_core`` period and the scan ports' 25% of the
  ``scan_clk`` period, on each side.
- Each direction of a crossing between ``rx_fclk`` and ``clk_core`` or
  ``clk_cfg`` is bounded to the shorter period of its two clocks, so that the
  bits of a Gray value arrive within one cycle of each other. Each reset
  port is bounded to one period of its own domain, and the paths into the
  scan data pins in operation to one ``clk_core`` period.
- The SRAM power scales with the clock, 4 mW x 80/75 = 4.27 mW, and so does
  the power goal at the workload, 119.48 mW x 80/75 = 127.45 mW.

The constraints of both modes take these figures from one table of the
grades' periods, selected by the variable ``SDC_GRADE`` (75 or 80). The
variable has no default, and an unknown grade is an error.

The port budgets of the 80 MHz grade keep the specification's share of
their clock's period, not its ns. ``s_axil_awready`` and ``s_axil_wready``
are combinational from ``s_axil_awvalid`` and ``s_axil_wvalid``
(Carnlough-TRK interface, section 2.4), so that path runs from port to port
within one ``clk_cfg`` cycle. It has what the two budgets and the 2%
uncertainty leave of the period, which with 45% on each side is 8% of the
period: 2.13 ns at 37.5 MHz and 2.0 ns at 40 MHz. Two budgets of 12 ns
would leave it 0.5 ns at 40 MHz. The error stream's budget follows the same
rule. The lane window is the ADC's and does not scale.

Each grade has a sign-off configuration of its own with limits from the
table. The bench runs at the periods of its grade, and the 80 MHz grade's
cases are made by the reference model at that grade's periods. The ratio of
``rx_fclk`` to ``clk_core`` is 0.8 in both grades, so most of those cases
differ from the specification's only in their time fields. The
specification's periods are written to 0.1 ps (13.3333 and 16.6666 ns, a
ratio of 0.8000012), so its ``rx_fclk`` edges drift against ``clk_core`` by
0.1 ps every four lanes. Where that drift carries an ``rx_fclk`` edge across
a ``clk_core`` edge, one sample in four reaches the core one cycle earlier
from then on than in the 80 MHz case, and the results that follow differ.

3. Front end
============

3.1 Lane capture
----------------

The ADC sends sum and difference I/Q, 10 bits each, as centre-aligned DDR on
``rx_d[19:0]`` with a valid lane ``rx_v``. Each lane is captured by one
rising-edge and one falling-edge register of the ``rx_fclk`` capture spine,
42 registers in all. The lane meaning follows.

================  ============================  ==============================
Lanes             Rising edge                   Falling edge
================  ============================  ==============================
``rx_d[9:0]``     sum I                         sum Q
``rx_d[19:10]``   difference I                  difference Q
``rx_v``          valid, first half             valid, second half
================  ============================  ==============================

One rx_fclk cycle is a rising edge followed by its falling edge. At the next
rising edge the two halves are assembled into a 40-bit word
``{diff_q, diff_i, sum_q, sum_i}``. The cycle holds a sample when both halves
of ``rx_v`` are 1. When the halves differ it is a framing error, its sample is
dropped and counted, and the next word written carries the gap flag.

3.2 Assembly and write timing
-----------------------------

Capture at rising edge E0 and falling edge E0.5, assembly at rising edge E1 and
FIFO write at rising edge E2. At E2 a valid word is written if the FIFO is not
full and the write pointer advances. A valid word that finds the FIFO full is
dropped, counted as an overflow, and the next word written carries the gap
flag. A valid word that arrives while writes are stopped for a pointer clear
(section 3.3) is dropped without being counted, and the next word written
carries the gap flag as well. The gap flag is also set on the first word
written after an rx reset.

3.3 Asynchronous FIFO
---------------------

The FIFO holds 8 words of 41 bits (the sample and the gap flag) in registers
of the rx_fclk domain, with 4-bit Gray pointers and two-register
synchronisers in each direction. ``full`` compares the write pointer with the
synchronised read pointer, and ``empty`` the read pointer with the
synchronised write pointer.

The core reads one word in every cycle in which the FIFO is not empty. A word
written at rx edge E2 is seen by the first synchroniser register at the first
clk_core rising edge after E2 (K1), by the second at K2, and is loaded into the
registered read output at K3. The cycle that starts at K3 is its cycle 0. The
read output has a valid bit, which is 0 in every cycle without a word.

In operation the pointers and their synchronisers have no reset. They are
cleared by a handshake that the read side starts when it sees both domains
in reset at once, and a reset of one domain alone moves no pointer. Because
the read side decides, an overlap of the two resets that only one side could
see is acted on by both sides or by neither. The registers of the handshake
are listed below. Only ``blocked`` and ``clear_ack`` have a reset.

==================  ========  ====================================================
Register            Clock     Function
==================  ========  ====================================================
``rx_running``      clk_core  synchronised rx reset, two registers
``clear_request``   clk_core  request for a clear
``ack_synced``      clk_core  ``clear_ack``, two registers
``request_synced``  rx_fclk   ``clear_request``, two registers
``blocked``         rx_fclk   writes stopped, cleared by the rx reset
``clear_ack``       rx_fclk   ``blocked`` one edge later, cleared by the rx reset
==================  ========  ====================================================

The read side sees an overlap in a cycle in which its synchronised core reset
and ``rx_running`` both show reset. ``clear_request`` rises after a cycle
with an overlap and ``ack_synced`` at 0, and stays at 1 until a cycle in which
``ack_synced`` is 1 and no overlap is seen, so a new request waits until the
acknowledge of the previous one has gone. In every cycle in which
``clear_request`` and ``ack_synced`` are both 1, the read pointer is set to
0 and no word is passed to the read output.

In every cycle in which ``request_synced`` is 1, the write side sets its
pointer to 0 and writes no word. Once the flag F of section 3.4 has fallen
after the rx reset, ``request_synced`` also sets ``blocked``, which stays at
1 until the synchronised read pointer is 0, and no word is written while it
is 1. ``clear_ack`` follows ``blocked`` one edge later. The read pointer reaches
0 through the clear and then stays there while no word is written, so the
write side resumes on a settled pointer.

While ``clear_request`` is 1 and ``ack_synced`` is 0, the core data path and
the FIFO read output are held in reset as by ``rst_core_n``, so a core whose
own reset has ended waits for the clear. The read side still discards words
then, as during a core reset. The wait is held in the second register of the
core's reset synchroniser, which stays in reset at an edge after which
``clear_request`` is 1 while ``ack_synced`` was 0 before it, so that this one
register drives the resets of the core and the read output in operation. The
core leaves the wait at the edge that clears the read pointer. The read
side's overlap takes this register as the core's reset. A request ignores
the overlap until ``ack_synced`` is 1, and an rx reset seen in that cycle
keeps the request, so that a new clear follows. In test mode the core
follows ``rst_core_n`` at once.

The write pointer is cleared at least one rx_fclk period before
``clear_ack`` rises. The crossing constraints bound each path from rx_fclk to
clk_core to the clk_core period, which is shorter than the rx_fclk period, so
every cleared bit of the write pointer reaches the read side's synchroniser
before the acknowledge can.

In test mode the handshake is idle, and the pointers and both pointer
synchronisers are cleared asynchronously while both ``rst_rx_n`` and
``rst_core_n`` are low. Every domain then runs on ``scan_clk``, so the release
is timed like any port.

3.4 Event counters
------------------

Framing errors and overflows are counted in the rx_fclk domain by 16-bit
saturating counters held in Gray code, one bit per event, and read through
two-register synchronisers in clk_cfg. These synchronisers have no reset and
follow the counts in every clk_cfg cycle, so a read after ``rst_cfg_n`` alone
returns the count. Samples that reach the core (32 bits, saturating) and
stream overruns (16 bits, saturating) are counted in clk_core and read
directly.

An rx reset clears the two counts without a read of a mixture of old and
cleared bits. A flag F of the rx domain is 1 after every rx_fclk rising edge
that samples the synchronised rx reset asserted, and falls at the fourth
rising edge after the synchronised reset is released. It is read through its
own two-register synchroniser without reset, and a read of
``FRAMING_ERRORS`` or ``OVERFLOWS`` returns 0 while the synchronised flag is
1, and otherwise the synchronised count. In operation F and the counts are
plain rx_fclk registers, and the counts are cleared at the third rising edge
after F rises, which is the fourth edge that samples the reset. A reset of
the minimum length of section 5 gives four such edges, and the first event
after the release is counted at the second edge after it, so the clear never
meets a count. In test mode the reset port sets F and clears the counts at
once.

The crossing constraints bound each path into clk_cfg to D, one rx_fclk
period T at the grade's highest rate (16.667 ns, or 15.625 ns in the 80 MHz
grade). F and the counts reach clk_cfg through synchronisers of equal depth,
so a read shows a mixture only if a clk_cfg edge samples changing count bits
while it samples F as 0. F rises one edge after the reset asserts and settles
at its synchroniser D later, while the cleared bits leave their registers 3 T
after F, so 3 T - D, at least 2 T (33.3 ns, or 31.25 ns), is to spare. The
cleared bits have settled D after the clear, and F falls 4 T or more after
it, so at least 3 T (50 ns, or 46.9 ns) is to spare. A read therefore
returns the count before the clear or 0, and a slower rx_fclk only adds
margin.

4. Core data path
=================

Every valid FIFO word is one sample of each channel, so the core takes one
sample per channel per cycle, and there is no stall. The stages below are
listed in data order with their arithmetic. Fixed latencies are stated where a
loop or a measured latency depends on them.

4.1 Matched filter
------------------

Four real FIRs (sum I, sum Q, difference I, difference Q) share 12-bit signed
coefficients ``h[0] .. h[MF_TAPS-1]``. Each keeps a tap line ``x[0..T-1]`` of
10-bit inputs, ``x[0]`` the newest, shifted when a valid word arrives. The
output is

    y = (sum over k of h[k] * x[k]) >>> 1                      (24-bit signed)

which fits 24 bits for every ``MF_TAPS`` up to 15, so no saturation is needed.
The tap line is loaded at the end of cycle 0, the products at the end of
cycle 1 and the sum at the end of cycle 2, so the output is valid in cycle 3.
Each output sample receives a 16-bit sample index ``n`` (0 for the first after
a clear, wrapping).

The sum channel enters timing recovery as ``xs = sat16(y >>> 6)``. The
difference channel is stored at full 24-bit width.

4.2 Timing recovery
-------------------

The timing controller keeps the offset ``r`` of the next interpolant from the
current base sample (27 bits unsigned, 24 fraction bits, unit one sample), and
the type ``k`` of the next interpolant (0 symbol point, 1 mid-point). The
interpolant step is

    s = clamp(W0 - v, 2^23, 5 * 2^23)

where ``W0`` is ``TIMING_STEP`` (samples per symbol times 2^23) and ``v`` is
the loop filter output. In cycle c, in which sample ``n`` is on the matched
filter output, the window is ``x[m-1], x[m], x[m+1], x[m+2]`` =
``xs[n-3], xs[n-2], xs[n-1], xs[n]`` with base ``m = n - 2``, and

    e0 = (r < 2^24)          mu0 = r[23:14]          r1 = e0 ? r + s : r
    e1 = e0 and (r1 < 2^24)  mu1 = r1[23:14]         r2 = e1 ? r1 + s : r1
    r  <- r2 - 2^24          k  <- k xor e0 xor e1

Lane 0 carries interpolant (e0, mu0, type k) and lane 1 (e1, mu1, type not k).
Within a cycle lane 0 is earlier in time. The clamp keeps ``s`` at half a
sample or more, so at most two interpolants fall in one base interval, and
symbol and mid-points alternate, so at most one symbol point leaves per cycle.

The parabolic interpolator (alpha 0.5) computes, for each valid lane,

    V2 = x[m+2] - x[m+1] - x[m] + x[m-1]                       (end of c)
    V1 = -x[m+2] + 3*x[m+1] - x[m] - x[m-1]                    (end of c)
    A  = ((V2 * mu) >>> 10) + V1                               (end of c+1)
    y  = sat16(x[m] + ((A * mu) >>> 11))                       (end of c+2)

for I and Q, so an interpolant is valid in cycle c + 3 with its base ``m`` and
``mu``. That is cycle 6 of sample ``m + 2``.

The Gardner detector takes the interpolants in time order. A mid-point is
stored as ``mid``. A symbol point ``y[k]`` fires the detector with the stored
previous symbol ``y[k-1]`` and ``mid`` (a mid-point in lane 0 of the same cycle
is used by a symbol in lane 1), and then becomes ``y[k-1]``. For a symbol in
cycle t:

    dI, dQ = y[k] - y[k-1]  (17 bits), mid I, Q                (end of t)
    pI = dI * midI,  pQ = dQ * midQ   (two-stage multipliers)  (end of t+2)
    e  = pI + pQ                                               (end of t+3)
    integ <- sat32(integ + (e >>> KI))                         (end of t+4)
    v     <- sat32((e >>> KP) + integ + (e >>> KI))            (end of t+4)

where KP and KI are the fields of ``TIMING_GAIN``. The controller uses the new
``v`` from cycle t + 5. A positive ``e`` means late sampling and shortens the
step.

4.3 Carrier recovery
--------------------

The phase NCO holds ``theta`` (24 bits, one turn = 2^24) and the frequency
``f`` (24 bits signed). The sine and cosine table register is loaded every
cycle from ``a = theta[23:14]``:

    Q[i] = round(8191 * sin(pi * i / 512)),  i = 0 .. 256
    sin(a) = Q[a] (a <= 256), Q[512-a] (a <= 512), -Q[a-512] (a <= 768), -Q[1024-a]
    cos(a) = sin((a + 256) mod 1024)

A symbol ``y`` valid in cycle t (section 4.2) uses the table register
``(c, s)`` of cycle t:

    products yI*c, yQ*s, yQ*c, yI*s                            (end of t)
    zI = sat16((yI*c + yQ*s) >>> 13)                           (end of t+1)
    zQ = sat16((yQ*c - yI*s) >>> 13)                           (end of t+1)

The slicer (section 4.4) gives the unit point ``(pI, pQ)`` at the end of t+3.
The phase detector and the merged loop filter and NCO follow:

    products zQ*pI, zI*pQ                                      (end of t+4)
    ep = zQ*pI - zI*pQ                                         (end of t+5)
    theta <- (theta + f + (ep >>> KP)) mod 2^24                (end of t+6)
    f     <- sat24(f + (ep >>> KI))                            (end of t+6)
    table register from the new theta                          (end of t+7)

with KP and KI from ``CARRIER_GAIN``. A symbol entering the derotator in cycle
t + 8 is the first one that the update derotates, so the carrier loop closes in
8 cycles.

4.4 Slicer
----------

The slicer decides QPSK, 8PSK, 16APSK and 32APSK (``CTRL.MOD`` 0 to 3). All
points lie at multiples of 7.5 degrees, given as the angle index
``K = 0 .. 47``. The constellations follow.

===========  ===========================================  ==================
Modulation   Rings (points at angle index K)              Radius (outer 8191)
===========  ===========================================  ==================
QPSK         4 at K = 6 + 12j                             8191
8PSK         8 at K = 6j                                  8191
16APSK       inner 4 at 6 + 12j, outer 12 at 2 + 4j       2979, 8191
32APSK       inner 4 at 6 + 12j, middle 12 at 2 + 4j,     1554, 4414, 8191
             outer 16 at 3j
===========  ===========================================  ==================

The ring ratios are 2.75 for 16APSK, and 2.84 and 5.27 for 32APSK. The unit
point of ring radius R at angle index K is
``(round(R*cos(K*pi/24)), round(R*sin(K*pi/24)))``, rounded half away from
zero.

Stage 1 (end of t+2 for a symbol derotated in cycle t, z from t+1):

    aI = usat15(abs(zI)),  aQ = usat15(abs(zQ)),  sI = zI < 0,  sQ = zQ < 0
    sw = aQ > aI,  u = max(aI, aQ),  w = min(aI, aQ)
    m2 = aI^2 + aQ^2                                           (31 bits)
    cB = (w * 65536 >= u * T_B) for B = 11.25, 22.5, 30, 33.75 degrees
    with T = 13036, 27146, 37837, 43790

Stage 2 (end of t+3): the ring from ``m2`` against the thresholds of section
4.5, then the folded index ``fo`` (0 .. 6, in 7.5 degree steps within the
first octant):

=================================  ===========================
Ring                               fo
=================================  ===========================
QPSK, any 4-point inner ring        6
8PSK                                c22.5 ? 6 : 0
12-point ring                       c30 ? 6 : 2
16-point ring                       c33.75 ? 6 : (c11.25 ? 3 : 0)
=================================  ===========================

then ``a1 = sw ? 12 - fo : fo`` and ``K = a1`` (sI 0, sQ 0), ``24 - a1`` (1, 0),
``24 + a1`` (1, 1) or ``(48 - a1) mod 48`` (0, 1). The stage registers the
unit point ``(pI, pQ)`` of the ring at index ``K``, with ``z`` and ``m2``. The
decision leaves in cycle t + 4, which is cycle 10 of the newest sample, within
the 12-cycle budget.

4.5 Amplitude tracker and ring thresholds
-----------------------------------------

``amp`` (16 bits unsigned) is the amplitude of an outer-ring point at the
slicer. It is the square root of ``S`` (32 bits unsigned), an average of the
outer ring's square, which the tracker takes from the symbol energy ``m2``
and the known mean energy of the constellation. For a decision leaving the
slicer in cycle d:

    s = usat32((m2 * C) >> 14)                                 (end of d)
    S <- usat32(S + ((s - S) >>> AMP_CTRL.SHIFT))              (end of d+1)

with ``s - S`` a signed difference. C is the outer ring's square over the
mean of ``|p|^2`` over every point of the constellation, taken as equally
likely, in Q14: ``C = round(2^14 * 8191^2 / mean |p|^2)`` with the unit points
of section 4.4. The table gives C for each modulation.

===========  =======
Modulation   C
===========  =======
QPSK         16384
8PSK         16384
16APSK       20923
32APSK       26711
===========  =======

Neither ``s`` nor ``S`` depends on the ring decision, so the estimate and the
slicer do not feed each other, and ``S`` settles at the outer ring's square
from every start value and signal level.

A restoring square-root unit computes ``amp = floor(sqrt(S))`` one result bit
per cycle, in rounds of 16 cycles counted by a round counter (0 to 15) that
advances in every cycle. At the end of a cycle in which the counter is 15,
``amp`` takes the root of the round and the unit latches ``S`` of that cycle
for the next round. ``amp`` in a cycle is therefore the root of ``S`` as it
was 17 to 32 cycles before.

A cycle x in which the core's copy of ``CTRL.ENABLE`` is 0, and the first
cycle after a core reset, load ``amp`` with ``AMP_CTRL.INIT``, ``S`` and the
latched value with ``INIT^2`` and the round counter with 0. The round that
ends in cycle x + 16 gives ``amp = INIT`` again, and the round that ends in
cycle x + 32 gives the root of ``S`` of cycle x + 16. A clear of the fill
counter alone (a gap word or a restart, section 4.8) leaves the tracker
running.

The ring thresholds are recomputed every cycle:

    B_x = (amp * t_x) >>> 12                                   (one stage)
    TH_x = B_x^2                                               (two stages)

with t = 2793 (16APSK), 1492 and 3152 (32APSK inner and outer boundary), so a
threshold follows ``amp`` three cycles later. The ring is outer when
``m2 >= TH``, for 32APSK middle when ``m2 >= TH_1492``, else inner.

The scaled remodulated point ``q = (amp * p) >>> 13`` (17 bits signed, both
components) is computed at the end of cycle d with the ``amp`` of cycle d.

4.6 Decision queue
------------------

At the end of cycle d + 1 each decision enters the decision queue with its
base ``m``, ``mu``, the derotation ``(c, s)``, ``q`` and ``m2``. The queue has
16 entries. A decision that finds it full is dropped and counted in
``ALIGN_DROPS``.

4.7 Delay line
--------------

The delay line is one 1024 x 48 memory of six macros, word ``{diff Q, diff I}``.
In the cycle in which difference sample ``n`` is on the matched filter output,
it is written at address ``n mod 1024`` on port 0, and address
``(n - SKEW - LAG) mod 1024`` is read on port 1 with the tag ``n - LAG``. Read
data follows the falling edge of the next cycle and is registered at its end,
so the read register R holds the word in cycle c + 2. Because
``SKEW + LAG + 3 < 1024`` and ``SKEW + LAG > 0``, every word read was written
within the last 1024 writes and the two ports never address one word.

Three window registers hold the previous reads. In a cycle with a valid R the
window is ``W3, W2, W1, R`` with base tag ``b = tag(R) - 2``. The head decision
of the queue is compared with ``b`` as a 16-bit signed difference
``delta = m - b``:

- ``delta = 0``: the decision fires with this window and leaves the queue.
- ``delta < 0``: the head has passed and is discarded, counted in
  ``ALIGN_DROPS``.
- ``delta > 0``: it waits.

At most one decision fires or is discarded per cycle. The skew changes only
the read address, so the tags stay in sequence after a skew write.

4.8 Fill and settle counters
----------------------------

The fill counter counts difference samples written since the last clear and
saturates at 2047. A clear happens on reset, while the core's copy of
``CTRL.ENABLE`` is 0, on a word with the gap flag in the word's cycle 0, and
in the two core cycles of the restart pulse that follows a write to ``CTRL``,
``SKEW``, ``INT_LEN`` or a coefficient (section 2). A clear also zeroes the
correlator and discards every decision in the alignment and correlation
pipeline, so every integration uses one setting.

The settle counter counts decisions leaving the slicer and saturates at
``SETTLE_DECISIONS``. A word with the gap flag clears it in the word's cycle
0. Reset and a disable set it to ``SETTLE_DECISIONS``, and a restart leaves it
as it is. A fired decision is marked for accumulation when, in its firing
cycle, the fill count is at least ``SKEW + FILL_MARGIN`` and the settle count
is ``SETTLE_DECISIONS``.

A dropped sample moves the sum channel by one sample against the loops, half
a symbol at 2 samples per symbol, which is the null of the Gardner detector.
With the reset loop gains the loops decide every symbol correctly again within
2,000 symbols of the gap word, and bring the timing error back within 0.1
sample within 4,600, in the reference model (run 12 record, section 3).
``SETTLE_DECISIONS`` is the next power of two above twice that, so no result
takes a decision made while the loops recover.

4.9 Alignment of the difference channel
---------------------------------------

A decision that fires in cycle y is interpolated on the difference window with
its ``mu``, using the formulas of section 4.2 at 24 bits (``V2``, ``V1``, then
``d = sat24(x[m] + ((A * mu) >>> 11))``), and derotated with its ``(c, s)``:

    eI = sat24((dI*c + dQ*s) >>> 13),  eQ = sat24((dQ*c - dI*s) >>> 13)

4.10 Correlator and normalizer
------------------------------

Each marked decision adds ``e * conj(q)`` to the complex correlation and
``m2`` to the sum power, and is counted:

    CI <- CI + (eI*qI + eQ*qQ),   CQ <- CQ + (eQ*qI - eI*qQ)   (61 bits)
    P  <- P + m2                                               (51 bits)

The accumulation happens at the end of cycle y + 8. A clear in any of the
cycles y to y + 8 discards the decision. When the count reaches ``2^L`` (``L`` from
``INT_LEN``), the sums including that decision pass to the normalizer, and the
correlator starts again from zero.

The normalizer divides sequentially, within 64 cycles, for X = CI and CQ:

    P = 0:    result = 524287 and STATUS.ZERO_POWER is set
    else:     Q = min(floor(abs(X) * 2^13 / P), 524287),  result = sign(X) * Q

The beat is ``{error Q, error I}``, each 20 bits. P is 0 when the sum channel
carries nothing for a whole integration (ADC lanes idle or held at zero, or
the upstream disabled), because every marked decision then adds 0. What the
stream does with that result depends on the register map revision (section
4.11).

4.11 Result stream
------------------

The stream register holds the offered beat until it is taken. A result that
arrives while a beat is offered and not taken waits in one slot. A newer result
replaces a waiting one, and each replacement counts as an overrun. When a beat
is taken the waiting result moves up in the same edge.

From register map revision 2 on, a result with ``STATUS.ZERO_POWER`` set
(P = 0, section 4.10) does not reach the stream. It does not enter the stream
register, does not wait in the slot and does not replace a waiting result,
and it counts no overrun, so the stream acts as in a cycle without a result.
The normalizer loads the result and its zero-power flag at the same edge, so
the flag always belongs to the result that completes. In revision 1 that
result is offered like any other. The outcome of each case at the ports is
given in the Carnlough-TRK interface, sections 2.3 and 3.3.

The newest result, the last one that the normalizer completed, is readable
in ``ERROR_I`` and ``ERROR_Q`` from register map revision 1 on, whether it
is offered, waiting, has replaced a waiting result or, from revision 2 on,
was kept off the stream for zero sum power. It changes one core cycle before
the stream offers the result or takes it into the slot (Carnlough-TRK
interface, section 3.2).

4.12 Disable and clear
----------------------

While ``CTRL.ENABLE`` is 0 the core is held in its cleared state: every valid
bit after the matched filter is 0, the sample index restarts at 0, ``r`` and
``k`` are 0, the timing window registers, the stored symbol and mid-point,
``integ`` and ``v`` are 0, ``theta`` and ``f`` are 0, ``amp`` holds
``AMP_CTRL.INIT``, ``S`` holds its square and the round counter of the square
root is 0 (section 4.5), the decision queue is empty, the fill counter and
correlator are zero and the settle counter holds ``SETTLE_DECISIONS``. The matched-filter tap lines keep shifting on every valid
word and are cleared only by reset. A result already in the normalizer or the
result stream is still delivered, so a disable never breaks the stream
handshake.

A clear of the fill counter alone (gap word or restart) leaves the loops, the
sample index and the decision queue running.

A register cleared "in cycle x" holds its cleared value from cycle x + 1, and
every computation in cycle x uses the values before the clear.

4.13 Latencies
--------------

The table gives the fixed latencies of section 4, in core cycles.

==========================================  =========  ==========
Latency                                     Budget     Design
==========================================  =========  ==========
Newest sample to remodulated decision       12         10
Carrier loop                                9          8
Matched filter                                         3
Interpolator                                           3
==========================================  =========  ==========

The core-level testbench measures both latencies cycle by cycle at the
boundary where they are defined, and each count is the difference between
the two cycles given below. The names are those of ``trk_core`` and its
``carrier_recovery``.

=============  ==========================================  ==========================================
Latency        Count starts in the cycle in which          Count stops in the cycle in which
=============  ==========================================  ==========================================
Decision       the newest sample ``n = m + 2`` of the      the slicer's output register holds the
               symbol is on ``in_valid`` and ``in_word``   decision (``decision_valid``), with its
               (its cycle 0)                               base ``m`` in ``context_base[3]``
Carrier loop   the marked symbol is on ``sym_valid`` at    the first later symbol whose table register
               the derotator input                         (``table_cos``, ``table_sin``) differs from
                                                           that of the marked symbol is on ``sym_valid``
=============  ==========================================  ==========================================

The decision latency is taken over every decision of every core case and
must be the same for all of them. The carrier loop is measured in the
``latency`` case, whose samples are zero around one impulse, so ``theta``
stays at 0 until the phase error of one symbol moves it. That symbol is the
marked one, and the reference model names its base in the case file. The
bench reads each symbol's table register from its decision queue entry
(``dec_cos``, ``dec_sin``). It prints ``FIGURE decision_latency`` and
``FIGURE carrier_loop_latency`` with the count in cycles, and fails when a
count exceeds its budget in the table above.

5. Resets
=========

Each domain has an active-low reset port. Its reset synchroniser samples the
port with two registers of that domain, so both assertion and release are
synchronous to the domain's clock and a reset never corrupts logic that it does
not clear. In ``scan_mode`` the synchronisers are bypassed. The FIFO pointers
are cleared by the handshake of section 3.3 when the core sees both domains in
reset.

After power-up, and after a scan test, ``rst_rx_n`` and ``rst_core_n`` must be
low together at least once for at least 4 rx_fclk cycles and 4 clk_core
cycles, with both clocks running and each reset held for its minimum length
below, because only that overlap clears the FIFO pointers. A domain's reset
needs its own clock, and the pointer clear needs both.

The table gives what a reset of each domain alone does and its minimum length.

================  =====================================================  ====================
Reset             Effect alone                                           Minimum length
================  =====================================================  ====================
``rst_core_n``    Core data path, loops, counters and stream cleared.    16 clk_core cycles
                  The FIFO read side discards one word per cycle, so
                  the read pointer moves in Gray steps to the write
                  pointer. ``err_tvalid`` is 0. The newest result is
                  cleared, so ``ERROR_I`` reads 0 until a result
                  completes after the reset. The first word delivered
                  after the rise is loaded into the read output at the
                  third clk_core rising edge after it. Where the reset
                  overlaps an rx reset, the core can stay in reset after
                  the release until the pointer clear is acknowledged
                  (section 3.3).
``rst_cfg_n``     Registers return to their reset values, which          4 clk_cfg cycles
                  disable the receiver. AXI ready outputs are 0.
                  The Q stored by the last ``ERROR_I`` read is
                  cleared, so ``ERROR_Q`` reads 0 until the next
                  ``ERROR_I`` read. ``ERROR_I`` still returns the
                  newest result.
``rst_rx_n``      Capture, assembly and rx counters cleared, no words    4 rx_fclk cycles
                  written. The first word afterwards has the gap flag.
                  ``FRAMING_ERRORS`` and ``OVERFLOWS`` read 0 from
                  the reset until four edges after the release
                  (section 3.4).
================  =====================================================  ====================

After ``rst_rx_n`` rises, the first rx_fclk cycle captured is, in operation,
the cycle whose rising edge is the second rising edge after the rise, because
of the reset synchroniser. In test mode it is the cycle whose rising edge is
the first rising edge after the rise, so that both halves of the first word
are sampled after the release. No framing error is counted at the release.

A core reset alone leaves the stored Q as it is, so ``ERROR_Q`` still
returns the Q of the last ``ERROR_I`` read before the reset until the next
``ERROR_I`` read. With both resets, ``ERROR_I`` reads 0 until a result
completes after the core reset, and ``ERROR_Q`` until the next ``ERROR_I``
read. The core reset clears the newest result through its synchroniser, so
an ``ERROR_I`` read close to the fall of ``rst_core_n`` is undefined
(Carnlough-TRK interface, sections 3.2 and 3.3).

6. Test
=======

Eight chains of muxed-D scan registers are inserted after the floorplan and
stitched by location after the first global placement. A chain changes clock
tree only through a lock-up latch. ``scan_mode`` selects ``scan_clk`` at the
clock multiplexers, bypasses the reset synchronisers and holds the SRAM chip
selects inactive. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with SCE
on ``scan_en``. The 42 capture registers stay off the chains, because a scan
register's setup at ss (0.43 ns against 0.25 ns) would take most of the lane's
setup margin. Their 42 stuck-at sites and the fan-in of the assembly register
are therefore tested only functionally.

``scan_mode`` and ``scan_en`` are static and change only while every clock
is low, because the clock multiplexers are plain multiplexer cells. With
``scan_mode`` at 1 and ``scan_en`` at 0 (capture), every register loads its
functional input on ``scan_clk``. In test mode a reset port clears its domain
at once on assertion and release, without a clock edge, and a port held at 1
clears nothing, so entering and leaving test mode changes no register. The
synchroniser registers are on the chains, so after a scan test each reset
must be held low for its minimum length with its clock running (section 5).
Every register is undefined after a scan shift until its domain is reset.
The read pair needs both resets, because the newest result is defined
again only after ``rst_core_n`` and the Q stored for ``ERROR_Q`` only after
``rst_cfg_n``.
SRAM read data is undefined in test mode, and the difference samples that
reach the delay line then are never stored.

In operation the functional constraints bound the paths from the
functional clocks into the scan data pins and leave them without a hold
check, as a crossing. This is sound because every scan select pin is
``scan_en`` itself through buffers and an even number of inverters, so with
``scan_en`` at 0 each register loads its functional input. The project's
scan select check (``make scan-enable``) traces every scan select of the
routed layout back to the port. The behaviour at the ports is
given in the Carnlough-TRK interface, section 4.

7. Floorplan
============

7.1 Outline
-----------

The outline was fixed at the RTL freeze (commit 77ca3e9) and is a property of
the block from then on, as the chip's slot for it is. It was derived from the
synthesized netlist of that commit. Utilization is the area of the standard
cells and taps plus the macros, over the core area. Each flip-flop was counted
at the area of its scan twin, the taps at their row share, and the core was
sized for 46%:

    core area = (cells + taps + macros) / 0.46

The die is a 2:1 rectangle with a 10 um margin around the core, and the north
edge, a long side, carries the wide interfaces. Its half width lies on a met2
track so that ``rx_fclk`` stands exactly at the centre, and the core stands on
the site grid (0.46 x 2.72 um). The table gives the figures of the derivation
and the outline that resulted.

=====================================  ==========================
Item                                   Value
=====================================  ==========================
Standard cells, flops as scan twins    662,108 um2
Six SRAMs (455.3 x 446.46 um each)     1,219,639 um2
Taps                                   48,826 um2
Die                                    (0, 0) to (2,927.90, 1,463.95) um
Core                                   (10.12, 10.88) to (2,917.78, 1,452.48) um
Die area                               4,286,299 um2
Utilization at the floorplan           46.1%
=====================================  ==========================

The floorplan places this outline for any netlist and reports the utilization
that the netlist gives inside it. A later change of cell area, such as an ECO
or area recovery, moves that figure, which the floorplan check holds to 46%
within one point, and never the outline.

7.2 Pins
--------

All pins are on met2. The north edge holds, from west to east, the AXI4-Lite
ports, the 22 lane pins and the error stream. The lanes stand at a 40 um pitch
in the order ``rx_d[0]`` to ``rx_d[9]``, ``rx_fclk``, ``rx_v``, ``rx_d[10]``
to ``rx_d[19]``, with ``rx_fclk`` at the die's horizontal centre, so the lane
span covers 880 um of the middle 900 um. The clocks and resets stand on the
south edge just west of the SRAM block, with ``clk_core`` nearest to it, and
the scan ports on the south edge in the west part.

7.3 SRAM block and regions
--------------------------

The six SRAMs form two rows of three in the south-east, with 60 um channels
between macros and 40 um to the south and east core edges. The south row is
placed R0 and the north row MX, so every macro's read port faces the middle
channel, which holds the 48 read registers. Each top edge stands 0.8 um above a
line of the 6.9 um routing grid. A soft placement blockage covers the block,
its channels and a 20 um halo, so only buffers, tie cells, antenna diodes,
the read registers and their spare groups (section 7.5) stand there.

The logic follows the data. The table lists the placement regions.

=====================================  =========================================
Region                                 Contents
=====================================  =========================================
North centre, under the lanes          capture registers within 20 um of their
                                       pins, rx_fclk spine, FIFO
West, x below about 1,260 um           matched filter
South-west                             timing and carrier recovery, slicer
North-west                             register file
North-east, above the SRAMs            delay-line control, alignment, correlator,
                                       normalizer, result stream
=====================================  =========================================

7.4 Power grid
--------------

The grid uses met1 rails under the rows, met4 vertical straps and met5
horizontal straps. Over the SRAMs only met5 runs, joined to the macros' met4
supply pins. The block's supply pins are the met5 straps, where the chip's met5
straps land. Signals and clocks route on met1 to met4.

7.5 Spare cells
---------------

Groups of spare cells stand on a regular grid over the standard-cell area, so
that a later change of a few gates can be made in metal alone. The
standard-cell area is the core outside the SRAM block's soft blockage, which
is two rectangles: the west area (1,361.4 x 1,441.6 um) and the north area
above the SRAM block (1,546.3 x 424.3 um). Each rectangle is divided into equal
cells of at most 150 um on a side, and a group stands at the centre of each.
The west area holds 10 x 10 groups at a pitch of 136.1 x 144.2 um, and the
north area 11 x 3 at 140.6 x 141.4 um. No point of a rectangle is then more
than half a pitch from a group along each axis, so the reach, the largest
Manhattan distance from a point to its nearest group, is 141.0 um. The
floorplan check holds every placed logic cell outside the SRAM block within
150 um of a group.

The reach is set by the wire that a spare gate must drive at ss within the
0.75 ns transition limit of the constraints. Routed signal wire carries about
0.21 pF per mm with the kit's extraction at the maximum corner (0.17 pF per
mm in the flow's estimate, plus the 20% that sign-off extraction adds to long
nets). A wire of 150 um and two inputs of about 2.3 fF therefore load a spare
output with 36 fF. The table gives the output transition at ss (100 C,
1.60 V) for that load with a 0.5 ns input transition, from the kit's Liberty.

=========================  ===================  =======================
Spare cell output          Transition at 36 fF  Drive 1 at 30 fF
=========================  ===================  =======================
a21oi_2 (rising)           0.722 ns             1.019 ns
xor2_2                     0.712 ns             1.003 ns
nor2_2 (rising)            0.655 ns             0.889 ns
dfxtp_1, dfrtp_1 (Q)       0.540, 0.503 ns      same cells
buf_4                      0.18 ns              not used
=========================  ===================  =======================

The gates are therefore of drive 2. At drive 1 the same cells exceed the limit
below 150 um. A longer wire goes through the group's buffer of drive 4.

Each group of the grid holds the cells that small fixes use. The table lists
them with the reason for each.

==============================  =====  =============================================
Cell (sky130_fd_sc_hd)          Count  Use
==============================  =====  =============================================
dfxtp_1                         1      a register, a pipeline stage
dfrtp_1                         1      a register with an asynchronous reset
mux2_2                          1      a select, a hold path
nand2_2, nor2_2                 2, 2   any two-input function, with the inverters
inv_2                           2      polarity, a small delay
xor2_2                          1      a compare, a parity or count bit
a21oi_2                         1      an AND-OR term in one cell
buf_4                           1      a long wire, a load of several pins
diode_2                         2      the antenna rule on a new wire
conb_1                          1      the group's tie cell
==============================  =====  =============================================

A metal-only change can add no cell, so a new wire that breaks the antenna
rule needs a diode that is already placed. A grid group is 130.1 um2 (47.84 um
of row). The middle SRAM channel holds the 48 SRAM read registers, which
stand 450 um or more from the grid, so each SRAM has a small group of its own
in that channel, at the middle of its ``dout1`` pins and half-way across the
channel: one dfxtp_1, mux2_2, nand2_2, nor2_2, two inv_2, one diode_2 and its
conb_1 (57.6 um2). The channel's rows nearest the pins stay for the read
registers. The eight dout1 pins of an SRAM span about 180 um along its
edge, so the floorplan check holds each read register within 110 um
of a group. Buffers, inverters and tie cells that repair puts in the other
SRAM channels are not bounded, and the check reports their distances.

Every input of a spare cell is tied to its group's tie cell, low except for
active-low resets, which are tied high. The flip-flops' clock pins are tied
low, and every output is left open, so that a spare cell draws leakage only.
The cells and the tie nets carry the name prefix ``spare_``: grid groups
``spare_g000`` to ``spare_g132``, channel groups ``spare_c0`` to ``spare_c5``,
cells ``<group>_<role>`` (``spare_g017_nand1``, ``spare_c3_dff``) and tie nets
``<group>_lo`` and ``<group>_hi``. They are placed and fixed after the taps,
before global placement, on rows and sites, outside the SRAM halos and
channels (but for the channel groups), and outside the lane capture zone
(40 um below the north edge, between the lane pins and 20 um beyond). A tie
cell keeps one free site on either side, as every conb_1 does in this layout.

Spare cells are left out of the scan chains, the clock trees, timing and
design repair, resizing and fill, and their tie nets get no buffers. All of
them but the flip-flops are marked don't-touch, as are the tie nets. The
flip-flops are left free, because the tree builder refuses a don't-touch
register, and nothing else changes them, since they are fixed and lie on no
timed path. A tied clock pin is an unclocked register pin to the timer. Every
check of the constraints therefore exempts exactly the register pins of cells
with the prefix ``spare_`` whose clock pin is held by a tie cell, and still
fails on any other unclocked register. The synthesized cell count leaves the
spare cells out, and the layout counts them apart.

The 139 groups hold 2,043 cells (133 x 15 and 6 x 8) and 17,652 um2, which
adds 0.42 point to the utilization at the floorplan. With them the floorplan
check reads 45.7%, within the 46% of section 7.1 and its one point.

7.6 Revision cells
------------------

Each bit of ``INFO.REVISION`` comes from a tie cell of its own
(``u_cfg.u_revision.g_bit[i].u_tie``, a conb_1), which offers both levels. Bit
``i`` of the revision is the cell's HI or LO output, and the other output is
open, so a later revision is a change of the metal that joins each bit. The
read value is the register map revision of the release (Carnlough-TRK
interface, section 3.1). The RTL gives it as a constant of the register
file, 2 from release 3.0 on, and synthesis joins each bit to the output of
its value. Synthesis would fold a constant into the read
multiplexer and remove the cell, so the eight cells and their nets are kept
in synthesis and marked don't-touch in the layout. The cells are fixed after
global placement at the middle of the cells that read them, with a free site
on either side. A check of the placed netlist finds the eight cells and the
path from each to its bit of the read data register.

7.7 Decap and fill
------------------

After routing, every gap of three sites or more in the rows takes decap cells
(decap_12, decap_8, decap_6, decap_4, decap_3, largest first), and narrower
gaps take fill cells (fill_2, fill_1). The decaps give the 1,650 bank gates
and the clock buffers, which switch at each clock edge, local charge. They
carry li1 inside and met1 only on the rails, so they can follow routing.
Spare cells, revision cells, decap and fill are all part of the base layers,
which a metal-only change leaves as they are.

8. Clock structure
==================

``clk_core`` and ``clk_cfg`` enter on the south edge, pass their scan
multiplexers and feed trees built by the tree builder and balanced against
each other, with the SRAM clock pins on the clk_core tree. Registers that
hold their value in most cycles sit behind clock gates (section 8.1). The targets
are a skew of at most 0.7 ns and an insertion of at most 3.5 ns, measured over
both clocks together.

``rx_fclk`` enters at the north centre, and its multiplexer sits under the pin.
A spine of its own feeds only the 42 capture registers, so that their
insertion stays at 2.0 ns or less, and the FIFO write side hangs on a separate
branch. The whole tree keeps a skew of at most 0.5 ns and an insertion of at
most 3 ns. Each lane's data path carries delay cells of the spine's family so
that the data-to-clock skew at its capture registers stays between -0.4 ns and
+0.15 ns (data early) at both corners.

The lane window leaves little setup margin at ss: 1.3 ns, less 0.333 ns of
uncertainty (0.3125 ns in the 80 MHz grade) and about 0.36 ns of
falling-edge register setup, leaves about
0.6 ns for skew and the 5% derates of both paths, so the spine's insertion is
kept short and the data paths are matched to it.

8.1 Clock gating
----------------

Registers that share a load condition form a bank behind one clock gate, the
``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp``. A bank's enable
is its whole load condition: every branch that assigns one of its registers,
clears and restarts included, ORed with the domain's in-reset register
(``core_active`` low in clk_core, ``active`` low in clk_cfg). A bank is
therefore clocked during reset and whenever any of its registers loads, and a
simulation that starts with the resets already low still clears it. Where the
exact condition is deeper than a few gates, the enable is a shallow superset
of it and the register keeps its own condition as a hold multiplexer. A
register that loads on the superset without a hold multiplexer is one whose
value is read only in the cycles where the exact condition held.

The table lists the banks by unit, 118 banks of 8,011 registers in all, as
synthesis builds them. Duty is the share of clock cycles in which the
enable holds at the workload (8PSK, 2 samples per symbol, 60 MSps), as
measured in the top-level testbench's workload run.

=====================  ================================================  =========  ========  ==========
Unit                   Banks and enables                                 Registers  Banks     Duty
=====================  ================================================  =========  ========  ==========
matched_filter         taps on the input valid, products and outputs      996       13        77%
                       on their stage valids, sample index
timing_recovery        sample window and controller on the input valid,   1,101     23        77%, 39%
                       interpolator stages, context, Gardner detector
                       and loop filter on the symbol and mid-point
                       strobes and their pipeline valids
carrier_recovery       derotator, slicer stages, amplitude tracker,       1,409     24        39%
                       decisions, queue entry, loop and context stages
                       on the symbol strobe and their stage valids;
                       sine table and thresholds one to three cycles
                       after the phase or amplitude moves
decision_queue         each of the 16 entries on its own write            1,904     16        2.4% each
diff_align             stages 2 to 6, interpolator stages 2 and 3 and     1,005     17        39%
                       products on the decision valids
correlator             products, power sums, the sums and count on a      857       12        39%
                       clear or a summed product, the result on the end
                       of an integration
normalizer             operands on start, remainder and quotient on the   267       4         below 1%
                       division steps, result on finish
err_stream             offered word, waiting slot and overrun counter     96        2         below 1%
delay_line             pending tags, read base and window on their        187       4         77%
                       valids, fill counter until it saturates
cfg_regs (clk_cfg)     settings on a write to 0x00 to 0x1C,               189       3         writes and
                       coefficients on a coefficient write, stored Q on                       reads only
                       an ERROR_I read
=====================  ================================================  =========  ========  ==========

These registers stay ungated: the 42 capture registers and the rest of the
rx_fclk domain, because the lane window has no room for a gate's delay on the
spine; every synchroniser and reset synchroniser; the FIFO pointers; the
SRAM clock pins; the pipeline valid bits and other registers that load in
nearly every cycle; the first stage of the difference-channel aligner, whose
load condition comes through the queue's 16-bit compare; and the core's
registered copies of the settings. A symbol-rate or event bank has at least 8
registers and a sample-rate bank at least 16, because a gate's own clock pin
costs about 0.7 of a register's.

In clk_core every enable comes from registers or from a few gates of logic
behind them. In clk_cfg the settings, coefficient and stored-Q enables come
from the AXI4-Lite handshake and address, because registering the write
strobe would move each write's effect one clk_cfg cycle later than the
interface specifies. The 12 ns input budget leaves about 10 ns for that logic
at the gate, and the 11.25 ns budget of the 80 MHz grade about 0.9 ns less.

The gate's latch is open while the clock is low and holds the enable while it
is high, so an enable that settles late in the cycle cannot cut a clock
pulse. Its setup and hold checks against the rising clock edge apply in both
modes at ss and ff. In shift mode ``scan_en`` drives every gate's SCE, so each
bank sees every ``scan_clk`` edge and the chains shift through gated
registers as through free ones.

The layout splits each bank into groups of about five nearby registers and
gives each group a gate of its own at the group's centre, with the bank's
enable and scan enable. The gate drives its group without a buffer and is a
sink of the tree, which the tree builder balances through the gate's own
delay, so that the gate stands where a leaf buffer would. Skew and insertion
are measured at the register clock pins below the gates, against the bounds
of section 8.
