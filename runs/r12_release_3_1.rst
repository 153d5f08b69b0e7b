..
   ===========================================================================
   r12_release_3_1.rst : six RTL faults mended and release 3.1
   ===========================================================================

==============================================
Run 12: release 3.1, six RTL faults mended
==============================================

Release 3.1 mends six faults of release 3.0 in the RTL and lays the block
out again from synthesis, in the outline, pins, SRAM placement, power grid
and clock tree scripts of release 3.0. Each fault had a test that fails on
release 3.0 and passes after the mend, or, where zero-delay simulation
cannot show it, a proof or structural check that does the same. The
commits named below carry the details.

1. Faults and mends
===================

=====  ==========================================  ============================================  ==============================================
Item   Fault in release 3.0                        Mend                                          Test that fails on release 3.0
=====  ==========================================  ============================================  ==============================================
1      amp averaged the projection on the decided  ``S`` averages ``m2`` scaled by the           top runs ``apsk16_fade``, ``apsk16_weak``,
       point times the decided ring's gain, whose  constellation's outer square over its mean    ``apsk32_fade`` (signal check: 14 of 15, 8 of
       thresholds fed the decision: after a fade   energy, and amp is its square root            12, 18 of 24 results outside 5% and 0.05 rad)
       or a weak start 16APSK and 32APSK locked
       with the outer ring sliced inward
2      the first result after a dropped sample     no decision is marked until 16,384            top runs ``slip_skew1000``, ``slip_skew0``
       took decisions made while the loops          decisions have left the slicer after a gap    (10 of 20 and 9 of 20 results outside; first
       recovered from the half-symbol slip          word                                          results after the drops 0.327 to 0.468)
3      in test mode the first word after            a register ``armed``, cleared by the rx       top run ``reset_rx`` (capture mode: SAMPLES
       rst_rx_n was assembled from halves           reset, holds word_valid and framing_error     grew by 23, expected 22)
       sampled during the reset                     off for one rising edge in test mode
4      the clk_cfg synchronisers of the rx          they have no reset                            top run ``reset_counts`` (read 0 of 0x20:
       counts were cleared by rst_cfg_n, so a                                                     0x0, expected 0x4b); unit bench
       read after it returned 0                                                                   ``cfg_regs_tb``
5      an rx reset cleared every set Gray bit at    a cleared flag F rises one edge after the     crossing proof ``count_crossing.sby``
       one edge; a clk_cfg read could take a        reset edge and falls four edges after the     ``immediate`` fails at step 51 (Gray 0011
       mixture                                      release; the counts clear three edges after   read as 3); unit bench ``rx_fifo_tb``
                                                    F; a read returns 0 while F is seen
6      the joint pointer clear from the two         a four-phase handshake decided by the read    reset tree check (42 findings: pointer and
       ports was released asynchronously while      side clears the pointers in operation; the    synchroniser registers cleared from the
       the write side could still write, and a      joint port clear stays in test mode only      ports); unit bench ``rx_fifo_tb``; the bench
       short overlap could clear some bits                                                        run ``overlap`` passes on release 3.0 too
=====  ==========================================  ============================================  ==============================================

2. Amplitude tracker
====================

The reference model, six starts of each of the fault report's inputs, gave
the figures below (A: 16APSK, outer ring 480 counts, drop to half amplitude
for 4,000 samples and back over 20,000; B: 16APSK at 200 counts from INIT
8192; C: 32APSK, drop to 0.3). The constants C of the specification,
section 4.5, are 16384 (QPSK, 8PSK), 20923 (16APSK) and 26711 (32APSK).

=====  =================================================  =====================================================
Input  Release 3.0                                        Release 3.1
=====  =================================================  =====================================================
A      late results 0.367 to 0.387, amp 2.11 to 2.24      late results 0.487 to 0.508, amp 1.01 to 1.06 times
       times the outer ring, every decision inner         the outer ring, 25% inner decisions
B      4 of 6 starts trapped at 0.360 to 0.388            6 of 6 converge, results 0.485 to 0.504
C      6 of 6 trapped at 0.344 to 0.356, amp 3.44 to      late results 0.481 to 0.514, amp 0.99 to 1.07
       3.69 times the outer ring                          times, rings 50/37/13%
=====  =================================================  =====================================================

