..
   ===========================================================================
   design_review.rst : review findings against the plan and their cover
   ===========================================================================

==========================
Carnlough-TRK plan review
==========================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through a concrete
case, accepted, and fixed in the plan and in the Carnlough-TRK specification.
A second review of the plan added the cases of section 3. The last column names
the bench run or script of this project that covers each finding. Bench runs
are named by their plusargs (top-level bench) or by their core-level case.

2. First review
===============

The table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Four difference samples per decision from one read port overruns the event queue at 2 sps.
     - high
     - Stream read of one word per word written at write index minus skew minus 16, into a four-sample window, one fire per cycle.
     - core bench ``sustain_2sps_skew0`` and ``sustain_2sps_skew1000``, ``sustain_3sps_*``
   * - O2
     - At 2 sps and a symbol rate just above half the sample rate, one sample needs two interpolants.
     - high
     - Two interpolant lanes and a timing controller that emits up to two strobes per base sample.
     - core bench ``ppm_plus`` and ``ppm_minus``
   * - O3
     - Fixed-scale decisions make the error scale with the signal level.
     - medium
     - Remodulated point scaled by the tracked amplitude.
     - top bench ``test=qpsk_level``, levels 6 dB apart
   * - O4
     - The 60 MSps workload never shows one sample per core cycle.
     - medium
     - Core-level run with a sample in every cycle for a whole integration.
     - core bench ``sustain_*``, 2, 3 and 4 sps
   * - O5
     - The SRAM block covers the die centre, where the matched filter and the clock pins were planned.
     - medium
     - Matched filter west of the block; clock and reset pins on the south edge west of it.
     - ``scripts/check_floorplan.tcl`` in CI
   * - L1
     - A core reset alone with rx_fclk stopped rereads consumed words; an rx reset alone races its flush.
     - high
     - Pointers cleared only when both resets are asserted; Gray-step flush of the read side; gap flag on the first word after an rx reset.
     - top bench ``test=reset_core``, ``test=reset_rx``
   * - L2
     - Skew 1,000 and L = 10 read unwritten words in the first integration.
     - medium
     - Fill counter holds the correlator until every word it reads was written since the clear.
     - top bench ``test=skew1000``
   * - L3
     - Replacing an offered result breaks the stream rule.
     - medium
     - Offered beat held; one waiting slot; overruns counted.
     - top bench ``test=stream`` with a stream assertion
   * - L4
     - Chains stitched by location cross clock trees and fail hold in shift.
     - medium
     - Lock-up latch at every change of tree; hold repaired with scan_en free.
     - scan shift simulation; shift-mode hold at ff
   * - L5
     - Events at 60 MHz cannot be counted in clk_cfg, and a one-cycle core pulse is missed.
     - medium
     - Each event counted in its own domain, rx counts read through Gray synchronisers.
     - top bench ``test=limits``, ``test=stream``
   * - B1
     - A falling-edge capture register at ss with 3 ns insertion and +0.4 ns skew misses setup.
     - high
     - Capture registers on their own spine, off the chains, insertion at most 2.0 ns, data-to-clock skew between -0.4 and +0.15 ns.
     - ``scripts/capture_report.tcl`` at ss and ff
   * - B2
     - The carrier loop needs 10 cycles with a separate remodulation stage.
     - medium
     - Point taken from a table in the slicer's second stage; filter and NCO merged; loop 8 cycles.
     - core bench ``latency``: 8 cycles
   * - B3
     - Clock and reset pins at the south centre fall in a macro channel.
     - medium
     - As O5.
     - ``scripts/check_floorplan.tcl`` in CI

3. Second review
================

