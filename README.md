# Carnlough-TRK

Carnlough-TRK is the blind data-aided tracking receiver of a teleport antenna
controller. It captures the sum and TE21 difference channels of the ADC on 21
source-synchronous DDR lanes, demodulates the sum channel without a beacon
(QPSK, 8PSK, 16APSK, 32APSK at 2 to 4 samples per symbol), remodulates each
decision, correlates it with the difference channel and sends the pointing
error, normalized by the sum power, on a 40-bit valid/ready stream. It is one
flat block in sky130hd with six 1024x8 SRAMs and an AXI4-Lite register
file.

Release 3.1 mends six faults of release 3.0 in the RTL and lays the block
out again from synthesis, signed off as before in the specification's speed
grade (clk_core 75 MHz, the ADC at up to 60 MSps) and in an 80 MHz grade
(clk_cfg 40 MHz, the ADC at up to 64 MSps) on one layout. The amplitude
tracker now takes the outer ring's square from the symbol energy, so that
16APSK and 32APSK no longer lock with the outer ring sliced inward after a
fade or a weak start; no decision is correlated until 16,384 decisions after
a dropped sample, so that no result takes the loops' recovery from the
slip; in test mode the first captured word after rst_rx_n has both halves
sampled after the release; the rx counts read correctly across a
configuration reset and across their own clear; and the FIFO pointers clear
by a handshake between the two domains in operation. Register map revision
2, the outline, pins, SRAM placement, power grid and clock tree scripts are
those of release 3.0. The speed grades are defined in the Carnlough-TRK
specification, section 2.1, and their port timing in the Carnlough-TRK
interface, section 2.5.

![Routed layout of release 3.1](runs/r12_layout.png)

The picture shows the routed block (2,928 x 1,464 um): the SRAM block in
the south-east, the clock lines of clk_core rising from the south pins
along the west side of the SRAM block, and the lanes at the north centre.

## Targets and results

The figures come from run 12, the sign-off of release 3.1 (commit 396d1ff,
whose clean clones gave the same figures and the same final DEF, MD5
0100ed0e...; see Release below), on one layout: the specification's configuration
`signoff/carnlough_trk.toml` (75 MHz) and the 80 MHz grade's
`signoff/carnlough_trk_80.toml`. Slacks are the sign-off figures of each
mode and corner, which include the recovery and removal checks of the
resets. The targets are the customer's at 75 MHz; the 80 MHz column holds
the same target scaled to the grade, as the specification's grade table
gives it.

