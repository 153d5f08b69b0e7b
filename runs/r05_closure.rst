..
   ===========================================================================
   r05_closure.rst : frozen outline, repair on the routed layout, release
   ===========================================================================

=====================================================
Run 05: closure and the release rebuild
=====================================================

Run 04 had signed the block off. This run turned that result into a block
that stays closed when it is rebuilt, and rebuilt it from a clean clone of
the release commit. No RTL changed (frozen at commit 77ca3e9). The changes
were these:

- The floorplan places the outline of the RTL freeze (DIE_AREA and
  CORE_AREA of the layout settings) instead of sizing the core from each
  netlist, and the floorplan check fails where the placed die or core
  differs from it. The frozen netlist gave the same die, core and 46.1% as
  run 04.
- A repair stage (``make eco``, ``flow/scripts/eco.tcl``) runs on the routed
  database before the GDS. It extracts the layout with the kit's rules at
  ss and ff, times it in the functional SDC with scan free, and repairs
  slew, setup and hold that miss the margins of the layout settings.
- Every stage runs on 4 threads, which the make file fixes. Run 04 was
  routed on 4 threads too.
- Nine faults in the project's own checks are registered with sign-off.
- The top-level bench checks the test-mode rules of the interface.
- The hand-off views gained plain constraints, timing models of both modes,
  the pin table and the scan chain table.

1. Repair on the routed layout
==============================

On run 04's layout the stage's timer gave hold within 0.02 ns of
sign-off's (+0.122 against +0.127 ns for func at ff) and setup 0.04 to
0.33 ns below it, because it gives no credit for common clock path
pessimism and derates the clock path of the port reference register. The
margins were set from that: 0.05 ns for setup and hold, and a tenth of each
slew and load limit, since the metal fill that follows the stage adds wire
capacitance that it cannot see. Its log on the release build::

    eco: before: setup +0.336 ns, TNS 0.000 ns, hold +0.087 ns, slew and load misses 0
    eco: cells resized: {u_core.u_matched_filter._17093_ sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__o21ai_1}
                        {u_core.u_timing_recovery._17254_ sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__o21ai_1}
    eco: after: setup +0.336 ns, TNS 0.000 ns, hold +0.087 ns, slew and load misses 0
    eco: summary: setup +0.336 -> +0.336 ns, hold +0.087 -> +0.087 ns, slew misses 0 -> 0,
                  0 added, 2 resized, 8 nets rerouted

Two cells that stood within a tenth of their slew limit were resized and
their eight nets rerouted with no router violation. With a hold margin of
0.12 ns, tried once on run 04's database to see the stage repair, it added
753 hold buffers, resized 96 cells and rerouted 1,520 nets without a router
or antenna violation, in 20 s.

A rebuild of the stages from the repair on, with unchanged inputs, wrote a
byte-identical DEF, and the release rebuild below wrote the same DEF, byte
for byte, as a development build of the same layout inputs.

2. Sign-off
===========

Commit f5d95a3 was cloned into an empty build folder. The layout stages,
synthesis to GDS with the repair stage, took 4 min. The first attempt then
started ``make signoff`` and ``signoff run --release`` side by side, and both
failed in the routing rules, whose tool was killed for lack of memory
(``openroad exited with -9``, two processes of 10 and 11.7 GB). The two runs
were then made one after the other on the same layout. ``make signoff`` took
41 min 13 s and ended::

    SIGNOFF PASS carnlough_trk: 32 passed; not applicable: frozen, levels
    PASS  clocks
    PASS  capture-hold
    PASS  utilization
    PASS  scan_shift
    PASS  fourstate
    PASS  mutant-proofs
    6 passed, 0 failed

with the two faults that every run plants caught (a lost reset in the
four-state simulation, a changed gate in the equivalence check), and the
committed pin table equal to the built one. The release run took 48 min 24 s
and ended with the same verdict, all nine faults caught::

    PASS  faults       9 of 9 items passed, 616 s
    SIGNOFF PASS carnlough_trk: 32 passed; not applicable: frozen, levels