The second review was again made from the plan alone. Its cases and their
outcome in this design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A framing error drops a sample without a gap flag, so at skew 1,000 half an integration is correlated half a symbol early.
     - high
     - The gap flag is set on the first word written after any dropped sample, framing errors included. After a gap word no decision is marked until ``SETTLE_DECISIONS`` decisions have left the slicer, by which time the loops have settled.
     - top bench ``test=skew1000``, ``test=slip_skew1000,then=slip_skew0``
   * - R2
     - A skew write in traffic skips the window base that the head waits for; the queue stays out of step until a reset.
     - high
     - Each read carries the tag n - 16 and the head is matched against the tag; the skew moves only the read address; a passed head is discarded.
     - top bench ``test=skew_write``
   * - R3
     - An asynchronous reset assertion lands inside the setup window of registers that it does not clear, e.g. the FIFO write pointer.
     - high
     - Each domain's reset is asserted and released through its two-register synchroniser. The FIFO pointers clear by a handshake between the two domains in operation, and asynchronously from the joint reset ports only in test mode.
     - top bench ``test=reset_core``, ``test=reset_rx``, resets at each phase
   * - R4
     - Scan capture cycles (scan_mode 1, scan_en 0) have hold paths between trees that neither sign-off mode times.
     - medium
     - The flow repairs hold with scan_en free, which times capture paths under scan_clk.
     - ``scripts/capture_hold.tcl`` at ss and ff on the routed design
   * - R5
     - A skew or coefficient change in mid-integration gives one result mixing two settings.
     - medium
     - Every clear of the fill counter also zeroes the correlator and discards pairs in flight.
     - top bench ``test=skew_write``

4. Review of ECO 1
==================

The request of ECO 1 (the ``ERROR_I`` and ``ERROR_Q`` registers and
``INFO.REVISION``, Carnlough-TRK interface, section 3) was reviewed before
design work. Five faults were found in it and fixed in the request before
the change was made. They are listed below with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO copies the resynthesized fan-in cone of the read data register, which is the whole read multiplexer over every readable register, and so replaces far more of the layout than the change.
     - high
     - The released multiplexer stays. A selection stage ahead of each D pin of the read data register, driven by the decode of the new addresses, and the cones of the new registers are added.
     - ECO script steps 3 and 4; sign-off ``equiv`` of ``carnlough_trk_eco1`` against the resynthesized patched netlist; goal ``cells_removed`` at most 0
   * - E2
     - The list of exceptions to the frozen layout names only the added registers, so a lock-up latch between clock trees and a start cell that the repair resizes or moves fail the frozen check.
     - medium
     - The list names every new sink of a clock tree, any lock-up latch and every start cell that the repair moves; the cells that it only resizes are named beside the list.
     - sign-off ``frozen`` of ``carnlough_trk_eco1``, whose item ``listed`` also fails an entry that matches no change
   * - E3
     - A core reset that falls at an ``ERROR_I`` read clears the result bits at different times, so the read can return a mixture of two results with no rule for it.
     - medium
     - A read whose handshake comes within one clk_cfg period after ``rst_core_n`` falls returns an undefined I, and ``ERROR_Q`` is undefined until the next ``ERROR_I`` read. The testbench makes no check of such a read.
     - top bench ``test=reset_min,then=error_resets`` (reads before and after the window)
   * - E4
     - Another ``ERROR_I`` read between an ``ERROR_I`` read and its ``ERROR_Q`` read, for example by a second master, has no stated outcome.
     - medium
     - ``ERROR_Q`` returns the Q of the most recent ``ERROR_I`` read, as the table of concurrent requests states.
     - top bench ``test=stream,then=error_stream``
   * - E5
     - The reset column gives 0x0 for both registers without naming the reset, although the newest result belongs to the core domain and the stored Q to the configuration domain.
     - medium
     - The reset column names ``rst_core_n`` for ``ERROR_I`` and ``rst_cfg_n`` for ``ERROR_Q``, and the field rules give the outcome of each reset alone and of both.
     - top bench ``test=reset_min,then=error_resets`` (each reset alone and both, in traffic)

5. Review of release 2.0
========================