| Target (customer's requirements) | 75 MHz grade | 80 MHz grade | Source |
|---|---|---|---|
| clk_core 75 MHz (80 MHz), clk_cfg half, rx_fclk 60 MHz (64 MHz), setup at ss with 2% uncertainty and 5% OCV | +0.634 ns worst setup slack (a lane) | +0.608 ns, a clk_core register path of the timing recovery (func, ss) | sign-off, run 12 |
| scan_clk 25 MHz, shift mode | +5.652 ns setup at ss (reset recovery), +0.093 ns hold at ff | +4.819 ns setup at ss, +0.093 ns hold at ff | sign-off, run 12 |
| Hold at ss and ff, 50 ps uncertainty | +0.112 ns (func, ff), +0.093 ns (shift, ff) | the same | sign-off, run 12 |
| Lane window 1.3 ns around each edge, both corners | setup +0.634 ns and hold +0.986 ns worst of 42 lane edges at ss; +0.886 and +1.141 ns at ff | the lanes time against the grade's rx_fclk at the same layout | lane capture report, run 12 |
| Per-lane data-to-clock skew within 0.4 ns | -0.204 to -0.024 ns at ss, -0.092 to -0.012 ns at ff | the same | lane capture report, run 12 |
| rx_fclk skew at most 0.5 ns, insertion at most 3 ns | 0.237 ns, 1.806 ns at ss | the same | clock report, run 12 |
| clk_core with clk_cfg skew at most 0.7 ns, insertion at most 3.5 ns | 0.468 ns, 3.480 ns at ss (release 3.0: 0.408 ns, 3.249 ns) | the same | clock report, run 12 |
| Clock gating setup and hold at every gate, both modes, ss and ff | met | met | sign-off, run 12 |
| AXI4-Lite budgets 12 ns (11.25 ns), stream 5.5 ns (5.156 ns) | met; `s_axil_wvalid` to `s_axil_awready` +0.897 ns | met; +0.764 ns | sign-off, run 12 |
| Outline 2:1, interface edge on a long side | 2,927.90 x 1,463.95 um (4.2863 mm2), north edge, the outline of release 1.0.1 | the same layout | sign-off goal, run 12 |
| Utilization 46% | 45.84% at the floorplan with the spare cells, 49.27% on the routed layout (logic, spare cells, taps and SRAMs; at most 50%) | the same layout | floorplan and utilization check, run 12 |
| Signals met1 to met4, grid met4 and met5 | no signal wire above met4 | the same layout | sign-off routing check, run 12 |
| Static IR drop within 3% per rail, 4 mW (4.27 mW) per SRAM | 0.034% (0.61 mV), fed at the met5 pins (estimate) | 0.036% | sign-off, run 12 |
| Power at the workload at most 119.48 mW at 60 MSps (127.45 mW at 64 MSps) | 108.51 mW | 115.75 mW | sign-off goal, run 12 |
| About 40,000 cells | 59,472 after synthesis (sign-off count) at MF_TAPS 7, the lowest accepted, without the 2,043 spare cells; 58,991 logic cells placed | the same netlist | synthesis and sign-off, run 12 |
| Sustained input, no sample lost | 60.0 MSps (bench figure input_msps) | 64.0 MSps | bench run workload, run 12 |
| Decision latency at most 12 core cycles | 10 | 10 | core bench FIGURE decision_latency, CI |
| Carrier loop at most 9 core cycles | 8 | 8 | core bench FIGURE carrier_loop_latency, CI |

Beyond the targets, sign-off found 0 DRC markers, a clean LVS with the
decap cells, 0 router and antenna violations, and coverage of 98.42% of
lines and 93.96% of branches, in both configurations. The power figures
rest on the SRAMs' typical view and are estimates. The per-lane capture
report of the specification's grade is in
[runs/capture_report.rst](runs/capture_report.rst) (run 12, release 3.1's
layout). The six faults, their tests and the layout are in the
[run 12 record](runs/r12_release_3_1.rst).

## Status

Closed: release 3.1 is signed off in both grades. Clean clones of commit
396d1ff, built into empty build folders, gave with `make signoff` and the
release bars SIGNOFF PASS for the specification's configuration and for
the 80 MHz configuration on the same layout, every registered fault caught
and the project's eight scripts passed at each grade; both grades' view
sets were built and checked, every planted fault of `make views-bad` was
caught, and CI passed on a clean clone in 20.6 minutes (Release, below).
The pending list holds no item. Release 3.0 is built from its own commit,
fde8e78, release 2.2 from a0d3849 and release 2.1 from 76e1747; the
scripts and patches of ECO 1 and ECO 2 are kept in `eco/`, outside the
build, with the commits at which they run.

Open points, written down but not blocking sign-off:

- The runs that hold results to the signal's pointing error (fades, weak
  starts, dropped samples) run in CI at the specification's grade only
  (`make ci-top-signal`), not in the sign-off bench, which repeats every
  run at gate level from four starts, where one of them had no verdict
  after 20 minutes. Their 80 MHz cases are generated and compared but not
  run.
- At 40% of full scale the timing loop takes up to five integrations to
  settle from a start near mid-symbol with the reset gains (QPSK as well as
  16APSK); the bench leaves these results out of the signal check, and the
  specification sets no acquisition time.
- After a dropped sample no result comes for 16,384 decisions (0.55 ms at
  60 MSps and 2 samples per symbol).
- The count crossing proof is complete (PDR) on a 4-bit copy of the
  counter with the design's clear and flag logic; the 16-bit proof had no
  verdict after 30 minutes. The pointer clear handshake has a structural
  check, unit and stress benches, but no formal model of its crossing.
