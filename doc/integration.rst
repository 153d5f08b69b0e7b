..
   ===========================================================================
   integration.rst : notes for placing Carnlough-TRK in the chip
   ===========================================================================

==================================
Carnlough-TRK integration notes
==================================

Carnlough-TRK is one flat hard block of sky130hd with six SRAM macros inside.
It has two modes, func (operation) and shift (scan shift), and one layout
that is signed off in two speed grades, each at ss (100 C, 1.60 V) for setup
and at ss and ff (-40 C, 1.95 V) for hold. The figures in these notes come
from run 12, the sign-off of release 3.1 in both grades on its one layout,
unless another run is named.

1. Speed grades and views
=========================

The specification's speed grade runs ``clk_core`` at 75 MHz, and the 80 MHz
grade serves an ADC of up to 64 MSps at the same ratio of core clock to
sample rate. Both have the same function cycle by cycle, and each has a
sign-off configuration of its own (Carnlough-TRK specification, section
2.1). The table gives the clocks of each grade and the folder of its
constraints and timing models. The port timing of each grade is given in
the Carnlough-TRK interface, section 2.5.

========================  ==========  ==========  ==========  ====================  ======================
Grade                     clk_core    clk_cfg     rx_fclk     Sign-off              Constraints and
                                                  at most     configuration         timing models
========================  ==========  ==========  ==========  ====================  ======================
75 MHz (specification)    75 MHz      37.5 MHz    60 MHz      ``carnlough_trk``     ``grade_75``
80 MHz                    80 MHz      40 MHz      64 MHz      ``carnlough_trk_80``  ``grade_80``
========================  ==========  ==========  ==========  ====================  ======================

``make views`` builds the views below from the routed database and the
sign-off runs' layout and parasitics, and checks each one as it is written.
``make views-75`` and ``make views-80`` build the shared views and one
grade. The layout, abstract, netlists and parasitics are shared, because
both grades have one layout, and the netlist and parasitics are those of
the specification's sign-off run. Each grade has its own constraints and
timing models, in a folder of its own, and its constraints are checked
against that grade's sign-off run. The paths are relative to
``views/handoff`` in the build folder, and GRADE is 75 or 80.

==================  ====================================================  =========  ===========  ==========================================
View                File                                                  Modes      Corners      Check
==================  ====================================================  =========  ===========  ==========================================
Layout              ``carnlough_trk.gds``                                 both       all          every pin shape also on the metal datatype
Abstract            ``carnlough_trk.lef``                                 both       all          written from the routed database
Netlist             ``carnlough_trk.v``                                   both       all          reads with each SPEF without a warning
Physical netlist    ``carnlough_trk_physical.v``                          both       all          every placed cell, as often as in the DEF
Parasitics          ``carnlough_trk_CORNER.spef``                         both       one each     the sign-off extraction
Timing models       ``grade_GRADE/carnlough_trk_GRADE_func_CORNER.lib``   func       one each     lane window on every lane pin, both edges
                    ``grade_GRADE/carnlough_trk_GRADE_shift_CORNER.lib``  shift      one each     scan arcs against ``scan_clk``
Constraints         ``grade_GRADE/carnlough_trk_GRADE_func.sdc``,         one each   ss, tt, ff   the clocks of the grade's limits, no
                    ``grade_GRADE/carnlough_trk_GRADE_shift.sdc``                                 crossing bound beyond the shorter period
                                                                                                  of its clocks, the grade's sign-off worst
                                                                                                  slacks within 2% of the period, no
                                                                                                  unconstrained endpoint
Pin order           ``pin_order.rst``                                     both       none         equal to the committed pin table
Scan chains         ``scan_chains.rst``                                   shift      none         traced through the routed netlist
==================  ====================================================  =========  ===========  ==========================================

