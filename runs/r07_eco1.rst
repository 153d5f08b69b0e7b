..
   ===========================================================================
   r07_eco1.rst : ECO 1 on the released layout
   ===========================================================================

==============================================
Run 07: ECO 1, the error read-back registers
==============================================

ECO 1 adds ``ERROR_I``, ``ERROR_Q`` and ``INFO.REVISION`` (register map
revision 1, Carnlough-TRK interface, section 3) to the routed layout of
release 1.0.1 as a functional ECO. The release's RTL, scripts and database
stay as they are; the RTL change is a patch applied to a copy
(Carnlough-TRK ECO 1 patches), and ``flow/scripts/eco1/eco1.tcl`` makes the
change on the release's routed database (``make eco1-gds eco1-def``). Its
sign-off configuration is ``signoff/carnlough_trk_eco1.toml``.

1. Estimate
===========

The estimate was made before the first ECO run, from the patch and the
release netlist. The goals of the ECO's sign-off configuration come from
it; this record was written after the runs.

==============================================  =========  =================================================
Part                                            Cells      Basis
==============================================  =========  =================================================
Registers                                       21         20 bits of the Q stored at an ``ERROR_I`` read
                                                           (clk_cfg), one result flag in the normalizer
                                                           (clk_core)
Gates                                           70         decode of the three new word indices, one
                                                           selection gate ahead of each of the 32 read data
                                                           register inputs, enables and the flag's logic
Repair buffers                                  170 at     repair of the new nets from the normalizer's
                                                most       result registers to the register file
Total added                                     261
Removed                                         0          the released read multiplexer stays
Nets rerouted                                   about 340  one new net for each added cell, and at most one
                                                           start net split or joined by each
==============================================  =========  =================================================

The goals are twice the estimate for the cells added (at most 522), no cell
removed, no start cell moved that the repair did not resize
(``cells_moved - cells_resized`` at most 0), and twice the estimate for the
nets rerouted (at most 680).

2. The ECO script
=================

The script runs on ``5_route.odb`` of the release, after its repair stage,
in a build folder of its own (``build/eco1``), and saves a database after
each step (``eco1_1_registers.odb`` to ``eco1_9_final.odb``):

1. Read the routed release with both corners' parasitics and its timing.
2. Add the 21 registers of the patched netlist that the release lacks, as
   scan registers, each on the clock leaf of the nearest register of its
   domain.
3. Copy their fan-in cones from the patched synthesis (33 gates).
4. Put a selection stage ahead of each D pin of the read data register,
   driven by the decode of the new word indices (37 gates); the released
   read multiplexer stays.
5. Append the new registers at the end of a chain of their own tree: 20
   clk_cfg registers to chain 7 and the clk_core flag to chain 3. Both
   chains already end in that tree, so no lock-up latch is needed.
6. Sweep dead gates (none).
7. Place the 91 new cells with every start cell locked, near the cells that
   they connect.
8. Route the 190 touched nets incrementally.
9. Extract, time and repair the touched paths, route and repair antennas,
   in rounds.
10. Put back fillers, connect supplies, time the final database.
11. Write the chain order and the summary line.

Then the release's own finishing stages fill the ECO's variant and write
its GDS and DEF.

3. Trials
=========

Every trial ran from the same start database; the layout steps are
deterministic at the fixed thread count. The intermediate scripts were not
kept in the repository; the committed script is the last one.

==  =====================================================  =========  =======  =====  ==================================================================
#   Repair of the touched paths                            Added      Resized  Moved  Result
==  =====================================================  =========  =======  =====  ==================================================================
1   release margins, repair cells legalized within 10 um   342                 13     start cells moved up to 440 um: legalization window set to 30 um and
                                                                                      five rows, and a resized cell that moved counted as moved
2   release margins                                        315        5        1      sign-off electrical failed: 0.818 ns slew at ``eco1_cell_22/B2``
                                                                                      (limit 0.75) on a 1.16 mm net of a repair buffer
3   release margins, new nets split above 700 um           778                        slew misses left (4)
4   release margins, new nets split above 1,000 um         491, 494                   slew misses left (4, 1)
5   release margins, split in the first round only         350                        sign-off slew 0.792 ns, failed
6   twice the slew margin, every net repairable            337        15       4      sign-off electrical and slack passed, but the repair resized start
                                                                                      cells of the correlator, aligner, matched filter and timing
                                                                                      recovery that the ECO does not touch
7   twice the slew margin on the ECO's nets only, rounds   369        10       3      sign-off electrical failed: 0.7545 ns at ``eco1_cell_20/B2`` on the
    until no miss without the margin                                                  net of a buffer that the last round added
