# Carnlough-TRK

Carnlough-TRK is the blind data-aided tracking receiver of a teleport antenna
controller. It captures the sum and TE21 difference channels of the ADC on 21
source-synchronous DDR lanes, demodulates the sum channel without a beacon
(QPSK, 8PSK, 16APSK, 32APSK at 2 to 4 samples per symbol), remodulates each
decision, correlates it with the difference channel and sends the pointing
error, normalized by the sum power, on a 40-bit valid/ready stream. It is one
flat block in sky130hd at 75 MHz with six 1024x8 SRAMs and an AXI4-Lite
register file. Release 2.1 is release 2.0 (clock gating, register map
revision 1) laid out again for metal-only changes: 139 groups of spare
cells, the revision bits on tie cells of their own, and decap fill.

Release 2.2 is ECO 2 on release 2.1, made in metal alone: a result whose
sum power is zero (the sum channel empty for a whole integration) is no
longer offered on the error stream, where the servo block would read it as
a full-scale pointing error, and `INFO.REVISION` reads 2 (register map
revision 2, Carnlough-TRK interface, sections 2.3 and 3.1). Three spare
cells of one group and the straps of two revision tie cells make the
change. Every cell of release 2.1 stays in place, and only the masks of
mcon, met1, via, met2, via2 and met3 change. The sources of release 2.1
stay as they are, so `make` builds release 2.1, and the ECO's patches,
script and sign-off configuration build release 2.2 on it
([eco/README.rst](eco/README.rst)).

![Routed layout of release 2.1](runs/r09_layout.png)

The picture shows the routed block of release 2.1 (2,928 x 1,464 um): the
SRAM block in the south-east, the clock lines of clk_core rising from the
south pins along the west side of the SRAM block, and the lanes at the
north centre. Release 2.2 changes a region of 212 x 73 um in the middle of
the block, shown in the [run 10 record](runs/r10_eco2.rst).

## Targets and results

The figures come from run 10, the sign-off of release 2.2 (ECO 2) built
from a clean clone of the release commit (see Release below), unless
another run is named. Every figure of the table
equals release 2.1's (run 09, commit 76e1747, read again from that run's
reports), since the changed paths keep over 6 ns of setup slack and the
metal change moves no cell. Slacks are the sign-off figures of each mode
and corner, which include the recovery and removal checks of the resets.

