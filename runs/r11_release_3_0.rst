..
   ===========================================================================
   r11_release_3_0.rst : the 80 MHz speed grade and release 3.0
   ===========================================================================

==============================================
Run 11: release 3.0, the 80 MHz speed grade
==============================================

Release 3.0 lays the block out again from synthesis so that one layout is
signed off in two speed grades: the specification's (clk_core 75 MHz) and
an 80 MHz grade (clk_core 12.5 ns, clk_cfg 25 ns, rx_fclk 15.625 ns, 64
MSps), as the Carnlough-TRK specification, section 2.1, defines them. The
sources are register map revision 2, with ECO 2 folded in. No register
changes its value in any cycle, so the bench, its cases and the latencies
are those of release 2.2.

1. Revision 2 in the sources
============================

ECO 2's patches of ``rtl/``, ``model/``, ``tb/`` and ``tests/`` were
applied as they stood in release 2.2, and ``design.json`` took the four
zero-power runs (``+then=zero_idle``, ``zero_offered``, ``zero_waiting``
and ``zero_taken``). The top-level bench and every case file then equal the
locked copies (``signoff lock``: ``LOCK PASS``). The ECO's patches, layout
scripts, configuration, make targets and CI step left the main branch;
release 2.2 is built from its own commit, a0d3849. The stream valid without
the zero-power term is now the release fault ``zero_offered`` of both
configurations (it fails the bench).

2. The grade in the constraints
===============================

Both SDC files source a table of the grades' periods, chosen by
``SDC_GRADE``, and derive every figure that follows a period from it. An
unset or unknown grade stops the SDC. The figures as the two grades read
them:

=====================================  ==========================  ======================
Figure (ns)                            Grade 75                    Grade 80
=====================================  ==========================  ======================
clk_core, clk_cfg, rx_fclk periods     13.3333, 26.6666, 16.6666   12.5, 25.0, 15.625
Setup uncertainty, 2%                  0.26667, 0.53333, 0.33333   0.25, 0.5, 0.3125
rx_fclk half-cycle uncertainty         1.16666                     1.09375
Lane input, min / max                  1.3 / 7.0333                1.3 / 6.5125
AXI4-Lite, 45% of clk_cfg              12.0                        11.25
Error stream and scan_out, 41.25%      5.5                         5.1562
Crossing bound, rx_fclk to clk_core    13.3333                     12.5
Crossing bound, rx_fclk to clk_cfg     16.6666                     15.625
Reset and scan data bounds             one period of the domain    one period of the domain
scan_clk period, uncertainty, budget   40.0, 0.8, 10.0             40.0, 0.8, 10.0
=====================================  ==========================  ======================

The crossing bounds were the literal 13.3333 and 16.6666 before, which the
80 MHz grade's sign-off would have accepted against a 12.5 ns reading
clock (review finding V5).

3. The grade's bench
====================

The case generator takes the grade (``model/gen_cases.py --grade 80``) and
writes the 18 top-level cases at 12.5 ns and 15.625 ns, with the same
seeds and case list; fixed times are scaled by 75/80. Written for grade
75, all 36 top-level files equal the locked cases byte for byte. The
grade's description ``design_80.json`` runs the twelve runs of
``design.json`` on ``tests/cases_80``.

``make grade-compare`` compares each grade case with its locked case field
by field: 36 files, 1,703 records and 284,099 lane words. Every lane word is
equal, and 14 of the 18 cases differ in time fields alone (243 fields:
periods, offsets, reset times and segment times). Four control files
(``top_8psk_4sps``, ``top_skew_write``, ``top_error_stream`` and
``top_error_resets``) differ beyond them, in 557 fields, every one after one
lane. The locked cases' periods are 13.3333 and 16.6666 ns, a ratio of
0.8000012 and not 0.8, so their rx_fclk edges drift 0.1 ps every four lanes
against clk_core. In these four cases one rx_fclk edge of the locked set
comes 1 ps before a clk_core edge, where the grade's comes 207 to 323 ps
after it, so from that lane on every fourth sample reaches the core one
cycle earlier in the locked case, and the loops and results follow. No
constant period of the grade can reproduce the locked drift. The
comparison accepts these four pairs only as listed in
``tests/grade/accepted_differences.txt``, each pinned by the digests of
both files, and fails on any other difference; with one expected read
value changed it fails (``make grade-compare-bad``)::

    top_workload.ctl.hex line 31: READ expected value 0x2b00, the specification's grade has 0x2b08

The benches of both configurations pass all twelve runs. The workload run
gives ``FIGURE input_msps`` 60.0 at grade 75 and 64.0 at grade 80, with
14,314 cycles in both.

4. Synthesis at 12.5 ns
=======================

Synthesis ran with the release's settings and the 80 MHz grade's SDC.
Synthesis's own count and estimate:

