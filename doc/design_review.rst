..
   ===========================================================================
   design_review.rst : review findings against the plan and their cover
   ===========================================================================

==========================
Carnlough-TRK plan review
==========================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through a concrete
case, accepted, and fixed in the plan and in the Carnlough-TRK specification.
A second review of the plan added the cases of section 3. The last column names
the bench run or script of this project that covers each finding. Bench runs
are named by their plusargs (top-level bench) or by their core-level case.

2. First review
===============

The table lists the findings of the first review.

=====  ================================================  ========  ===============================================  ==============================================
ID     Failing case                                      Severity  Fix                                              Covered by
=====  ================================================  ========  ===============================================  ==============================================
O1     Four difference samples per decision from one     high      Stream read of one word per word written at      core bench ``o1``, skew 0 and 1,000 at 2 and 3
       read port overruns the event queue at 2 sps.                 write index minus skew minus 16, into a four-    samples per symbol
                                                                    sample window, one fire per cycle.
O2     At 2 sps and a symbol rate just above half the    high      Two interpolant lanes and a timing controller    core bench ``o2``, +100 and -100 ppm
       sample rate, one sample needs two interpolants.              that emits up to two strobes per base sample.
O3     Fixed-scale decisions make the error scale with   medium    Remodulated point scaled by the tracked           top bench ``test=level``, two levels 6 dB apart
       the signal level.                                            amplitude.
O4     The 60 MSps workload never shows one sample per   medium    Core-level run with a sample in every cycle for  core bench ``o4``, 2, 3 and 4 sps
       core cycle.                                                  a whole integration.
O5     The SRAM block covers the die centre, where the   medium    Matched filter west of the block; clock and      floorplan check on the placed design
       matched filter and the clock pins were planned.              reset pins on the south edge west of it.
L1     A core reset alone with rx_fclk stopped rereads   high      Pointers cleared only when both resets are       top bench ``test=resets``
       consumed words; an rx reset alone races its                  asserted; Gray-step flush of the read side; gap
       flush.                                                       flag on the first word after an rx reset.
L2     Skew 1,000 and L = 10 read unwritten words in     medium    Fill counter holds the correlator until every    top bench ``test=skew_fill``
       the first integration.                                       word it reads was written since the clear.
L3     Replacing an offered result breaks the stream     medium    Offered beat held; one waiting slot; overruns    top bench ``test=backpressure`` with a stream
       rule.                                                        counted.                                         assertion
L4     Chains stitched by location cross clock trees     medium    Lock-up latch at every change of tree; hold      scan shift simulation; shift-mode sign-off at ff
       and fail hold in shift.                                      repaired with scan_en free.
L5     Events at 60 MHz cannot be counted in clk_cfg,    medium    Each event counted in its own domain, rx counts  top bench ``test=counters``
       and a one-cycle core pulse is missed.                        read through Gray synchronisers.
B1     A falling-edge capture register at ss with 3 ns  high      Capture registers on their own spine, off the    per-lane capture report at ss and ff
       insertion and +0.4 ns skew misses setup.                     chains, insertion at most 2.0 ns, data-to-clock
                                                                    skew between -0.4 and +0.15 ns.
B2     The carrier loop needs 10 cycles with a separate  medium    Point taken from a table in the slicer's second  core bench latency measurement, at most 9
       remodulation stage.                                          stage; filter and NCO merged; loop 8 cycles.
B3     Clock and reset pins at the south centre fall in  medium    As O5.                                           floorplan check on the placed design
       a macro channel.
=====  ================================================  ========  ===============================================  ==============================================

3. Second review
================

The second review was again made from the plan alone. Its cases and their
outcome in this design are listed below.

=====  ================================================  ========  ===============================================  ==============================================
Case   Failing case                                      Severity  Fix                                              Covered by
=====  ================================================  ========  ===============================================  ==============================================
R1     A framing error drops a sample without a gap      high      The gap flag is set on the first word written    top bench ``test=framing_gap`` at skew 1,000
       flag, so at skew 1,000 half an integration is                after any dropped sample, framing errors
       correlated half a symbol early.                              included.
R2     A skew write in traffic skips the window base     high      Each read carries the tag n - 16 and the head    top bench ``test=skew_step``; core bench ``o1``
       that the head waits for; the queue stays out of              is matched against the tag; the skew moves only
       step until a reset.                                          the read address; a passed head is discarded.
R3     An asynchronous reset assertion lands inside      high      Each domain's reset is asserted and released     top bench ``test=resets``, resets at each phase
       the setup window of registers that it does not               through its two-register synchroniser; only the
       clear, e.g. the FIFO write pointer.                          joint pointer clear stays asynchronous.
R4     Scan capture cycles (scan_mode 1, scan_en 0)      medium    The flow repairs hold with scan_en free, which   not built yet: a capture-mode hold analysis at
       have hold paths between trees that neither                   times capture paths under scan_clk.              ss and ff on the routed design is planned
       sign-off mode times.
R5     A skew or coefficient change in mid-integration   medium    Every clear of the fill counter also zeroes      top bench ``test=skew_step``
       gives one result mixing two settings.                        the correlator and discards pairs in flight.
=====  ================================================  ========  ===============================================  ==============================================