| Target (customer's requirements) | Measured | Source |
|---|---|---|
| clk_core 75 MHz, clk_cfg 37.5 MHz, rx_fclk 60 MHz, setup at ss with 2% uncertainty and 5% OCV | +0.502 ns worst setup slack (func, ss) | sign-off, run 10 |
| scan_clk 25 MHz, shift mode | +5.511 ns setup at ss (reset recovery), +0.116 ns hold at ff | sign-off, run 10 |
| Hold at ss and ff, 50 ps uncertainty | +0.116 ns (func, ff), +0.116 ns (shift, ff) | sign-off, run 10 |
| Lane window 1.3 ns around each edge, both corners | setup +0.627 to +0.941 ns, hold +0.981 to +1.186 ns over 42 lane edges | lane capture report, run 10 |
| Per-lane data-to-clock skew within 0.4 ns | -0.207 to -0.019 ns at ss, -0.094 to -0.008 ns at ff | lane capture report, run 10 |
| rx_fclk skew at most 0.5 ns, insertion at most 3 ns | 0.194 ns, 1.765 ns at ss (1.757 ns at the capture registers) | clock report, run 10 |
| clk_core with clk_cfg skew at most 0.7 ns, insertion at most 3.5 ns | 0.375 ns, 3.345 ns at ss (release 2.0: 0.329 ns, 3.316 ns) | clock report, run 10 |
| Clock gating setup and hold at every gate, both modes, ss and ff | met (within the slacks above) | sign-off, run 10 |
| AXI4-Lite budgets 12 ns, stream 5.5 ns | met | sign-off, run 10 |
| Outline 2:1, interface edge on a long side | 2,927.90 x 1,463.95 um (4.2863 mm2), north edge, the outline of release 1.0.1 | sign-off goal, run 10 |
| Utilization 46% | 45.7% at the floorplan with the spare cells, 48.85% on the routed layout (logic, spare cells, taps and SRAMs) | floorplan and utilization check, run 10 |
| Signals met1 to met4, grid met4 and met5 | no signal wire above met4 | sign-off routing check, run 10 |
| Static IR drop within 3% per rail, 4 mW per SRAM | 0.034% (0.61 mV), fed at the met5 pins (estimate) | sign-off, run 10 |
| Power at the workload at most 119.48 mW (release 2.0 goal) | 109.3 mW (release 2.0: 105.1 mW) | sign-off goal, run 10 |
| About 40,000 cells | 57,730 at MF_TAPS 7, the lowest accepted, without the 2,043 spare cells; the layout of release 2.2 holds the same cells, and its patched RTL synthesizes to 58,801 for the equivalence check | synthesis, runs 09 and 10 |
| Sustained input, no sample lost | 60.0 MSps (bench figure input_msps) | bench run workload, run 10 |
| Decision latency at most 12 core cycles | 10 | core bench FIGURE decision_latency, CI, run 09 (core unchanged by ECO 2) |
| Carrier loop at most 9 core cycles | 8 | core bench FIGURE carrier_loop_latency, CI, run 09 (core unchanged by ECO 2) |

Beyond the targets, sign-off found 0 DRC markers, a clean LVS with the
decap cells, 0 router and antenna violations, and coverage of 99.36% of
lines and 95.86% of branches. The power figure rests on the SRAMs' typical
view and is an estimate. The scan shift simulation passed through all
eight chains, and the four-state reset simulation found no control output,
clock gate enable or INFO bit unknown after reset. The per-lane capture
report is in [runs/capture_report.rst](runs/capture_report.rst).

## Status

Closed: release 2.2 (ECO 2, run 10) is signed off. A clean clone of commit
3a34cda (the release commit a0d3849 without a fix of one fault's
planting script), built into an empty folder, gave with `make
signoff` SIGNOFF PASS for release 2.1 and for the ECO's own configuration
`signoff/carnlough_trk_eco2.toml`, with the project's eight scripts passed
on each layout; `signoff run --release` passed on both configurations with
every registered fault caught, and `make views` built and checked both view
sets (Release, below). Release 2.1 is signed off (run 09) and stays the base of release
2.2; `make` builds it with the same final DEF. The pending list holds no
item. The change is described in the Carnlough-TRK interface, sections
2.3, 3.1 and 3.3, and the specification, sections 4.10 and 4.11, its
layout in the Carnlough-TRK integration notes, section 7.1, and the
estimate, script and result in the [run 10 record](runs/r10_eco2.rst).

Open points, written down but not blocking sign-off:

- ECO 2: the sign-off's `nets_rerouted` reads 11 where the script routed
  ten nets and the two DEFs differ in ten NETS entries; the check does not
  name its nets, and the eleventh was not identified (run 10 record,
  section 3). The zero-power flag's register drives a 157 um net after the
  ECO, with a slew of 0.652 ns at ss against the 0.75 ns limit.
- ECO 2: the four-state run on the ECO's routed netlist leaves `scan_out`
  out, since each chain ends on a data register without a reset; the scan
  shift run checks it. The mutant proofs' flag models are release 2.1's and
  were run on the patched copy without a model of the new term.
- ECO 2: the sign-off's comparison of the ECO's netlist with the patched
  RTL leaves 2,063 of 28,048 compare points to random cycles, as for
  release 2.1 (the point on its comparison below).

- The cell count is 57,730 against the planned 40,000, with MF_TAPS at
  the lowest accepted value; run 01 gives the count per unit and the cause.
- Power, IR drop and paths through the SRAMs rest on their typical-only
  view and are estimates. The IR drop is the block's own, from its met5
  pins; the chip's drop to those pins adds to it.
- The sign-off mutants check draws the same mutants as in release 2.0, and
  seven survive its benches' first pass. Survivor 103 (the settings write
  of AMP_CTRL from idle AXI lines) is now caught by the bench runs
  `idle_cfg` and `idle_both`. Survivors 92, 95, 7, 105, 110 and 116 are
  proved to change no output (`make mutant-proofs`), 95 by one unbounded
  proof and the others by chains of unbounded proofs and one k-induction
  over flag models of the units between the changed bank and the outputs.
  The flag models' lists of which bank reads which are taken from the RTL
  by hand, and the chain is joined by the stated assumption of each step,
  not by one run (run 09 record, section 4).
