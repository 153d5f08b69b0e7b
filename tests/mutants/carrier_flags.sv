// ============================================================================
// carrier_flags.sv : changed carrier loop banks reach no valid decision
// ============================================================================

// One carrier loop with every input free, and a flag beside each bank of
// data registers. A flag is set while its bank may hold a value that differs
// between the RTL and the mutant selected below. Control registers (valid
// bits, load_pending, round_phase, theta_moved, amp_moved) read no data
// register, so both designs load every bank at the same edges, except the
// bank that the mutant changes. A bank that both designs load takes the flags
// of what it reads, and a bank that only one design loads is flagged.
// Unflagged registers are equal in the two designs.
//
// M7    slicer fold_clock_enable without in_reset
// M110  derotator_clock_enable stuck at 1
// M116  decision_clock_enable without in_reset
// M105  no bank changes, but sym_base may differ behind a low sym_valid,
//       as index_flags.sby shows for the sample index without reset
//
// The property is that the loop state (theta, frequency, the amplitude and
// its thresholds) is never flagged, and the queue entry only behind a low
// dec_valid. queue_fields.sby, align_flags.sby and corr_flags.sby carry this
// on to the correlator sums. The ALWAYS task also claims the queue entry
// unflagged behind a low dec_valid, which the loads in reset break, and
// must fail.
module carrier_flags (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               sym_valid,
  input  logic signed [15:0] sym_i,
  input  logic signed [15:0] sym_q,
  input  logic        [9:0]  sym_mu,
  input  logic        [15:0] sym_base,
  input  logic        [1:0]  modulation,
  input  logic        [4:0]  gain_kp,
  input  logic        [4:0]  gain_ki,
  input  logic        [15:0] amp_init,
  input  logic        [3:0]  amp_shift
);
  logic active;
  logic in_reset;

  // Domain state for the clock gates, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else active <= 1'b1;
  end

  assign in_reset = !active;

  logic dec_valid;

  carrier_recovery u_carrier (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .sym_valid, .sym_i, .sym_q, .sym_mu, .sym_base,
    .modulation, .gain_kp, .gain_ki, .amp_init, .amp_shift,
    .dec_valid, .dec_base (), .dec_mu (), .dec_cos (), .dec_sin (), .dec_q_i (), .dec_q_q (), .dec_m2 (),
    .probe_dec_valid (), .probe_dec_base ()
  );

  // Bank flags, zero at the start as the registers are
  logic table_flag = 1'b0;
  logic derotator_flag = 1'b0;
  logic slicer_entry_flag = 1'b0;
  logic fold_flag = 1'b0;
  logic point_flag = 1'b0;
  logic sample_flag = 1'b0;
  logic ring_square_flag = 1'b0;
  logic radicand_flag = 1'b0;
  logic root_flag = 1'b0;
  logic amp_flag = 1'b0;
  logic bound_flag = 1'b0;
  logic square_part_flag = 1'b0;
  logic square_flag = 1'b0;
  logic decision_flag = 1'b0;
  logic entry_flag = 1'b0;
  logic loop_flag = 1'b0;
  logic [4:0] context_flag = '0;

  // Loads of the mutated bank in each design
  logic rtl_load;
  logic mutant_load;

`ifdef M7
  assign rtl_load    = u_carrier.u_slicer.fold_clock_enable;
  assign mutant_load = u_carrier.entry_valid;
`elsif M110
  assign rtl_load    = u_carrier.derotator_clock_enable;
  assign mutant_load = 1'b1;
`elsif M116
  assign rtl_load    = u_carrier.decision_clock_enable;
  assign mutant_load = u_carrier.decision_valid;
`else
  assign rtl_load    = 1'b0;
  assign mutant_load = 1'b0;
`endif

  // Symbol base
  logic base_flag;
`ifdef M105
  assign base_flag = !sym_valid;
`else
  assign base_flag = 1'b0;
`endif

  // Sine and cosine table
  always_ff @(posedge u_carrier.table_clk) table_flag <= loop_flag;

  // Derotator products
