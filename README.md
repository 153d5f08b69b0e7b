# Carnlough-TRK

Carnlough-TRK is the blind data-aided tracking receiver of a teleport antenna
controller. It captures the sum and TE21 difference channels of the ADC on 21
source-synchronous DDR lanes, demodulates the sum channel without a beacon
(QPSK, 8PSK, 16APSK, 32APSK at 2 to 4 samples per symbol), remodulates each
decision, correlates it with the difference channel and sends the pointing
error, normalized by the sum power, on a 40-bit valid/ready stream. It is one
flat block in sky130hd at 75 MHz with six 1024x8 SRAMs and an AXI4-Lite
register file.

![Routed layout](runs/layout_routed.png)

The picture shows the routed block (2,928 x 1,464 um) with its fill: the SRAM
block in the south-east, the clock lines of clk_core rising along the block's
west edge from the south pins, and the lanes at the north centre.

## Targets and results

The figures come from run 06, the rebuild of release 1.0.1 from a clean
clone (commit b392d73, see Release below), unless another run is named. Its
layout and figures are those of run 05, the rebuild of release 1.0.

ECO 1 (release 1.1, run 07) keeps every target on its layout: setup
+0.618 ns (func, ss), hold +0.127 ns (func, ff) and +0.107 ns (shift, ff),
the same clock skews and insertion within 0.01 ns, the 42 lane edges within
budget, utilization 48.14%, the same outline and pins, and 0 DRC markers
(run 07 record, sections 4 and 5).