8   as 7, rounds until a round changes no cell (kept)      397        10       3      electrical, slack and frozen passed
==  =====================================================  =========  =======  =====  ==================================================================

The release margins are those of the release's repair stage on the routed
layout (``flow/config.mk``): 0.05 ns of setup and hold, and a tenth of the
slew and load limits. The slew limit binds the long new nets, not timing:
in the kept run and in trials 2, 6 and 7 the script's setup and hold
figures equal the release's. The metal fill, added after the repair, raised
the slew of such a net by about a fifth at sign-off over the script's own
extraction, which a tenth does not cover. The script therefore repairs with
twice the release's slew and load margin, a fifth of the limit; setup and
hold margins are the release's. The request asked for the release's
margins, so this is a deviation, with the measured reason above. Every net
that the ECO did not touch is held during the repair (``setDoNotTouch``),
so the wider margin reaches no release net, and rounds go on until a round
changes no cell, four at most, so that the nets of buffers added in a round
are repaired with the margin too. The kept run used all four rounds; the
fourth resized two of the ECO's own buffers and added none.

4. Result
=========

The ECO script's summary line (``build/eco1/flow/objects/.../eco1.log``)::

    eco1: summary: 397 added, 0 removed, 10 resized, 3 moved, 519 nets rerouted,
    setup +0.336 -> +0.336 ns (ss), +0.866 -> +0.866 ns (ff), hold +0.344 -> +0.344 ns (ss),
    +0.087 -> +0.087 ns (ff), slew misses 0 -> 0

Its timing is the script's own on its extraction before fill, which is
pessimistic against sign-off's, as for the release's repair stage. The
sign-off command's figures of the ECO (``signoff run
signoff/carnlough_trk_eco1.toml`` in the working copy, this run) against
the estimate and the release (run 06):

=============================  ===========  ===========  ===========  =============
Figure                         Estimate     Goal         ECO 1        Release
=============================  ===========  ===========  ===========  =============
Cells added                    261          at most 522  397
  registers                    21                        21
  gates                        70                        70
  repair buffers               170 at most               306
Cells removed                  0            at most 0    0
Start cells resized                                      10
Start cells moved                           resized      3
Nets rerouted                  about 340    at most 680  597
Placed cells, without fill                               70,871       70,474
Cell area (um2)                                          752,279      748,554
Utilization                                              48.14%       48.05%
Wire length (um)                                         3,065,883    2,947,650
Power at the workload (mW)                               132.58       132.47
=============================  ===========  ===========  ===========  =============

The script counts 519 rerouted nets, the nets whose wires it destroyed and
routed again; sign-off counts 597, every net whose wiring differs from the
start, since the router also moved wires of neighbouring nets. The three
moved cells are resized ones (``cells_moved - cells_resized`` is -7): the
buffer ``rebuffer11426`` by 8.16 um and the result registers
``u_core.u_normalizer.result_i[1]`` and ``[4]`` by 0.46 um. The seven
others were resized in place: the old end of chain 3, the result registers
``result_i[0]``, ``[2]``, ``[3]`` and ``[5]``, and the buffers
``rebuffer737`` and ``rebuffer11420``. No start cell that the ECO and its
repair left unchanged moved. The repair buffers exceed the estimate by 136,
because the nets run up to 2 mm and are repaired with twice the slew
margin (section 3); the cells added stay within the goal.

5. Timing before and after
==========================

Worst slacks of the sign-off command, in ns, for release 1.0.1 (run 06)
and for ECO 1 (this run):

===========  ===============  ===============  ===============  ===============
Mode,        Setup,           Setup,           Hold,            Hold,
corner       release          ECO 1            release          ECO 1
===========  ===============  ===============  ===============  ===============
func ss      +0.616           +0.618           +0.477           +0.477
func ff      +0.880           +0.880           +0.127           +0.127
shift ss     +6.692           +6.692           +0.386           +0.390
shift ff     +10.982          +10.982          +0.106           +0.107
===========  ===============  ===============  ===============  ===============

At tt, setup is +0.831 (func) and +9.706 (shift) in both, and hold +0.239
(func, both) and +0.185 against +0.187 (shift). The project's clock report
on the ECO layout gives clk_core with clk_cfg a skew of 0.354 ns and an
insertion of 3.188 ns at ss (release 0.354 and 3.187), rx_fclk 0.215 and
1.763 ns (release 0.211 and 1.755), and the 42 lane edges within their
budget. The capture-cycle hold is +0.390 ns at ss and +0.107 ns at ff.