The plan of release 2.0 (clock gating for power on the revision 1 sources)
was reviewed once before work started. Five serious faults and one minor
group were found in it and fixed in the plan before the RTL was changed.
They are listed below with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A bank gated on its data strobe alone misses loads: the correlator's clear, so that old sums survive a SKEW or CTRL write or a receiver disable in about 60% of cases, and every configuration bank during reset in a simulation that starts with the reset low.
     - high
     - A bank's enable is its whole load condition, clears and restarts included, ORed with its domain's in-reset register (Carnlough-TRK specification, section 8.1).
     - the locked top bench with random start states in every run; gate-level runs from random starts (``tests/run_top.sh``); fault ``sums_clear`` (the correlator's sums gate without its clear term) fails the bench
   * - G2
     - A gate added below a leaf buffer pushes clk_core insertion past 3.5 ns (3.187 ns plus at least 0.36 ns) or skew past 0.7 ns.
     - high
     - Each bank is split into groups of about eight registers, each with a gate of its own that is a sink of the tree, balanced through by the tree builder; clusters of the clk_core lines are sized by the registers behind them. A placed trial with the tree came before the full RTL.
     - clock report at ss, tt and ff on the placed trials and on the release layout (run 08 record, section 2); project script ``clocks``
   * - G3
     - An outline derived afresh from the routed area at 46% is about 4.48 mm2, over the locked ceiling.
     - high
     - The outline of release 1.0.1 stays while the floorplan utilization stays within the project's bounds.
     - project script ``utilization`` (floorplan and outline checks); sign-off goal ``die_area_um2``
   * - G4
     - A 112 mW goal needs more than gating can give, since 41 mW of the total is the SRAMs, and operand isolation saves nothing here.
     - high
     - The goal is the lower of 120 mW and the census estimate plus 3%; each decision-queue entry is gated on its own write; no operand isolation.
     - sign-off goal ``power_mw``; the census against the result (run 08 record, sections 1 and 4)
   * - G5
     - clk_cfg enables cannot come from registers alone without moving each write one clk_cfg cycle later.
     - high
     - clk_cfg enables may come from the AXI4-Lite handshake and address; clk_core enables come from registers or shallow logic of registers.
     - clock-gating setup and hold checks in both modes at ss and ff (sign-off ``slack``); locked top bench run ``skew_write``
   * - G6
     - A sample-rate bank needs at least 16 registers; gating removes enable flops and hold multiplexers but no register; a surviving mutant must be caught by the locked bench or proved to change no output.
     - low
     - Minimum bank sizes in the specification, section 8.1; register counts compared before and after; survivors proved by ``make mutant-proofs`` or listed.
     - run 08 record, section 4; sign-off ``mutants`` and project script ``mutant-proofs``

6. Review of release 2.1
========================

The plan of release 2.1 (spare cells and a metal-programmable revision on
the release 2.0 sources) was reviewed once before work started. Two serious
and three minor findings were fixed in the plan before the layout was
changed. They are listed below with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - About 250 spare flip-flops with tied clock pins are unclocked register pins and unconstrained D pins to the timer, so the CI flow check, which accepts only gaps bounded by a path delay, fails from the first placed trial on.
     - high
     - Every constraint check of the project exempts exactly the register pins of cells with the prefix ``spare_`` whose clock pin a tie cell holds, with that reason, and still fails on any other unclocked register. No exception is added to the constraints.
     - CI step ``flow-checks`` on the placed layout (272 pins exempted); CI step ``flow-checks-bad``, in which a spare flip-flop on a live clock net and a capture register tied by a conb_1 each fail; the hand-off SDC check and its bad inputs (``tests/views/bad_sdc.sh``)
   * - S2
     - Revision tie cells behind a wrapper without a keep are folded into the read multiplexer and removed by synthesis. The read still returns 1, so nothing reports it, and no cell is left to change in metal.
     - high
     - The cells and their nets are kept in synthesis and don't-touch in the layout, fixed after global placement, and a check of the placed netlist finds eight tie cells on the read path of INFO[23:16].
     - project script ``revision`` at sign-off and CI step ``revision``; CI step ``revision-bad`` (folded and crossed cells fail); sign-off fault ``folded_revision``
   * - S3
     - On a 150 um grid the reach is 150 um by Manhattan distance, not 110 um, and the SRAM read registers in the middle channel are 468 um or more from any group.
     - low
     - Reach by Manhattan distance over two rectangles with pitches of at most 150 um, and a small group beside the read registers of each SRAM.
     - the floorplan check's reach rules (logic cells within 150 um, read registers within 110 um)
   * - S4
     - Random idle AXI lines reach the address and strobes of the release 2.0 survivor in about 1.2% of resets.
     - low
     - A deterministic sweep of the settings addresses with the idle lines held across each reset release, before the random run.
     - the top bench runs ``idle_cfg`` and ``idle_both``; sign-off fault ``idle_write``
   * - S5
     - A metal-only change adds no cell, and fill and decap take every free site, so a new wire that breaks the antenna rule would have no diode (release 2.0 needed 45 in the flow).
     - low
     - Two diodes in each grid group and one in each channel group.
     - the floorplan check of the group contents (``spares`` rule)

7. Review of ECO 2
==================

The plan of ECO 2 (release 2.2: a result without sum power is not offered
on the error stream, made in metal alone on the routed layout of release
2.1) was reviewed once before the change request was issued. Two serious
and five minor findings were fixed in the plan. They are listed below with
what covers each. The ECO's configuration, scripts and make targets named
below left the project when release 3.0 took the change into its sources,
and they run from release 2.2's own commit (a0d3849).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With the revision changed in metal alone, the resynthesized patched RTL still reads revision 1 while the ECO layout reads 2, so the equivalence and RTL comparisons fail on ``s_axil_rdata[16]`` and ``[17]``, and the revision check, the four-state bench and the revision proof fail on the ECO layout.
     - high
     - The RTL patch also sets the revision constant to 2, and the revision check, the four-state run, the revision proof and the model take the revision from the patched copy.
     - ``equiv`` and ``rtl`` of the ECO's sign-off; project scripts ``revision`` and ``fourstate`` on the ECO layout, each expecting 2; ``revision_read.sby`` in the patched copy, whose task claiming 1 must fail
   * - M2
     - A drive-2 NOR2 that takes over every functional load of the valid exceeds its load limit for the 0.75 ns slew bound at ss.
     - high
     - The last stage is the group's buffer of drive 4 (inverter, NOR2, buffer), and the pre-check sets each used cell's output load against its Liberty limits and the slew limit. The routed valid drives seven gates in the stream unit, which synthesis made of the enables and hold logic.
     - pre-check table of the run 10 record; ``electrical`` and ``slack`` of the ECO's sign-off
   * - M3
     - A long new wire to a small gate can break the antenna ratio, and a diode beside the driver protects nothing at the far pin.
     - high
     - Antennas are mended at the violating pin, by a spare diode of the group nearest it or by a route that reaches the driver on the pin's layer. The router mends them with metal alone, and adds no cell. The ECO's wires needed no mend, so no diode was used.
     - ``antenna`` of the ECO's sign-off; the router's own check in the ECO script; the list of used spare cells, checked by the floorplan check
   * - M4
     - Spare cells, their tie nets and the revision cells and nets are don't-touch, which refuses a connection on them.
     - low
     - The script clears the mark of each cell and net that it edits, fails on one that was not marked, and sets the mark again after the edit.
     - the ECO script's log (five cells and five nets cleared and set again); the floorplan check of the spare grid on the ECO layout
   * - M5
     - The four-state run simulates the synthesized netlist, which for the ECO is the resynthesized one, not the layout's.
     - low
     - The four-state run on the ECO simulates the netlist written from the ECO's database.
     - project script ``fourstate`` of ``make signoff-eco2``, expecting revision 2
   * - M6
     - The nearest group is not defined, since the flag's only functional load is far from the stream.
     - low
     - The group nearest the valid's functional loads is used, and the flag is taken at the point of its net, or of a buffer's output behind it, nearest that group.
     - the ECO script's log and the pre-check table of the run 10 record (distances)
   * - M7
     - Fill made again on every layer after the ECO can change met4 fill where no met4 wire changes, which adds a mask.
     - low
     - Fill is taken off and made again on met1 to met3 alone, the layers of the new wires, and met4 keeps the release's fill.
     - ``frozen`` of the ECO's sign-off (via3, met4, via4 and met5 unchanged); the layer-by-layer comparison of the two GDS files (``make eco2-masks``)

8. Review of release 3.0
========================

The plan of release 3.0 (ECO 2 taken into the sources, and an 80 MHz speed
grade signed off on the same layout as the specification's grade) was
reviewed once before work started, with the sign-off timing of release 2.2
beside it. Two serious and three minor findings were fixed in the plan.
They are listed below with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The sign-off command runs every bench run at the period of the design description's first clock, and the bench refuses a case made for another period. With the specification's description the grade's workload gives at most 60.0 MSps and its power comes from 75 MHz activity, so the 64 MSps and 127.45 mW goals would be judged without the grade. With a 12.5 ns description every locked case fails at its start.
     - high
     - The grade has a design description of its own with the grade's clocks, and a case set that the reference model makes at the grade's periods for every bench run, the 64 MSps workload included. Each grade case differs from its locked case only in its time fields, which a comparison shows and which fails on a changed expected value.
     - the bench of ``carnlough_trk_80`` (design description ``design_80.json``, cases in ``tests/cases_80``) and its goals ``bench_input_msps`` (at least 64) and ``power_mw`` (at most 127.45); ``make grade-compare``, each grade case against its locked case; ``make grade-compare-bad``, a case with a changed expected value that must fail the comparison
   * - V2
     - ``s_axil_awready`` and ``s_axil_wready`` are combinational from ``s_axil_awvalid`` and ``s_axil_wvalid`` (Carnlough-TRK interface, section 2.4). That path takes 1.31 ns at ss and has +0.824 ns between two 12 ns budgets at 37.5 MHz. At 40 MHz the same budgets leave 0.5 ns, so -0.81 ns, and registering the readies would change the interface.
     - high
     - The port budgets of the grade keep the specification's share of the period: AXI4-Lite 45% of ``clk_cfg`` (11.25 ns) and the error stream 41.25% of ``clk_core`` (5.156 ns). The lane window stays in ns (Carnlough-TRK specification, section 2.1).
     - the port budgets of ``carnlough_trk_80`` (``sdc``) and its setup at ss in func (``slack``); the worst port paths of each grade in the run 11 record (``s_axil_awvalid`` to ``s_axil_awready`` and ``s_axil_wready``, ``err_tready`` to the overrun counter)
   * - V3
     - The area headroom for the grade was taken from the floorplan bound (47.0%, about 54,000 um2), but the floorplan check also bounds the routed utilization at 50.0%. Release 2.1 reads 48.85% there, which leaves 1.15 points, about 48,000 um2.
     - low
     - The budget is about 48,000 um2 of added cell area for synthesis, upsizing and buffering together, read at each placed trial.
     - project script ``utilization`` (floorplan check, 46% within one point at the floorplan and at most 50% routed) on every placed trial and on the release layout
   * - V4
     - The four zero-power runs were only in ECO 2's design description, which left the project with the ECO. Taking only the source folders into the sources drops them, and a netlist without the AND NOT zero term would then pass the bench of both grades.
     - low
     - ``design.json`` and the grade's design description both carry the four runs.
     - the bench of both configurations, runs ``test=qpsk_level,then=zero_idle``, ``test=8psk_4sps,then=zero_offered``, ``test=32apsk_3sps,then=zero_waiting`` and ``test=skew_write,then=zero_taken`` in ``design.json`` and ``design_80.json``; sign-off ``mutants`` of both; release fault ``zero_offered`` (the stream's input valid without the zero-power term), which the bench must catch
   * - V5
     - Only one view set is written, with the specification's periods, and the constraints give a crossing bound as the literal 13.3333, so the grade's sign-off would accept a 12.8 ns Gray-pointer path into a 12.5 ns reading clock.
     - low
     - Every figure of the constraints that follows a period is derived from the grade's periods, in one table selected by ``SDC_GRADE`` with no default. One hand-off view set is written and checked for each grade.
     - the grade table of the constraints (``flow/sdc/carnlough_trk_grade.tcl``), which stops on a missing or unknown grade; the hand-off SDC check of each grade, which holds every crossing bound to the shorter period of its clocks, and its bad inputs (``make views-bad``); the view checks of both sets (``make views``)

The runs of release 3.0 (run 11 record) gave the following for each row.
The 80 MHz configuration's bench passed its twelve runs on the grade's
cases, with 64.0 MSps at the workload and 116.22 mW against its goal of
127.45 mW (V1). The comparison found 14 of the 18 grade cases equal to
their locked cases outside the time fields. The other four differ after one
lane, because the specification's periods, written to 0.1 ps, drift against
each other by 0.1 ps every four lanes and carry one ``rx_fclk`` edge across a
``clk_core`` edge. They are accepted by a list that pins both files, and the
comparison fails on a changed expected value. With the grade's budgets the
AXI4-Lite port-to-port paths have +0.733 ns (``s_axil_awready``) and
+0.783 ns (``s_axil_wready``) at ss, and ``err_tready`` to the overrun
counter has +1.345 ns (V2). The utilization is 45.80% at the floorplan and
49.37% routed, from 21,875 um2 of added cell area (V3). The four zero-power
runs pass in both benches (V4). Both view sets pass their checks, and the
hand-off SDC check fails on a crossing bound of 13.3333 ns at grade 80
(V5). In the release runs of a clean clone, the release fault
``zero_offered`` (the stream's valid without the zero-power term) was
caught by the bench of both configurations (V4), and both configurations
gave SIGNOFF PASS with their release bars.