The record check passed against ``signoff.csv`` (17 of 17), so the file was
not written again. ``make -j4 views`` then built every hand-off view in
13 min: the six checks of the hand-off SDCs (each mode at ss, tt and ff)
passed, as did the lane window of the functional models, the scan arcs of
the shift models, the stream's pin shapes and the chain table. The lane
capture report of this layout is the Carnlough-TRK lane capture report
beside this record. CI (``.ci/run``) passed on another clone of the same
commit in 8 min 23 s.

The main figures against run 04:

==================================  ====================  ====================
Figure                              Run 04                Run 05
==================================  ====================  ====================
Setup slack, func, ss               +0.616 ns             +0.616 ns
Hold slack, func, ff                +0.127 ns             +0.127 ns
Setup and hold slack, shift         +6.692 / +0.106 ns    +6.692 / +0.106 ns
clk_core+clk_cfg skew, insertion    0.354 / 3.187 ns      0.354 / 3.187 ns
rx_fclk skew, insertion             0.211 / 1.755 ns      0.211 / 1.755 ns
Lane setup, hold slack, ss          +0.616 / +0.999 ns    +0.616 / +0.999 ns
Capture-cycle hold, ss / ff         +0.386 / +0.106 ns    +0.386 / +0.106 ns
Port skew                           0.130 ns              0.130 ns
Power                               132.5 mW              132.5 mW
IR drop                             0.035%                0.035%
Cell area, placed cells             748,554 um2, 70,474   748,554 um2, 70,474
Utilization                         48.05%                48.05%
Line and branch coverage            98.8% / 97.4%         98.8% / 98.1%
Mutants, draw 1 (all / control)     30 of 30 / 19 of 20   30 of 30 / 19 of 20
Faults caught                       none registered       9 of 9
==================================  ====================  ====================

The repair stage's two resized cells have the area of the cells they
replaced and moved no figure of the table. Branch coverage rose with the
test-mode part of the bench, which reaches the scan arm of the reset
synchronisers.

3. What limits the design
=========================

The five worst setup paths (func, ss) and hold paths (func, ff and shift,
ff) of the sign-off reports are listed below.

=====  ================================  =====================================  ==================  ========  ============================================
Check  Startpoint                        Endpoint                               Clocks              Slack     Dominant stage or wire
=====  ================================  =====================================  ==================  ========  ============================================
Setup  ``rx_d[4]``                       ``u_capture.capture_rise[4]``          rx_fclk_pin to      +0.616    lane window (1.3 ns) less 2% uncertainty
                                                                                rx_fclk                       (0.333) and the flop's setup (0.273)
Setup  ``rx_d[9]``                       ``u_capture.capture_rise[9]``          same                +0.622    same
Setup  ``rx_d[17]``                      ``u_capture.capture_rise[17]``         same                +0.622    same
Setup  ``rx_d[9]``                       ``u_capture.capture_fall[9]``          same                +0.626    same, at the falling edge
Setup  ``rx_d[17]``                      ``u_capture.capture_fall[17]``         same                +0.631    same, at the falling edge
Hold   ``u_correlator.m2_product[3]``    ``u_correlator.m2_sum[3]``             clk_core            +0.127    clock-to-Q (0.224) against a capture leaf
       (func, ff)                                                                                             0.125 ns later (clusters 12 and 13)
Hold   ``u_correlator.m2_product[11]``   ``u_correlator.m2_sum[11]``            clk_core            +0.131    same
Hold   ``s_axil_wdata[18]``              ``u_cfg.cfg_timing_step[18]``          clk_cfg             +0.133    the port's 0 ns hold budget against the
                                                                                                              clk_cfg tree
Hold   ``u_carrier_recovery``            ``u_carrier_recovery``                 clk_core            +0.134    clock-to-Q, direct register to register
       ``.context_mu[1][2]``             ``.context_mu[2][2]``
Hold   ``u_capture.capture_rise[1]``     ``u_capture.word[1]``                  rx_fclk             +0.134    clock-to-Q, capture spine to the FIFO
                                                                                                              branch
Hold   ``scan_in[1]`` (shift, ff)        ``u_slicer.z_i[1]`` (SCD)              scan_clk            +0.106    the port's 0 ns hold budget, its register
                                                                                                              0.12 ns after the reference register
