// ============================================================================
// timing_recovery.sv : two-lane interpolator under a Gardner timing loop
// ============================================================================

module timing_recovery (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic        [15:0] in_index,
  input  logic signed [23:0] in_i,
  input  logic signed [23:0] in_q,
  input  logic        [26:0] step_nominal,
  input  logic        [4:0]  gain_kp,
  input  logic        [4:0]  gain_ki,
  output logic               sym_valid,
  output logic signed [15:0] sym_i,
  output logic signed [15:0] sym_q,
  output logic        [9:0]  sym_mu,
  output logic        [15:0] sym_base
);

  logic signed [15:0] newest_i;
  logic signed [15:0] newest_q;
  logic signed [15:0] window_i [3];
  logic signed [15:0] window_q [3];
  logic               lane0_strobe;
  logic               lane1_strobe;
  logic        [9:0]  lane0_mu;
  logic        [9:0]  lane1_mu;
  logic               lane0_type;
  logic               symbol_strobe;
  logic               mid_strobe;
  logic        [9:0]  symbol_mu;
  logic        [9:0]  mid_mu;
  logic signed [15:0] mid_i;
  logic signed [15:0] mid_q;
  logic signed [31:0] loop_output;
  logic        [2:0]  symbol_pipe;
  logic        [2:0]  mid_pipe;
  logic        [2:0]  order_pipe;
  logic        [2:0][15:0] base_pipe;
  logic        [2:0][9:0]  mu_pipe;
  logic               sample_clock_enable;
  logic               sample_clk;
  logic               context1_clock_enable;
  logic               context1_clk;
  logic               context2_clock_enable;
  logic               context2_clk;

  // Sum channel scaled to 16 bits
  assign newest_i = saturate16(in_i >>> 6);
  assign newest_q = saturate16(in_q >>> 6);

  // Sample clock
  // The window, the timing controller and the first context stage load with
  // a sample or a clear. The window and the controller keep their own
  // conditions, because the gate also opens in the first cycle after reset.
  // The context stage needs only the strobe, but that comes through the
  // controller's adder, so it loads with every sample and the next stage
  // takes it only behind a strobe.
  assign sample_clock_enable = in_valid | clear | in_reset;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (sample_clk)
  );

  // Window x[m-1], x[m], x[m+1] behind the newest sample x[m+2]
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_i <= '{default: '0};
      window_q <= '{default: '0};
    end else if (clear) begin
      window_i <= '{default: '0};
      window_q <= '{default: '0};
    end else if (in_valid) begin
      window_i <= '{window_i[1], window_i[2], newest_i};
      window_q <= '{window_q[1], window_q[2], newest_q};
    end
  end

  // Timing controller
  timing_control u_control (
    .clk          (sample_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .in_valid     (in_valid),
    .step_nominal (step_nominal),
    .loop_output  (loop_output),
    .lane0_strobe (lane0_strobe),
    .lane1_strobe (lane1_strobe),
    .lane0_mu     (lane0_mu),
    .lane1_mu     (lane1_mu),
    .lane0_type   (lane0_type)
  );

  // Lanes sorted by type
  // Types alternate, so lane 0 holds the symbol point when its type is 0 and
  // lane 1 holds it otherwise. Sorting here lets sym_i leave a register.
  assign symbol_strobe = lane0_type ? lane1_strobe : lane0_strobe;
  assign mid_strobe    = lane0_type ? lane0_strobe : lane1_strobe;
  assign symbol_mu     = lane0_type ? lane1_mu : lane0_mu;
  assign mid_mu        = lane0_type ? lane0_mu : lane1_mu;

  // Interpolators
  // The first stage loads with every sample, because the strobes come
  // through the controller's adder. The later stages load behind a strobe.
  farrow_interp #(.WIDTH(16)) u_symbol_i (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_reset    (in_reset),
    .stage1_load (in_valid),
    .stage2_load (symbol_pipe[0]),
    .stage3_load (symbol_pipe[1]),
    .x_prev      (window_i[0]),
    .x_base      (window_i[1]),
    .x_next      (window_i[2]),
    .x_next2     (newest_i),
    .mu          (symbol_mu),
    .y           (sym_i)
  );

  farrow_interp #(.WIDTH(16)) u_symbol_q (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_reset    (in_reset),
    .stage1_load (in_valid),
    .stage2_load (symbol_pipe[0]),
    .stage3_load (symbol_pipe[1]),
    .x_prev      (window_q[0]),
    .x_base      (window_q[1]),
    .x_next      (window_q[2]),
    .x_next2     (newest_q),
    .mu          (symbol_mu),
    .y           (sym_q)
  );

  farrow_interp #(.WIDTH(16)) u_mid_i (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_reset    (in_reset),
    .stage1_load (in_valid),
    .stage2_load (mid_pipe[0]),
    .stage3_load (mid_pipe[1]),
    .x_prev      (window_i[0]),
    .x_base      (window_i[1]),
    .x_next      (window_i[2]),
    .x_next2     (newest_i),
    .mu          (mid_mu),
    .y           (mid_i)
  );

  farrow_interp #(.WIDTH(16)) u_mid_q (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_reset    (in_reset),
    .stage1_load (in_valid),
    .stage2_load (mid_pipe[0]),
    .stage3_load (mid_pipe[1]),
    .x_prev      (window_q[0]),
    .x_base      (window_q[1]),
    .x_next      (window_q[2]),
    .x_next2     (newest_q),
    .mu          (mid_mu),
    .y           (mid_q)
  );

  // Strobes, order, base and mu beside the interpolators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_pipe <= '0;
      mid_pipe    <= '0;
    end else if (clear) begin
      symbol_pipe <= '0;
      mid_pipe    <= '0;
    end else begin
      symbol_pipe <= {symbol_pipe[1:0], symbol_strobe};
      mid_pipe    <= {mid_pipe[1:0], mid_strobe};
    end
  end

  // Context clocks
  // The later context stages load behind a symbol strobe. The order bit
  // matters only when a symbol and a mid-point leave together, so it follows
  // the symbol strobes too.
  assign context1_clock_enable = symbol_pipe[0] | in_reset;
  assign context2_clock_enable = symbol_pipe[1] | in_reset;

  clock_gate u_context1_gate (
    .clk         (clk),
    .enable      (context1_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (context1_clk)
  );

  clock_gate u_context2_gate (
    .clk         (clk),
    .enable      (context2_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (context2_clk)
  );

  always_ff @(posedge sample_clk) begin
    order_pipe[0] <= lane0_type;
    base_pipe[0]  <= in_index - 16'd2;
    mu_pipe[0]    <= symbol_mu;
  end

  always_ff @(posedge context1_clk) begin
    order_pipe[1] <= order_pipe[0];
    base_pipe[1]  <= base_pipe[0];
    mu_pipe[1]    <= mu_pipe[0];
  end

  always_ff @(posedge context2_clk) begin
    order_pipe[2] <= order_pipe[1];
    base_pipe[2]  <= base_pipe[1];
    mu_pipe[2]    <= mu_pipe[1];
  end

  assign sym_valid = symbol_pipe[2];
  assign sym_mu    = mu_pipe[2];
  assign sym_base  = base_pipe[2];

  // Timing error detector and loop filter
  gardner_detector u_detector (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset     (in_reset),
    .rst_n        (rst_n),
    .clear        (clear),
    .symbol_valid (symbol_pipe[2]),
    .symbol_i     (sym_i),
    .symbol_q     (sym_q),
    .mid_valid    (mid_pipe[2]),
    .mid_i        (mid_i),
    .mid_q        (mid_q),
    .mid_first    (order_pipe[2]),
    .gain_kp      (gain_kp),
    .gain_ki      (gain_ki),
    .loop_output  (loop_output)
  );

  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
