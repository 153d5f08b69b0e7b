..
   ===========================================================================
   r06_release_1_0_1.rst : sign-off time, metal density, scan select fault
   ===========================================================================

==============================================
Run 06: release 1.0.1
==============================================

Release 1.0 did not sign off when it was rebuilt on another machine of the
same kind: the three functional timing runs of the sign-off command passed
its 60-minute limit, and with them every timing check failed. Release 1.0.1
removes the cause in the functional constraints, runs the kit's metal
density rules on the filled block and registers the scan select check as a
sign-off fault. The RTL and the layout did not change: the release rebuild
below wrote the same final DEF, byte for byte, as the build of release 1.0.

1. Functional timing time
=========================

In run 05 each functional timing run of the sign-off command took 33 to 35
minutes on this machine, against 1.5 minutes for each shift run. The
functional SDC bounded the paths into the 9,192 scan data pins by
``set_max_delay`` and ``set_false_path -hold`` from the three functional
clocks to the pin list. The cause was found by timing the run's own script
on the release layout at ss with the SDC written four ways:

=====================================================  ==========  ======================================
Functional SDC                                         Run time    Result
=====================================================  ==========  ======================================
as released (from the clocks to the pins)              33 min      run 05 sign-off, func ss
without the two exceptions                             68 s        9,183 more hold and setup end points
bound from the pins alone (``-to`` only)               65 s        every slack and fact equal to run 05's
scan data checks disabled on the scan cells            70 s        the 9,183 scan data end points gone
=====================================================  ==========  ======================================

An exception that starts from clocks is carried as a state in the arrival
of every path that those clocks launch, so every arrival in the design
exists twice or more, and the per-register stage of the run, which reads
the arrivals at each clock pin, slowed by the same factor. In operation
every path into a scan data pin starts at a functional clock, since
``scan_in`` is held at 0, so the bound from the pins alone covers the same
paths with the same bound. The facts file of that run had the same 94,797
lines as run 05's, apart from the SDC file name. The functional mode now
writes the bound that way. The place-and-route flow, where scan_clk also
reaches the scan data pins and must stay fully timed, keeps the bound from
the functional clocks, so the layout is unchanged. The scan select check
(below) is the proof that no scan register reads its scan data pin in
operation.

The timing runs of the release rebuild:

=====================  ===============  ===============
Run                    Run 05 (s)       Run 06 (s)
=====================  ===============  ===============
func ss                1,981            88
func tt                2,081            80
func ff                2,024            91
shift ss               91               88
shift tt               79               88
shift ff               98               98
=====================  ===============  ===============

2. Metal density
================

``[decks] density = true`` runs the kit's density deck after fill. It
takes each layer with its fill over the whole die and requires at least 40%
clear area. Every layer passed with no marker (sign-off drc, run 06)::

    li1_ca_density is 0.8418000237864869
    m1_ca_density is 0.7735621114963672
    m2_ca_density is 0.8226471145053906
    m3_ca_density is 0.8467215560608536
    m4_ca_density is 0.7777432722641676
    m5_ca_density is 0.8849499037713584

That is 15.8% metal on li1, 22.6% on met1, 17.7% on met2, 15.3% on met3,
22.2% on met4 and 11.5% on met5. The deck has no minimum and no windows,
which the sign-off command notes.

3. Scan select fault
====================

The fault ``moved_select`` moves the scan select of one scan register from
the scan_en tree to the output of a NAND2 in the routed DEF, and ``make
scan-enable`` must then fail::

    move_select: u_capture.word\[0\]$_DFF_P_/SCE on _1173_
    scan_enable_check: FAIL u_capture.word\[0\]$_DFF_P_/SCE comes from cell _1464_ (sky130_fd_sc_hd__nand2_1) with 0 inversions
    scan_enable_check: FAIL, 1 of 9192 scan selects do not follow scan_en

4. Release rebuild
==================

A clean clone of commit b392d73, built into an empty build folder, one run
at a time. ``make signoff`` took 38.5 minutes: 5 minutes of layout stages, 27
of the sign-off command and 7 of the project's scripts::

    SIGNOFF PASS carnlough_trk: 32 passed; not applicable: frozen, levels
    7 passed, 0 failed

The time of each check, as the sign-off command gave it in that run (the
checks of a group run side by side, so a group's checks share its time):

================  ========  ================  ========  ================  ========
Check             s         Check             s         Check             s
================  ========  ================  ========  ================  ========
design            2         crossings         122       lvs               901
bench             15        placement         177       corners           237
coverage          19        macros            178       parasitics        234
mutants           200       grid              144       slack             237
gatesim           359       routing           485       clocks            349
size              15        antenna           161       electrical        234
equiv             194       power             444       sdc               349
rtl               765       ir                533       constrained       348
structure         48        drc               1,487     exceptions        349
faults            111       goals, record     0
================  ========  ================  ========  ================  ========

The longest single tool run was the main DRC deck, 17 minutes of the 90
that the command allows it. Each timing run took at most 98 s of its 60
minutes, and the layout extraction of LVS 6.3 minutes of its 60. The
figures of the run equal run 05's (record check 17 of 17 passed), so
``signoff.csv`` was not recorded again.

The same clean clone then gave, one run at a time:

- ``signoff run signoff/carnlough_trk.toml --release``: ``SIGNOFF PASS
  carnlough_trk: 32 passed; not applicable: frozen, levels``, the ten
  registered faults caught, exit 0 after 31 minutes.
- ``.ci/run`` in a separate clone of the same commit, with an empty
  environment: 11 passed, 0 failed, 9 minutes.

The machine restarted while ``make -j4 views`` ran on that clone, so a
new clean clone of commit b392d73 was built once more into an empty build
folder on the same machine. ``make signoff`` wrote the same final DEF
(MD5 2125b8dd...) and gave, after 41 minutes (the main DRC deck 27 of
them)::

    SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels
    7 passed, 0 failed

The lock check was not applicable there, because the clone has no locked
limits beside it ("nothing was compared"); in the working copy ``signoff
lock`` gives ``LOCK PASS``. ``make -j4 views`` then built and checked every
view in 91 s: the layout, abstract, netlist, three SPEFs, six timing models
with the lane window on the functional ones, the two SDC files (each
within the allowed distance of sign-off at ss, tt and ff, six checks
passed), the pin table and the scan chain view. In run 05 the views took
13 minutes; the functional SDC's new bound (section 1) also sped up the
views' timing runs.

5. Not checked
==============

Density in windows, crosstalk and electromigration were not checked. The
time-outs above are those of the sign-off command's tool runs as its own
messages and settings give them; no run was made on a slower machine.
