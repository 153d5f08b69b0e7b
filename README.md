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

## Status

The design is signed off: the sign-off command gave SIGNOFF PASS on the
routed layout in both modes at every corner (run 04), and the project's own
sign-off scripts passed on the same layout. A clean clone rebuilt it with `make signoff` to the same figures. The pending list is empty. The
figures below come from commit 65f5c31 of the flow and the RTL frozen at
commit 77ca3e9, as recorded in run 04 and in `runs/signoff.csv`.

The RTL is frozen at commit 77ca3e9. Later RTL changes need a reason from a
report, a review or a failing test.

| Target (customer's requirements) | Measured | Source |
|---|---|---|
| clk_core 75 MHz, clk_cfg 37.5 MHz, rx_fclk 60 MHz, setup at ss with 2% uncertainty and 5% OCV | +0.616 ns worst setup slack (func, ss) | sign-off, run 04 |
| scan_clk 25 MHz, shift mode | +6.692 ns setup at ss, +0.106 ns hold at ff | sign-off, run 04 |
| Hold at ss and ff, 50 ps uncertainty | +0.127 ns (func, ff), +0.106 ns (shift, ff) | sign-off, run 04 |
| Lane window 1.3 ns around each edge, both corners | setup +0.616 to +0.932 ns, hold +0.999 to +1.190 ns over 42 lane edges | capture report, run 04 |
| Per-lane data-to-clock skew within 0.4 ns | -0.190 to -0.008 ns at ss, -0.085 to -0.006 ns at ff | capture report, run 04 |
| rx_fclk skew at most 0.5 ns, insertion at most 3 ns | 0.211 ns, 1.755 ns at ss (1.739 ns at the capture registers) | clock report, run 04 |
| clk_core with clk_cfg skew at most 0.7 ns, insertion at most 3.5 ns | 0.354 ns, 3.187 ns at ss | clock report, run 04 |
| AXI4-Lite budgets 12 ns, stream 5.5 ns | met, port skew 0.130 ns | sign-off, run 04 |
| Outline 2:1, interface edge on a long side | 2,927.90 x 1,463.95 um (4.286 mm2), north edge | sign-off, run 04 |
| Utilization 46% | 46.1% at the floorplan, 48.05% on the routed layout | floorplan, utilization check |
| Signals met1 to met4, grid met4 and met5 | no signal wire above met4 | sign-off routing check |
| Static IR drop within 3% per rail, 4 mW per SRAM | 0.035% (0.63 mV), fed at the met5 pins | sign-off, run 04 |
| About 40,000 cells | 57,489 at MF_TAPS 7, the lowest accepted | run 01 |
| Sustained input, no sample lost | 60.0 MSps (bench figure input_msps) | bench run workload |
| Decision latency at most 12 core cycles | 10 | core bench, latency |
| Carrier loop at most 9 core cycles | 8 | core bench, latency |

Beyond the targets, sign-off found 0 DRC markers, a clean LVS, 0 router and
antenna violations, coverage of 98.8% of lines and 97.4% of branches, and
every mutant of its draw caught but one, which was shown to change no
output. The scan shift simulation passed through all eight chains, and the
four-state reset simulation found no control output unknown after reset.

Open points that are written down but do not block sign-off:

- The cell count is 57,489 against the planned 40,000, with MF_TAPS at the
  lowest accepted value; run 01 gives the count per unit and the cause.
- Power, IR drop and paths through the SRAMs rest on their typical-only
  view and are estimates. The IR drop is the block's own, from its met5
  pins; the chip's drop to those pins adds to it.
- Two mutants of a second draw act only in scan mode (an SRAM chip select and
  a reset bypass), which the functional bench does not exercise.
- Metal density was not checked.

## Building and testing

The project needs the `signoff` command (the sign-off checks), Verilator,
OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3 and the sky130A kit with
its SRAM macros, plus the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

The test command, which CI runs, is:

    make ci

It runs the unit, core-level and top-level benches, the sign-off command's
function checks, the flow to placement with its checks, the equivalence
check, the early sign-off run and the floorplan check, in about 10 minutes.

`make signoff` rebuilds the design from a clean checkout to GDS and runs the
sign-off command and the project's own scripts (about 50 minutes). `make
views` writes the hand-off views. The stages are also targets: `make synth
floorplan global_place place cts route gds def picture`. `build/` may be a
link to a cache folder; it is not part of the repository.

## Documents

- [Carnlough-TRK specification](doc/specification.rst): data path,
  arithmetic, pipeline, clocks, resets, test, floorplan and clock structure.
- [Carnlough-TRK interface](doc/interface.rst): ports, registers and
  concurrent requests.
- [Carnlough-TRK integration notes](doc/integration.rst): views, pins,
  supplies, clocks and port budgets.
- [Carnlough-TRK plan review](doc/design_review.rst): review findings and the
  runs that cover them.
- [Run records](runs/README.rst).