| Target (customer's requirements) | Measured | Source |
|---|---|---|
| clk_core 75 MHz, clk_cfg 37.5 MHz, rx_fclk 60 MHz, setup at ss with 2% uncertainty and 5% OCV | +0.616 ns worst setup slack (func, ss) | sign-off, run 06 |
| scan_clk 25 MHz, shift mode | +6.692 ns setup at ss, +0.106 ns hold at ff | sign-off, run 06 |
| Hold at ss and ff, 50 ps uncertainty | +0.127 ns (func, ff), +0.106 ns (shift, ff) | sign-off, run 06 |
| Lane window 1.3 ns around each edge, both corners | setup +0.616 to +0.932 ns, hold +0.999 to +1.190 ns over 42 lane edges | lane capture report, run 05 |
| Per-lane data-to-clock skew within 0.4 ns | -0.190 to -0.008 ns at ss, -0.085 to -0.006 ns at ff | lane capture report, run 05 |
| rx_fclk skew at most 0.5 ns, insertion at most 3 ns | 0.211 ns, 1.755 ns at ss (1.739 ns at the capture registers) | clock report, run 06 |
| clk_core with clk_cfg skew at most 0.7 ns, insertion at most 3.5 ns | 0.354 ns, 3.187 ns at ss | clock report, run 06 |
| AXI4-Lite budgets 12 ns, stream 5.5 ns | met, port skew 0.130 ns | sign-off, run 06 |
| Outline 2:1, interface edge on a long side | 2,927.90 x 1,463.95 um (4.2863 mm2), north edge, fixed at the RTL freeze | sign-off goal, run 06 |
| Utilization 46% | 46.1% at the floorplan, 48.05% on the routed layout | floorplan and utilization check, run 06 |
| Signals met1 to met4, grid met4 and met5 | no signal wire above met4 | sign-off routing check, run 06 |
| Static IR drop within 3% per rail, 4 mW per SRAM | 0.035% (0.63 mV), fed at the met5 pins (estimate) | sign-off, run 06 |
| About 40,000 cells | 57,489 at MF_TAPS 7, the lowest accepted | run 01 |
| Sustained input, no sample lost | 60.0 MSps (bench figure input_msps) | bench run workload, run 06 |
| Decision latency at most 12 core cycles | 10 | core bench FIGURE decision_latency, CI on commit b392d73 |
| Carrier loop at most 9 core cycles | 8 | core bench FIGURE carrier_loop_latency, CI on commit b392d73 |

Beyond the targets, sign-off found 0 DRC markers, a clean LVS, 0 router and
antenna violations, power of 132.5 mW at the workload (an estimate on the
SRAMs' typical view), and coverage of 98.8% of lines and 98.1% of
branches. The scan shift simulation passed through all eight chains, and
the four-state reset simulation found no control output unknown after
reset. The per-lane capture report is in [runs/capture_report.rst](runs/capture_report.rst).

## Status

Closed: release 1.0.1 is signed off. In run 06 a clean clone of it,
built into an empty folder, gave SIGNOFF PASS with `make signoff`, whose
project scripts all passed, and `signoff run signoff/carnlough_trk.toml
--release` passed. `make views` built and checked every hand-off view. The
pending list holds no item of the release. The RTL is frozen at commit
77ca3e9; later RTL changes need a reason from a report, a review or a
failing test, and come as ECOs.

The main branch now works towards release 2.0, a respin for power with
clock gating on the revision 1 sources: ECO 1's RTL, model and bench
changes are in `rtl/`, `model/`, `tb/` and `tests/`, and ECO 1's patches,
layout script and sign-off configuration have left the main branch with
their `tool:` row. Release 1.1 (ECO 1) is built from its own commit,
fcf1f5b, and release 1.0.1 from its own, b392d73 (Release, below). Until
release 2.0 is laid out, the figures above are release 1.0.1's.

Open points, written down but not blocking sign-off:

- The cell count is 57,489 against the planned 40,000, with MF_TAPS at the
  lowest accepted value; run 01 gives the count per unit and the cause.
- Power, IR drop and paths through the SRAMs rest on their typical-only
  view and are estimates. The IR drop is the block's own, from its met5
  pins; the chip's drop to those pins adds to it.
- One mutant of each sign-off draw survives the benches (94 of the first,
  110 of the second). Both are proved to change no output from reset
  (`make mutant-proofs`, run 06), and sign-off still lists them.
- Crosstalk and electromigration were not checked (Carnlough-TRK
  integration notes, section 7). Metal density is checked over the whole
  die only.
- The clock and capture faults registered with sign-off run the project's
  scripts on the flow's extraction, because the command's copy of the
  project does not carry its own parasitics.

## Building and testing

The project needs the `signoff` command (the sign-off checks), Verilator,
OpenROAD-flow-scripts, OpenROAD, OpenSTA, KLayout, Python 3 and the sky130A
kit with its SRAM macros, plus the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the unit, core-level and top-level benches, the sign-off
command's function checks (which run the top-level bench), the flow to
placement with its checks, the equivalence check, the early sign-off run
and the floorplan check: eleven steps.

`make signoff` rebuilds the design from a clean checkout to GDS, including
the repair stage on the routed layout, and runs the sign-off command and
the project's own scripts on it (about 40 minutes, release 1.0.1). Only one sign-off run may
go at a time on a machine of 48 GB, since two side by side ran out of
memory. `make views` then writes and checks the hand-off views (about
2 minutes with `make -j4 views`). The release's
stages are also targets: `make synth floorplan global_place place cts
global_route eco route gds def picture`. Every stage runs on 4 threads,
which the make file fixes. `build/` may be a link to a cache folder; it is
not part of the repository.

## Release

### Release 1.1

Release 1.1 is commit fcf1f5b and is built from that commit; the main
branch no longer carries its patches, layout script or sign-off
configuration. It adds ECO 1, the registers `ERROR_I`
and `ERROR_Q` and `INFO.REVISION` (register map revision 1), as a functional
ECO on the routed layout of release 1.0.1, whose RTL, scripts and database
stay as they are: `make` still builds the released layout, and the final
DEF of the release built from this commit equals release 1.0's. The change
is a patch to a copy of the sources ([eco/README.rst](eco/README.rst)) and
a script on the released routed database
(`flow/scripts/eco1/eco1.tcl`, run 07). `make signoff` builds and signs off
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

Release 1.0.1 is commit b392d73. It changes no RTL and no layout against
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
  supplies, clocks, port budgets, test and what was not checked.
- [Carnlough-TRK pin order](doc/pin_order.rst): every pin of the routed
  layout, generated by `make pin-table`.
- [Carnlough-TRK plan review](doc/design_review.rst): review findings and the
  runs that cover them.
- [Run records](runs/README.rst) and the
  [lane capture report](runs/capture_report.rst).