- If an rx reset is seen in the very cycle in which the pointer clear's
  acknowledge arrives, the core leaves reset for a few cycles without a
  word and is then held again for a second clear; no test aims at it. A
  word passed at the edge that clears the read pointer is caught by no
  bench (the core reset still holds the read output then in every run).
- The clk_core insertion delay at ss is 3.480 ns against 3.5 ns, 20 ps of
  margin (release 3.0: 3.249 ns).
- Eight of the 24 cases of the 80 MHz grade differ from the specification's
  cases beyond the time fields (`make grade-compare` accepts them by a list
  that pins both files): the specification's periods are written to 0.1
  ps, so its rx_fclk edges drift against clk_core and one edge crosses a
  clk_core edge in each of these cases (run 11 record, section 3).
- A crossing bound written as a literal 13.3333 ns is caught by the
  hand-off SDC check (`make views-bad`) and by the sign-off record, but by
  no check that sign-off can take as a fault.
- The trial report's AXI4-Lite port-to-port figures read about 0.3 ns below
  the sign-off's on the same layout; its register figures agree (run 11
  record, section 8).
- The cell count is 59,472 against the planned 40,000, with MF_TAPS at
  the lowest accepted value; run 01 gives the count per unit and the cause.
- The sign-off mutants check catches 27 of 30 and 17 of 20 of its draw,
  above its bars, and leaves survivors 0, 7, 25, 95, 98 and 107 (among
  them a pointer synchroniser that has no reset in operation and the
  matched filter's output index that no reset clears). The project's
  mutant proofs (`make mutant-proofs`) were written for release 3.0's
  survivors; they still hold on the new RTL, but were not matched against
  this draw, and none of the six has a test of its own.
- The sign-off comparison of the final netlist with the RTL passes with the
  note that 2,081 of its 28,156 compare points rest on random cycles, not
  on a proof (register next states of the register file's read data and of
  arithmetic registers). The project's equivalence run (`make
  equivalence`, in CI) proves the placed netlist equal to the RTL at its
  outputs and SRAM inputs, with registers not paired.
- Power, IR drop and paths through the SRAMs rest on their typical-only
  view and are estimates. The IR drop is the block's own, from its met5
  pins; the chip's drop to those pins adds to it.
- Crosstalk and electromigration were not checked (Carnlough-TRK
  integration notes, section 8). Metal density is checked over the whole
  die only.
- The clock and capture faults registered with sign-off run the project's
  scripts on the flow's extraction, because the command's copy of the
  project does not carry its own parasitics.

## Building and testing

The project needs the `signoff` command (the sign-off checks), Verilator,
OpenROAD-flow-scripts, OpenROAD, OpenSTA, KLayout, SymbiYosys, Python 3 and
the sky130A kit with its SRAM macros, plus the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the unit and core-level benches, the reset checks (the reset tree
of the elaborated design and the count crossing proofs, each with a bad
input), the top-level runs that hold results to the signal's pointing
error, the sign-off command's function checks of the specification's
configuration (the top-level bench, coverage and the mutants) and the bench
of the 80 MHz configuration, the generation of the grade's cases and their
comparison with the specification's cases with a bad input, the flow to
placement at the 80 MHz grade with its constraint checks, the equivalence
check, the early sign-off run of both configurations, the floorplan check
with the spare grid and the revision check, and a bad input for each of
these layout checks, which must fail: 23 steps, in about 20
minutes. `tests/run_top.sh` runs every top-level run, with a probe bound
into the design that checks the order of the words reaching the core in
the overlap run.

`make signoff` rebuilds the layout from a clean checkout to GDS, including
the repair stage on the routed layout, at the 80 MHz grade, then runs the
sign-off command of the specification's configuration and the project's
own scripts at grade 75, then the 80 MHz configuration and the scripts
whose figures depend on the period at grade 80, one sign-off run at a
time. `make signoff SIGNOFF_GRADES=80` runs one configuration with all
eight scripts at that grade, and `SIGNOFF_ARGS=--release` gives the
command its release bars. `make -j4 views` then writes and checks the hand-off views: one set
of constraints and timing models for each grade, beside the shared
layout, abstract, netlists and parasitics. The stages are also targets:
`make synth floorplan global_place place cts global_route eco route gds def
picture`, and `make trial-report STAGE=4_cts GRADE=80` reads a stage's
slack by unit and its port paths. Every stage runs on 4 threads, which the
make file fixes. `build/` may be a link to a cache folder; it is not part
of the repository.

## Release

### Release 3.1

Release 3.1 is release 3.0 with the six RTL mends of run 12, laid out
again from synthesis with the flow of release 3.0 and signed off in both
grades on one layout. Release 3.1 is commit 396d1ff. Clean clones of it
were built into empty build folders (run 12, 2026-12-27), side by side,
one clone for each row below; the records are in the commits after it.
Both sign-off clones built the same final DEF as the working copy (MD5
0100ed0e...).

| Step | Result | Time |
|---|---|---|
| `make signoff SIGNOFF_GRADES=75 SIGNOFF_ARGS="--release -j 7"` (clone a) | synthesis to GDS at the 80 MHz grade with the repair stage; `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels`, faults 16 of 16 caught; project scripts at grade 75 `8 passed, 0 failed` | 74 min |
| `make signoff SIGNOFF_GRADES=80 SIGNOFF_ARGS="--release -j 7"` (clone b) | the same layout; `SIGNOFF PASS carnlough_trk_80: 31 passed; not applicable: lock, frozen, levels`, faults 17 of 17 caught (`slow_product` among them); project scripts at grade 80 `8 passed, 0 failed` | 91 min |
| `make -j4 views-75` (clone a), `make -j4 views-80` and `make views-bad` (clone b) | both grades' view sets built and checked: twelve SDC checks passed, the physical netlist holds all 304,712 placed instances, the pin table equal to the specification's; every planted fault of `views-bad` caught, the crossing bound of 13.3333 ns at grade 80 among them | 1 min, 2.6 min, 7.1 min |
| `.ci/run` (`make ci`), separate clean clone, empty HOME, beside the two sign-off runs | 23 passed, 0 failed | 20.6 min |

Together the two sign-off clones are `make signoff` with the release bars,
one configuration in each, side by side. The views failed first at the
release commit: the chain table's trace stopped at a `bufinv_8` that
timing repair had put on scan chain 3. Commit 4be29ae lets the trace pass
through it, and the view rows above ran with that script; clone b took
the specification's sign-off layout and parasitics, which the shared views
read, from clone a, whose layout is the same. Lock is not applicable in a
clone that has no locked limits beside it; `signoff lock` in the working
copy gives `LOCK PASS`.

### Release 3.0

Release 3.0 is the block laid out again from synthesis at the 80 MHz
grade, with register map revision 2 in the sources, and signed off in the
specification's grade and the 80 MHz grade on one layout (run 11). Release
3.0 is commit fde8e78. Clean clones of it were built into empty build
folders (run 11, 2026-12-26), one clone for each row below; the records
are in the commit after it. Every clone's final DEF equals the working
copy's (MD5 11824c03...).

| Step | Result | Time |
|---|---|---|
| `make signoff` | synthesis to GDS at the 80 MHz grade with the repair stage; `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels`; project scripts at grade 75 `8 passed, 0 failed`; `SIGNOFF PASS carnlough_trk_80: 31 passed; not applicable: lock, frozen, levels`; project scripts at grade 80 `8 passed, 0 failed` (the clock and lane capture reports run at grade 80, the six others taken from their run at grade 75, as their figures do not depend on the period) | 129 min, beside the release runs below |
| `signoff run signoff/carnlough_trk.toml --release`, after `make gds def pin-table` | `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels`, faults 16 of 16 caught (the fifteen of release 2.1 and `zero_offered`) | 64 min, and 4 min of layout |
| `signoff run signoff/carnlough_trk_80.toml --release`, in the same clone | `SIGNOFF PASS carnlough_trk_80: 31 passed; not applicable: lock, frozen, levels`, faults 17 of 17 caught (the sixteen of the specification's configuration at grade 80 and the grade's own `slow_product`, which fails setup at func ss) | 66 min |
| `make -j4 views`, then `make views-bad`, in the clone of `make signoff` | both view sets built and checked: twelve SDC checks passed, the physical netlist holds all 303,065 placed instances, the pin table equal to the specification's; every planted fault of `views-bad` caught, the crossing bound of 13.3333 ns at grade 80 among them | 3.7 min and 4.2 min |
| `.ci/run` (`make ci`), separate clean clone, empty HOME, beside the grade 80 release run | 21 passed, 0 failed | 14.4 min |

Lock is not applicable in a clone that has no locked limits beside it;
`signoff lock` in the working copy gives `LOCK PASS`. A first CI clone of
the same commit, run beside `make signoff` and the specification's
release run, also passed 21 of 21 but took 28.5 minutes; the run above,
beside one sign-off run, is the one within the 20 minutes of the release.
The DRC check was the last to end in each run, 47 to 54 minutes after
the run's start, with two sign-off runs side by side. Two sign-off runs went
side by side in every hour of these runs, at up to 31 GB in use; `make
signoff` keeps its own two in sequence.

### Release 2.2

Release 2.2 is commit a0d3849 and is built from its own commit; the main
branch no longer carries its patches, scripts or configuration. It is ECO 2
on the routed layout of release 2.1, in metal alone: its patches in `eco/`
make a copy of the sources with register map revision 2, and its
`flow/scripts/eco2/` makes the change on release 2.1's final database with
three spare cells and two revision straps (run 10). There, `make signoff`
builds and signs off release 2.1, then ECO 2, and `make views` writes both
view sets. A clean clone
of commit 3a34cda was built into an empty build folder (run 10,
2026-12-26) and ran the steps below; the ECO's release run of 3a34cda
failed one fault's planting (`eco2_moved_decap`: the DEF edit did not find
a decap cell whose placement follows `+ SOURCE DIST`), and a0d3849 changes
only that edit (`tests/eco2/def_edit.py`), which `make signoff`, `make
views` and CI's steps do not read. The clone, brought to a0d3849, ran the
ECO's release run again. The records are in the commit after it:

| Step | Result | Time |
|---|---|---|
| `make signoff` | release 2.1 from synthesis to GDS with the repair stage, final DEF equal to release 2.1's (MD5 d582bf03...), `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels` and project scripts `8 passed, 0 failed`; then ECO 2 with the same final DEF as the working copy's (MD5 4a479e0f...), `SIGNOFF PASS carnlough_trk_eco2: 31 passed; not applicable: lock, levels, faults` and project scripts `8 passed, 0 failed` | 112 min, beside the runs below on clone a and CI |
| `make -j4 views` | both view sets built and checked: twelve SDC checks passed, each physical netlist holds all 303,525 placed instances, revision 2's pin table equal to the specification's | 4.0 min, beside the ECO's release run |
| `signoff run signoff/carnlough_trk_eco2.toml --release`, at 3a34cda | `SIGNOFF FAIL carnlough_trk_eco2 (not signed off): 31 passed; failed: faults; not applicable: lock, levels`: `eco2_load_left` caught, `eco2_moved_decap` not planted (its build failed) | 41 min |
| `signoff run signoff/carnlough_trk_eco2.toml --release`, at a0d3849 | `SIGNOFF PASS carnlough_trk_eco2: 32 passed; not applicable: lock, levels`, faults `eco2_load_left` (fails equivalence) and `eco2_moved_decap` (fails frozen) caught | 43 min |
| `.ci/run` (`make ci`), separate clean clone, empty HOME, beside `make signoff` | 17 passed, 0 failed | 13.3 min |

A first clean clone (clone a, of commit e36727e, the release's files
without the ECO's rows of `runs/signoff.csv`) built release 2.1 with the
same final DEF and `SIGNOFF PASS carnlough_trk: 31 passed`, made the ECO
with the same final DEF and passed every check of its sign-off but the
record check, which asks for those rows, in `make signoff` (109 min,
beside CI). `signoff run signoff/carnlough_trk_eco2.toml --record` there
gave `SIGNOFF PASS carnlough_trk_eco2: 30 passed; not applicable: lock,
levels, faults, record` (38 min) and wrote the rows that the release commit
adds. Clone a, brought to the release commit (which changes only the README
and those rows), then ran `signoff run signoff/carnlough_trk.toml
--release`: `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock,
frozen, levels`, fifteen faults caught (51 min, beside `make signoff` of
the release clone). That configuration reads files changed since release
2.1 (the fault planting script and the floorplan check gained the ECO's
cases), so it was run again. Two sign-off runs went side by side on this
machine in these runs, at 24 GB in use, where an earlier pair had run out
of memory; `make signoff` keeps them in sequence.

### Release 2.1

Release 2.1 is built from the release 2.0 sources with one RTL change: the
bits of `INFO.REVISION` come from eight tie cells (`rtl/revision_ties.sv`),
kept through synthesis and layout, so that a later revision is a change of
metal. The layout adds 133 spare groups on a grid of at most 150 um, six
small groups beside the SRAM read registers and decap fill, in the outline
of release 1.0.1. Release 2.1 is commit 76e1747. A clean clone of it was
built into an empty build folder, one sign-off run at a time (run 09,
2026-12-26); its records are in the commit after it:

| Step | Result | Time |
|---|---|---|
| `make signoff` | synthesis to GDS with the repair stage, then `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels` and project scripts `8 passed, 0 failed`; final DEF equal to the working copy's | 47 min |
| `make -j4 views` | every view built and checked, six SDC checks passed, the physical netlist holds every placed cell | 1.7 min |
| `signoff run signoff/carnlough_trk.toml --release` | `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels`, fifteen faults caught (the twelve of release 2.0 and `folded_revision`, `missing_spare_group`, `idle_write`) | 39 min |
| `.ci/run` (`make ci`), separate clean clone, empty HOME, beside `make signoff` | 15 passed, 0 failed | 11.4 min |

Lock is not applicable in a clone that has no locked limits beside it;
`signoff lock` in the working copy gives `LOCK PASS`. The longest check was
DRC, 32 minutes of the 90 that the command allows it.

### Release 2.0

Release 2.0 is commit ba819e1. It starts from the revision 1 sources
(ECO 1 applied to `rtl/`, `model/`, `tb/` and `tests/`), gates the clocks
of 8,011 registers in 118 banks and lays the block out again from
synthesis in the outline of release 1.0.1. A clean clone of it was built
into an empty build folder, one sign-off run at a time (run 08,
2026-12-26); its records are in the commit after it:

| Step | Result | Time |
|---|---|---|
| `make signoff` | synthesis to GDS with the repair stage, then `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels` and project scripts `7 passed, 0 failed`; final DEF equal to the working copy's | 55 min |
| `make -j4 views` | every view built and checked, six SDC checks passed | 2.3 min |
| `signoff run signoff/carnlough_trk.toml --release` | `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels`, twelve faults caught | 46 min |
| `.ci/run` (`make ci`), separate clean clone, empty HOME, beside `make signoff` | 11 passed, 0 failed | 10.6 min |

Lock is not applicable in a clone that has no locked limits beside it;
`signoff lock` in the working copy gives `LOCK PASS`. The longest check was
DRC, 35 minutes of the 90 that the command allows it.

### Release 1.1

Release 1.1 is commit fcf1f5b and is built from its own commit; the main
branch no longer carries its patches, layout script or sign-off
configuration. It adds ECO 1, the registers `ERROR_I`
and `ERROR_Q` and `INFO.REVISION` (register map revision 1), as a functional
ECO on the routed layout of release 1.0.1, whose RTL, scripts and database
stay as they are: `make` still builds the released layout, and the final
DEF of the release built from this commit equals release 1.0's. The change
is a patch to a copy of the sources (its commit's `eco/README.rst`) and
a script on the released routed database
(`flow/scripts/eco1/eco1.tcl`, run 07), both in its own commit. `make signoff` builds and signs off
the release, then the ECO, and `make views` writes both view sets. A clean
clone of it was built into an empty build folder, one run at a time
(2026-12-25):

| Step | Result | Time |
|---|---|---|
| `make signoff`, release | final DEF equal to release 1.0's; `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels`; project scripts `7 passed, 0 failed` | 38 min |
| `make signoff`, ECO 1 | final DEF equal to run 07's; `SIGNOFF OPEN carnlough_trk_eco1 (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults`; project scripts `7 passed, 0 failed` | 30 min |
| `make -j4 views` | both view sets built and checked, twelve SDC checks passed | 3 min |
| `signoff run signoff/carnlough_trk_eco1.toml --release` | `SIGNOFF FAIL carnlough_trk_eco1 (not signed off): 31 passed; failed: equiv; not applicable: lock, levels`: the equivalence `tool:` item, which a release run may not leave open; both ECO faults caught | 25 min |
| `signoff run signoff/carnlough_trk.toml --release` | `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels`, ten faults caught | 30 min |
| `.ci/run` (`make ci`), separate clone, empty HOME | 12 passed, 0 failed | 8 min |

`make signoff` took 68 minutes in all and exited 0, since a run whose only
misses stand on the pending list ends SIGNOFF OPEN with exit 0. Lock is
not applicable in a clone that has no locked limits beside it; `signoff
lock` in the working copy gives `LOCK PASS`. The ECO's open item is the
`tool:` row of its equivalence proof (Status, above), which also keeps its
release run from passing. The longest check was again DRC, 25 minutes for
the release and 22 for the ECO, of the 90 that the command allows it.

### Release 1.0.1

Release 1.0.1 is commit b392d73 and is built from its own commit. It changes no RTL and no layout against
release 1.0 (commit f5d95a3): the functional constraints bound the scan data
pins in a form that the timer handles 25 times faster, the kit's metal
density rules run on the filled block, and the scan select check is a
registered fault. A clean clone of it was built into an empty build folder,
one run at a time (run 06, 2026-12-25):

| Step | Result | Time |
|---|---|---|
| `make signoff`, layout stages | synthesis to GDS, repair stage included; final DEF equal to release 1.0's | 5 min |
| `make signoff`, command and scripts | `SIGNOFF PASS carnlough_trk: 32 passed; not applicable: frozen, levels`; project scripts `7 passed, 0 failed` | 34 min |
| `signoff run signoff/carnlough_trk.toml --release` | `SIGNOFF PASS carnlough_trk: 32 passed; not applicable: frozen, levels`, ten faults caught | 31 min |
| `make -j4 views` (second clean clone, after a machine restart cut the first run) | every view built and checked; `make signoff` there gave the same DEF and `SIGNOFF PASS carnlough_trk: 31 passed; not applicable: lock, frozen, levels` (no locked limits beside the clone) | 1.5 min |
| `.ci/run` (`make ci`), separate clone, empty HOME | 11 passed, 0 failed | 9 min |

`make signoff` took 38.5 minutes in all. Its longest single tool run was
the main DRC deck (17 minutes of the 90 that the sign-off command allows
it), and each timing run took under 100 s of its 60 minutes. The time of
every check is in the [run 06 record](runs/r06_release_1_0_1.rst), with the
cause of the slow functional timing runs of release 1.0.

## Documents

- [Carnlough-TRK specification](doc/specification.rst): data path,
  arithmetic, pipeline, clocks, resets, test, floorplan and clock structure.
- [Carnlough-TRK interface](doc/interface.rst): ports, registers,
  concurrent requests and test mode.
- [Carnlough-TRK integration notes](doc/integration.rst): views, pins,
  supplies, clocks, port budgets, test, metal-only changes and what was not
  checked.
- [Carnlough-TRK pin order](doc/pin_order.rst): every pin of the routed
  layout, generated by `make pin-table`.
- [Carnlough-TRK plan review](doc/design_review.rst): review findings and the
  runs that cover them.
- [Run records](runs/README.rst) and the
  [lane capture report](runs/capture_report.rst).
