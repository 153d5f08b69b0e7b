// ============================================================================
// correlator_tb.sv : correlation sums, integration length and clears
// ============================================================================

`timescale 1ns/1ps

module correlator_tb;

  localparam int CYCLES = 150000;

  logic               clk;
  logic               rst_n;
  logic               clear;
  logic        [4:0]  int_len;
  logic               in_valid;
  logic signed [23:0] e_i;
  logic signed [23:0] e_q;
  logic signed [16:0] q_i;
  logic signed [16:0] q_q;
  logic        [30:0] m2;
  logic               result_valid;
  logic signed [60:0] result_i;
  logic signed [60:0] result_q;
  logic        [50:0] result_power;

  // Reference: terms in flight in cycles y + 7 and y + 8, sums and the last result
  logic               model_valid  [7:8];
  logic signed [60:0] model_term_i [7:8];
  logic signed [60:0] model_term_q [7:8];
  logic        [50:0] model_term_p [7:8];
  logic signed [60:0] model_i;
  logic signed [60:0] model_q;
  logic        [50:0] model_p;
  int                 model_count;
  logic               model_result;
  logic signed [60:0] model_result_i;
  logic signed [60:0] model_result_q;
  logic        [50:0] model_result_p;
  int                 errors;
  int                 results;
  int                 big_results;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  correlator dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .in_reset     (!rst_n),
    .rst_n        (rst_n),
    .clear        (clear),
    .int_len      (int_len),
    .in_valid     (in_valid),
    .e_i          (e_i),
    .e_q          (e_q),
    .q_i          (q_i),
    .q_q          (q_q),
    .m2           (m2),
    .result_valid (result_valid),
    .result_i     (result_i),
    .result_q     (result_q),
    .result_power (result_power)
  );

  // The term entering in cycle y + 6 is added at the end of y + 8, and a clear
  // in any of those cycles discards it
  task automatic step_model();
    logic done;
    model_result = 1'b0;
    done         = model_count + 1 == (1 << int_len);
    if (clear) begin
      model_i     = '0;
      model_q     = '0;
      model_p     = '0;
      model_count = 0;
    end else if (model_valid[8]) begin
      model_i = model_i + model_term_i[8];
      model_q = model_q + model_term_q[8];
      model_p = model_p + model_term_p[8];
      model_count++;
      if (done) begin
        model_result   = 1'b1;
        model_result_i = model_i;
        model_result_q = model_q;
        model_result_p = model_p;
        model_i        = '0;
        model_q        = '0;
        model_p        = '0;
        model_count    = 0;
      end
    end
    model_valid[8]  = model_valid[7] && !clear;
    model_term_i[8] = model_term_i[7];
    model_term_q[8] = model_term_q[7];
    model_term_p[8] = model_term_p[7];
    model_valid[7]  = in_valid && !clear;
    model_term_i[7] = 61'(e_i * 41'(q_i) + e_q * 41'(q_q));
    model_term_q[7] = 61'(e_q * 41'(q_i) - e_i * 41'(q_q));
    model_term_p[7] = 51'(m2);
  endtask

  task automatic check();
    if (result_valid != model_result) begin
      $display("FAIL at %0t: result valid %0b, expected %0b", $time, result_valid, model_result);
      errors++;
    end else if (result_valid) begin
      results++;
      if (result_p_big()) begin
        big_results++;
      end
      if (result_i != model_result_i || result_q != model_result_q
          || result_power != model_result_p) begin
        $display("FAIL at %0t: sums %0d %0d %0d, expected %0d %0d %0d", $time, result_i,
                 result_q, result_power, model_result_i, model_result_q, model_result_p);
        errors++;
      end
    end
  endtask

  function automatic bit result_p_big();
    return result_power[50:48] != '0;
  endfunction

  initial begin
    int  valid_percent;
    bit  extreme;
    errors      = 0;
    results     = 0;
    big_results = 0;
    model_i     = '0;
    model_q     = '0;
    model_p     = '0;
    model_count = 0;
    for (int k = 7; k <= 8; k++) begin
      model_valid[k] = 1'b0;
    end
    rst_n    = 1'b0;
    clear    = 1'b0;
    in_valid = 1'b0;
    int_len  = 5'd3;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Short integrations with random terms and clears, then 2^20 extreme terms
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 10000 == 0) begin
        valid_percent = $urandom_range(100, 20);
        int_len       = 5'($urandom_range(10, 1));
      end
      @(negedge clk);
      in_valid = $urandom_range(99, 0) < valid_percent;
      clear    = $urandom_range(299, 0) == 0;
      e_i      = 24'($urandom);
      e_q      = 24'($urandom);
      q_i      = 17'($urandom_range(131070, 0) - 65535);
      q_q      = 17'($urandom_range(131070, 0) - 65535);
      m2       = 31'($urandom);
      @(posedge clk);
      step_model();
      #1;
      check();
    end

    int_len = 5'd20;
    for (int cycle = 0; cycle < (1 << 20) + 20; cycle++) begin
      @(negedge clk);
      extreme  = 1'b1;
      in_valid = 1'b1;
      clear    = 1'b0;
      e_i      = 24'h800000;
      e_q      = 24'h800000;
      q_i      = 17'sd65535;
      q_q      = -17'sd65535;
      m2       = 31'h7FFFFFFF;
      @(posedge clk);
      step_model();
      #1;
      check();
    end

    $display("correlator_tb: %0d results, %0d at full power, %0d errors", results, big_results,
             errors);
    if (errors != 0 || results < 100 || big_results == 0 || !extreme) begin
      $fatal(1, "correlator_tb failed");
    end
    $finish;
  end

endmodule