6. Frozen checks
================

The configuration's ``[frozen]`` table keeps ports, pins, pin order,
outline, placement and clock tree against the release's final DEF. Every
item passed:

==============  ==========================================================
Item            Result
==============  ==========================================================
ports           0 changes
pins            0 changes
pin_order       0 changes
outline         0 changes
placement       0 changes beyond the 3 moved cells that the except list
                names
clock_tree      0 changes beyond the 21 new sinks that it names
listed          every except name matches a change
==============  ==========================================================

The goals passed: cells_added 397 (at most 522), cells_removed 0 (at most
0), moved_beyond_resized -7 (at most 0), nets_rerouted 597 (at most 680).

The other checks of the same run: 30 passed, ``equiv`` open on its tool
item (section 8), ``record`` failed since the configuration had no row
yet, ``levels`` and ``faults`` not applicable (both faults are planted only
at a release). A run with ``--record`` of the function, size, layout and
timing groups and the frozen and goals checks (whose formula gives the
recorded ``moved_beyond_resized``) then wrote the ECO's row of
``runs/signoff.csv``. The
mutants of the patched design: 30 of 30 caught in the first draw, 19 of 20
in the control draw, whose survivor, mutant 94 (``!clear`` stuck at 1 in
the correlator), is proved to change no output (``make mutant-proofs`` on
the ECO). The
project's seven scripts passed on the ECO layout and its extraction
(``make signoff-project-eco1``): clocks, capture-hold, utilization (48.14%),
scan shift through the eight chains (9,212 registers), four-state on the
patched RTL and netlist, mutant proofs and scan-enable (9,213 scan
selects).

``make -j4 views-eco1`` built and checked the ECO's view set in 98 s:
layout, abstract, netlist, three SPEFs, six timing models, two SDC files
(six checks passed against the ECO's sign-off), the pin table, equal to
the committed one, and the scan chain view.

The clean clone of release 1.1 (commit fcf1f5b, Carnlough-TRK README,
Release 1.1) rebuilt the same ECO DEF (MD5 712d60aa...) and gave::

    SIGNOFF OPEN carnlough_trk_eco1 (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults
    7 passed, 0 failed

Its release run, ``signoff run signoff/carnlough_trk_eco1.toml --release``,
took 25 minutes and gave::

    SIGNOFF FAIL carnlough_trk_eco1 (not signed off): 31 passed; failed: equiv; not applicable: lock, levels

The one failed check is the equivalence proof's registers item, which a
release run may not leave open even with its ``tool:`` row. Both faults of
the ECO were caught there (``faults``, 2 of 2): ``live_q`` fails the bench,
and ``moved_select`` fails ``make scan-enable`` on the ECO layout.

7. Layout
=========

The block with the added cells in red (``runs/eco1_block.png``, drawn by
``make eco1-picture`` from the final DEFs of the release and the ECO), and
the changed region at the register file (``runs/eco1_region.png``), where
the 20 ``error_q_read`` registers and the selection stage sit:

.. image:: eco1_block.png

.. image:: eco1_region.png

The added cells fall in five clusters (``make eco1-picture`` prints them):
B (111 cells, the 20 clk_cfg registers and the selection stage) at the
register file and the read data register (x 509 to 673 um), A (190 cells,
with the result flag) at the normalizer's control (x 1,446 to 1,763 um), C
(84 repair buffers) at the normalizer's result registers on the north edge
(x 2,163 to 2,583 um), and D and E (12 repair buffers) on the long nets
between them. The result registers stand up to 2 mm from the read data
register, which is why the repair added more buffers than estimated.

8. Not checked
==============

- The sign-off command's equivalence proof leaves one register of 9,254
  undecided, ``u_core.u_carrier_recovery.product_qs[14]``, a product bit
  of the carrier unit that the ECO does not touch and that the patched
  synthesis built in another form than the release's. It stands in
  ``signoff/pending`` as a tool item, tried again with signoff 1.6d in this
  run with the same result. ``make eco1-equivalence`` proves the routed ECO
  netlist equal to the patched synthesis in its place. Because of that
  item, the release run of the ECO's configuration cannot pass
  (Carnlough-TRK README, Release 1.1).
- The ECO repairs with twice the release's slew and load margin (section
  3), where the request asked for the release's margins.
- An ``ERROR_I`` read within one clk_cfg cycle of ``rst_core_n`` falling
  is undefined by the specification, and the bench makes no check of it.
- Crosstalk, electromigration and density in windows were not checked, as
  for the release.
- The trial scripts of section 3 were not kept; their figures come from
  their own logs of the ECO script.