`ifdef M110
  always_ff @(posedge clk) begin
    if (rtl_load && mutant_load) derotator_flag <= table_flag;
    else if (rtl_load || mutant_load) derotator_flag <= 1'b1;
  end
`else
  always_ff @(posedge u_carrier.derotator_clk) derotator_flag <= table_flag;
`endif

  // Slicer stages
  always_ff @(posedge u_carrier.u_slicer.entry_clk) slicer_entry_flag <= derotator_flag;

`ifdef M7
  always_ff @(posedge clk) begin
    if (rtl_load && mutant_load) fold_flag <= slicer_entry_flag;
    else if (rtl_load || mutant_load) fold_flag <= 1'b1;
  end
`else
  always_ff @(posedge u_carrier.u_slicer.fold_clk) fold_flag <= slicer_entry_flag;
`endif

  always_ff @(posedge u_carrier.u_slicer.point_clk) point_flag <= fold_flag || square_flag;

  // Amplitude tracker
  always_ff @(posedge u_carrier.u_amp.sample_clk) sample_flag <= point_flag;

  always_ff @(posedge u_carrier.u_amp.square_clk or negedge rst_n) begin
    if (!rst_n) ring_square_flag <= 1'b0;
    else if (u_carrier.u_amp.restart) ring_square_flag <= 1'b0;
    else if (u_carrier.u_amp.sample_valid) ring_square_flag <= ring_square_flag || sample_flag;
  end

  always_ff @(posedge clk) begin
    if (u_carrier.u_amp.restart || u_carrier.u_amp.round_end) root_flag <= 1'b0;
    else root_flag <= root_flag || radicand_flag;
  end

  always_ff @(posedge u_carrier.u_amp.amp_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_flag      <= 1'b0;
      radicand_flag <= 1'b0;
    end else if (u_carrier.u_amp.restart) begin
      amp_flag      <= 1'b0;
      radicand_flag <= 1'b0;
    end else if (u_carrier.u_amp.round_end) begin
      amp_flag      <= root_flag || radicand_flag;
      radicand_flag <= ring_square_flag;
    end
  end

  always_ff @(posedge u_carrier.u_amp.bound_clk) bound_flag <= amp_flag;

  // The three squares share their loads, so one flag covers them
  always_ff @(posedge u_carrier.u_amp.u_square_apsk16.part_clk) square_part_flag <= bound_flag;
  always_ff @(posedge u_carrier.u_amp.u_square_apsk16.sum_clk) square_flag <= square_part_flag;

  // Phase detector products and scaled point
`ifdef M116
  always_ff @(posedge clk) begin
    if (rtl_load && mutant_load) decision_flag <= point_flag || amp_flag;
    else if (rtl_load || mutant_load) decision_flag <= 1'b1;
  end
`else
  always_ff @(posedge u_carrier.decision_clk) decision_flag <= point_flag || amp_flag;
`endif

  // Symbol context
  always_ff @(posedge u_carrier.g_context[0].context_clk) context_flag[0] <= table_flag || base_flag;

  for (genvar k = 1; k < 5; k++) begin : g_context
    always_ff @(posedge u_carrier.g_context[k].context_clk) context_flag[k] <= context_flag[k-1];
  end

  // Phase error and queue entry
  always_ff @(posedge u_carrier.entry_clk) entry_flag <= decision_flag || context_flag[4];

  // Loop filter and NCO
  always_ff @(posedge u_carrier.loop_clk or negedge rst_n) begin
    if (!rst_n) loop_flag <= 1'b0;
    else if (clear) loop_flag <= 1'b0;
    else if (u_carrier.phase_error_valid) loop_flag <= loop_flag || entry_flag;
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assert (!loop_flag && !table_flag && !ring_square_flag && !radicand_flag && !root_flag && !amp_flag &&
            !bound_flag && !square_part_flag && !square_flag);
`ifdef ALWAYS
    assert (!entry_flag);
`else
    assert (!(entry_flag && dec_valid));
`endif
  end
endmodule
