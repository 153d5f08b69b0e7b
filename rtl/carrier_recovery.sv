// ============================================================================
// carrier_recovery.sv : derotator, slicer and decision-directed carrier loop
// ============================================================================

module carrier_recovery (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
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
  input  logic        [3:0]  amp_shift,
  output logic               dec_valid,
  output logic        [15:0] dec_base,
  output logic        [9:0]  dec_mu,
  output logic signed [13:0] dec_cos,
  output logic signed [13:0] dec_sin,
  output logic signed [16:0] dec_q_i,
  output logic signed [16:0] dec_q_q,
  output logic        [30:0] dec_m2,
  output logic               probe_dec_valid,
  output logic        [15:0] probe_dec_base
);

  // Symbol context carried beside the loop, from cycle t to the queue entry
  localparam int CONTEXT_STAGES = 5;

  logic               [23:0] theta;
  logic signed        [23:0] frequency;
  logic signed        [13:0] table_cos;
  logic signed        [13:0] table_sin;
  logic signed        [29:0] product_ic;
  logic signed        [29:0] product_qs;
  logic signed        [29:0] product_qc;
  logic signed        [29:0] product_is;
  logic                      rotated_valid;
  logic signed        [30:0] rotated_sum_i;
  logic signed        [30:0] rotated_sum_q;
  logic signed        [15:0] rotated_i;
  logic signed        [15:0] rotated_q;
  logic                      decision_valid;
  logic signed        [13:0] point_i;
  logic signed        [13:0] point_q;
  logic signed        [15:0] decision_z_i;
  logic signed        [15:0] decision_z_q;
  logic               [30:0] decision_m2;
  logic               [15:0] amp;
  logic               [33:0] threshold_apsk16;
  logic               [33:0] threshold_apsk32_inner;
  logic               [33:0] threshold_apsk32_outer;
  logic signed        [29:0] product_qp;
  logic signed        [29:0] product_ip;
  logic                      detector_valid;
  logic signed        [30:0] phase_error;
  logic                      phase_error_valid;
  logic               [23:0] phase_step_kp;
  logic signed        [30:0] phase_step_ki;
  logic signed        [31:0] frequency_sum;
  logic signed        [30:0] amp_product_i;
  logic signed        [30:0] amp_product_q;
  logic signed        [16:0] scaled_i;
  logic signed        [16:0] scaled_q;
  logic               [30:0] scaled_m2;
  logic               [CONTEXT_STAGES-1:0][15:0] context_base;
  logic               [CONTEXT_STAGES-1:0][9:0]  context_mu;
  logic               [CONTEXT_STAGES-1:0][13:0] context_cos;
  logic               [CONTEXT_STAGES-1:0][13:0] context_sin;
  logic                      entry_valid;
  logic                      fold_valid;
  logic               [CONTEXT_STAGES-1:0] context_load;
  logic                      theta_moved;
  logic                      table_clock_enable;
  logic                      table_clk;
  logic                      derotator_clock_enable;
  logic                      derotator_clk;
  logic                      decision_clock_enable;
  logic                      decision_clk;
  logic                      entry_clock_enable;
  logic                      entry_clk;
  logic                      loop_clock_enable;
  logic                      loop_clk;

  // ==========================================================================
  // Sine and cosine table
  // ==========================================================================

  // The table loads in the cycle after theta loads, and so holds exactly
  // what a free-running table would. The bit starts set so that the table
  // also loads in the first cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_moved <= 1'b1;
    end else begin
      theta_moved <= phase_error_valid | clear;
    end
  end

  assign table_clock_enable = theta_moved | in_reset;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (table_clk)
  );

  sincos_table u_table (
    .clk       (table_clk),
    .angle     (theta[23:14]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // ==========================================================================
  // Derotator
  // ==========================================================================

  assign derotator_clock_enable = sym_valid | in_reset;

  clock_gate u_derotator_gate (
    .clk         (clk),
    .enable      (derotator_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (derotator_clk)
  );

  always_ff @(posedge derotator_clk) begin
    product_ic <= sym_i * table_cos;
    product_qs <= sym_q * table_sin;
    product_qc <= sym_q * table_cos;
    product_is <= sym_i * table_sin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else if (clear) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= sym_valid;
    end
  end

  assign rotated_sum_i = 31'(product_ic) + 31'(product_qs);
  assign rotated_sum_q = 31'(product_qc) - 31'(product_is);
  assign rotated_i     = saturate16(rotated_sum_i >>> 13);
  assign rotated_q     = saturate16(rotated_sum_q >>> 13);

  // ==========================================================================
  // Slicer and amplitude tracker
  // ==========================================================================

  slicer u_slicer (
    .clk                    (clk),
    .scan_en                (scan_en),
    .in_reset               (in_reset),
    .rst_n                  (rst_n),
    .clear                  (clear),
    .in_valid               (rotated_valid),
    .in_i                   (rotated_i),
    .in_q                   (rotated_q),
    .modulation             (modulation),
    .threshold_apsk16       (threshold_apsk16),
    .threshold_apsk32_inner (threshold_apsk32_inner),
    .threshold_apsk32_outer (threshold_apsk32_outer),
    .entry_valid            (entry_valid),
    .fold_valid             (fold_valid),
    .out_valid              (decision_valid),
    .point_i                (point_i),
    .point_q                (point_q),
    .z_i                    (decision_z_i),
    .z_q                    (decision_z_q),
    .m2                     (decision_m2)
  );

  amp_tracker u_amp (
    .clk                    (clk),
    .scan_en                (scan_en),
    .in_reset               (in_reset),
    .rst_n                  (rst_n),
    .clear                  (clear),
    .amp_init               (amp_init),
    .amp_shift              (amp_shift),
    .modulation             (modulation),
    .in_valid               (decision_valid),
    .in_m2                  (decision_m2),
    .amp                    (amp),
    .threshold_apsk16       (threshold_apsk16),
    .threshold_apsk32_inner (threshold_apsk32_inner),
    .threshold_apsk32_outer (threshold_apsk32_outer)
  );

  // ==========================================================================
  // Phase detector
  // ==========================================================================

  // The detector and the remodulated point load behind a decision, and the
  // phase error and queue entry one cycle later.
  assign decision_clock_enable = decision_valid | in_reset;
  assign entry_clock_enable    = detector_valid | in_reset;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (decision_clk)
  );

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (entry_clk)
  );

  always_ff @(posedge decision_clk) begin
    product_qp <= decision_z_q * point_i;
    product_ip <= decision_z_i * point_q;
  end

  always_ff @(posedge entry_clk) begin
    phase_error <= 31'(product_qp) - 31'(product_ip);
  end

  // The phase error and the queue entry are loaded in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_valid <= 1'b0;
      dec_valid      <= 1'b0;
    end else if (clear) begin
      detector_valid <= 1'b0;
      dec_valid      <= 1'b0;
    end else begin
      detector_valid <= decision_valid;
      dec_valid      <= detector_valid;
    end
  end

  assign phase_error_valid = dec_valid;

  // ==========================================================================
  // Loop filter merged with the NCO
  // ==========================================================================

  assign phase_step_kp = 24'(phase_error >>> gain_kp);
  assign phase_step_ki = phase_error >>> gain_ki;
  assign frequency_sum = 32'(frequency) + 32'(phase_step_ki);

  // The loop keeps its own condition, because the gate also opens in the
  // first cycle after reset.
  assign loop_clock_enable = phase_error_valid | clear | in_reset;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta     <= '0;
      frequency <= '0;
    end else if (clear) begin
      theta     <= '0;
      frequency <= '0;
    end else if (phase_error_valid) begin
      theta     <= theta + frequency + phase_step_kp;
      frequency <= saturate24(frequency_sum);
    end
  end

  // ==========================================================================
  // Remodulated point and queue entry
  // ==========================================================================

  assign amp_product_i = signed'({1'b0, amp}) * point_i;
  assign amp_product_q = signed'({1'b0, amp}) * point_q;

  always_ff @(posedge decision_clk) begin
    scaled_i  <= 17'(amp_product_i >>> 13);
    scaled_q  <= 17'(amp_product_q >>> 13);
    scaled_m2 <= decision_m2;
  end

  // Context of cycles t to d, then the queue entry at the end of d + 1
  // Each context stage loads with the valid bit of the loop stage beside it.
  assign context_load = {decision_valid, fold_valid, entry_valid, rotated_valid, sym_valid};

  for (genvar i = 0; i < CONTEXT_STAGES; i++) begin : g_context
    logic context_clock_enable;
    logic context_clk;

    assign context_clock_enable = context_load[i] | in_reset;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_clock_enable),
      .scan_enable (scan_en),
      .clk_gated   (context_clk)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge context_clk) begin
        context_base[0] <= sym_base;
        context_mu[0]   <= sym_mu;
        context_cos[0]  <= table_cos;
        context_sin[0]  <= table_sin;
      end
    end else begin : g_next
      always_ff @(posedge context_clk) begin
        context_base[i] <= context_base[i-1];
        context_mu[i]   <= context_mu[i-1];
        context_cos[i]  <= context_cos[i-1];
        context_sin[i]  <= context_sin[i-1];
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    dec_base <= context_base[CONTEXT_STAGES-1];
    dec_mu   <= context_mu[CONTEXT_STAGES-1];
    dec_cos  <= context_cos[CONTEXT_STAGES-1];
    dec_sin  <= context_sin[CONTEXT_STAGES-1];
    dec_q_i  <= scaled_i;
    dec_q_q  <= scaled_q;
    dec_m2   <= scaled_m2;
  end

  assign probe_dec_valid = decision_valid;
  assign probe_dec_base  = context_base[3];

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic signed [15:0] saturate16(input logic signed [30:0] value);
    if (value > 31'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -31'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [31:0] value);
    if (value > 32'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (value < -32'sd8388608) begin
      return 24'sh800000;
    end else begin
      return value[23:0];
    end
  endfunction

endmodule
