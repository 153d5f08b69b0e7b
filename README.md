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

The figures come from run 05, the rebuild of the release commit from a clean
clone (commit f5d95a3, see Release below), unless another run is named.

| Target (customer's requirements) | Measured | Source |
|---|---|---|
| clk_core 75 MHz, clk_cfg 37.5 MHz, rx_fclk 60 MHz, setup at ss with 2% uncertainty and 5% OCV | +0.616 ns worst setup slack (func, ss) | sign-off, run 05 |
| scan_clk 25 MHz, shift mode | +6.692 ns setup at ss, +0.106 ns hold at ff | sign-off, run 05 |
| Hold at ss and ff, 50 ps uncertainty | +0.127 ns (func, ff), +0.106 ns (shift, ff) | sign-off, run 05 |
| Lane window 1.3 ns around each edge, both corners | setup +0.616 to +0.932 ns, hold +0.999 to +1.190 ns over 42 lane edges | lane capture report, run 05 |
| Per-lane data-to-clock skew within 0.4 ns | -0.190 to -0.008 ns at ss, -0.085 to -0.006 ns at ff | lane capture report, run 05 |
| rx_fclk skew at most 0.5 ns, insertion at most 3 ns | 0.211 ns, 1.755 ns at ss (1.739 ns at the capture registers) | clock report, run 05 |
| clk_core with clk_cfg skew at most 0.7 ns, insertion at most 3.5 ns | 0.354 ns, 3.187 ns at ss | clock report, run 05 |
| AXI4-Lite budgets 12 ns, stream 5.5 ns | met, port skew 0.130 ns | sign-off, run 05 |
| Outline 2:1, interface edge on a long side | 2,927.90 x 1,463.95 um (4.2863 mm2), north edge, fixed at the RTL freeze | sign-off goal, run 05 |
| Utilization 46% | 46.1% at the floorplan, 48.05% on the routed layout | floorplan and utilization check, run 05 |
| Signals met1 to met4, grid met4 and met5 | no signal wire above met4 | sign-off routing check, run 05 |
| Static IR drop within 3% per rail, 4 mW per SRAM | 0.035% (0.63 mV), fed at the met5 pins (estimate) | sign-off, run 05 |
| About 40,000 cells | 57,489 at MF_TAPS 7, the lowest accepted | run 01 |
| Sustained input, no sample lost | 60.0 MSps (bench figure input_msps) | bench run workload, run 05 |
| Decision latency at most 12 core cycles | 10 | core bench FIGURE decision_latency, CI on commit f5d95a3 |
| Carrier loop at most 9 core cycles | 8 | core bench FIGURE carrier_loop_latency, CI on commit f5d95a3 |

Beyond the targets, sign-off found 0 DRC markers, a clean LVS, 0 router and
antenna violations, power of 132.5 mW at the workload (an estimate on the
SRAMs' typical view), and coverage of 98.8% of lines and 98.1% of
branches. The scan shift simulation passed through all eight chains, and
the four-state reset simulation found no control output unknown after
reset. The per-lane capture report is in [runs/capture_report.rst](runs/capture_report.rst).

## Status

Closed: the design is signed off. In run 05 a clean clone of the release
commit, built into an empty folder, gave SIGNOFF PASS with `make signoff`,
whose project scripts all passed, and `signoff run
signoff/carnlough_trk.toml --release` passed. `make views` built and
checked every hand-off view. The pending list is empty. The RTL is frozen at
commit 77ca3e9; later RTL changes need a reason from a report, a review or
a failing test.

Open points, written down but not blocking sign-off:

- The cell count is 57,489 against the planned 40,000, with MF_TAPS at the
  lowest accepted value; run 01 gives the count per unit and the cause.
- Power, IR drop and paths through the SRAMs rest on their typical-only
  view and are estimates. The IR drop is the block's own, from its met5
  pins; the chip's drop to those pins adds to it.
- One mutant of each sign-off draw survives the benches (94 of the first,
  110 of the second). Both are proved to change no output from reset
  (`make mutant-proofs`, run 05), and sign-off still lists them.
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

It runs the unit, core-level and top-level benches, the sign-off command's
function checks, the flow to placement with its checks, the equivalence
check, the early sign-off run and the floorplan check, in about 10 minutes.

`make signoff` rebuilds the design from a clean checkout to GDS, including
the repair stage on the routed layout, and runs the sign-off command and
the project's own scripts (about 45 minutes). Only one sign-off run may go
at a time on a machine of 48 GB, since two side by side ran out of memory.
`make views` then writes and checks the hand-off views (about 13 minutes
with `make -j4 views`). The
stages are also targets: `make synth floorplan global_place place cts
global_route eco route gds def picture`. Every stage runs on 4 threads,
which the make file fixes. `build/` may be a link to a cache folder; it is
not part of the repository.

## Release

Release 1.0 is commit f5d95a3. A clean clone of it was built into an empty
build folder (run 05, 2026-12-25) with these results:

| Step | Result | Time |
|---|---|---|
| `make signoff`, layout stages | synthesis to GDS, repair stage included | 4 min |
| `make signoff`, command and scripts | `SIGNOFF PASS carnlough_trk: 32 passed; not applicable: frozen, levels`; project scripts `6 passed, 0 failed` | 41 min |
| `signoff run signoff/carnlough_trk.toml --release` | `SIGNOFF PASS carnlough_trk: 32 passed; not applicable: frozen, levels`, nine faults caught | 48 min |
| `make -j4 views` | every view built; six SDC checks, the lane window in the functional models, the scan arcs in the shift models, the stream and the chain table passed | 13 min |
| `.ci/run` (`make ci`), separate clone, empty HOME | 11 passed, 0 failed | 8 min |

The first attempt ran both sign-off runs side by side and ran out of memory
in the routing rules, so the runs were made one after the other; the
layout stages of that attempt stood. The details are in the
[run 05 record](runs/r05_closure.rst). Later commits change only documents
and add the scan select check named above.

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
