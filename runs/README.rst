..
   ===========================================================================
   README.rst : table of the runs of Carnlough-TRK
   ===========================================================================

==============
Run records
==============

Each run that decided something has a record beside this file. The table
gives the figures of each run at the stage it reached. Timing is the flow's
own at placement and routing, and the sign-off command's in the sign-off
rows; setup is at ss and hold at ff, both in ns.

=====  ==========================  ========  ======  ======  =========  =====  ==========  ===================
Run    Stage reached               WNS       TNS     Hold    Overflow   DRC    Cells       Area, utilization
=====  ==========================  ========  ======  ======  =========  =====  ==========  ===================
01     synthesis, MF_TAPS 9        -3.77     -5031                             63,418      1,838,079 um2
01     synthesis, MF_TAPS 7        -3.01     -3528                             57,489      1,823,965 um2
02     detailed placement          -0.01     small           0.097             67,539      47.5%
03     GDS, stock clock tree       +0.648    0       +0.129  0          0                  47.9%
03     sign-off on that GDS        +0.798    0       +0.135             0      69,364      741,402 um2, 47.9%
03     GDS, 20% slew margin        +0.712    0       +0.138  0          0                  48.0%
04     GDS, project clock trees    +0.37     0                          0                  48.05%
04     sign-off, SIGNOFF PASS      +0.616    0       +0.106             0      70,474      748,554 um2, 48.05%
05     GDS, repair stage           +0.336    0       +0.087  0          0                  48.05%
05     sign-off, SIGNOFF PASS      +0.616    0       +0.106             0      70,474      748,554 um2, 48.05%
06     sign-off, SIGNOFF PASS      +0.616    0       +0.106             0      70,474      748,554 um2, 48.05%
07     ECO 1 script, before fill   +0.336    0       +0.087             0
07     ECO 1 sign-off              +0.618    0       +0.107             0      70,871      752,279 um2, 48.14%
08     tree stage, trial of gates  +0.399    0       +0.150
08     sign-off, working copy      +0.630    0       +0.118             0      73,498      769,871 um2, 48.56%
08     release, SIGNOFF PASS       +0.630    0       +0.118             0      73,498      769,871 um2, 48.56%
09     tree stage, spare grid      +0.469    0       +0.150
09     sign-off, working copy      +0.502    0       +0.116             0      72,976      782,239 um2, 48.85%
09     release, SIGNOFF PASS       +0.502    0       +0.116             0      72,976      782,239 um2, 48.85%
10     ECO 2 script, metal only                                          0      72,976
10     ECO 2 sign-off, --record    +0.502    0       +0.116             0      72,976      782,239 um2, 48.85%
10     release, SIGNOFF PASS       +0.502    0       +0.116             0      72,976      782,239 um2, 48.85%
11     synthesis at 12.5 ns        -3.05     -1789                             59,667      1,802,443 um2
11     tree stage, grade 80        +0.441    0       +0.150                                45.80% floorplan
11     global route, grade 80      +0.423            +0.150  41 edges
11     GDS, repair stage, 80       +0.381    0       +0.099  0          0                  49.37%
11     sign-off, grade 75          +0.628    0       +0.115             0      76,906      804,114 um2, 49.37%
11     sign-off, grade 80          +0.649    0       +0.115             0      76,906      804,114 um2, 49.37%
11     release 75, SIGNOFF PASS    +0.628    0       +0.115             0      76,906      804,114 um2, 49.37%
11     release 80, SIGNOFF PASS    +0.649    0       +0.115             0      76,906      804,114 um2, 49.37%
12     synthesis at 12.5 ns        -1.60                                     59,478      1,802,971 um2
12     global route, grade 80      +0.409            +0.150  28 edges
12     GDS, repair stage, 80       +0.379    0       +0.074  0          0                  49.27%
12     record run, grade 75        +0.634    0       +0.093             0      77,273      799,760 um2, 49.27%
12     record run, grade 80        +0.608    0       +0.093             0      77,273      799,760 um2, 49.27%
12     release 75, SIGNOFF PASS    +0.634    0       +0.093             0      77,273      799,760 um2, 49.27%
12     release 80, SIGNOFF PASS    +0.608    0       +0.093             0      77,273      799,760 um2, 49.27%
=====  ==========================  ========  ======  ======  =========  =====  ==========  ===================

Synthesis slack is by ideal clocks and fan-out wires before any repair, as
synthesis reports it. Area in the synthesis rows includes the six SRAMs
(1,219,639 um2). Cells in the sign-off rows are placed logic cells, without
fill, decap, tap and spare cells. The run 09 cell area includes the spare
and revision cells.

The records are Run 01 (first synthesis and MF_TAPS), Run 02 (first
placement), Run 03 (first routed design and sign-off), Run 04 (project
clock trees and sign-off), Run 05 (closure and the release rebuild) and
Run 06 (release 1.0.1: functional timing run time, metal density and the
scan select fault, on the same layout as run 05) Run 07 (ECO 1 on the
layout of release 1.0.1; its sign-off row has the equivalence item open on
the tool, as its record says) and Run 08 (release 2.0: clock gating, its
census and estimate, the placed trials of the clock tree and the sign-off
against release 1.0.1) and Run 09 (release 2.1: spare cells, revision tie
cells and decap fill, the placed trials of the clock tree with the spare
grid and the sign-off against release 2.0) and Run 10 (ECO 2, release 2.2:
a result without sum power off the stream and revision 2, in metal alone
on the routed layout of release 2.1; three spare cells used and ten nets
routed again, no cell added, removed, moved or resized) and Run 11
(release 3.0: revision 2 in the sources, synthesis and layout at an 80 MHz
speed grade, the placed trial, the closure by class against release 2.2's
layout, and the sign-off of both grades on one layout; its global-route
row counts the gcell edges left one or two tracks over, which detailed
routing cleared) and Run 12 (release 3.1: six RTL faults mended, with their
tests, the layout from synthesis and the sign-off of both grades; its
record rows come from the runs that wrote ``signoff.csv``). The run 09
tree-stage row is
the kept trial, with clusters over 1.2 times their size split. The run 08
trial row is the tree stage's own
timing with the decision-queue entries gated in groups of eight. The
run 05 GDS row gives the repair stage's own timing on the extracted layout,
which is pessimistic against sign-off's (its record, section 1). The lane
capture report of the release layout is the Carnlough-TRK lane capture
report beside this file. The main sign-off figures stand in
``signoff.csv``, which the sign-off command wrote and compares later runs
with.

Every stage whose result depends on the thread count (synthesis, the
layout stages and detailed routing) runs on 4 threads, which the top make
file fixes and a command-line value does not change. The release rebuild
of run 04 was routed on 4 threads too, as its route log shows.