amp settles 1 to 7% above the outer amplitude, because ``m2`` holds the
energy of the residual inter-symbol interference. At 40% of full scale the
timing loop takes up to five integrations to settle from a start near mid
symbol with the reset gains, so the bench leaves out the first five results
of each weak start; QPSK at that level does the same, and the tracker has no
part in it.

3. Settle counter
=================

In the model, 64 dropped samples at 32 points of an integration, SKEW 0
and 1000, QPSK at 2 samples per symbol and the reset gains: every decision
was right again within 1,996 symbols, and the timing error was back within
0.1 sample within 4,559 symbols (0.05 sample: 4,887). The carrier loop
locked again a quarter turn away in 43 of the 64 drops, which the
correlation does not see. ``SETTLE_DECISIONS`` is 16,384, the next power of
two above twice 4,559. The first result after a drop read 0.327 to 0.429 on
release 3.0 and 0.498 to 0.499 after the mend. After an enable the loops
decided correctly within 383 symbols and the first result read 0.476 to
0.511; an enable does not start the counter.

The slip runs also found a model fault: a clear in the cycle in which a
decision fired did not discard it (the specification discards a decision
on a clear in any of cycles y to y + 8), which let a decision into the next
integration after a gap word. Mended in the model; no case changed.

4. Front end and resets
=======================

The clear of the rx counts and the pointer handshake are described in the
Carnlough-TRK specification, sections 3.3 and 3.4. F and the counts are
plain rx_fclk registers in operation, so the rx_fclk to clk_cfg bound of
the constraints applies to them; the first form of the mend set F through
a register's asynchronous set, whose paths sign-off timing does not trace,
and was changed before layout. The core's reset synchroniser holds the
core in reset while a clear is pending, from one register. Against the
first form (an AND of the synchronised reset and the pending term) the core
leaves a wait one clk_core edge later; no case changed.

Three earlier mends of the handshake's design were needed before the
stress bench of random and swept overlaps (rx_fclk at 60 MHz and at 20 to
30 MHz) passed: a new request waits for the previous acknowledge to fall,
the write side's flags are cleared by the rx reset (else a four-state
power-up stays unknown), and no word passes in the cycle that clears the
read pointer.

5. Bench and cases
==================

The sign-off design check accepts at most twelve bench runs, so ``+then``
takes a list of cases and related runs were joined. The runs that hold
results to the signal's pointing error run for most of a minute in RTL,
and at gate level a slip run had no verdict after the sign-off command's
20 minutes; they left the sign-off bench list for a CI step of their own
(``top-signal``), and the sign-off bench keeps ten runs of about 20 s. The
bench's order check of the words that reach the core in the overlap run
moved into a probe that ``tests/run_top.sh`` binds into the design, since
the sign-off design check refuses a bench that reads inside the design.

Cases changed, both grades: every top case and every core case but
``latency`` by the amplitude tracker (results move by up to 0.0055);
``limits``, ``reset_rx`` and ``skew1000`` by the settle counter, then
lengthened so that each shows its results after the gap word again; new
cases ``apsk16_fade``, ``apsk16_weak``, ``apsk32_fade``, ``slip_skew1000``,
``slip_skew0`` and ``reset_counts``. The grade comparison accepts eight
pinned cases whose rx_fclk edge crosses a clk_core edge.

6. Layout
=========

The flow ran once from synthesis, at the 80 MHz grade, with no change of
its scripts or settings.

======================================  =====================  =====================
Figure                                  Release 3.0 (run 11)   Release 3.1 (run 12)
======================================  =====================  =====================
Synthesis cells (sign-off count)        59,661                 59,472
Utilization at the floorplan (flow)     45.5%                  45.6%
Global route, setup / hold at 80 (ns)   +0.423 / +0.150        +0.409 / +0.150
Overflow left after global route        41 gcell edges         28 gcell edges
Repair stage: cells added               not recorded here      192
Detailed route violations               0                      0
Cell area (sign-off)                    804,114 um2            799,760 um2
Utilization, finished layout            49.37%                 49.27%
Wire length                             3,168,470 um           3,188,400 um
======================================  =====================  =====================

The global route's remaining overflow (31 tracks on 28 edges) is accepted
by the route gate and was cleared by the detailed router, as in run 11.
Timing repair put a ``bufinv_8`` on scan chain 3; the floorplan check's
chain trace took it for the chain's end, and now passes through it as
through an inverter. The grade's fault ``slow_product`` was chosen again
on this layout (a ``buf_6`` to a delay buffer with a li1 stub, and an
``inv_2`` to ``clkinv_1`` on a matched-filter product path): planted, the
80 MHz configuration misses setup at ss by 0.335 ns and the specification's
passes with +0.482 ns.

