..
   ===========================================================================
   integration.rst : notes for placing Carnlough-TRK in the chip
   ===========================================================================

==================================
Carnlough-TRK integration notes
==================================

Carnlough-TRK is one flat hard block of sky130hd with six SRAM macros inside.
It has two modes, func (operation) and shift (scan shift), and is signed off
at ss (100 C, 1.60 V) for setup and at ss and ff (-40 C, 1.95 V) for hold.
The figures in these notes come from run 09, the sign-off of release 2.1,
unless another run is named.

1. Views
========

``make views`` builds the views below from the routed database and the
sign-off run's layout and parasitics, and checks each one as it is written.
The paths are relative to the build folder.

=====================  ================================================  ===========  ================  ============================================
View                   File                                              Modes        Corners           Check
=====================  ================================================  ===========  ================  ============================================
Layout                 ``views/handoff/carnlough_trk.gds``               both         all               every pin shape also on the metal datatype
Abstract               ``views/handoff/carnlough_trk.lef``               both         all               written from the routed database
Netlist                ``views/handoff/carnlough_trk.v``                 both         all               reads with each SPEF without a warning
Physical netlist       ``views/handoff/carnlough_trk_physical.v``        both         all               every placed cell, as often as in the DEF
Parasitics             ``views/handoff/carnlough_trk_CORNER.spef``       both         one each          the sign-off extraction
Timing models          ``views/handoff/carnlough_trk_func_CORNER.lib``   func         one each          lane window on every lane pin, both edges
                       ``views/handoff/carnlough_trk_shift_CORNER.lib``  shift        one each          scan arcs against ``scan_clk``
Constraints            ``views/handoff/carnlough_trk_func.sdc``,         one each     ss, tt, ff        sign-off's worst slacks within 2% of the
                       ``views/handoff/carnlough_trk_shift.sdc``                                        period, no unconstrained endpoint
Pin order              ``views/handoff/pin_order.rst``                   both         none              equal to the committed pin table
Scan chains            ``views/handoff/scan_chains.rst``                 shift        none              traced through the routed netlist
=====================  ================================================  ===========  ================  ============================================

``make views`` writes two view sets. ``views/handoff`` is release 2.1, the
layout that ``make`` builds from the sources, with register map revision 1
(``INFO[23:16]`` reads 1, with the read-only registers ``ERROR_I`` at 0x38
and ``ERROR_Q`` at 0x3C; Carnlough-TRK interface, section 3).
``views/handoff_eco2`` is release 2.2, ECO 2 made in metal alone on that
layout, with register map revision 2 (a result without sum power is not
offered on the stream, and ``INFO[23:16]`` reads 2). Both sets hold the
files of the table, with the same names, and their pin tables both equal
the committed one (section 2). A chip that takes release 2.2 uses the
second set, and keeps the base-layer masks of release 2.1 (section 7).
Release 1.1 handed off revision 1 as ECO 1 on the layout of release 1.0.1;
its views are built from its own commit.

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``. Each
timing model is written in a session of its own, with that corner's cells
and parasitics alone, from constraints without a driving cell on the inputs.

The timing models are written per mode and corner. A Liberty model cannot
hold the case analysis of ``scan_mode`` at the clock multiplexers, so a model
with both clocks would carry ``scan_clk`` arcs on every functional pin and
functional-clock arcs on the scan ports, which the chip could only remove
with exceptions of its own. The clock also reaches the registers through a
different path in each mode, so the arcs differ. The chip loads the model of
the mode that its own constraints time. The functional model carries the
lane window on ``rx_d`` and ``rx_v`` at both edges of ``rx_fclk``. The shift
model carries setup and hold of ``scan_in`` and the clock-to-output of
``scan_out`` against ``scan_clk``.

The constraint files are plain SDC, which reads in an OpenSTA session with
the hand-off netlist, any corner's SPEF and the kit's Liberty, and sources
nothing. Each port budget is given as a delay against its clock, with each
exception's reason as a comment. At sign-off the budgets count from the
clock's mean arrival at the block's registers, which differs by corner. In
these files each delay takes the arrival that binds the chip at every
corner, and the arrivals by corner are listed above the delays, so a chip
that meets the files at the pins meets the block's budgets at ss, tt and ff.
The block's own port paths therefore have more slack in these files than at
sign-off at the corners that do not bind them.

