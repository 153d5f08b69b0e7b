..
   ===========================================================================
   r10_eco2.rst : ECO 2 in metal only on release 2.1
   ===========================================================================

==========================================================
Run 10: ECO 2, results without sum power leave the stream
==========================================================

ECO 2 (release 2.2) keeps a result whose sum power is zero off the error
stream and sets the register map revision to 2 (Carnlough-TRK interface,
sections 2.3 and 3.1). It is made in metal alone on the final routed
database of release 2.1, after its repair stage and metal fill: every cell
of the base layers, fill and decap included, stays where it is, and the new
logic is made of spare cells that release 2.1 placed. The RTL, model, bench
and case changes are patches in ``eco/`` that make applies to a copy
(``build/eco2/src``); ``rtl/``, ``model/``, ``tb/`` and the release's
scripts are unchanged, and ``make`` still builds release 2.1 with the same
final DEF. The ECO's sign-off configuration is
``signoff/carnlough_trk_eco2.toml``.

1. Estimate
===========

The estimate was taken from release 2.1's database and sign-off before the
ECO script was written, and the goals of the configuration come from it.
The timing of the new cells was estimated on the edited database before
routing, with wires from the placement (``make eco2-estimate``).

The valid register ``u_core.u_normalizer.result_valid$_DFF_PN0_`` (an
sdfrtp_2 at 1381.8, 1251.2 um) drives net ``_1089_``: 79.3 um of wire to
seven gates of the stream unit (the enable and next-state logic that
synthesis made of the two gate enables, the hold logic of the 40 data bits,
err_tvalid, waiting and replace) and the scan input of the next register
of its chain. The zero-power register (sdfrtp_1 at 1544.7, 1251.2 um)
drives ``_1091_``: 67.0 um to a gate of the normalizer, an inv_6 repair
inverter toward STATUS, and the scan input of the next register.

The release's sign-off slack of every path through the two registers, by
mode and corner (``make eco2-paths``, release rows):

================================  ========  ========  ========  ========
Paths                             func ss   func ff   shift ss  shift ff
================================  ========  ========  ========  ========
From the valid, 81 ends, setup    +7.146    +11.243   +33.279   +37.376
From the valid, hold              +1.150    +0.314    +0.964    +0.276
From the flag, 3 ends, setup      +8.917    +11.602   +35.245   +37.975
From the flag, hold               +1.288    +0.358    +1.025    +0.319
Into the valid, setup             +10.719   +12.315   +36.852   +38.448
Into the valid, hold              +1.145    +0.327    +1.145    +0.327
Into the flag, setup              +10.930   +12.444   +37.064   +38.578
Into the flag, hold               +1.110    +0.250    +1.110    +0.250
================================  ========  ========  ========  ========

The nearest group to the valid's functional loads, by Manhattan distance
from their centre (1379.5, 1272.8) um, is ``spare_g111`` at (1442.6,
1240.3) um, 95.5 um away. The flag's net comes nearest that group at the
input of ``rebuffer533`` (87.8 um). The inverter's output behind it
(``net532``, 551.9 um long) passes closer but carries the complement and
would be routed again in full, so it is not used. The new logic is
valid AND NOT zero as an inverter, a NOR2 and the group's drive-4 buffer,
which takes over the seven loads (review finding M2).

=================  ==========  ============  ================  ==================  ===========  ==========
Cell               Distance    Output load   Liberty limit     Slew at ss, limit   Delay at ss  Goal
                                             at ss (ff)        0.75 ns
=================  ==========  ============  ================  ==================  ===========  ==========
inv_2 (inv0)       in group    5 fF          210 fF (434 fF)   0.067 ns            0.110 ns     used
nor2_2 (nor0)      in group    5 fF          86 fF (195 fF)    0.190 ns            0.184 ns     used
buf_4 (buf)        95.5 um     35 fF         353 fF (742 fF)   0.168 ns            0.354 ns     used
=================  ==========  ============  ================  ==================  ===========  ==========

The three cells add an estimated 0.65 ns at ss to the paths from the valid,
against +7.146 ns of slack, and hold only gains. No other choice of cells
was needed. The script would touch ten nets: the valid's and the flag's
nets, three new nets, the group's tie net and the four nets of revision
bits 16 and 17. The goals are therefore no cell added, removed, moved or
resized, and at most 20 nets rerouted.

2. The ECO script
=================

``make eco2-layout`` runs three steps on a copy of release 2.1's
``6_final.odb`` in ``build/eco2``, each writing a database or DEF:

1. ``flow/scripts/eco2/edit.tcl``: finds both registers by name, the
   group and the flag's point as above, clears the don't-touch mark of the
   three spare cells, the two revision tie cells, the group's tie net and
   the four revision nets (and fails on one that was not marked), cuts the
   used inputs from the tie net, wires the new logic, moves the seven loads
   to the buffer's output and leaves the scan load on the register
   (``eco2_1_logic.odb``), moves the reader of revision bit 16 from the HI
   output of its tie cell to the LO output and that of bit 17 from LO to HI,
   sets the marks again (``eco2_2_revision.odb``), and removes the old
   wires of the ten touched nets (``edited.odb``, ``edited.def``).