==========================================  ========  ============  =============
Sources, period                             Cells     Area (um2)    Estimated miss
==========================================  ========  ============  =============
Release 2.1 (revision 1), 13.3333 ns        57,736    1,797,398.5   1.23 ns
Revision 2, 13.3333 ns                      58,807    1,806,860.1   1.09 ns
Revision 2, 12.5 ns (release 3.0)           59,667    1,802,443.4   1.27 ns
==========================================  ========  ============  =============

Area includes the six SRAMs (1,219,639 um2). The estimated miss is
synthesis's own, by ideal clocks and fan-out wires, and its latest path is
a reset recovery path, which layout meets by more than 4.9 ns. At 12.5 ns
synthesis built the arithmetic differently at the same area: 5,805 full
adders where 6,014 stood at 13.3333 ns, and more AOI and OAI gates.

5. Placed trial at 80 MHz
=========================

The first layout at the grade was taken through the clock tree and read
before any routing (``make trial-report STAGE=4_cts GRADE=80``: slow
corner, the grade's SDC on propagated clocks, wires estimated from the
placement). Every unit met with margin, so nothing in placement, sizing or
the tree was changed:

===========================  =========  ===========  ==============================================
Unit                         Endpoints  Worst (ns)   Worst endpoint
===========================  =========  ===========  ==============================================
Timing recovery              2,483      +0.906       ``u_detector.diff_i[15]``
Matched filters              2,296      +0.939       ``u_sum_q.products[3][16]``
Carrier recovery             2,903      +0.874       ``scaled_q[11]``
Aligner                      2,562      +0.910       ``u_dq_sin.p[37]``
Correlator                   2,089      +0.931       ``u_ei_qi.part_high[26]``
Decision queue               3,897      +1.322       ``count[4]``
Normalizer                   567        +1.124       ``over_q``
Error stream                 254        +1.126       ``overruns[15]``
Register file (clk_cfg)      866        +4.400       ``s_axil_rdata[0]``
FIFO                         1,377      +5.582       ``out_word[23]``
Lane capture (rx_fclk)       128        +0.688       ``capture_fall[17]``
===========================  =========  ===========  ==============================================

The flow's own figures at the tree stage were +0.441 ns setup and +0.150
ns hold. The floorplan utilization is 45.80% by the floorplan check
(release 2.1: 45.71%); at the tree stage the same check reads 49.01% with
the cells that placement repair added. The trial report's port-to-port
figures read about 0.3 ns below the sign-off's on the same layout, since
its session takes the AXI4-Lite outputs' mean clock reference otherwise;
the port figures below are the sign-off's.

Global routing left 41 gcell edges one or two tracks over (0.1% of the die
above its capacity, the tightest 108% at (828, 386) um), with +0.423 ns
setup and +0.150 ns hold by the route gate, and detailed routing ended with
no violation. The repair stage on the extracted layout found nothing to
mend::

    eco: summary: setup +0.381 -> +0.381 ns, hold +0.098 -> +0.099 ns, slew misses 0 -> 0, 194 added, 1 resized, 173 nets rerouted

6. Closure by class
===================

The budget of the plan named 125 clk_core endpoints of release 2.1's layout
below the 0.817 ns that the grade takes. The same report on that layout,
rebuilt from release 2.2's commit with the flow's own extraction and read
at grade 80, and on release 3.0's final layout with the same extraction:

