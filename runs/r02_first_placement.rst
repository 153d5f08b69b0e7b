..
   ===========================================================================
   r02_first_placement.rst : first placement of the full design
   ===========================================================================

==========================================
Run 02: first placement
==========================================

The first full run went from synthesis through detailed placement on the
floorplan of the plan, with scan flops inserted after the floorplan and eight
chains stitched after global placement (commit 297c543, RTL before the
configuration registers of commit 77ca3e9).

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Synthesized cells                      56,373, 9,063 registers
Standard-cell area                     593,150 um2
Die                                    2,917.78 x 1,458.89 um
Core                                   2,897.54 x 1,436.16 um, 4.161 mm2
Utilization after global placement     47.5% (cells, taps and macros)
Global placement overflow              0.097 at density 0.50
Cells after global placement           67,539
=====================================  ===================================

Setup slack at the slow corner with ideal clocks is given per clock.

============  =========================  =================================
Clock         After global placement     After resizing and legalization
============  =========================  =================================
clk_core      -2.81 ns (TNS -183 ns)     -0.01 ns
clk_cfg       +0.67 ns                   +0.69 ns
rx_fclk       +0.48 ns                   +0.48 ns
scan_clk      +15.5 ns                   +16.9 ns
============  =========================  =================================

The worst paths all started at configuration registers in the north-west and
crossed the die into the core: the coefficients into the filter products,
the skew through the read-address subtraction into the SRAM address pins,
and the carrier gains through the NCO shifts. The detailed-placement report
ends with::

    Startpoint: u_cfg.coef[3][5]$_DFFE_PN0P_
    Endpoint: u_core.u_matched_filter.u_sum_q.products[3][20]$_DFF_P_
                                     -0.01   slack (VIOLATED)

The fix was made in the RTL (commit 77ca3e9): every setting passes one clk_core
register inside the core before use. The placed timing already met the issue's
bar of 5% of each period (-0.67 ns for clk_core).