7. Sign-off
===========

Two full sign-off runs of the working copy on this layout (before the bench
list was cut to ten runs) passed every check but four: the design check
(fifteen bench runs, at most twelve), gatesim (the slip run had no verdict
after 20 minutes at gate level), crossings (one test-mode entry named a
register that no crossing reaches, since removed) and the record; the 80
MHz run also lost its router check to the system's memory, with two
sign-off runs and the gate-level runs side by side. The project's floorplan
check stopped at a ``bufinv_8`` on scan chain 3, and two proof wrappers of
the register file lacked its new input; both were mended. The record runs
(``--record`` with the checks that give the recorded figures) passed their
nine checks in each configuration. The figures of both grades against
release 3.0:

=======================================  ====================  ====================  ====================
Figure                                   Release 3.0, both     Release 3.1, 75 MHz   Release 3.1, 80 MHz
=======================================  ====================  ====================  ====================
Setup, func ss (ns)                      +0.628 / +0.649       +0.634 (a lane)       +0.608 (a register
                                                                                     path)
Setup, func ff (ns)                      +0.881 / +0.902       +0.886                +0.907
Hold, func ss / ff (ns)                  +0.570 / +0.134       +0.549 / +0.112       +0.549 / +0.112
Setup, shift ss (ns)                     +5.384 / +4.551       +5.652                +4.819
Hold, shift ff (ns)                      +0.115                +0.093                +0.093
s_axil_wvalid to s_axil_awready (ns)     see run 11            +0.897                +0.764
clk_core with clk_cfg skew, insertion    0.408, 3.249          0.468, 3.480          the same tree
Power at the workload (mW)               108.94 / 116.22       108.51                115.75
IR drop, VDD                             0.034% / 0.036%       0.034%                0.036%
Coverage, lines / branches               99.35% / 95.86%       98.42% / 93.96%       the same
Mutants, all / control                   29 of 30, 16 of 20    27 of 30, 17 of 20    27 of 30, 17 of 20
=======================================  ====================  ====================  ====================

The worst clk_core register path at 80 MHz is the timing recovery's
mid-point interpolation from the matched filter's output (+0.608 ns). The
clk_core insertion rose to 3.480 ns at ss, 20 ps under its limit, with the
tree builder's own choice of buffers for the new netlist.

8. Release runs
===============

Clean clones of the release commit 396d1ff, each into an empty build
folder, side by side:

==========================================  =========================================================  ========
Run                                         Result                                                     Time
==========================================  =========================================================  ========
``make signoff`` at grade 75 with the       ``SIGNOFF PASS carnlough_trk: 31 passed; not               74 min
release bars (clone a)                      applicable: lock, frozen, levels``, faults 16 of 16;
                                            project scripts 8 of 8
``make signoff`` at grade 80 with the       ``SIGNOFF PASS carnlough_trk_80: 31 passed; not            91 min
release bars (clone b)                      applicable: lock, frozen, levels``, faults 17 of 17;
                                            project scripts 8 of 8
``make views-75``, ``views-80``,            both view sets checked, every planted fault caught         11 min
``views-bad``
CI (``.ci/run``, empty HOME)                23 passed, 0 failed                                        20.6 min
==========================================  =========================================================  ========

Both sign-off clones built the working copy's final DEF (MD5 0100ed0e...).
The record check passed (17 of 17) against the rows that the record runs
wrote. The sign-off mutants check of these runs caught 27 of 30 and 17 of
20, leaving survivors 0, 7, 25, 95, 98 and 107; the comparison of the final
netlist with the RTL rests 2,081 of its 28,156 points on random cycles.

The views failed first at the release commit, because the chain table's
trace stopped at the ``bufinv_8`` on scan chain 3 as the floorplan check's
had; commit 4be29ae mends the trace, and the views ran with it. The 80 MHz
clone took the specification's sign-off layout and parasitics, which the
shared views read, from the other clone.

What was not run or stays open is listed in the README's open points: the
signal runs at grade 80, a 16-bit crossing proof, a formal model of the
pointer handshake, tests for the six mutant survivors, and the race of an
rx reset seen in the acknowledge's cycle.