A chip loads the constraints and timing models of the grade at which it
runs the block, and the shared views with either. Both grades carry
register map revision 2 (``INFO[23:16]`` reads 2, and a result without sum
power is not offered on the stream; Carnlough-TRK interface, sections 2.3
and 3.1). Release 3.1 is a new layout, so a chip that takes it needs every
mask. Releases 1.1 and 2.2 were changes of an earlier layout (ECO 1 on
release 1.0.1, ECO 2 in metal alone on release 2.1), and their views are
built from their own commits, release 2.2's from a0d3849.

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
measured on the layout of release 3.1, which both grades share. The decap
cells in the rows (Carnlough-TRK specification, section 7.7) raise li1 to
about half of its area.

=====  ==============  ===========
Layer  Metal density   Clear area
=====  ==============  ===========
li1    52.1%           47.9%
met1   23.0%           77.0%
met2   17.4%           82.6%
met3   15.3%           84.7%
met4   21.7%           78.3%
met5   11.5%           88.5%
=====  ==============  ===========

The rules bound density over the die only. No windowed density check was
run, so a chip that needs local density within windows must check it on
its own layout.

The table gives the power of each grade at the sustained workload (the
bench run ``workload``, at tt) and the static IR drop of VDD for the block
alone, fed at its met5 pins.

=======  ==========  ==========  ===========  =================
Grade    Workload    Power (mW)  SRAMs (mW)   IR drop, VDD
=======  ==========  ==========  ===========  =================
75 MHz   60 MSps     108.5       41.0         0.034% (0.61 mV)
80 MHz   64 MSps     115.8       43.7         0.036% (0.65 mV)
=======  ==========  ==========  ===========  =================

Both grades meet their power goals (Carnlough-TRK specification, section
2.1). The SRAM figure is their Liberty power plus the 4 mW (75 MHz) or
4.27 mW (80 MHz) for each SRAM that the specification assumes. The SRAMs
have a typical view only, so power and IR drop are estimates. Release 2.2 drew
109.3 mW at the specification's grade, and release 1.0.1 132.5 mW. The
chip's own drop down to the block's pins adds to the IR drop, and the sum
must stay within 3% of each rail.

4. Clocks and resets
====================

``clk_core`` and ``clk_cfg`` must come from one generator, 1:2 at the rates
of one grade (section 1), with rising edges aligned at the block's pins,
because every path between them is timed as synchronous. The block balances
its two trees against each other, so the chip must deliver both with the
same latency. ``rx_fclk`` is forwarded with
the lanes and is asynchronous to both. ``scan_clk`` drives every register in
shift mode through the clock multiplexers.

Most registers of clk_core and clk_cfg sit behind clock gates
(``sky130_fd_sc_hd__sdlclkp_4``, Carnlough-TRK specification, section 8.1),
which the block's own trees balance. The chip sees only the two clock pins,
and the figures below are taken at the register clock pins behind the
gates.

The insertion delays from each clock pin to the block's registers, without
derates, are given below for the chip's clock balancing, from the clock
reports of run 12 (``make insertion``) on its routed layout and parasitics.
The trees do not depend on the period, so the figures hold for both grades.

==========  ===========================  ===========================  ===========================
Clock       ss 100 C 1.60 V (ns)         tt 25 C 1.80 V (ns)          ff -40 C 1.95 V (ns)
==========  ===========================  ===========================  ===========================
clk_core    3.012 to 3.480               1.693 to 1.910               1.126 to 1.272
clk_cfg     3.203 to 3.305               1.739 to 1.795               1.147 to 1.187
rx_fclk     1.569 to 1.806               0.856 to 0.991               0.566 to 0.665
scan_clk    3.009 to 4.217               1.666 to 2.324               1.106 to 1.549
==========  ===========================  ===========================  ===========================

After power-up ``rst_rx_n`` and ``rst_core_n`` must be low together at least
once, with the clocks running for the minimum lengths of the specification
(Carnlough-TRK specification, section 5). After a scan test both must be low
together once more, with both clocks running (Carnlough-TRK specification,
section 5). A reset of one domain alone may be applied at any time. When
``rst_rx_n`` and ``rst_core_n`` overlap, the core can stay in reset after
``rst_core_n`` rises, until the clear of the FIFO pointers is acknowledged
(Carnlough-TRK specification, section 3.3).