2. Outline and pins
===================

The block is a rectangle of 2,927.90 x 1,463.95 um (4.2863 mm2), with its
origin at the south-west corner and the core from (10.12, 10.88) to
(2,917.78, 1,452.48) um. It must be placed unrotated (R0), since the north
edge and the order of the interfaces along it follow the pad plan.

All 192 signal pins are on met2, on the north and south edges. The table
gives the interfaces along each edge, from west to east. Every pin with its
direction, layer, centre, width, clock and interface is listed in
Carnlough-TRK pin order, which is generated from the routed layout.

============  =====  ====  ====================  ==========  ===========================================
Interface     Edge   Pins  x range (um)          Pitch (um)  Order
============  =====  ====  ====================  ==========  ===========================================
AXI4-Lite     north  104   203.09 to 820.87      6.0         ``s_axil_awaddr[0]`` to ``s_axil_rvalid``
ADC lanes     north  22    1,063.75 to 1,904.17  40.0        ``rx_d[0]`` to ``rx_d[9]``, ``rx_fclk``,
                                                             ``rx_v``, ``rx_d[10]`` to ``rx_d[19]``
Error stream  north  42    2,231.23 to 2,641.09  10.0        ``err_tdata[0]`` to ``err_tvalid``
Scan          south  19    480.93 to 840.65      20.0        ``scan_clk`` to ``scan_out[7]``
Resets        south  3     1,321.35 to 1,341.59  10.1        ``rst_cfg_n``, ``rst_core_n``, ``rst_rx_n``
Clocks        south  2     1,351.71 to 1,361.37  9.7         ``clk_cfg``, ``clk_core``
============  =====  ====  ====================  ==========  ===========================================

``rx_fclk`` stands at the die's horizontal centre (1,463.95 um), which is the
order of the previous controller's pad plan.

3. Supplies, fill and power
===========================

The block's supply pins are horizontal met5 straps across the core, from x =
10.12 to 2,917.78 um. The chip's met5 straps must land on them along their
length, and no chip wire may cross the block on met5 elsewhere, since the
block's grid uses that layer.

=====  ======  ======  ==========  ===============  ==============  ===========
Net    Layer   Straps  Width (um)  First centre y   Last centre y   Pitch (um)
=====  ======  ======  ==========  ===============  ==============  ===========
VDD    met5    53      1.60        38.08            1,452.48        27.20
VSS    met5    53      1.60        24.48            1,438.88        27.20
=====  ======  ======  ==========  ===============  ==============  ===========

Signals and clocks are routed on met1 to met4, and the block carries metal
fill on met1 to met4 on the kit's fill layers. It has no fill on met5.

The kit's density rules pass on the filled block. They take each layer with
its fill over the whole die and require at least 40% of it to be clear,
that is at most 60% metal. The table gives the density that the rules
measured in the sign-off run of release 2.1 (run 09). The decap cells in
the rows (Carnlough-TRK specification, section 7.7) raise li1 to half of
its area.

=====  ==============  ===========
Layer  Metal density   Clear area
=====  ==============  ===========
li1    52.3%           47.7%
met1   23.0%           77.0%
met2   17.4%           82.6%
met3   15.4%           84.6%
met4   22.2%           77.8%
met5   11.5%           88.5%
=====  ==============  ===========

The rules bound density over the die only. No windowed density check was
run, so a chip that needs local density within windows must check it on
its own layout.

At the sustained workload (60 MSps, the bench run ``workload``) the block
draws 109.3 mW, of which 41.0 mW is the six SRAMs at the 4 mW each that the
specification assumes (release 2.0 drew 105.1 mW and release 1.0.1
132.5 mW). The SRAMs have a
typical view only, so this figure is an estimate. The static IR drop of the
block alone, fed at its met5 pins, is 0.034% (0.61 mV). The chip's own drop
down to those pins adds to it, and the sum must stay within 3% of each
rail.

4. Clocks and resets
====================

``clk_core`` and ``clk_cfg`` must come from one generator, 1:2, with rising
edges aligned at the block's pins, because every path between them is timed
as synchronous. The block balances its two trees against each other, so the
chip must deliver both with the same latency. ``rx_fclk`` is forwarded with
the lanes and is asynchronous to both. ``scan_clk`` drives every register in
shift mode through the clock multiplexers.

