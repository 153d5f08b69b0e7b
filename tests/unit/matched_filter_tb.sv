// ============================================================================
// matched_filter_tb.sv : matched filter outputs, latency and sample index
// ============================================================================

`timescale 1ns/1ps

module matched_filter_tb;

  localparam int TAPS   = trk_pkg::MF_TAPS;
  localparam int CYCLES = 60000;

  logic                     clk;
  logic                     rst_n;
  logic                     clear;
  logic                     in_valid;
  logic        [39:0]       in_sample;
  logic        [TAPS*12-1:0] coef;
  logic                     out_valid;
  logic        [15:0]       out_index;
  logic signed [23:0]       sum_i;
  logic signed [23:0]       sum_q;
  logic signed [23:0]       diff_i;
  logic signed [23:0]       diff_q;

  // Reference state
  logic signed [9:0]        model_taps [4][TAPS];
  logic signed [23:0]       model_y    [4][4];
  logic                     model_valid [4];
  logic        [15:0]       model_index;
  int                       errors;
  int                       outputs;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  matched_filter dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .in_reset  (!rst_n),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .coef      (coef),
    .out_valid (out_valid),
    .out_index (out_index),
    .sum_i     (sum_i),
    .sum_q     (sum_q),
    .diff_i    (diff_i),
    .diff_q    (diff_q)
  );

  // One FIR output from the taps and coefficients of the product cycle
  function automatic logic signed [23:0] fir(logic [1:0] channel);
    logic signed [31:0] total;
    total = 0;
    for (int k = 0; k < TAPS; k++) begin
      total += 32'(model_taps[channel][k]) * 32'($signed(coef[12*k +: 12]));
    end
    return 24'(total >>> 1);
  endfunction

  // Reference pipeline, stepped with the values of the cycle that ends
  task automatic step_model();
    logic signed [23:0] products_y [4];
    for (int ch = 0; ch < 4; ch++) begin
      products_y[ch] = fir(2'(ch));
    end
    if (clear) begin
      model_index = '0;
    end else if (model_valid[3]) begin
      model_index = model_index + 16'd1;
    end
    for (int s = 3; s > 1; s--) begin
      model_valid[s] = model_valid[s-1];
      model_y[s]     = model_y[s-1];
    end
    model_valid[1] = in_valid;
    model_y[2]     = products_y;
    if (in_valid) begin
      for (int ch = 0; ch < 4; ch++) begin
        for (int k = TAPS - 1; k > 0; k--) begin
          model_taps[ch][k] = model_taps[ch][k-1];
        end
        model_taps[ch][0] = in_sample[10*ch +: 10];
      end
    end
  endtask

  task automatic check();
    if (out_valid != model_valid[3]) begin
      $display("FAIL at %0t: valid %0b, expected %0b", $time, out_valid, model_valid[3]);
      errors++;
    end else if (out_valid) begin
      outputs++;
      if (out_index != model_index || sum_i != model_y[3][0] || sum_q != model_y[3][1]
          || diff_i != model_y[3][2] || diff_q != model_y[3][3]) begin
        $display("FAIL at %0t: n %0d/%0d y %0d %0d %0d %0d / %0d %0d %0d %0d", $time,
                 out_index, model_index, sum_i, sum_q, diff_i, diff_q,
                 model_y[3][0], model_y[3][1], model_y[3][2], model_y[3][3]);
        errors++;
      end
    end
  endtask

  initial begin
    int valid_percent;
    bit extreme;
    errors      = 0;
    outputs     = 0;
    model_index = '0;
    for (int s = 0; s < 4; s++) begin
      model_valid[s] = 1'b0;
      for (int ch = 0; ch < 4; ch++) begin
        model_y[s][ch] = '0;
      end
    end
    for (int ch = 0; ch < 4; ch++) begin
      for (int k = 0; k < TAPS; k++) begin
        model_taps[ch][k] = '0;
      end
    end
    rst_n     = 1'b0;
    clear     = 1'b1;
    in_valid  = 1'b0;
    in_sample = '0;
    coef      = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 5000 == 0) begin
        valid_percent = $urandom_range(100, 30);
        extreme       = (cycle / 5000) % 4 == 2;
        for (int k = 0; k < TAPS; k++) begin
          coef[12*k +: 12] = extreme ? 12'h800 : 12'($urandom);
        end
      end
      @(negedge clk);
      // Occasional coefficient writes and disabled stretches
      if ($urandom_range(999, 0) == 0) begin
        coef[12*$urandom_range(TAPS - 1, 0) +: 12] = 12'($urandom);
      end
      if (clear) begin
        clear = $urandom_range(9, 0) != 0;
      end else begin
        clear = $urandom_range(1999, 0) == 0;
      end
      in_valid  = $urandom_range(99, 0) < valid_percent;
      in_sample = extreme ? {4{10'h200}} : 40'({$urandom, $urandom});
      @(posedge clk);
      step_model();
      #1;
      check();
    end

    $display("matched_filter_tb: %0d outputs, %0d errors", outputs, errors);
    if (errors != 0) begin
      $fatal(1, "matched_filter_tb failed");
    end
    $finish;
  end

endmodule