5. Timing at the ports
======================

The budgets at the ports of each grade are given in the Carnlough-TRK
interface, section 2.5, with the drivers and loads that they assume in
section 2.1. The hand-off constraints of each grade carry them (section 1).
The AXI4-Lite and stream budgets are a share of their clock's period, so
they are shorter in the 80 MHz grade, while the lane window is the ADC's
and is the same in ns in both grades.

The lane window is defined at the block's pins, and the block meets it
with slack of its own. The table gives the worst of the 42 lane edges at
each corner, from the lane capture reports of each grade in run 12.

=======  ============  ===========  ============  ===========
Grade    Setup, ss     Hold, ss     Setup, ff     Hold, ff
=======  ============  ===========  ============  ===========
75 MHz   +0.634 ns     +0.986 ns    +0.886 ns     +1.141 ns
80 MHz   +0.655 ns     +0.986 ns    +0.907 ns     +1.141 ns
=======  ============  ===========  ============  ===========

Lane setup gains 0.021 ns in the 80 MHz grade from the smaller uncertainty
of ``rx_fclk``, and lane hold does not depend on the period. That slack is
the block's margin and is not given to the chip. The ADC's window at its
pads must therefore arrive at the block's pins whole, so the chip's routes
from the pads to ``rx_d``, ``rx_v`` and ``rx_fclk`` must be matched in
length, layer and buffering. Any mismatch between a lane's route and the
clock's route must come out of a wider window at the pads.

5.1 Worst paths of each grade
-----------------------------

The table gives the worst paths of the two sign-off runs of release 3.1
(run 12), which time the one layout at the clocks and port budgets of each
grade.

=====================================  =====  ======  ======================================================  =============  =============
Kind                                   Mode   Corner  Path                                                    Grade 75 (ns)  Grade 80 (ns)
=====================================  =====  ======  ======================================================  =============  =============
Setup, lane input                      func   ss      ``rx_d[4]`` to ``u_capture.capture_rise[4]``            +0.634         +0.655
Setup, clk_core register to register   func   ss      ``u_core.u_matched_filter.u_sum_i.y[21]`` to            +1.425         +0.608
                                                      ``u_core.u_timing_recovery.u_mid_i.v2[17]``
Hold, clk_cfg input to register        func   ss      ``s_axil_wdata[17]`` to ``u_cfg.cfg_amp_shift[1]``      +0.549         +0.549
Hold, rx_fclk register to register     func   ff      ``u_capture.capture_rise[4]`` to                        +0.112         +0.112
                                                      ``u_capture.word[4]``
Setup, reset recovery                  shift  ss      ``rst_core_n`` to                                       +5.652         +4.819
                                                      ``u_core.u_timing_recovery.u_detector.integrator[4]``
Setup, reset recovery                  shift  ff      ``rst_core_n`` to                                       +10.601        +9.767
                                                      ``u_core.u_timing_recovery.u_detector.integrator[1]``
Hold, scan register to register        shift  ss      ``u_core.u_diff_align.fields_1[15]`` to                 +0.495         +0.495
                                                      ``u_core.u_diff_align.fields_1[16]``
Hold, scan register to register        shift  ff      ``u_core.u_diff_align.fields_1[15]`` to                 +0.093         +0.093
                                                      ``u_core.u_diff_align.fields_1[16]``
Setup, clk_cfg port to port            func   ss      ``s_axil_wvalid`` to ``s_axil_awready``                 +0.897         +0.764
Setup, clk_cfg port to port            func   ss      ``s_axil_wvalid`` to ``s_axil_wready``                  +0.910         +0.776
Setup, clk_core input to register      func   ss      ``err_tready`` to                                       +1.637         +1.164
                                                      ``u_core.u_err_stream.overruns[15]``
