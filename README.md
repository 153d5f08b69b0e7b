# Carnlough-TRK

Carnlough-TRK is the blind data-aided tracking receiver of a teleport antenna
controller. It captures the sum and TE21 difference channels of the ADC on 21
source-synchronous DDR lanes, demodulates the sum channel without a beacon
(QPSK, 8PSK, 16APSK, 32APSK at 2 to 4 samples per symbol), remodulates each
decision, correlates it with the difference channel and sends the pointing
error, normalized by the sum power, on a 40-bit valid/ready stream. It is one
flat block in sky130hd at 75 MHz with six 1024x8 SRAMs and an AXI4-Lite
register file.

![Placed layout](runs/layout_placed.png)

The picture shows the placed design of run 02: the SRAM block in the
south-east, the loops in the south-west, the matched filter in the west, the
register file in the north-west and the capture and FIFO under the lanes at
the north centre.

## Status

The design is not signed off. The RTL, reference model, benches, constraints
and the flow through detailed placement are in place; the clock trees,
routing, GDS and the first full sign-off run are the next work. Figures below
come from commit 77ca3e9 and the runs named in the table.

| Target (customer's requirements) | Measured | Source |
|---|---|---|
| clk_core 75 MHz, setup at ss with 2% uncertainty and 5% OCV | -0.01 ns after detailed placement, ideal clocks | run 02 |
| clk_cfg 37.5 MHz | +0.69 ns after detailed placement | run 02 |
| rx_fclk 60 MHz | +0.48 ns after detailed placement | run 02 |
| scan_clk 25 MHz, shift mode | +16.9 ns after detailed placement | run 02 |
| Hold at ss and ff | not yet measured (no clock tree) | |
| Lane window 1.3 ns, per-lane data-to-clock skew within 0.4 ns | not yet measured | |
| rx_fclk skew at most 0.5 ns, insertion at most 3 ns | not yet measured | |
| clk_core with clk_cfg skew at most 0.7 ns, insertion at most 3.5 ns | not yet measured | |
| AXI budgets 12 ns, stream 5.5 ns | constrained; passes the early sign-off run | signoff --early |
| Outline 2:1, interface edge on a long side | 2,917.78 x 1,458.89 um, north edge | run 02 |
| Utilization 46% | 46.0% at the floorplan, 47.5% after global placement | run 02 |
| Signals met1 to met4, grid met4 and met5 | set in the flow | flow/config.mk |
| Static IR drop within 3% per rail | not yet measured | |
| About 40,000 cells | 57,489 at MF_TAPS 7, the lowest accepted | run 01 |
| Sustained input, no sample lost | 60.0 MSps (bench figure input_msps) | bench run workload |
| Decision latency at most 12 core cycles | 10 | core bench, latency |
| Carrier loop at most 9 core cycles | 8 | core bench, latency |

Open items stand in `signoff/pending` with their reasons.

## Building and testing

The project needs the `signoff` command (the sign-off checks), Verilator,
OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3 and the sky130A kit with
its SRAM macros, plus the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

The test command, which CI runs, is:

    make ci

Other targets: `make synth floorplan global_place place cts route gds def
picture signoff`. `build/` may be a link to a cache folder; it is not part of
the repository.

## Documents

- [Specification](doc/specification.rst): data path, arithmetic, pipeline,
  clocks, resets and test.
- [Interface](doc/interface.rst): ports, registers and concurrent requests.
- [Plan review](doc/design_review.rst): review findings and the runs that
  cover them.
- [Runs](runs/): run records.