===========================  =======================  =======================
Class (clk_core, ss, grade   Release 2.2 layout:      Release 3.0 layout:
80, flow's extraction)       worst, ends below 0      worst, ends below 0
===========================  =======================  =======================
Timing recovery              -0.315 ns, 82            +0.968 ns, 0
Matched filters              -0.383 ns, 67            +1.037 ns, 0
Carrier recovery             -0.461 ns, 73            +0.915 ns, 0
Aligner                      -0.336 ns, 37            +1.011 ns, 0
Correlator                   -0.100 ns, 21            +0.973 ns, 0
err_tready to overruns[15]   +0.323 ns                +1.343 ns
===========================  =======================  =======================

Every class was closed at its cause, synthesis, by synthesizing for the
grade's period; no RTL, placement setting, tree or repair margin changed,
and no clock sink was delayed. The RTL is revision 2 as folded in, so no
equivalence proof of a changed stage was needed. The cell area rose by
21,875 um2 (804,114 against 782,239 um2), under half of the 48,000 um2 that
the routed utilization bound leaves (review finding V3).

7. Sign-off of both grades
==========================

The figures are those of the two sign-off runs on the same final layout
(``signoff run --record`` of each configuration in the working copy,
2026-12-26), against release 2.2 (run 10). Slacks include the recovery and
removal checks. The clock and lane figures are the project's clock and
lane capture reports on each run's parasitics.

=======================================  ====================  ====================  ====================
Figure                                   Release 2.2           Release 3.0,          Release 3.0,
                                         (grade 75)            grade 75              grade 80
=======================================  ====================  ====================  ====================
Setup, func ss / ff                      +0.502 / +0.883       +0.628 / +0.881       +0.649 / +0.902
Worst clk_core register path, func ss    +0.502                +1.765                +0.948
Hold, func ss / ff                       +0.417 / +0.116       +0.570 / +0.134       +0.570 / +0.134
Setup, shift ss / ff                     +5.511 / +10.557      +5.384 / +10.503      +4.551 / +9.669
Hold, shift ss / ff                      +0.529 / +0.116       +0.445 / +0.115       +0.445 / +0.115
awvalid to awready / wready, ss          +0.911 / +0.824       +0.867 / +0.917       +0.733 / +0.783
clk_core with clk_cfg skew, insertion    0.375, 3.345 ns       0.408, 3.249 ns       0.408, 3.249 ns
rx_fclk skew, insertion, ss              0.194, 1.765 ns       0.192, 1.753 ns       0.192, 1.753 ns
Lane setup, 42 edges, ss and ff          +0.627 to +0.941      +0.628 to +0.939      +0.649 to +0.960
Lane hold, 42 edges, ss and ff           +0.981 to +1.186      +0.983 to +1.188      +0.983 to +1.188
Lane skew, ss                            -0.207 to -0.019      -0.205 to -0.017      -0.205 to -0.017
Power at the workload                    109.28 mW, 60 MSps    108.94 mW, 60 MSps    116.22 mW, 64 MSps
Power goal                               119.48 mW             119.48 mW             127.45 mW
Cells after synthesis, sign-off count    57,730                59,661                59,661
Logic cells, sign-off count                                    59,080                59,080
Placed cells, sign-off count             72,976                76,906                76,906
Cell area                                782,239 um2           804,114 um2           804,114 um2
Utilization, floorplan / routed          45.71% / 48.85%       45.80% / 49.37%       45.80% / 49.37%
Wire length                              3.150 m               3.168 m               3.168 m
IR drop, VDD                             0.034%                0.034%                0.036%
=======================================  ====================  ====================  ====================

The worst setup path of both grades is a lane (``rx_d[9]`` to
``capture_rise[9]``), whose window is fixed in ns; it gains 0.021 ns at
grade 80 with the smaller uncertainty. The worst clk_core register path
(``u_symbol_i.y[0]`` to ``u_detector.diff_i[15]``) loses exactly the 0.817
ns of the plan. Hold does not depend on the period. Power rises with the
clock: clock buffers 25.49 to 27.19 mW, the SRAMs' fixed figure 24.00 to
25.62 mW.

8. Release runs
===============

Clean clones of the release commit fde8e78 were built into empty build
folders, one clone for each task; each gave the working copy's final DEF.
The verdict lines:

=======================================================  ==============================================================  ========
Step                                                     Verdict                                                         Time
=======================================================  ==============================================================  ========
``make signoff``, specification's configuration          ``SIGNOFF PASS carnlough_trk: 31 passed``                       129 min
``make signoff``, project scripts at grade 75            ``grade 75: 8 passed, 0 failed``                                in all
``make signoff``, 80 MHz configuration                   ``SIGNOFF PASS carnlough_trk_80: 31 passed``
``make signoff``, project scripts at grade 80            ``grade 80: 8 passed, 0 failed``
``signoff run signoff/carnlough_trk.toml --release``     ``SIGNOFF PASS carnlough_trk: 31 passed``, 16 faults caught     64 min
``signoff run signoff/carnlough_trk_80.toml --release``  ``SIGNOFF PASS carnlough_trk_80: 31 passed``, 17 faults caught  66 min
``make -j4 views``, ``make views-bad``                   twelve SDC checks passed, every planted fault caught            8 min
``.ci/run``, empty HOME                                  ``21 passed, 0 failed``                                         14.4 min
=======================================================  ==============================================================  ========

The release fault ``zero_offered`` was caught by the bench in both
configurations (``BENCH FAIL zero_waiting: read 5 of 0x28 at cfg edge
54``), and the grade's fault ``slow_product`` by setup at func ss at grade
80 (-0.392 ns, from ``core_coef[49]`` to ``u_sum_q.products[4][19]``); on a
planted copy the specification's configuration met that path by +0.424 ns.

9. What failed or went unchecked
================================

- The specification's configuration's first full run reported
  ``rebuilt`` as an error, because the pin table had not been written when
  it started; ``make signoff`` writes it first, and the grade 80 run,
  started after it, passed that check.
- The trial report's AXI4-Lite port-to-port figures differ from the
  sign-off's by about 0.3 ns (section 5); its register figures agree with
  the sign-off's within 0.05 ns. The cause was not found.
- The four grade cases that differ beyond their time fields (section 3)
  are accepted by list. The gate-level and mutant runs of the 80 MHz
  configuration run on them as they are.
- The locked bench drives the test-mode part of its reset runs with its own
  rx_fclk of 16.6666 ns in both grades, so that part does not run at the
  grade's rx_fclk.
- Crosstalk and electromigration were not checked, as in every release.