=====================================  =====  ======  ======================================================  =============  =============

The worst setup path of the specification's grade is a lane, whose window
is fixed in ns. The clk_core register path loses 0.817 ns in the 80 MHz
grade, the shorter period less the smaller uncertainty, while the lane gains
0.021 ns, so the register path is the worst setup path of that grade. Shift
setup is worst on the recovery of ``rst_core_n``, which the constraints
bound to one clk_core period, so it also follows the grade. Hold does not
depend on the period, and the reset removal checks, left out of the table,
are worst at +0.621 ns at ss and +0.172 ns at ff in both grades.
``s_axil_awready`` and ``s_axil_wready`` rise in the same cycle as
``s_axil_awvalid`` and ``s_axil_wvalid`` (Carnlough-TRK interface, section
2.4), so those two paths run from port to port through logic alone, between
the AXI4-Lite input and output budgets of the grade.

The sign-off path reports list the five worst paths of each path group, and
the ``err_tready`` path is not among them at ss. Its figures are the slack
at ``u_core.u_err_stream.overruns[15]`` in the same runs' table of the
slack at every endpoint. The run 11 record (section 6) gives +1.343 ns for
it at grade 80 with the flow's own extraction, on the layout of release 3.0.

6. Test
=======

The block has eight scan chains of muxed-D registers, each running from
``scan_in[i]`` to ``scan_out[i]`` on the south edge and shifted on
``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. They hold 9,253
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
0 to 4     1,157 each    clk_core                                    0
5 and 6    1,156 each    clk_core                                    0
7          1,156         clk_core (405), rx_fclk (458), clk_cfg      2 (at positions
                         (293)                                       405 and 864)
=========  ============  ==========================================  ===============

The 42 capture registers of the lanes are off the chains, so their stuck-at
faults and the fan-in of the assembly register are tested only
functionally. In scan mode the reset synchronisers are bypassed and the
SRAMs are not selected (Carnlough-TRK interface, section 4).

7. Metal-only changes
=====================

The block is laid out so that a change of a few gates can be made after the
masks of the base layers exist, in metal alone, as it has been from release
2.1 on. It carries 139
groups of spare cells and its register map revision on eight tie cells of
its own (Carnlough-TRK specification, sections 7.5 and 7.6).

The spare groups stand on a grid of at most 150 um over the standard-cell
area, 100 in the west area and 33 above the SRAM block, and six small groups
in the middle SRAM channel, one beside the read registers of each SRAM. Every
placed logic cell outside the SRAM block lies within 140.1 um of a group by
Manhattan distance, and every SRAM read register within 101.2 um of a
group. The names are listed below.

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

Release 2.2 (ECO 2) was made this way on release 2.1's routed database (run
10 record). It kept a result without sum power off the error stream and set
the revision to 2. Three spare cells of the group ``spare_g111``, 95.5 um
from the loads, made valid AND NOT zero (``spare_g111_inv0``,
``spare_g111_nor0`` and the group's buffer ``spare_g111_buf``, which drove
the seven functional loads of the stream's valid), and the straps of
revision bits 16 and 17 changed between the HI and LO outputs of their tie
cells. The valid register kept the scan input of the next register of its
chain as its one load, so every chain kept its order. Ten nets were routed
again on met1 to met3, and no cell was added, removed, moved or resized. A
layer-by-layer XOR of the GDS files of the two releases (KLayout's strmxor)
found differences in mcon, met1, via, met2, via2 and met3 alone, so release
2.2 is made with the base-layer masks of release 2.1 and six new masks.

Release 3.0 takes the change into its sources as register map revision 2,
and synthesis straps the revision from the RTL's constant. The ECO's
patches, scripts, sign-off configuration, view set and make targets are no
longer part of the project, and release 2.2 with its views and mask
comparison is built from its own commit (a0d3849).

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
