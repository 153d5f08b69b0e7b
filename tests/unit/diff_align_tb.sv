// ============================================================================
// diff_align_tb.sv : difference interpolation, derotation and discards
// ============================================================================

`timescale 1ns/1ps

module diff_align_tb;

  localparam int CYCLES = 50000;
  localparam int STAGES = 6;

  typedef struct packed {
    logic               valid;
    logic signed [23:0] e_i;
    logic signed [23:0] e_q;
    logic signed [16:0] q_i;
    logic signed [16:0] q_q;
    logic        [30:0] m2;
  } result_t;

  logic               clk;
  logic               rst_n;
  logic               clear;
  logic               fire;
  logic               mark;
  logic        [9:0]  mu;
  logic signed [13:0] cos_value;
  logic signed [13:0] sin_value;
  logic signed [16:0] q_i;
  logic signed [16:0] q_q;
  logic        [30:0] m2;
  logic signed [23:0] x_i [4];
  logic signed [23:0] x_q [4];
  logic               out_valid;
  logic signed [23:0] out_e_i;
  logic signed [23:0] out_e_q;
  logic signed [16:0] out_q_i;
  logic signed [16:0] out_q_q;
  logic        [30:0] out_m2;

  // Reference pipeline, stage k holds the decision in cycle y + k
  result_t            model [1:STAGES];
  int                 errors;
  int                 outputs;
  int                 saturated;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  diff_align dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .in_reset  (!rst_n),
    .rst_n     (rst_n),
    .clear     (clear),
    .fire      (fire),
    .mark      (mark),
    .mu        (mu),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .q_i       (q_i),
    .q_q       (q_q),
    .m2        (m2),
    .x_prev_i  (x_i[0]),
    .x_base_i  (x_i[1]),
    .x_next_i  (x_i[2]),
    .x_next2_i (x_i[3]),
    .x_prev_q  (x_q[0]),
    .x_base_q  (x_q[1]),
    .x_next_q  (x_q[2]),
    .x_next2_q (x_q[3]),
    .out_valid (out_valid),
    .out_e_i   (out_e_i),
    .out_e_q   (out_e_q),
    .out_q_i   (out_q_i),
    .out_q_q   (out_q_q),
    .out_m2    (out_m2)
  );

  function automatic longint sat(longint value, int bits);
    longint limit;
    limit = (longint'(1) << (bits - 1)) - 1;
    if (value > limit) begin
      return limit;
    end else if (value < -limit - 1) begin
      return -limit - 1;
    end
    return value;
  endfunction

  // Parabolic interpolation at 24 bits
  function automatic longint interpolate(logic signed [23:0] x [4], logic [9:0] m);
    longint v2;
    longint v1;
    longint a;
    v2 = longint'(x[3]) - longint'(x[2]) - longint'(x[1]) + longint'(x[0]);
    v1 = -longint'(x[3]) + 3 * longint'(x[2]) - longint'(x[1]) - longint'(x[0]);
    a  = ((v2 * longint'(m)) >>> 10) + v1;
    return sat(longint'(x[1]) + ((a * longint'(m)) >>> 11), 24);
  endfunction

  function automatic result_t expected();
    result_t r;
    longint  d_i;
    longint  d_q;
    d_i     = interpolate(x_i, mu);
    d_q     = interpolate(x_q, mu);
    r.valid = fire && mark && !clear;
    r.e_i   = 24'(sat((d_i * cos_value + d_q * sin_value) >>> 13, 24));
    r.e_q   = 24'(sat((d_q * cos_value - d_i * sin_value) >>> 13, 24));
    r.q_i   = q_i;
    r.q_q   = q_q;
    r.m2    = m2;
    return r;
  endfunction

  task automatic step_model();
    for (int k = STAGES; k > 1; k--) begin
      model[k]       = model[k-1];
      model[k].valid = model[k-1].valid && !clear;
    end
    model[1] = expected();
  endtask

  task automatic check();
    if (out_valid != model[STAGES].valid) begin
      $display("FAIL at %0t: valid %0b, expected %0b", $time, out_valid, model[STAGES].valid);
      errors++;
    end else if (out_valid) begin
      outputs++;
      if (out_e_i == 24'h7FFFFF || out_e_i == 24'h800000) begin
        saturated++;
      end
      if (out_e_i != model[STAGES].e_i || out_e_q != model[STAGES].e_q
          || out_q_i != model[STAGES].q_i || out_q_q != model[STAGES].q_q
          || out_m2 != model[STAGES].m2) begin
        $display("FAIL at %0t: e %0d %0d, expected %0d %0d", $time, out_e_i, out_e_q,
                 model[STAGES].e_i, model[STAGES].e_q);
        errors++;
      end
    end
  endtask

  initial begin
    int  fire_percent;
    bit  extreme;
    errors    = 0;
    outputs   = 0;
    saturated = 0;
    for (int k = 1; k <= STAGES; k++) begin
      model[k] = '0;
    end
    rst_n = 1'b0;
    clear = 1'b0;
    fire  = 1'b0;
    mark  = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 5000 == 0) begin
        fire_percent = $urandom_range(100, 10);
        extreme      = (cycle / 5000) % 3 == 1;
      end
      @(negedge clk);
      fire      = $urandom_range(99, 0) < fire_percent;
      mark      = $urandom_range(9, 0) != 0;
      clear     = $urandom_range(199, 0) == 0;
      mu        = 10'($urandom);
      cos_value = 14'($urandom_range(16382, 0) - 8191);
      sin_value = 14'($urandom_range(16382, 0) - 8191);
      q_i       = 17'($urandom);
      q_q       = 17'($urandom);
      m2        = 31'($urandom);
      for (int k = 0; k < 4; k++) begin
        // Full-scale alternating windows drive the interpolator into saturation
        if (extreme) begin
          x_i[k] = (k % 2 == 0) ? 24'h800000 : 24'h7FFFFF;
          x_q[k] = (k % 2 == 0) ? 24'h7FFFFF : 24'h800000;
        end else begin
          x_i[k] = 24'($urandom);
          x_q[k] = 24'($urandom);
        end
      end
      if (extreme && $urandom_range(1, 0) == 0) begin
        cos_value = 14'sh1FFF;
        sin_value = 14'sh2001;
      end
      @(posedge clk);
      step_model();
      #1;
      check();
    end

    $display("diff_align_tb: %0d outputs, %0d saturated, %0d errors", outputs, saturated, errors);
    if (errors != 0 || saturated == 0) begin
      $fatal(1, "diff_align_tb failed");
    end
    $finish;
  end

endmodule
