..
   ===========================================================================
   r01_synthesis_size.rst : first synthesis count and the choice of MF_TAPS
   ===========================================================================

==========================================
Run 01: first synthesis and MF_TAPS
==========================================

The first synthesis of the full RTL at the slow corner, with every register
kept under its RTL name, counted 63,418 cells and 9,069 registers with
``MF_TAPS`` at the planned 9. The plan's estimate was 40,000 cells. Each tap
of the four filters costs about 1,550 cells, so the accepted range of 7 to 13
taps moves the total by at most 3,100 cells downwards, and ``MF_TAPS`` was set
to 7, the value nearest the estimate. No function was cut or added to reach a
size.

The count per unit after the change, from the flat netlist of commit 77ca3e9
(``make synth``), is given below beside the plan's estimate.

==========================================  ===========  ============
Unit                                        Plan         Synthesized
==========================================  ===========  ============
matched_filter (28 multipliers at 7 taps)   13,000       10,865
timing_recovery                             7,000        9,306
carrier_recovery with slicer and tracker    7,000        13,492
diff_align                                  5,000        8,877
correlator and normalizer                   4,000        8,323
decision queue                                           3,503
rx_capture, rx_fifo, delay-line control     2,000        1,445
cfg_regs and err_stream                     2,000        1,262
top-level glue, synchronisers, clock muxes               416
Total                                       40,000       57,489
==========================================  ===========  ============

The corrected estimate for the block is therefore about 57,500 cells before
scan, repair and the clock tree. The difference comes from the widths that the
specification fixes: the difference channel is interpolated and derotated at
24 bits, the correlator multiplies 24 by 17 bits in two-stage multipliers and
accumulates at 61 bits, and the decision queue holds 16 entries of 119 bits.
The carrier unit carries the sine table, two threshold squares and the
amplitude tracker besides its two complex multiplies. The locked ceiling is
80,000 cells, and the size check allows 1.5 times that.

Before the full design, the carrier loop with the slicer was synthesized alone
at the slow corner, as the hardest unit. Synthesized at 13.3333 ns it counted
12,401 cells with its own estimate of +0.04 ns, because synthesis spends any
spare time on area; held to 1.5 ns of extra uncertainty it counted 13,132
cells and met with +1.52 ns. The worst stage, timed without wires, was the
threshold square (+0.92 ns at the plain period). Its unit bench measured the
carrier loop at 8 cycles. Timing recovery, synthesized the same way, counted
8,294 cells with its worst stage in the Gardner difference (+0.98 ns without
wires).