Most registers of clk_core and clk_cfg sit behind clock gates
(``sky130_fd_sc_hd__sdlclkp_4``, Carnlough-TRK specification, section 8.1),
which the block's own trees balance. The chip sees only the two clock pins,
and the figures below are taken at the register clock pins behind the
gates.

The insertion delays from each clock pin to the block's registers, without
derates, are given below for the chip's clock balancing (``make insertion``
on the routed layout of run 09).

==========  ===========================  ===========================  ===========================
Clock       ss 100 C 1.60 V (ns)         tt 25 C 1.80 V (ns)          ff -40 C 1.95 V (ns)
==========  ===========================  ===========================  ===========================
clk_core    2.970 to 3.345               1.659 to 1.858               1.108 to 1.236
clk_cfg     3.069 to 3.170               1.666 to 1.721               1.099 to 1.138
rx_fclk     1.571 to 1.765               0.857 to 0.973               0.567 to 0.653
scan_clk    3.014 to 4.093               1.667 to 2.278               1.106 to 1.518
==========  ===========================  ===========================  ===========================

After power-up ``rst_rx_n`` and ``rst_core_n`` must be low together at least
once, with the clocks running for the minimum lengths of the specification
(Carnlough-TRK specification, section 5). A reset of one domain alone may be
applied at any time.

5. Timing at the ports
======================

The block is constrained with the budgets below. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs load 10 fF.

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

The lane window is defined at the block's pins. The block meets it with
slack of its own: the worst lane edge has +0.630 ns of setup and +0.983 ns of
hold at ss, and +0.884 ns and +1.141 ns at ff (Carnlough-TRK lane capture
report). That slack is the block's margin and is not given to the chip. The
ADC's window at its pads must therefore arrive at the block's pins whole,
so the chip's routes from the pads to ``rx_d``, ``rx_v`` and ``rx_fclk``
must be matched in length, layer and buffering. Any mismatch between a
lane's route and the clock's route must come out of a wider window at the
pads.

6. Test
=======

The block has eight scan chains of muxed-D registers, each running from
``scan_in[i]`` to ``scan_out[i]`` on the south edge and shifted on
``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. They hold 9,217
registers. ``scan_en`` opens every clock gate, so shift reaches every
register behind a gate. Chains 0 to 6 stay on the clk_core tree. Chain 7
passes from clk_core to rx_fclk and then to clk_cfg, each time through a
lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) clocked by the tree that it
leaves. No link of any chain is inverted. The 272 spare flip-flops
(section 7) are on no chain. The scan chain view lists each
chain's ports, length, clock trees, lock-up latches and first and last
register.

=========  ============  ==========================================  ===============
Chain      Length        Clock trees (registers)                     Lock-up latches
=========  ============  ==========================================  ===============
0          1,153         clk_core                                    0
1 to 6     1,152 each    clk_core                                    0
7          1,152         clk_core (412), rx_fclk (449), clk_cfg      2 (at positions
                         (291)                                       412 and 862)
=========  ============  ==========================================  ===============

The 42 capture registers of the lanes are off the chains, so their stuck-at
faults and the fan-in of the assembly register are tested only
functionally. In scan mode the reset synchronisers are bypassed and the
SRAMs are not selected (Carnlough-TRK interface, section 4).

7. Metal-only changes
=====================

Release 2.1 is laid out so that a change of a few gates can be made after
the masks of the base layers exist, in metal alone. The block carries 139
groups of spare cells and its register map revision on eight tie cells of
its own (Carnlough-TRK specification, sections 7.5 and 7.6).

The spare groups stand on a grid of at most 150 um over the standard-cell
area, 100 in the west area and 33 above the SRAM block, and six small groups
in the middle SRAM channel, one beside the read registers of each SRAM. Every
placed logic cell outside the SRAM block lies within 150 um of a group by
Manhattan distance. The names are listed below.

=========================================  ==============================================
Object                                     Names
=========================================  ==============================================
Grid groups (15 cells each)                ``spare_g000`` to ``spare_g132``
Channel groups (8 cells each)              ``spare_c0`` to ``spare_c5``, in SRAM name order
Spare cells                                ``<group>_dff``, ``_dfr``, ``_mux``, ``_nand0``,
                                           ``_nand1``, ``_nor0``, ``_nor1``, ``_inv0``,
                                           ``_inv1``, ``_xor``, ``_aoi``, ``_buf``,
                                           ``_diode0``, ``_diode1``, ``_tie``
