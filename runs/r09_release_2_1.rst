..
   ===========================================================================
   r09_release_2_1.rst : spare cells, revision tie cells and release 2.1
   ===========================================================================

==============================================
Run 09: release 2.1
==============================================

Release 2.1 lays release 2.0 out again so that a later change of a few
gates can be made in metal alone. It adds 139 groups of spare cells, puts
the bits of ``INFO.REVISION`` on tie cells of their own and fills the free
sites with decap cells (Carnlough-TRK specification, sections 7.5 to 7.7).
Function, register map (revision 1), clocks, pins and outline are those of
release 2.0.

1. RTL and synthesis
====================

``INFO.REVISION`` was a constant in the read multiplexer. It now comes from
``revision_ties``, a wrapper of one ``sky130_fd_sc_hd__conb_1`` per bit,
with the cells and their nets marked don't-touch in the source. Synthesis
keeps the eight cells, and the tie nets drive the read multiplexer of
``s_axil_rdata[16..23]``. The floorplan stage marks the cells and nets
don't-touch in the layout, before the flow hands constant pins to new tie
cells, and the placement stage fixes each cell at the middle of its readers
after global placement. The change moved synthesis as a whole: 57,736 cells
by synthesis's own count against 58,242 for the release 2.0 sources (57,730
and 58,236 by the sign-off count), with the same 9,259 registers. No other
RTL changed.

The revision check of the placed netlist finds the eight cells, and from the
used output of each follows the tie net through logic to the D pin of its
read data register and to nothing else::

    revision_check: ok   bit 7: u_cfg.u_revision.g_bit[7].u_tie/LO reaches u_cfg.s_axil_rdata[23]$_DFFE_PP_/D alone
    revision_check: PASS, 8 tie cells give revision 1 on INFO[23:16]

On a copy with the cells removed and their readers tied to other tie cells,
as a folded netlist would be, it fails with ``FAIL 0 tie cells match``
(CI step ``revision-bad``, sign-off fault ``folded_revision``).

2. Placed trials with the spare grid
====================================

The spare groups were placed at the tap stage of the first trial, and the
trial was taken through the clock tree. Insertion and skew of clk_core with
clk_cfg are the clock script's at ss on the tree stage's database, with
wires estimated from the placement, as in run 08.

===================================================  =========  =========  ====================
Trial (tree stage, estimated wires, ss)              Insertion  Skew       Line target
===================================================  =========  =========  ====================
Release 2.0 tree stage, for reference                3.444 ns   0.314 ns   3.085 ns
Spare grid, trunk clusters as in release 2.0         3.815 ns   0.351 ns   3.430 ns
Clusters over 1.5 times 120 sinks split              3.604 ns   0.409 ns   3.168 ns
Clusters over 1.2 times 120 sinks split              3.459 ns   0.315 ns   3.104 ns
Clusters of 100 sinks, split at 1.5 times            3.599 ns   0.404 ns   3.173 ns
===================================================  =========  =========  ====================