- The sign-off comparison of the final netlist with the RTL passes with
  the note that 2,052 of its 28,048 compare points rest on 64 random runs
  of 20,000 cycles, not on a proof. All are register next states: four
  bits of the register file's read data register (`s_axil_rdata[0]`, `[2]`,
  `[4]`, `[6]`) and 2,048 bits of arithmetic registers (products, partial
  products, squares, interpolator stages and filter outputs) in the
  matched filter, timing and carrier recovery, aligner and correlator. The project's equivalence run
  (`make equivalence`, in CI) proves the placed netlist equal to the RTL
  at its 82 compared outputs and 204 SRAM inputs, with registers not
  paired, so it covers what these points do at the outputs. That netlist
  precedes the clock tree and repair, though, and the sign-off
  equivalence check joins the final netlist only to the synthesized one,
  so on the signed-off netlist the points still rest on the random runs
  and the gate-level bench. The formal tasks of `make mutant-proofs` read
  only the RTL and cover none of them (run 09 record, section 6).
- 410 buffers, inverters, tie cells and diodes that repair and the repair
  stage put in the SRAM channels lie outside the spare grid's reach, up to
  757 um from a group; a metal-only change there must use the nearest
  group over a longer wire, through its buffer.
- Power rose by 4.2 mW against release 2.0, mostly in the clock lines: the
  trunk now splits oversized clusters, which adds 18 lines (run 09 record,
  section 3).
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

It runs the unit, core-level and top-level benches, the top-level bench of
ECO 2 on its patched copy with its zero-power runs failing on release 2.1's
RTL, the sign-off command's function checks (which run the top-level bench
and the mutants), the flow to placement with its constraint checks, the
equivalence check, the early sign-off run, the floorplan check with the
spare grid and the revision check, and a bad input for each of these
layout checks, which must fail: seventeen steps, in about 13 minutes.

`make signoff` rebuilds release 2.1 from a clean checkout to GDS, including
the repair stage on the routed layout, and runs the sign-off command and
the project's own scripts on it, then makes ECO 2 on its database and runs
the ECO's sign-off command and the same scripts on the ECO (about 110
minutes). Run one sign-off at a time on a machine of 48 GB: an earlier
pair side by side ran out of memory, though the pairs of run 10 fitted in
24 GB. `make views` then writes and
checks the hand-off views of both releases (about 4 minutes with
`make -j4 views`). The stages are also targets:
`make synth floorplan global_place place cts global_route eco route gds def
picture`. Every stage runs on 4 threads, which the make file fixes.
`build/` may be a link to a cache folder; it is not part of the
repository.

## Release

### Release 2.2

Release 2.2 is ECO 2 on the routed layout of release 2.1, in metal alone:
the patches in `eco/` make a copy of the sources with register map
revision 2, and `flow/scripts/eco2/` makes the change on release 2.1's
final database with three spare cells and two revision straps (run 10).
`make signoff` builds and signs off release 2.1, then ECO 2, and `make
views` writes both view sets. Release 2.2 is commit a0d3849. A clean clone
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
