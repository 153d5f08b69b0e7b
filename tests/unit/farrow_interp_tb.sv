// ============================================================================
// farrow_interp_tb.sv : interpolator at 16 and 24 bits against its formula
// ============================================================================

`timescale 1ns/1ps

module farrow_interp_tb;

  localparam int CYCLES  = 200000;
  localparam int LATENCY = 3;

  typedef struct {
    longint y16;
    longint y24;
  } expected_t;

  logic                clk;
  logic signed [15:0]  x16 [4];
  logic signed [23:0]  x24 [4];
  logic        [9:0]   mu;
  logic signed [15:0]  y16;
  logic signed [23:0]  y24;
  expected_t           pending [$];
  int                  errors;
  int                  saturated;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  farrow_interp #(.WIDTH(16)) dut16 (
    .clk         (clk),
    .scan_en     (1'b0),
    .in_reset    (1'b0),
    .stage1_load (1'b1),
    .stage2_load (1'b1),
    .stage3_load (1'b1),
    .x_prev      (x16[0]),
    .x_base      (x16[1]),
    .x_next      (x16[2]),
    .x_next2     (x16[3]),
    .mu          (mu),
    .y           (y16)
  );

  farrow_interp #(.WIDTH(24)) dut24 (
    .clk         (clk),
    .scan_en     (1'b0),
    .in_reset    (1'b0),
    .stage1_load (1'b1),
    .stage2_load (1'b1),
    .stage3_load (1'b1),
    .x_prev      (x24[0]),
    .x_base      (x24[1]),
    .x_next      (x24[2]),
    .x_next2     (x24[3]),
    .mu          (mu),
    .y           (y24)
  );

  // Reference formula
  function automatic longint interpolate(input longint xm1, input longint x0, input longint x1,
                                         input longint x2, input longint m, input int width);
    longint v2;
    longint v1;
    longint a;
    longint y;
    longint high;
    v2   = x2 - x1 - x0 + xm1;
    v1   = -x2 + 3 * x1 - x0 - xm1;
    a    = ((v2 * m) >>> 10) + v1;
    y    = x0 + ((a * m) >>> 11);
    high = (longint'(1) <<< (width - 1)) - 1;
    if (y > high) begin
      y = high;
    end else if (y < -high - 1) begin
      y = -high - 1;
    end
    return y;
  endfunction

  // Mostly uniform values, with full-scale corners to reach saturation
  function automatic longint pick(input int width);
    longint high;
    int     choice;
    high   = (longint'(1) <<< (width - 1)) - 1;
    choice = $urandom_range(0, 9);
    case (choice)
      0:       return high;
      1:       return -high - 1;
      2:       return longint'($urandom_range(0, 200)) - 100;
      default: return (longint'($urandom) % (high + 1)) * (($urandom_range(0, 1) == 1) ? 1 : -1);
    endcase
  endfunction

  initial begin
    longint    value16 [4];
    longint    value24 [4];
    longint    m;
    expected_t expected;
    expected_t due;

    errors    = 0;
    saturated = 0;
    void'($urandom(32'h5eed_0001));

    for (int cycle = 0; cycle < CYCLES + LATENCY; cycle++) begin
      @(negedge clk);

      // Outputs of the inputs presented LATENCY cycles ago
      if (pending.size() == LATENCY) begin
        due = pending.pop_front();
        if (longint'(y16) != due.y16 || longint'(y24) != due.y24) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR cycle %0d: y16 %0d expected %0d, y24 %0d expected %0d",
                     cycle, y16, due.y16, y24, due.y24);
          end
        end
        if (due.y16 == 32767 || due.y16 == -32768) begin
          saturated++;
        end
      end

      // New inputs
      m = (cycle % 7 == 0) ? 1023 : longint'($urandom_range(0, 1023));
      for (int i = 0; i < 4; i++) begin
        value16[i] = pick(16);
        value24[i] = pick(24);
        x16[i]     = 16'(value16[i]);
        x24[i]     = 24'(value24[i]);
      end
      mu = 10'(m);
      expected.y16 = interpolate(value16[0], value16[1], value16[2], value16[3], m, 16);
      expected.y24 = interpolate(value24[0], value24[1], value24[2], value24[3], m, 24);
      pending.push_back(expected);
    end

    $display("farrow_interp_tb: %0d interpolants at 16 and 24 bits, %0d saturated, %0d errors",
             CYCLES, saturated, errors);
    if (errors != 0 || saturated == 0) begin
      $fatal(1, "farrow_interp_tb failed");
    end
    $finish;
  end

endmodule
