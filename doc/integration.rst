..
   ===========================================================================
   integration.rst : notes for placing Carnlough-TRK in the chip
   ===========================================================================

==================================
Carnlough-TRK integration notes
==================================

1. Views
========

The block is handed over as the views below, all built by ``make views`` from
the routed database and checked as they are written. Their paths are relative
to the build folder. The constraint files are the block's own and source the
sign-off helper for the mean clock arrival, so at the chip they serve as a
reference rather than as a file to read.

=====================  ================================================  ===========================================
View                   File                                              Contents
=====================  ================================================  ===========================================
Layout                 ``views/handoff/carnlough_trk.gds``               full layout, pin shapes on the pin datatype
Abstract               ``views/handoff/carnlough_trk.lef``               outline, pins, met1 to met4 obstructions,
                                                                         met5 supply pins
Timing models          ``views/handoff/carnlough_trk_CORNER.lib``        one per corner (ss_100C_1v60, tt_025C_1v80,
                                                                         ff_n40C_1v95), written in a session of its
                                                                         own, with the lane window as setup and hold
                                                                         arcs against ``rx_fclk``
Netlist                ``views/handoff/carnlough_trk.v``                 routed netlist with scan
Parasitics             ``views/handoff/carnlough_trk_CORNER.spef``       extracted per corner
Constraints            ``views/handoff/carnlough_trk_func.sdc``,         the block's own constraints by mode
                       ``views/handoff/carnlough_trk_shift.sdc``
=====================  ================================================  ===========================================

2. Outline and pins
===================

The die is a 2:1 rectangle of about 2,928 x 1,464 um; the current figures
are in the README. All signal pins are on met2. The north edge carries, from
west to east, the AXI4-Lite slave, the 22 lane pins and the error stream. The
lanes stand at a 40 um pitch in the order ``rx_d[0]`` to ``rx_d[9]``,
``rx_fclk``, ``rx_v``, ``rx_d[10]`` to ``rx_d[19]``, with ``rx_fclk`` at the
die's horizontal centre, which is the order of the previous controller's pad
plan. The lane window is defined at the block's pins, so the chip's routes
from the pads must deliver it there, and the block's own matching covers only
the paths inside it. The clocks and resets stand on the south edge just west of the SRAM
block, and the scan ports on the south edge in the west part.

3. Supplies
===========

The block's supply pins are its horizontal met5 straps, VDD and VSS, which the
chip's met5 straps should overlay and join by via stacks along their length.
The block routes no signal on met5. Its static IR drop, with the SRAMs at
4 mW each, was measured from its met5 pins as given in the README; the
chip's own drop down to those pins adds to it and must keep the sum within 3%
per rail.

4. Clocks and resets
====================

``clk_core`` and ``clk_cfg`` must come from one generator, 1:2, with rising
edges aligned at the block's pins, because every path between them is timed
as synchronous. The block balances its two trees against each other, so the
chip must deliver both with the same latency. ``rx_fclk`` is forwarded with
the lanes and is asynchronous to both. The insertion delays of each tree are
stated in the README for the chip's own clock balancing.

After power-up ``rst_rx_n`` and ``rst_core_n`` must be low together at least
once, with the clocks running for the minimum lengths of the specification
(Carnlough-TRK specification, section 5). A reset of one domain alone may be
applied at any time.

5. Timing at the ports
======================

The block is constrained with the budgets below. Drivers are
``sky130_fd_sc_hd__buf_4`` and loads 10 fF.

=====================  =================  ======================================
Ports                  Clock              Budget outside the block
=====================  =================  ======================================
``s_axil_*``           clk_cfg            12 ns in, 12 ns out
``err_*``              clk_core           5.5 ns in, 5.5 ns out
``rx_d``, ``rx_v``     rx_fclk pin        valid from 1.3 ns before to 1.3 ns
                                          after each edge, both edges
``scan_in``,           scan_clk           10 ns in, 10 ns out (shift mode)
``scan_out``
=====================  =================  ======================================

6. Test
=======

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, of
muxed-D registers on ``scan_clk``, entered with ``scan_mode`` and ``scan_en``
at 1. The chain lengths and order are written by the flow to
``scan_chains.tsv`` beside the routed database. The 42 capture registers of
the lanes are off the chains, so their stuck-at faults and the assembly
register's fan-in are tested only functionally.