Hold   ``u_interp_q.mu_2[5]``            ``u_interp_q.a[22]`` (SCD)             scan_clk            +0.125    chain link, clock-to-Q against the next
                                                                                                              register's later leaf
Hold   ``u_correlator.m2_product[3]``    ``u_correlator.m2_sum[3]``             scan_clk            +0.127    as in func
Hold   ``u_interp_q.a[27]``              ``u_interp_q.a[25]`` (SCD)             scan_clk            +0.129    chain link
Hold   ``u_correlator.m2_product[11]``   ``u_correlator.m2_sum[11]``            scan_clk            +0.131    as in func
=====  ================================  =====================================  ==================  ========  ============================================

Setup is limited by the lane window, not by logic. Each lane's data
reaches its capture register through eight delay cells that match it to
the rx_fclk spine within 0.08 ns, so the slack is the window less the clock
uncertainty and the register's setup. The worst register-to-register path,
in the Gardner detector, has +0.735 ns. If the lane margin had to
grow, one delay cell would be taken from each lane first (about 0.16 ns
from hold, which has 1.0 ns), and the uncertainty would be reviewed
against the ADC's measured jitter.

Hold is limited by direct register-to-register paths between neighbouring
clock clusters and by ports with a 0 ns hold budget. The flow repairs hold
to 0.15 ns with its own estimate, and sign-off reads 0.11 to 0.13 ns. If
the margin had to grow, the repair stage's hold margin would be raised,
which on run 04's layout added 753 buffers for 0.12 ns, or the leaves of
clk_core clusters 12 and 13 would be balanced.

4. Mutants
==========

The bench gained test-mode checks in its three reset runs, a
``scan_clk`` stream in the core reset run, and a stop of the stream case
past sample index 2^15. The sign-off command's two draws then gave:

=====  ==========================  ===============================  ==================
Draw   All mutants                 Control mutants                  Survivor
=====  ==========================  ===============================  ==================
1      30 of 30 (1 equivalent by   19 of 20                         94
       the tool, 1 set aside)
2      30 of 30 (2 equivalent by   19 of 20 (1 equivalent by the    110
       the tool)                   tool)
=====  ==========================  ===============================  ==================

Draw 1 is the release run's, draw 2 a run of the same commit with
``--seed 2`` (design, bench, coverage and mutants only). Before these
changes draw 2 left mutants 15 (the SRAM write select not held in scan
mode), 101 (the core reset bypass), 109 (the queue compared while empty)
and 110. The first two are caught by the test-mode checks and 109 by the
stream case.

The two that survive are proved to change no output, from reset with every
input free (``make mutant-proofs``, part of the project's scripts):

- 110 stops the queue from discarding an entry presented in the cycle after
  a clear. The queue and the carrier loop take their clear from the same
  register, and the carrier loop clears its decision valid in that cycle, so
  no entry is ever presented then. The proof runs on ``trk_core`` (abc pdr),
  and fails on a copy of the carrier loop that does not clear its decision
  valid.
- 94 lets the correlator load its results in a cycle with a clear. Such a
  load can change an output only if the normalizer read the results within
  21 cycles of the previous result, while a new result needs at least 1,023
  accumulations (INT_LEN at least 10, which the register file holds, also
  proved). The proof runs on ``trk_core`` and on the correlator with the
  normalizer (abc pdr and k-induction with z3), and fails with INT_LEN
  allowed below 10.

5. Not checked
==============

The sign-off command notes that the bounded paths from the functional
clocks into the scan data pins, which have no hold check, are a false path
inside one clock that needs the project's proof. The scan select check
that gives it (``make scan-enable``) was written after the release commit
and passed on the release layout (all 9,192 scan selects follow
``scan_en``); it is not part of this run's project scripts.

Metal density (the sign-off command's density rules are not enabled), the
inside of the SRAM macros, which both decks take as black boxes, crosstalk
and electromigration. Power, IR drop and paths through the SRAMs rest on
the SRAMs' typical-only view and are estimates.
