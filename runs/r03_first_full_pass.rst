..
   ===========================================================================
   r03_first_full_pass.rst : first routed design and first full sign-off
   ===========================================================================

==========================================
Run 03: first routed design and sign-off
==========================================

The first full pass took the design of commit 77ca3e9 through the flow's
stock clock tree, global and detailed routing, antenna repair, fill and the
GDS, and then through the whole sign-off command in both modes (44 min 36 s,
11.7 GB at the peak, 8 cores).

The flow's own figures per stage were as follows.

======  ===============  ========  =====  ========  ======================  ======  ============
Run     Stage reached    WNS (ns)  TNS    Hold      Global-route overflow   DRC     Utilization
======  ===============  ========  =====  ========  ======================  ======  ============
r2      global route     +0.695    0      +0.150    0                               48.2%
r3      GDS              +0.648    0      +0.129    0                       0       47.9%
r4      GDS              +0.712    0      +0.138    0                       0       48.0%
======  ===============  ========  =====  ========  ======================  ======  ============

After the tree, repair took setup from -0.454 to +0.265 ns and hold from
-0.210 to +0.151 ns with 147 hold buffers. Detailed routing cleared 1,420
router violations in 5 iterations, and antenna repair left no violation.

The sign-off verdict on r3 was::

    SIGNOFF FAIL carnlough_trk (not signed off): 7 passed; failed: equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power, ir,
    drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions;
    open: gatesim, electrical, record

Twenty of those failures were rows of the pending list under which nothing
failed any more. The real failures were three:

- Slew: two pins over at ss in both modes, a ``dlygate4sd2_1`` driving
  300 um into a repair buffer, at 0.7693 ns against the 0.75 ns limit. The
  sign-off extraction gave that net about 20% more slew than the flow's
  own. The flow now repairs slew with a 20% margin (r4); the slack and
  electrical checks, rerun on r4, found no pin over, with setup +0.806 ns and
  hold +0.123 ns.
- Gate-level simulation: run ``8psk_4sps`` failed on both netlists with a
  write handshake one clk_cfg edge early. The run used an intermediate bench
  whose case files were being regenerated; with the committed bench and
  cases, the gate-level check passes (24 of 25 items, the last being the
  pending row).
- Record: no row in ``runs/signoff.csv`` yet.

The main sign-off figures of r3 are below.

==================================  ====================
Figure                              Value
==================================  ====================
Setup slack, func, ss               +0.798 ns
Hold slack, func, ff                +0.135 ns
Setup and hold slack, shift         +4.460 / +0.142 ns
Port skew                           0.232 ns
Router violations, DRC markers      0, 0
LVS                                 clean, 380,811 instances
Static IR drop                      0.034% (0.61 mV)
Power                               126.4 mW, 41.0 mW of it SRAM
Utilization                         47.9%
==================================  ====================

The IR drop is small because each supply is fed over its 53 met5 pin shapes,
which is where the chip's straps land. The stock tree left the lanes without
delay matching, so the project's clock tree of run 04 replaced it.