Tie nets of a group                        ``<group>_lo``, ``<group>_hi`` (reset pins)
Revision tie cells, bit i of INFO[23:16]   ``u_cfg.u_revision.g_bit[i].u_tie``
=========================================  ==============================================

A spare cell's inputs are on its group's tie net and its outputs are open.
To use one, the change cuts the input from the tie net and wires it to the
new signals, and wires the output to its loads. A spare flip-flop's clock
pin is tied low, so a register that joins a clock domain needs a wire from
a leaf of that domain's tree, which moves that leaf's skew; the change must
then be timed again at ss and ff. A new wire that breaks the antenna rule
is mended at the violating input pin, by a diode of the group nearest that
pin joined on a layer below the violating segment, or by a route that
reaches its driver on the pin's layer, since a diode beside the driver
protects nothing at a far load. A new revision changes the wire of bit i
from the HI output of its tie cell to LO, or back, and is read in
``INFO.REVISION``.

A metal-only change may touch mcon, met1, via, met2, via2, met3, via3 and
met4. The wells, diffusion, poly, implants, licon and li1, which hold every
cell, the spare, revision, decap and fill cells included, stay as they are,
and so do the met5 grid and the pins. The sign-off command's ``[frozen]``
check, started from this release's database with
``keep = ["base_layers", "pins", "outline"]``, shows that a changed layout
left the base layers in place.

7.1 ECO 2, the worked example
-----------------------------

Release 2.2 (ECO 2) keeps a result without sum power off the error stream
and sets the revision to 2, in metal alone on release 2.1's routed database
(run 10 record). Its new logic is valid AND NOT zero, made of three spare
cells of the group ``spare_g111`` at (1442.6, 1240.3) um, 95.5 um from the
valid's seven functional loads in the stream unit. The table gives the
cells and the nets that each pin is on.

====================  ======  =====  =====================================================
Cell                  Kind    Pin    Net
====================  ======  =====  =====================================================
``spare_g111_inv0``   inv_2   A      ``_1089_``, the valid register's output
\                             Y      ``eco2_valid_n``
``spare_g111_nor0``   nor2_2  A      ``eco2_valid_n``
\                             B      ``_1091_``, the zero-power register's output
\                             Y      ``eco2_offered``
``spare_g111_buf``    buf_4   A      ``eco2_offered``
\                             X      ``eco2_offered_buf``, the seven moved loads
====================  ======  =====  =====================================================

The valid register keeps one load, the scan input of the next register of
its chain, so every chain keeps its order. Revision bit 16 moved from the HI
output of ``u_cfg.u_revision.g_bit[0].u_tie`` to its LO output, and bit 17
from the LO output of ``g_bit[1].u_tie`` to its HI output. Ten nets were
routed again on met1 to met3: the five above, the group's tie net
``spare_g111_lo`` and the four revision nets. No cell was added, removed,
moved or resized, and no diode was needed.

The masks that the change needs are those whose layers differ between the
GDS files of the two releases, in a layer-by-layer XOR (KLayout's strmxor).
The table gives the shapes that differ, fill included.

=====  ===================  ======
Mask   GDS layers           Shapes
=====  ===================  ======
mcon   67/44                19
met1   68/20                228
via    68/44                49
met2   69/20, fill 41/28    419
via2   69/44                34
met3   70/20, fill 34/28    78
=====  ===================  ======

The wells, diffusion, poly, implants, licon and li1, and via3, met4, via4
and met5 show no difference, so release 2.2 is made with the base-layer
masks of release 2.1 and new masks of mcon to met3. ``make eco2-masks``
repeats the comparison.

8. Not checked
==============

The following were not checked for the hand-off:

- The inside of the SRAM macros, which DRC and LVS take as black boxes, and
  their timing beyond the kit's typical view, so every path through an SRAM
  and the power and IR drop are estimates.
- Crosstalk delay and glitch, and electromigration, for which the kit's
  technology LEF gives no current limits.
- The tt corner against the targets, which hold at ss and ff. The tt views
  are checked only against the sign-off run's own tt timing.