2. ``flow/scripts/eco2/route.tcl``: in a scratch session every other net
   is turned into special wiring shape by shape, so the router treats it as
   an obstacle that it never moves, and fill is taken off met1 to met3. The
   ten nets are routed globally and in detail on met1 to met3, with antennas
   mended by metal alone. The wiring of those nets is written out
   (``routed_nets.def``).
3. ``flow/scripts/eco2/splice.py`` puts that wiring into the edited DEF in
   place of the ten nets' entries and takes the fill of met1 to met3 off,
   and ``flow/scripts/eco2/finish.tcl`` reads it, marks the spare cells,
   their tie nets and the revision cells and nets don't-touch again, makes
   the fill of met1 to met3 with the release's rules and writes
   ``6_final.odb``, ``6_final.def`` and ``6_final.v``. The release's stream
   step then writes the GDS.

The script's log names the cells and nets::

    eco2: group spare_g111 at (1442.6, 1240.3) um, 95.5 um from the loads
    eco2: zero-power flag taken from _1091_, 87.8 um from spare_g111
    eco2: don't-touch set again on 5 cells and 5 nets
    eco2: summary: group spare_g111, spare cells spare_g111_inv0 spare_g111_nor0 spare_g111_buf, 7 loads moved, 10 nets touched: ...
    eco2_route: 79342 nets held as special wiring, 1231735 shapes
    eco2_route: summary: 10 nets routed on met1 to met3, no violation
    eco2_finish: fill on met4: 210072 before, 210072 after

The three steps take about 30 s. A second run from the same start gave the
same final DEF. The used spare cells and the net on each pin are committed
in ``eco/spare_cells.tsv``, which the build compares with the script's own
list.

3. Result
=========

The layout against the estimate and release 2.1 (run 09), from the ECO's
runs in the working copy, whose final DEF (MD5 4a479e0f...) both clean
clones of section 6 rebuilt; the block's slacks, power, synthesized cells
and the frozen check's figures were read again from the sign-off report of
the release commit's clone:

====================================  ================  ==========================  =======================
Figure                                Estimate, goal    ECO 2                       Release 2.1
====================================  ================  ==========================  =======================
Spare cells used                      3                 3, no diode
Cells added, removed, moved, resized  0, at most 0      0, 0, 0, 0
Nets rerouted                         10, at most 20    11 (sign-off), 10 (script)
Wire of the touched nets                                440 um                      202 um (seven old nets)
Added delay, valid to loads, ss       0.65 ns           0.63 ns
Slew at the buffer, ss / ff           0.168 / 0.079 ns  0.177 / 0.076 ns
Slew at the flag register, ss                           0.652 ns                    limit 0.75 ns
Setup from the valid, func ss                           +6.514 ns                   +7.146 ns
Setup from the flag, func ss                            +6.153 ns                   +8.917 ns
Hold from the valid, func ff                            +0.496 ns                   +0.314 ns
Hold from the valid, shift ff                           +0.260 ns                   +0.276 ns
Setup, func ss / ff                                     +0.502 / +0.883 ns          +0.502 / +0.883 ns
Hold, func ss / ff                                      +0.417 / +0.116 ns          +0.417 / +0.116 ns
Setup, shift ss / ff                                    +5.511 / +10.557 ns         +5.511 / +10.557 ns
Hold, shift ss / ff                                     +0.529 / +0.116 ns          +0.529 / +0.116 ns
Power at the workload                                   109.28 mW                   109.28 mW
Synthesized cells (files.synth)                         58,801                      57,730
====================================  ================  ==========================  =======================

The block's worst slacks are those of release 2.1 in every mode and corner,
since the changed paths keep more than 6 ns of setup and 0.26 ns of hold.
The flag's net grew from 67 to 157 um, which brings the flag register's
slew at ss to 0.652 ns, the highest of the change and within the limit.
The resynthesized patched RTL has 1,071 more cells than release 2.1's
netlist: synthesis takes other choices across the stream and register file
for the changed term and constant. Equivalence holds the ECO's netlist to
it register by register.