The first trial missed the 3.5 ns limit by 0.32 ns. The new placement left
the trunk's k-means clusters uneven (32 to 282 direct sinks against at most
235 in release 2.0), and the large clusters grew a tree level deeper, which
set the line target that the balance step pads every other line to. Splitting
every cluster above 1.2 times the size of 120 kept each tree at two levels
and brought the tree stage back to release 2.0's figure. The cost is 18 more
lines from the clk_core root (42 in all), which shows in the power (section
3). Smaller clusters alone did not help. The placed timing of the kept trial
was -0.034 ns setup and +0.077 ns hold at detailed placement (ideal
clocks), and +0.469 ns and +0.150 ns at the tree stage (flow's own timing).

The floorplan utilization with the spare cells is 45.71% by the floorplan
check on the placed layout, of which the 17,652 um2 of spare cells make
0.42 point.

3. Layout and result against release 2.0
========================================

The first full layout of release 2.1 failed sign-off on slew: the SRAM
input ``din0[3]`` of lane 2 read 2.916 ns at ss, and its buffer 119 fF
against 81.5 fF. The decap cells are core cells to the database, so the
repair stage's ``remove_fillers`` left them in place, and the diode that the
stage puts beside each SRAM input found no free site near its pin. Placement
legalisation moved it 480 um, to the far side of the macro. The stage now
takes out the decap and fill cells by name before repair and fills again
after, and fixes each diode on the free site nearest its pin; it then ends
with no slew or load miss::

    eco: summary: setup +0.218 -> +0.219 ns, hold +0.119 -> +0.119 ns, slew misses 0 -> 0, 193 added, 0 resized, 162 nets rerouted

The figures below compare release 2.0 (run 08, the clean clone of commit
ba819e1) with release 2.1 (run 09, the clean clone's ``make signoff`` of
commit 76e1747, whose final DEF equals the working copy's). Slacks are the
sign-off figures of each mode and corner, which include the recovery and
removal checks of the resets. Cells by kind are counted in the final DEF by
``scripts/cell_kinds.py``.

=====================================  ==================  ==================
Figure                                 Release 2.0         Release 2.1
=====================================  ==================  ==================
Cells after synthesis                  58,236              57,730
Logic cells placed                     73,498              72,976
Spare cells                            0                   2,043 (17,652 um2)
Revision tie cells                     0                   8 (30 um2)
Decap cells                            0                   161,166 (1,856,205 um2)
Fill cells                             272,294             30,666 (50,672 um2)
Tap cells                              36,660              36,660
Cell area (logic, spare, revision)     769,871 um2         782,239 um2
Utilization, floorplan                 45.5%               45.7%
Utilization, routed                    48.56%              48.85%
Setup, func ss / ff                    +0.630 / +0.884 ns  +0.502 / +0.883 ns
Hold, func ss / ff                     +0.594 / +0.132 ns  +0.417 / +0.116 ns
Setup, shift ss / ff                   +5.194 / +10.417    +5.511 / +10.557
Hold, shift ss / ff                    +0.563 / +0.118 ns  +0.529 / +0.116 ns
clk_core with clk_cfg, ss              0.329 ns skew,      0.375 ns skew,
                                       3.316 ns insertion  3.345 ns insertion
rx_fclk, ss                            0.256 ns skew,      0.194 ns skew,
                                       1.818 ns insertion  1.765 ns insertion
Lane setup over 42 edges, ss and ff    +0.630 to +0.938    +0.627 to +0.941
Lane hold over 42 edges, ss and ff     +0.983 to +1.186    +0.981 to +1.186
Lane skew, ss / ff                     -0.205 to -0.020 /  -0.207 to -0.019 /
                                       -0.092 to -0.011    -0.094 to -0.008
Power at the workload                  105.12 mW           109.28 mW
Wire length                            3.095 m             3.150 m
IR drop, VDD                           0.034%              0.034%
Bench cycles (workload), input rate    14,314, 60.0 MSps   14,314, 60.0 MSps
=====================================  ==================  ==================

Power stays below the release 2.0 goal of 119.48 mW. The table splits it by
cell kind, from the two runs' instance power tables at the workload
(``scripts/power_units.py``). The clock buffers rose by 3.67 mW with the 18
lines that the split clusters added, and the gates by 1.46 mW. The spare
cells draw leakage only, and the decap cells add none that the power check
reports apart from other logic, which fell by 1.05 mW with the smaller
netlist.

===================  ===========  ==========  ===========
Cells                Before (mW)  After (mW)  Change (mW)
===================  ===========  ==========  ===========
registers            17.30        17.39       +0.09
clock gates          8.74         10.20       +1.46
clock buffers        13.79        17.46       +3.67
other logic          24.30        23.25       -1.05
SRAMs                16.98        16.98       +0.00
SRAMs, fixed figure  24.00        24.00       +0.00
all                  105.12       109.28      +4.16
===================  ===========  ==========  ===========

The metal density, from the kit's density deck on the filled GDS, is given
below. The deck requires at least 40% of each layer clear over the whole die,
and both layouts pass. The li1 density rose with the decap cells, whose
li1 covers most of their area.

=====  ==========================  ==========================
Layer  Release 2.0 metal, clear    Release 2.1 metal, clear
=====  ==========================  ==========================
li1    16.1%, 83.9%                52.3%, 47.7%
met1   23.0%, 77.0%                23.0%, 77.0%
met2   18.2%, 81.8%                17.4%, 82.6%
met3   15.7%, 84.3%                15.4%, 84.6%
met4   22.1%, 77.9%                22.2%, 77.8%
met5   11.5%, 88.5%                11.5%, 88.5%
=====  ==========================  ==========================

The spare grid, as the floorplan check reads it on the routed DEF of the
release run::

    check_floorplan: ok   spares: 133 grid and 6 channel groups, 2043 cells, inputs tied, 272 clock pins on tie nets, outputs open, off the chains
    check_floorplan: ok   spare-place: every spare cell fixed, out of the halos and the lane capture zone, channel groups in the middle channel
    check_floorplan: ok   spare-reach: 72321 logic cells within 139.6 um of a group (u_core.u_diff_align._11725_ to spare_g120), bound 150 um
    check_floorplan: ok   spare-reach: 48 SRAM read registers within 101.2 um of a group (u_core.u_delay_line.read_word[31]$_DFF_P_ to spare_c3), bound 110 um
    check_floorplan:      spare-reach: 410 logic cells in the SRAM block, reported alone, farthest 757.1 um (rebuffer14354 to spare_c2)
    check_floorplan: ok   revision-cells: 8 revision tie cells fixed

The 410 cells in the SRAM block are buffers, inverters, tie cells and
diodes in the channels between the macros and along the core edges, which
the grid leaves out by design. They are out of the grid's reach and are
listed as an open point. The CI flow check on the placed layout exempts
the 272 clock and data pins of the spare flip-flops, and fails on a spare
flip-flop moved onto a live clock net and on a capture register whose clock
a new tie cell holds (CI step ``flow-checks-bad``).

The layout picture is ``r09_layout.png`` beside this record.

4. Bench and mutants
====================

The top-level bench is no longer locked. Two runs, ``idle_cfg`` and
``idle_both``, follow the ``limits`` and ``skew1000`` cases. Each holds the
idle AXI4-Lite lines (every valid low) on each RW address in turn, with every
strobe set and the data the inverse of the register's reset value, across a
release of ``rst_cfg_n`` alone or of both resets, at release phases of 3 to
24 ns after a clk_cfg edge. It then reads every RW register back at its
reset value, and ends with 24 releases on random lines. A run takes 39
releases and 560 checked reads. With the release 2.0 survivor 103 planted
by hand (``s_axil_awready`` stuck at 1 in the settings write), both runs
fail::

    BENCH FAIL idle_cfg: idle lines on 0x1c: register 0x1c reads 0x0009dfff, expected its reset value 0x00062000

and the sign-off mutants run counts 103 as caught. Fault ``idle_write``
plants the same change.

The sign-off mutants check draws the same 50 mutants as in release 2.0
(29 of 30 over all modules caught, 15 of 20 in control logic). The
survivors are proved to change no output by ``make mutant-proofs`` (41
tasks, each with a broken variant that must fail, under 4 minutes):

========  =================================================  ====================================================
Mutant    Change                                             Proof
========  =================================================  ====================================================
95        correlator ``!clear`` stuck at 1 in the result     unbounded (abc pdr), and k-induction at depth 96,
          load                                               as in release 2.0
92        aligner partial-product clock enable stuck at 1    aligner miter by k-induction (depth 2); correlator
                                                             flag model, unbounded (abc pdr)
7         slicer fold bank enable without its in-reset term  carrier flag model, unbounded; decision queue
                                                             fields by k-induction (4 steps); aligner and
                                                             correlator flag models, unbounded
110       derotator clock enable stuck at 1                  as 7
116       decision bank enable without its in-reset term     as 7
105       matched filter ``out_index`` not reset             index flag model, unbounded; then as 7
========  =================================================  ====================================================

A flag model holds one copy of a unit and a flag beside each bank of data
registers. The flag marks a bank that may differ between the RTL and the
mutant, is clocked by the bank's own gate and takes the flags of what the
bank loads. Each step shows that the difference stays behind a low valid
bit, and the next step assumes that result. Which bank reads which was taken
from the RTL by hand, and the steps are joined by their stated assumptions
rather than in one run. The SRAM is assumed to neither write nor change its
read data while it is deselected, and the scan inputs are held at 0.

Coverage by the sign-off check is 99.36% of lines (770 of 775) and 95.86% of
branches (301 of 314), against 99.2% and 95.5% in release 2.0. The
four-state bench reads INFO after every reset release and finds it known
and equal to the release's value on the RTL and the synthesized netlist; on
a netlist copy whose first revision tie cell drives nothing it reports
``unknown INFO`` (target ``fourstate_open_tie``).

5. Release runs
===============

Release 2.1 is commit 76e1747. A clean clone of it was built into an empty
build folder, one sign-off run at a time, and CI ran on a second clean
clone beside ``make signoff``:

==========================================  ==========================================================  ========
Step                                        Result                                                      Time
==========================================  ==========================================================  ========
``make signoff``                            ``SIGNOFF PASS carnlough_trk: 31 passed; not applicable:    47 min
                                            lock, frozen, levels``, project scripts 8 passed, final
                                            DEF equal to the working copy's (MD5 d582bf03...)
``make -j4 views``                          every view built and checked, six SDC checks passed         1.7 min
``signoff run ... --release``               ``SIGNOFF PASS carnlough_trk: 31 passed; not applicable:    39 min
                                            lock, frozen, levels``, 15 of 15 faults caught
``.ci/run`` (second clone, empty HOME)      15 passed, 0 failed                                         11.4 min
==========================================  ==========================================================  ========

The first clean clone of the release's sources failed CI at the periphery
lint: Verilator took the tie cell model's pull primitives for no driver and
flagged the open output of each revision bit. Both are waived by name in
the lint configuration, and the release commit carries the waiver.

``make views`` on the layout of this run built and checked every view: the
six SDC checks passed with the 272 spare register pins accepted, and the
new physical netlist (every placed cell with its supply pins) holds each
cell as often as the DEF (72,990 logic, revision and SRAM cells, 2,043
spare, 161,166 decap, 30,666 fill, 36,660 tap). ``make views-bad`` saw the
SDC check fail on a spare flip-flop on a live clock and on a tied non-spare
register, and the physical netlist check fail on a netlist without one
decap cell.

Every figure of the tables of section 3 and of the README's targets was
read again from the reports of this run (the sign-off command's report and
the project's logs beside it), and the floorplan utilization from the CI
clone's floorplan check. Five did not match and are corrected above. The
project's clock report of the release DEF reads::

    clk_core+clk_cfg    8781     2.970     3.345   0.375   0.700     3.345   3.500  pass

where the first version of this record gave 0.359 ns skew and 3.343 ns
insertion. These figures were written into the release commit before the
clean-clone run and no kept report reads them, so their source could not be
confirmed, but the likely one is the project's clock report of the first
full layout of section 3, which ran before the repair stage was changed and
was overwritten by the later runs. The hold slack of func at ss and the
setup slacks of shift were those of the hold and setup checks alone
(+0.559, +6.066 and +11.024 ns), while the release 2.0 column gives the
sign-off figures. Those also hold the checks of the asynchronous resets,
which set them here, with the removal check of ``u_cfg.coef[3][5]`` at ss
(+0.417 ns) and the recovery check of ``amp_moved[2]`` from ``rst_core_n``
in shift (+5.511 ns at ss, +10.557 ns at ff). The reach lines of the
floorplan check in section 3 had come from an earlier layout (72,320 and
407 cells) and are now those of this run.

6. Equivalence with the RTL
===========================

The sign-off comparison of the final netlist with the RTL passed in both
sign-off runs of this release with the same note. The release run gives::

    PASS  rtl          7 of 7 items passed, 835 s
            note: not a full proof: 2052 of 28048 compare points rest on 20000 random cycles (u_cfg.s_axil_rdata[0], u_cfg.s_axil_rdata[2], u_cfg.s_axil_rdata[4] and 2049 more)

The 28,048 points are the 82 compared outputs, the 204 SRAM inputs and the
next state, clock and reset of each of 9,254 registers. Every output, SRAM
input, clock and reset is proved, and 7,202 of the next states. The other
2,052 next states rest on 64 random runs of 20,000 cycles, which found no
difference. The check's ``points.txt`` lists them, and the table groups
them by unit.

==========================================  ======
Registers left to the random runs           Points
==========================================  ======
read data register, bits 0, 2, 4 and 6      4
matched filter, products and outputs        588
timing recovery, interpolators, detector    379
carrier recovery and amplitude tracker      424
aligner, interpolators and products         425
correlator, partial products                232
all                                         2,052
==========================================  ======

Apart from the four read data bits, every one of them is a product, a
partial product, a square or an interpolator stage. The project's own
proofs cover them as the table gives.

========================  ==================================================  ============================================
Proof                     What it compares                                    The 2,052 points
========================  ==================================================  ============================================
sign-off ``equiv``        final netlist with the synthesized netlist, every   none against the RTL, since the same points
                          register paired, 9,259 of 9,259 proved              stay open between that netlist and the RTL
``make equivalence``      placed netlist (chains stitched, before the clock   all, through what they do at the outputs
                          tree and repair) with a reference that synthesis    and SRAM inputs of the placed netlist, but
                          reads from the RTL, at the 82 outputs and 204 SRAM  no next state by itself
                          inputs, registers not paired, each start state of
                          the netlist matched by one of the reference,
                          ``scan_en`` at 0 and ``scan_out`` left out. It
                          passed as the CI step ``equivalence`` and as the
                          clean run of fault ``changed_gate``.
``make mutant-proofs``    RTL with mutated copies of the RTL, RTL             none, since no task reads a netlist
                          invariants, and models of the clock gate and tie
                          cells (41 tasks)
========================  ==================================================  ============================================

No proof joins the placed netlist to the synthesized or the final one, so
on the signed-off netlist the 2,052 points rest on the random runs and on
the gate-level bench, whose twelve runs passed on the synthesized and the
final netlist from four start states each. This holds for the read data
bits too, because ``revision_read.sby`` proves only ``INFO[23:16]``, and on
the RTL.
