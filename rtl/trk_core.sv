// ============================================================================
// trk_core.sv : core clock domain of the tracking receiver
// ============================================================================

module trk_core (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,
  input  logic                                 scan_en,
  input  logic                                 in_valid,
  input  logic        [40:0]                   in_word,
  input  logic                                 cfg_enable,
  input  logic        [1:0]                    cfg_modulation,
  input  logic        [9:0]                    cfg_skew,
  input  logic        [4:0]                    cfg_int_len,
  input  logic        [26:0]                   cfg_timing_step,
  input  logic        [4:0]                    cfg_timing_kp,
  input  logic        [4:0]                    cfg_timing_ki,
  input  logic        [4:0]                    cfg_carrier_kp,
  input  logic        [4:0]                    cfg_carrier_ki,
  input  logic        [15:0]                   cfg_amp_init,
  input  logic        [3:0]                    cfg_amp_shift,
  input  logic        [trk_pkg::MF_TAPS*12-1:0] cfg_coef,
  input  logic                                 cfg_restart,
  output logic        [39:0]                   err_tdata,
  output logic                                 err_tvalid,
  input  logic                                 err_tready,
  output logic                                 status_filled,
  output logic                                 status_zero_power,
  output logic                                 status_offered,
  output logic                                 status_waiting,
  output logic        [31:0]                   samples,
  output logic        [15:0]                   overruns,
  output logic        [15:0]                   align_drops,
  output logic                                 result_held,
  output logic signed [19:0]                   result_i,
  output logic signed [19:0]                   result_q,
  output logic                                 probe_sym_valid,
  output logic        [15:0]                   probe_sym_base,
  output logic                                 probe_dec_valid,
  output logic        [15:0]                   probe_dec_base,
  output logic                                 probe_queue_valid,
  output logic        [15:0]                   probe_queue_base,
  output logic signed [13:0]                   probe_queue_cos,
  output logic signed [13:0]                   probe_queue_sin
);

  // Decisions counted after a gap word, a power of two
  localparam int SETTLE_BITS = $clog2(trk_pkg::SETTLE_DECISIONS) + 1;

  logic                                 core_active;
  logic                                 in_reset;
  logic                                 core_enable;
  logic                                 core_restart;
  logic        [1:0]                    core_modulation;
  logic        [9:0]                    core_skew;
  logic        [4:0]                    core_int_len;
  logic        [26:0]                   core_timing_step;
  logic        [4:0]                    core_timing_kp;
  logic        [4:0]                    core_timing_ki;
  logic        [4:0]                    core_carrier_kp;
  logic        [4:0]                    core_carrier_ki;
  logic        [15:0]                   core_amp_init;
  logic        [3:0]                    core_amp_shift;
  logic        [trk_pkg::MF_TAPS*12-1:0] core_coef;
  logic               unit_clear;
  logic               fill_clear;
  logic               mf_valid;
  logic        [15:0] mf_index;
  logic signed [23:0] mf_sum_i;
  logic signed [23:0] mf_sum_q;
  logic signed [23:0] mf_diff_i;
  logic signed [23:0] mf_diff_q;
  logic               sym_valid;
  logic signed [15:0] sym_i;
  logic signed [15:0] sym_q;
  logic        [9:0]  sym_mu;
  logic        [15:0] sym_base;
  logic               dec_valid;
  logic        [15:0] dec_base;
  logic        [9:0]  dec_mu;
  logic signed [13:0] dec_cos;
  logic signed [13:0] dec_sin;
  logic signed [16:0] dec_q_i;
  logic signed [16:0] dec_q_q;
  logic        [30:0] dec_m2;
  logic               window_valid;
  logic        [15:0] window_base;
  logic signed [23:0] x_prev_i;
  logic signed [23:0] x_base_i;
  logic signed [23:0] x_next_i;
  logic signed [23:0] x_next2_i;
  logic signed [23:0] x_prev_q;
  logic signed [23:0] x_base_q;
  logic signed [23:0] x_next_q;
  logic signed [23:0] x_next2_q;
  logic               filled;
  logic               gap_word;
  logic        [SETTLE_BITS-1:0] settle_count;
  logic               settled;
  logic               settle_load;
  logic               settle_clock_enable;
  logic               settle_clk;
  logic               marking;
  logic               fire;
  logic        [9:0]  head_mu;
  logic signed [13:0] head_cos;
  logic signed [13:0] head_sin;
  logic signed [16:0] head_q_i;
  logic signed [16:0] head_q_q;
  logic        [30:0] head_m2;
  logic               aligned_valid;
  logic signed [23:0] aligned_e_i;
  logic signed [23:0] aligned_e_q;
  logic signed [16:0] aligned_q_i;
  logic signed [16:0] aligned_q_q;
  logic        [30:0] aligned_m2;
  logic               sums_valid;
  logic signed [60:0] sums_i;
  logic signed [60:0] sums_q;
  logic        [50:0] sums_power;
  logic               error_valid;
  logic               offered_valid;
  logic signed [19:0] error_i;
  logic signed [19:0] error_q;

  // Domain state for the clock gates
  // Every bank's gate is also open while this register is low, so that a
  // bank sees clock edges during reset like an ungated register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  assign in_reset = !core_active;

  // Configuration registered in the core clock. The register file sits far
  // from the data path, so every setting is taken over one core cycle before
  // it is used, and acts from the second core cycle after its write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable  <= 1'b0;
      core_restart <= 1'b0;
    end else begin
      core_enable  <= cfg_enable;
      core_restart <= cfg_restart;
    end
  end

  always_ff @(posedge clk) begin
    core_modulation  <= cfg_modulation;
    core_skew        <= cfg_skew;
    core_int_len     <= cfg_int_len;
    core_timing_step <= cfg_timing_step;
    core_timing_kp   <= cfg_timing_kp;
    core_timing_ki   <= cfg_timing_ki;
    core_carrier_kp  <= cfg_carrier_kp;
    core_carrier_ki  <= cfg_carrier_ki;
    core_amp_init    <= cfg_amp_init;
    core_amp_shift   <= cfg_amp_shift;
    core_coef        <= cfg_coef;
  end

  // Clears. The loops, the sample index and the queue clear while the receiver
  // is disabled. The fill counter and the correlator also clear on a gap word
  // and for the two core cycles of a restart.
  assign unit_clear = !core_enable;
  assign gap_word   = in_valid && in_word[40];
  assign fill_clear = !core_enable || gap_word || core_restart;

  // Samples received, whatever the enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else if (in_valid && samples != '1) begin
      samples <= samples + 32'd1;
    end
  end

  // Matched filter, output in cycle 3
  matched_filter u_matched_filter (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .rst_n     (rst_n),
    .clear     (unit_clear),
    .in_valid  (in_valid),
    .in_sample (in_word[39:0]),
    .coef      (core_coef),
    .out_valid (mf_valid),
    .out_index (mf_index),
    .sum_i     (mf_sum_i),
    .sum_q     (mf_sum_q),
    .diff_i    (mf_diff_i),
    .diff_q    (mf_diff_q)
  );

  // Sum channel loops
  timing_recovery u_timing_recovery (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset     (in_reset),
    .rst_n        (rst_n),
    .clear        (unit_clear),
    .in_valid     (mf_valid),
    .in_index     (mf_index),
    .in_i         (mf_sum_i),
    .in_q         (mf_sum_q),
    .step_nominal (core_timing_step),
    .gain_kp      (core_timing_kp),
    .gain_ki      (core_timing_ki),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_mu       (sym_mu),
    .sym_base     (sym_base)
  );

  carrier_recovery u_carrier_recovery (
    .clk             (clk),
    .scan_en         (scan_en),
    .in_reset        (in_reset),
    .rst_n           (rst_n),
    .clear           (unit_clear),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_mu          (sym_mu),
    .sym_base        (sym_base),
    .modulation      (core_modulation),
    .gain_kp         (core_carrier_kp),
    .gain_ki         (core_carrier_ki),
    .amp_init        (core_amp_init),
    .amp_shift       (core_amp_shift),
    .dec_valid       (dec_valid),
    .dec_base        (dec_base),
    .dec_mu          (dec_mu),
    .dec_cos         (dec_cos),
    .dec_sin         (dec_sin),
    .dec_q_i         (dec_q_i),
    .dec_q_q         (dec_q_q),
    .dec_m2          (dec_m2),
    .probe_dec_valid (probe_dec_valid),
    .probe_dec_base  (probe_dec_base)
  );

  // Difference channel
  delay_line u_delay_line (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset     (in_reset),
    .rst_n        (rst_n),
    .clear        (fill_clear),
    .scan_mode    (scan_mode),
    .skew         (core_skew),
    .write_valid  (mf_valid),
    .write_index  (mf_index),
    .write_i      (mf_diff_i),
    .write_q      (mf_diff_q),
    .window_valid (window_valid),
    .window_base  (window_base),
    .x_prev_i     (x_prev_i),
    .x_base_i     (x_base_i),
    .x_next_i     (x_next_i),
    .x_next2_i    (x_next2_i),
    .x_prev_q     (x_prev_q),
    .x_base_q     (x_base_q),
    .x_next_q     (x_next_q),
    .x_next2_q    (x_next2_q),
    .filled       (filled)
  );

  // Decisions since the last gap word
  // A dropped sample moves the sum channel against the loops, so decisions
  // are marked again only after the counter saturates. A disable or reset
  // leaves it saturated, and a restart leaves it as it is.
  assign settled     = settle_count[SETTLE_BITS-1];
  assign settle_load = unit_clear || gap_word || (probe_dec_valid && !settled);

  assign settle_clock_enable = settle_load || in_reset;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (settle_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= SETTLE_BITS'(trk_pkg::SETTLE_DECISIONS);
    end else if (unit_clear) begin
      settle_count <= SETTLE_BITS'(trk_pkg::SETTLE_DECISIONS);
    end else if (gap_word) begin
      settle_count <= '0;
    end else if (probe_dec_valid && !settled) begin
      settle_count <= settle_count + SETTLE_BITS'(1);
    end
  end

  assign marking = filled && settled;

  decision_queue u_decision_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset     (in_reset),
    .rst_n        (rst_n),
    .clear        (unit_clear),
    .dec_valid    (dec_valid),
    .dec_base     (dec_base),
    .dec_mu       (dec_mu),
    .dec_cos      (dec_cos),
    .dec_sin      (dec_sin),
    .dec_q_i      (dec_q_i),
    .dec_q_q      (dec_q_q),
    .dec_m2       (dec_m2),
    .window_valid (window_valid),
    .window_base  (window_base),
    .fire         (fire),
    .head_mu      (head_mu),
    .head_cos     (head_cos),
    .head_sin     (head_sin),
    .head_q_i     (head_q_i),
    .head_q_q     (head_q_q),
    .head_m2      (head_m2),
    .align_drops  (align_drops)
  );

  diff_align u_diff_align (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .rst_n     (rst_n),
    .clear     (fill_clear),
    .fire      (fire),
    .mark      (marking),
    .mu        (head_mu),
    .cos_value (head_cos),
    .sin_value (head_sin),
    .q_i       (head_q_i),
    .q_q       (head_q_q),
    .m2        (head_m2),
    .x_prev_i  (x_prev_i),
    .x_base_i  (x_base_i),
    .x_next_i  (x_next_i),
    .x_next2_i (x_next2_i),
    .x_prev_q  (x_prev_q),
    .x_base_q  (x_base_q),
    .x_next_q  (x_next_q),
    .x_next2_q (x_next2_q),
    .out_valid (aligned_valid),
    .out_e_i   (aligned_e_i),
    .out_e_q   (aligned_e_q),
    .out_q_i   (aligned_q_i),
    .out_q_q   (aligned_q_q),
    .out_m2    (aligned_m2)
  );

  // Integration and result
  correlator u_correlator (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset     (in_reset),
    .rst_n        (rst_n),
    .clear        (fill_clear),
    .int_len      (core_int_len),
    .in_valid     (aligned_valid),
    .e_i          (aligned_e_i),
    .e_q          (aligned_e_q),
    .q_i          (aligned_q_i),
    .q_q          (aligned_q_q),
    .m2           (aligned_m2),
    .result_valid (sums_valid),
    .result_i     (sums_i),
    .result_q     (sums_q),
    .result_power (sums_power)
  );

  normalizer u_normalizer (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset     (in_reset),
    .rst_n        (rst_n),
    .start        (sums_valid),
    .corr_i       (sums_i),
    .corr_q       (sums_q),
    .power        (sums_power),
    .result_valid (error_valid),
    .result_i     (error_i),
    .result_q     (error_q),
    .result_held  (result_held),
    .zero_power   (status_zero_power)
  );

  // A result without sum power is not offered on the stream
  assign offered_valid = error_valid && !status_zero_power;

  err_stream u_err_stream (
    .clk        (clk),
    .scan_en    (scan_en),
    .in_reset   (in_reset),
    .rst_n      (rst_n),
    .in_valid   (offered_valid),
    .in_data    ({error_q, error_i}),
    .err_tdata  (err_tdata),
    .err_tvalid (err_tvalid),
    .err_tready (err_tready),
    .waiting    (status_waiting),
    .overruns   (overruns)
  );

  // Newest result, read through the register file
  assign result_i = error_i;
  assign result_q = error_q;

  // Status and probes
  assign status_filled     = marking;
  assign status_offered    = err_tvalid;
  assign probe_sym_valid   = sym_valid;
  assign probe_sym_base    = sym_base;
  assign probe_queue_valid = dec_valid;
  assign probe_queue_base  = dec_base;
  assign probe_queue_cos   = dec_cos;
  assign probe_queue_sin   = dec_sin;

endmodule