The sign-off's ``nets_rerouted`` reads 11, while the script routed ten nets
and a comparison of the two final DEFs finds ten NETS entries that differ
(three new nets, seven changed). The check does not list its nets, so the
eleventh was not identified. The DEFs that the check writes from the two
databases (its ``frozen`` folder in the release clone's sign-off) also
differ in those ten NETS entries and in no SPECIALNETS entry. It stays
within the goal.

The ``[frozen]`` check, started from release 2.1's final DEF::

    PASS  frozen  11 of 11 items passed
      ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
      layer/via3, layer/met4, layer/via4, layer/met5: 0 changes
      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

4. Masks
========

``make eco2-masks`` compares the GDS files of release 2.1 and ECO 2 layer by
layer (KLayout's strmxor, in hierarchical mode). The layers that differ are
the masks that the change needs:

=========  ==============================  ==========
Mask       GDS layers that differ          Shapes
=========  ==============================  ==========
mcon       67/44                                   19
met1       68/20                                  228
via        68/44                                   49
met2       41/28, 69/20                           419
via2       69/44                                   34
met3       34/28, 70/20                            78
=========  ==============================  ==========

No base layer (wells, diffusion, poly, implants, licon, li1) and none of
via3, met4, via4 and met5 differs. The met1 fill came out as the release
has it, and 60 shapes of met2 fill and 20 of met3 fill differ around the
new wires. The check fails on a summary in which li1
differs (``make eco2-masks-bad``).

5. Picture
==========

.. image:: eco2_region.png

The changed region (212 x 73 um), cells as outlines without the fill and
decap: the three used cells of ``spare_g111`` marked, and the five changed
nets of the logic highlighted, from the valid and flag registers to the
group and from the buffer to the seven loads on the left. The revision
straps lie about 930 um to the west, beside the register file's read logic.

6. Sign-off and checks
======================

A clean clone of commit 3a34cda (the release commit a0d3849 without the
fix of the DEF edit that plants the fault ``eco2_moved_decap``), built
into an empty folder, ran ``make signoff`` (release 2.1, then the ECO, its sign-off and ``make
signoff-project-eco2``), ``make -j4 views`` and ``signoff run
signoff/carnlough_trk_eco2.toml --release``; a first clean clone, of
e36727e, ran the ECO's ``--record`` run that wrote the rows of
``runs/signoff.csv`` which the release commit adds, and release 2.1's
``--release`` run. The ECO's first ``--release`` run, at 3a34cda, failed
on that fault's build (the edit did not find the decap cell, whose
placement follows ``+ SOURCE DIST``); the clone, brought to a0d3849, ran
it again. The README's release section lists each verdict and
time; the verdict lines of the release clone::

    SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels
    8 passed, 0 failed
    SIGNOFF PASS carnlough_trk_eco2: 31 passed; not applicable: lock, levels, faults
    8 passed, 0 failed
    SIGNOFF PASS carnlough_trk_eco2: 32 passed; not applicable: lock, levels

The project's
scripts ran on the ECO's DEF, database, netlist and the parasitics of its
sign-off run:

- ``revision``: the copy's script reads revision 2 from the patched RTL and
  finds bit 16 on LO and bit 17 on HI of their tie cells.
- ``utilization``: the floorplan check with ``SPARE_USED`` accepts the
  seven listed pins of the three used cells as listed and every other spare
  input on its tie net; it fails on a copy with ``spare_g111_nand0/A`` cut
  from its tie net (``make eco2-floorplan-bad``).
- ``fourstate``: the patched four-state bench on the netlist written from
  the ECO's database passes, 2,012 gate enables checked, INFO reading 2
  after every reset; on release 2.1's routed netlist it fails on INFO
  (``make eco2-fourstate-bad``). On a routed netlist each chain ends on a
  data register without a reset, so ``scan_out`` is unknown in operation
  until a shift: the bench leaves it out there (``ROUTED_NETLIST``) and the
  scan shift run checks it.
- ``mutant-proofs``: the 41 tasks on the patched copy, with the revision
  proof claiming 2 and its task claiming 1 failing.
- ``clocks``, ``capture-hold``, ``scan_shift``, ``scan-enable`` as for the
  release.

The bench's zero-power runs ``zero_idle``, ``zero_offered``,
``zero_waiting`` and ``zero_taken`` pass on the patched copy and each fails
on release 2.1's RTL (``make eco-bench-bad``)::

    zero_idle: result 1 taken in cycle 5404: 0x7ffff7ffff (I 524287, Q 524287), expected 0x05f110bcdc
    zero_offered: read 4 of 0x04 at cfg edge 2840: 0x0000000f, expected 0x00000007
    zero_waiting: read 5 of 0x28 at cfg edge 5402: 0x00000002, expected 0x00000001
    zero_taken: result 1 taken in cycle 5404: 0x7ffff7ffff ...

The mutants of the patched design (the sign-off's draw of 50): 29 of 30
over all modules and 16 of 20 in control logic caught. The survivors are
release 2.1's survivors 7, 92, 95, 105 and 110 under the new draw's
numbers (7, 93, 96, 106, 111), each proved to change no output by the
project's mutant proofs, which pass on the patched copy.

7. Not checked
==============

- The eleventh net of the sign-off's ``nets_rerouted`` count was not
  identified (section 3).
- The mutant proofs' flag models are those of release 2.1; they were run on
  the patched copy but not extended to the new term, which the bench's
  zero-power runs and the equivalence of the layout with the resynthesized
  RTL cover.
- The four-state run on the routed netlist does not check ``scan_out``.
- Timing, power and IR figures through the SRAMs rest on their typical view
  and are estimates, as for the release.
