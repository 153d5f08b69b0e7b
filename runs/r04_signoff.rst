..
   ===========================================================================
   r04_signoff.rst : project clock trees and the signed-off layout
   ===========================================================================

==========================================
Run 04: project clock trees and sign-off
==========================================

Run 03 had met sign-off timing on the stock clock tree, but that tree left
the lanes unmatched: each lane's data reached its capture register about
1.5 ns before the clock, far outside the -0.4 to +0.15 ns the plan asks for.
This run replaced the stock tree with the project's own (the clock-tree stage
of the flow at commit 65f5c31): a spine for the 42 capture registers with one
tap and inverter per lane, 189 delay cells of the tree's family on the lane
data paths, buffered lines from the clk_core multiplexer to 47 register
clusters through the channel between the SRAM rows, and clk_cfg balanced to
clk_core at the multiplexer outputs. The rest of the flow was unchanged, and
the design was rebuilt from synthesis.

The whole sign-off command ran on the result in 39 min 48 s on 8 cores and
ended::

    SIGNOFF PASS carnlough_trk: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

with the figures::

    setup_slack_ns=0.6165 hold_slack_ns=0.10571 power_mw=132.47
    cell_area_um2=7.4855e+05 die_area_um2=4.2863e+06 wire_length_um=2.9477e+06

The project's own scripts then ran on the same layout and its extracted
parasitics (``make signoff-project``, 5 min 54 s)::

    PASS  clocks
    PASS  capture-hold
    PASS  utilization
    PASS  scan_shift
    PASS  fourstate
    5 passed, 0 failed

The clock report at ss gave::

    Group              Sinks  Earliest    Latest    Skew   Limit Insertion   Limit  Result
    clk_core            8484     2.834     3.187   0.354   0.700     3.187   3.500  pass
    clk_cfg              271     3.077     3.098   0.021   0.700     3.098   3.500  pass
    clk_core+clk_cfg    8755     2.834     3.187   0.354   0.700     3.187   3.500  pass
    rx_fclk              492     1.544     1.755   0.211   0.500     1.755   3.000  pass
    rx_fclk_capture       42     1.544     1.739   0.196       -     1.739   2.000  pass

The figures before and after the change of tree are compared below. Run 03's
lane skew was not measured by the capture report, which did not exist yet;
its value comes from the stock tree's insertion and the lane data delay.

==================================  ====================  ====================
Figure                              Run 03, stock tree    Run 04, own tree
==================================  ====================  ====================
Setup slack, func, ss               +0.798 ns             +0.616 ns
Hold slack, func, ff                +0.135 ns             +0.127 ns
Hold slack, shift, ff               +0.142 ns             +0.106 ns
clk_core mean arrival, ss           3.04 ns               3.05 ns
clk_cfg mean arrival, ss            2.37 ns               3.09 ns
Lane data-to-clock skew, ss         about -1.5 ns         -0.190 to -0.008 ns
Lane setup slack, ss                +0.806 ns worst       +0.616 ns worst
Lane hold slack, ss                 +0.628 ns worst       +0.999 ns worst
Port skew                           0.232 ns              0.130 ns
Capture-cycle hold, ff / ss         +0.142 / +0.559 ns    +0.106 / +0.386 ns
Power                               126.4 mW              132.5 mW
Utilization                         47.9%                 48.05%
==================================  ====================  ====================

The lanes at both corners, from the capture report (42 lane edges each):

==========  ==================  ==================  =========================
Corner      Setup slack (ns)    Hold slack (ns)     Data-to-clock skew (ns)
==========  ==================  ==================  =========================
ss          0.616 to 0.721      0.999 to 1.133      -0.190 to -0.008
ff          0.880 to 0.932      1.148 to 1.190      -0.085 to -0.006
==========  ==================  ==================  =========================

Not checked here: metal density (the sign-off command's density rules are
not enabled), the inside of the SRAM macros, which both decks take as black
boxes, and glitch power. Power, IR drop and paths through the SRAMs rest on
the SRAMs' typical-only view and are estimates. The IR drop of 0.035% is
measured with each supply fed over its 53 met5 pin shapes, where the chip's
straps land; the chip's own drop to those pins adds to it.

The result was then rebuilt with ``make signoff`` from a clean clone of
commit 9153ae7, into an empty build folder, in 54 min 7 s. It gave the same
figures to the last digit and::

    SIGNOFF PASS carnlough_trk: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

with the record check now passing against ``signoff.csv``, and again
``5 passed, 0 failed`` for the project's scripts.
